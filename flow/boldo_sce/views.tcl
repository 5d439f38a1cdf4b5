# boldo_sce hand-off views: the abstract LEF, and the Liberty view of one corner

# As for the tile, one corner a session, and the two asynchronous clocks are
# the only constraints: no driving cell, derate or uncertainty, which the chip
# applies itself. The tiles and memories are timed by their views of the same
# corner.
set corner $::env(BOLDO_CORNER)
source $::env(BOLDO_ROOT)/flow/common.tcl
read_db $build/final.odb
read_spef $build/final.spef
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [get_clocks {clk reg_clk}]

write_timing_model -library_name boldo_sce_$corner $build/views/boldo_sce_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/boldo_sce.lef
}
