# boldo_sce clock touch-up on the routed database: port register arrivals and leaf slew

# Sign-off of the repaired top found four scan head registers 52 ps after the
# mean clock arrival of the port registers (47 ps allowed), and 52 clock pins
# over 60 ps of slew at the typical corner on leaves whose sinks spread over
# 60 um. A late port register moves up to its leaf buffer's input net, and a
# slow leaf is split by a copy of its buffer that takes the farther half of
# its sinks. Hold is repaired after, and the data nets and the changed clock
# nets are routed again.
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
open_stage 7_2_touchup.odb
set_max_fanout 24 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set db [ord::get_db]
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
  read_spef -corner $corner $build/7_2_touchup.spef
}
set before [slack_line "touchup, extracted"]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set clock_nets_changed [dict create]

# Port registers
# Flops whose data input comes from an input port, or whose output reaches an
# output port, through buffers and inverters only
proc port_side {net direction} {
  set seen 0
  while {$seen < 8} {
    incr seen
    if {[llength [$net getBTerms]]} {
      return 1
    }
    if {$direction eq "in"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        return 0
      }
      set net $next
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {($data ne "NULL" && [port_side $data in]) || ($output ne "NULL" && [port_side $output out])} {
    lappend port_flops $inst
  }
}
set total 0.0
foreach inst $port_flops {
  set total [expr {$total + [arrival [$inst findITerm CLK]]}]
}
set mean [expr {$total / [llength $port_flops]}]
puts [format "clocks: %d port registers, mean arrival %.1f ps" [llength $port_flops] $mean]

# A port register more than 35 ps after the mean takes its leaf buffer's
# input net, about one buffer earlier
set moved {}
foreach inst $port_flops {
  set clock [$inst findITerm CLK]
  set late [expr {[arrival $clock] - $mean}]
  if {$late <= 35.0} continue
  set leaf [$clock getNet]
  set buffer [driver_of $leaf]
  if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} continue
  set parent [[[$buffer getInst] findITerm A] getNet]
  $clock disconnect
  $clock connect $parent
  dict set clock_nets_changed [$leaf getName] 1
  dict set clock_nets_changed [$parent getName] 1
  lappend moved [format "%s %.1f ps late, from %s to %s" [$inst getName] $late [$leaf getName] [$parent getName]]
}
puts "clocks: [llength $moved] port registers moved up one level"

# Leaf splits
# A clock net of flops alone whose sinks see over 70 ps at the slow corner
# gets a copy of its buffer, placed at the centroid of the half of the sinks
# farther from the buffer, which that copy then drives.
set split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set sinks {}
  set worst 0.0
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
      break
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$flops_only || $worst <= 70.0 || [llength $sinks] < 4} continue
  lassign [$buffer getLocation] bx by
  set ranked {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set name [$buffer getName]
  set copy [odb::dbInst_create $block [$buffer getMaster] "${name}_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry - iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  dict set clock_nets_changed [$net getName] 1
  dict set clock_nets_changed [$copy_net getName] 1
  dict set clock_nets_changed [[[$buffer findITerm A] getNet] getName] 1
  lappend split [format "%s %.1f ps, %d of %d sinks to %s" [$net getName] $worst [llength $far] [llength $sinks] [$copy getName]]
}
global_connect
puts "clocks: [llength $split] leaves split"

# Hold after the new arrivals, and slew
# On the touch-up's extracted wires, a net that the repair splits keeps its
# old parasitics and the new half has none, and a path repaired so came out
# 29 ps worse once routed (run boldo_sce-signoff-3). The repair works on
# global-route estimates of every net instead, with a 15 ps margin, which
# covers the 14 ps that the ECO's estimates missed by.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -hold -hold_margin 15 -verbose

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

# Every data net and the changed clock nets are routed again, the other
# clock nets keeping their wires
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    incr added
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets_changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "clocks: $added cells added, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/clocks.congestion.rpt

set threads [ord::thread_count]
set_thread_count $::env(BOLDO_ROUTE_THREADS)
set start [clock seconds]
file delete $reports/clocks.drc.rpt
detailed_route -output_drc $reports/clocks.drc.rpt -verbose 1
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $threads
set markers 0
if {[file exists $reports/clocks.drc.rpt]} {
  set drc [open $reports/clocks.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  write_db $build/7_3_clocks.failed.odb
  error "clocks: $markers violations remain after detailed routing, see $reports/clocks.drc.rpt"
}
global_connect
check_supplies clocks
finish_stage clocks 7_3_clocks.odb

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_3_clocks.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_3_clocks.spef
}
set after [slack_line "clocks, extracted"]

set report [open $reports/clocks.rpt w]
puts $report "level                $level"
puts $report [format "port registers       %d, mean arrival %.1f ps at the slow corner, %d moved up" \
  [llength $port_flops] $mean [llength $moved]]
foreach line $moved {
  puts $report "  $line"
}
puts $report "split leaves         [llength $split]"
foreach line $split {
  puts $report "  $line"
}
puts $report "repair               $added cells added"
puts $report $before
puts $report $after
puts $report "rerouted nets        $rerouted"
puts $report [format "detailed routing     %.1f min on %d threads" $route_minutes $::env(BOLDO_ROUTE_THREADS)]
puts $report [format "cell area            %.1f um2" [cell_area]]
close $report
puts [read [open $reports/clocks.rpt]]

set timing $reports/clocks.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing
