# boldo_sce global routing with repair on its parasitics, then detailed routing

# Slow and fast libraries each go to their own corner, as in the clock tree
# stage, with the functional constraints. The shift mode's hold was repaired
# with the tree.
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
set step $::env(BOLDO_ROUTE_STEP)
open_stage [expr {$step eq "global" ? "6_cts.odb" : "7_0_groute.odb"}]
set_max_fanout 24 [current_design]

set block [ord::get_db_block]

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

# Overflow as the global router reports it, summed over the layers
proc overflow {log} {
  set total 0
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
      set total $count
    }
  }
  return $total
}

if {$step eq "global"} {
  # Routing layers
  # Signals stay on M7 and below, M8 and M9 carry the power mesh. The clock
  # stays on M4 to M7, as the floorplan set it.
  set_routing_layers -signal M2-M7 -clock M4-M7

  # Layer adjustment
  # As for the tile, a quarter of every layer is left to the detailed router
  # for pin access.
  set_global_routing_layer_adjustment M2-M7 0.25

  # Clock nets on default rules
  # A tree built with the double-spacing rule on its nets sent the global
  # router into one round of iterations for each net whose rule it dropped.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # Global routing
  # Congestion is allowed here so that an overflow is judged below, with the
  # database kept for the congestion map, instead of stopping the router.
  # The router weighs each net's resistance and keeps the fifth of the nets
  # with the least slack off detours. Without both, the 52% top's extra rounds
  # sent clock nets and long data nets round the crowded spine bands: a leaf
  # net of 17 registers came out at 318 ps of slew, and the route read -354.2
  # ps setup and -115.7 ps hold at SS with the critical nets alone, -87.3 and
  # -13.4 ps with both (runs/boldo_sce-groute-6.rst).
  set route_options {-critical_nets_percentage 20 -resistance_aware}
  pin_access
  utl::teeStringBegin
  global_route -verbose -allow_congestion {*}$route_options -congestion_report_file $reports/route.congestion.rpt
  set global_log [utl::teeStringEnd]
  set global_overflow [overflow $global_log]
  estimate_parasitics -global_routing
  set global [slack_line "global route"]

  # No repair on global-route parasitics
  # repair_design's incremental route stopped with GRT-0183 (heap underflow
  # during 3D maze routing) on u_regs/net10020 on the resistance-aware route,
  # the same net with and without the critical-net share (groute-11 and
  # groute-12); its cause is not known. The stage therefore hands the global
  # route to detailed routing as it is, and the ECO on the routed database
  # repairs on extracted wires.
  set repair_overflow 0
  set repaired "repaired       no repair at this stage"
  set report [open $reports/groute.rpt w]
  puts $report "level                $level"
  puts $report $global
  puts $report $repaired
  puts $report "overflow             $global_overflow at global route, $repair_overflow after repair"
  puts $report [format "cell area            %.1f um2" [cell_area]]
  close $report
  puts [read [open $reports/groute.rpt]]

  # Congestion map
  save_image -resolution 0.5 -display_option {{Nets/*} false} -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/groute.congestion.full.png
  exec magick $reports/groute.congestion.full.png -resize 900x -colors 48 $reports/groute.congestion.png

  # Detailed routing only starts on a global route without overflow
  if {$global_overflow || $repair_overflow} {
    write_db $build/7_0_groute.failed.odb
    error "route: global routing overflows ($global_overflow, then $repair_overflow after repair), see $reports/route.congestion.rpt"
  }

  # Antennas
  # The kit's technology LEF has no antenna rules and the library no diode, so
  # this only confirms that there is nothing to repair.
  check_antennas -report_file $reports/route.antenna.rpt
  finish_stage groute 7_0_groute.odb
  exit
}

# Detailed routing
set threads [ord::thread_count]
set_thread_count $::env(BOLDO_ROUTE_THREADS)
set start [clock seconds]
detailed_route \
  -output_drc $reports/route.drc.rpt \
  -verbose 1
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $threads

set markers 0
if {[file exists $reports/route.drc.rpt]} {
  set drc [open $reports/route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  write_db $build/7_route.failed.odb
  error "route: $markers violations remain after detailed routing, see $reports/route.drc.rpt"
}

global_connect
check_supplies route
finish_stage route 7_route.odb

# Timing on extracted wires
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written. Each corner reads the SPEF itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set extracted [slack_line "extracted"]

set report [open $reports/route.rpt w]
set global_lines [split [string trim [read [open $reports/groute.rpt]]] \n]
puts $report [join [lrange $global_lines 0 3] \n]
puts $report $extracted
puts $report [format "detailed routing     %.1f min on %d threads, %d violations" $route_minutes $::env(BOLDO_ROUTE_THREADS) $markers]
puts $report [format "cell area            %.1f um2" [cell_area]]
close $report
puts [read [open $reports/route.rpt]]

set timing $reports/route.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 >> $timing
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}

# Picture
# The viewer leaves out cells below about two pixels a row, so the picture is
# drawn fine and then scaled down.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/route.full.png
exec magick $reports/route.full.png -resize 900x -colors 48 $reports/route.png
