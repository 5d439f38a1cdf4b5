# boldo_sce, functional mode (ps, fF)

# Core clock and register-port clock
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# clk and reg_clk are asynchronous. Every crossing enters a two-flop
# synchronizer or is held data qualified by one, so each direction is bounded
# to one core cycle for skew between the bits, and its hold check, which no
# phase relation supports, is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan_mode is static: it is set before a test and held through it. In
# functional mode it is 0, so each reset reaches only its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation, and 10% on the memories, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_64x256}]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports nbr_ready]
set_load 10 [get_ports {ld_ready res_valid res_data[*] reg_ack reg_rdata[*] scan_out[*]}]

# Slew at every pin, the tiles' and memories' inputs included. The tile's
# timing view gives its inputs fixed setup and hold, found with BUFx4
# drivers, so a slow edge at a tile pin delays its first cell unseen. The
# kit's own cell limit applies to the macro pins too.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# North: neighbour maps from the abutting builder
set_input_delay {*}$core -max 330 [get_ports {nbr_valid nbr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {nbr_valid nbr_data[*]}]
set_output_delay {*}$core -max 330 [get_ports nbr_ready]
set_output_delay {*}$core -min 0 [get_ports nbr_ready]

# South: loads in
set_input_delay {*}$core -max 425 [get_ports {ld_valid ld_type[*] ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_type[*] ld_data[*]}]
set_output_delay {*}$core -max 425 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# South: results out
set_input_delay {*}$core -max 425 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 425 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# West: register port
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports while the core runs. Chains 0 to 15 run on clk and chain 16 on
# reg_clk. The ports keep their budgets, but scan_en is 0 in mission mode and
# switches only under the 100 MHz shift clocks, so it is held here and timed
# in the shift mode. Timing it at speed would ask a die-wide net from the east
# pins to reach every scan enable in 500 ps for a switch that never happens.
set_case_analysis 0 [get_ports scan_en]
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core -max 425 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 425 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 425 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 425 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets are asynchronous and enter their own reset synchronizers, which
# assert at once and release on their clock. The release must settle within
# one core cycle, and there is no hold relation to an outside clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
