# boldo_sce timing ECO on the routed database: repair on extracted parasitics, then reroute what changed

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
open_stage 7_route.odb
set_max_fanout 24 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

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

# Extracted parasitics from the route stage, one read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set before [slack_line "routed"]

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
# Unchanged cells are locked through legalization, so that only new and
# resized cells move and as few routed nets as possible lose their wires.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -verbose
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]]} {
        set changed 1
        break
      }
      set was [dict get $places [$inst getName]]
      if {[lrange $was 0 1] ne [$inst getLocation] || [lindex $was 2] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
  }
}

# Every signal net is routed again on its global-route guides when any has
# changed. With only the changed nets' wires taken off, the router stopped
# on a pin left without an access point on a net the repair had not touched
# (DRT-1231, u_load/parameters[416] SE, runs/boldo_sce-eco-1.rst).
if {$touched} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $touched nets changed"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# Detailed routing of the changed nets
set threads [ord::thread_count]
set_thread_count $::env(BOLDO_ROUTE_THREADS)
set start [clock seconds]
file delete $reports/eco.drc.rpt
if {$touched} {
  detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
}
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $threads
set markers 0
if {[file exists $reports/eco.drc.rpt]} {
  set drc [open $reports/eco.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  write_db $build/7_1_eco.failed.odb
  error "eco: $markers violations remain after detailed routing, see $reports/eco.drc.rpt"
}
global_connect
check_supplies eco
finish_stage eco 7_1_eco.odb

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_1_eco.spef
}
set after [slack_line "extracted"]

set report [open $reports/eco.rpt w]
puts $report "level                $level"
puts $report $before
puts $report $after
puts $report "changed nets         $touched, every signal net routed again"
puts $report [format "detailed routing     %.1f min on %d threads" $route_minutes $::env(BOLDO_ROUTE_THREADS)]
puts $report [format "cell area            %.1f um2" [cell_area]]
close $report
puts [read [open $reports/eco.rpt]]

set timing $reports/eco.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}
