# boldo_sce, scan shift (ps, fF)

# Both clocks at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# The tester drives both clocks in phase through the shift, so they are timed
# as one domain here. The chains, scan_en on the flops of both domains and the
# functional crossings all take plain 10 ns checks.

# Test set-up held through the shift. scan_mode routes each reset pin past its
# synchronizer to the whole domain. scan_en is left free, so shift, capture
# and the enable's own switching are all timed at the tester's clock.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation, and 10% on the memories, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_64x256}]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew at every pin, the tiles' and memories' inputs included. The tile's
# timing view gives its inputs fixed setup and hold, found with BUFx4
# drivers, so a slow edge at a tile pin delays its first cell unseen. The
# kit's own cell limit applies to the macro pins too.
set_max_transition 320 [current_design]

# Every port is a tester channel on the clock of its domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# clk domain, with chains 0 to 15
# In test mode the core reset is a synchronous tester input like the others.
set core_inputs {rst_n nbr_valid nbr_data[*] ld_valid ld_type[*] ld_data[*] res_ready scan_en scan_mode}
set core_outputs {nbr_ready ld_ready res_valid res_data[*]}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs scan_in\[$chain\]
  lappend core_outputs scan_out\[$chain\]
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk domain, with chain 16
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
