# boldo_sce touch-up ECO on the repaired database: hold and slew on its own extracted wires

# The ECO repairs on global-route estimates and then routes every signal net
# again, which moved hold by up to 14 ps. This round repairs on the ECO's
# extracted parasitics and routes the data nets again, the clock nets
# keeping their wires.
define_corners slow fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_stage 7_1_eco.odb
set_max_fanout 24 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc slack_line {label} {
  set line [format "%-14s" $label]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %6.1f ps  hold %6.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format "  tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
  return $line
}

foreach corner {slow fast} {
  read_spef -corner $corner $build/7_1_eco.spef
}
set before [slack_line "eco, extracted"]

# Where every cell stands and what every net connects before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}

# Repair
# Slew first, then hold with a 10 ps margin, on the extracted wires of every
# net that the repair leaves alone. Setup passed at sign-off.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin 10 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] \
      && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells, and every data net routed again
# With only the changed nets and those of cells within 2 um taken off, the
# router stopped on a scan enable pin left without an access point among the
# wires that stayed (DRT-1231, u_sorter/buffer[1].keep_q[113] SE). So every
# signal net is routed again, as in the ECO, but the clock nets keep their
# wires. Routing the clock again moved its arrivals, which took up to 14 ps
# of the ECO's hold margin.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr resized
  }
}
set rerouted 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
if {!$clock_nets} {
  error "touchup: no net is marked as a clock net"
}
puts "touchup: $added cells added, $resized moved or resized, $rerouted nets routed again, $clock_nets clock nets kept"
global_route -end_incremental -congestion_report_file $reports/touchup.congestion.rpt

# Detailed routing
set threads [ord::thread_count]
set_thread_count $::env(BOLDO_ROUTE_THREADS)
set start [clock seconds]
file delete $reports/touchup.drc.rpt
if {$rerouted} {
  detailed_route -output_drc $reports/touchup.drc.rpt -verbose 1
}
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $threads
set markers 0
if {[file exists $reports/touchup.drc.rpt]} {
  set drc [open $reports/touchup.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  write_db $build/7_2_touchup.failed.odb
  error "touchup: $markers violations remain after detailed routing, see $reports/touchup.drc.rpt"
}
global_connect
check_supplies touchup
finish_stage touchup 7_2_touchup.odb

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_2_touchup.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_2_touchup.spef
}
set after [slack_line "touchup, extracted"]

set report [open $reports/touchup.rpt w]
puts $report "level                $level"
puts $report "repair               $added cells added, $resized moved or resized"
puts $report $before
puts $report $after
puts $report "rerouted nets        $rerouted, every signal net but the $clock_nets clock nets"
puts $report [format "detailed routing     %.1f min on %d threads" $route_minutes $::env(BOLDO_ROUTE_THREADS)]
puts $report [format "cell area            %.1f um2" [cell_area]]
close $report
puts [read [open $reports/touchup.rpt]]

set timing $reports/touchup.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing
