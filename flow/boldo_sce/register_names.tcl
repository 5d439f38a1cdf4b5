# Register names and state encoding for the top synthesis

# State registers
# The first synthesis pass that ORFS runs takes no SYNTH_ARGS, so -nofsm
# would not reach it. Marking every register output keeps fsm from recoding
# the state machines, and every flop keeps its RTL bits.
setattr -set fsm_encoding {"none"} t:\$*dff* %co:+\[Q\] w:* %i

# Output aliases
# The clean after this script merges a register with the port or alias that
# it drives (as in assign access_wdata = access_wdata_q) and keeps the
# other name, which the flops are later named after. An OR with zero in
# place of each buffer keeps the two nets apart until the first opt_expr of
# synthesis, when the register's own name is kept.
techmap -map [file join [file dirname [info script]] alias_map.v] t:\$buf
