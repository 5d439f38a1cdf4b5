# boldo_sce slow-pin reroute on the closed database: the nets into cell pins
# over the slew target at SS are routed again on new guides
#
# The closing stage routes the nets that it changes on guides from the
# incremental global router, and those can run far round on M2 and M3: in
# signoff-22 the fix step's buffer half-way along u_regs/net10172 got an
# input net of 74 um between its pins routed with 157 um of M2 and 123 um
# of M3, on a guide of 47 boxes up to the die's top edge and back, and
# sign-off's electrical check failed on that one pin, at 545 ps against the
# kit's 320 ps, in every mode and corner. A full global route, which routes
# only the nets without wires, gave the same net a direct guide of 77 um,
# mostly on M6 (runs/boldo_sce-signoff-12.rst).
#
# Here the cell input pins over 305 ps at SS on the closing stage's
# extracted wires are found. Their nets, other than clock nets, whose wires
# run more than 1.5 times their pins' half-perimeter plus 10 um, lose their
# wires; the global router gives them new guides with the route stage's
# layer adjustment (0.25), and they are routed with every other wire kept.
# A net that is slow but routed about as short as its pins allow is left:
# in the first run of this stage, u_regs/net10150 (309 ps, 170 um of M6 and
# M7 on a direct route) went to 533 ps on its new guide, and setup at SS
# from +8.2 to -42.9 ps (runs/boldo_sce-signoff-12.rst).
# The inputs of the tiles and memories count as cell pins, since the SDC
# holds them to 320 ps as well. The stage stops if a route violation is
# left, or if a pin is over 320 ps at SS once the routed wires are
# extracted.
define_corners slow fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set extraction_liberty [lindex $::env(BOLDO_LIBS) 0]
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_stage 7_2_close.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set slew_target 305.0
set slew_limit 320.0

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set line [format "%-20s" $label]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "%s setup %6.1f hold %6.1f  " $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return [string trimright $line]
}

# Cell input pins over a slew at SS, as {pin-name slew}; pins of the tiles
# and memories, and ports, are left out. The SDC sets no limit of its own,
# so the kit's 320 ps is put back after. A line of the report that is not
# understood stops the stage.
# Routed length in um of a net's wires, and its pins' half-perimeter
proc routed_length {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWirePathItr path_itr
    odb::dbWirePath wire_path
    odb::dbWirePathShape wire_shape
    path_itr begin [$net getWire]
    while {[path_itr getNextPath wire_path]} {
      while {[path_itr getNextShape wire_shape]} {
        set shape [wire_shape cget -shape]
        if {[$shape isVia]} continue
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {double($length) / $units}]
}
proc pin_half_perimeter {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

proc slow_cell_pins {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text "report_check_types -max_slew -violators -scenes slow -digits 1"
  set_max_transition 320 [current_design]
  set found {}
  set section 0
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set section 1
      continue
    }
    if {!$section || [regexp {^(-+|\s*)$} $line] || [regexp {^Pin\s} $line]} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> name pin_limit slew slack]} {
      error "slew_route: unknown line in the slew report: $line"
    }
    set pin [sta::get_port_pin_error pin $name]
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend found [list $name $slew [$iterm getNet]]
  }
  return $found
}

read_parasitics $build/7_2_close.spef
set report_lines [list "level                $level" [slack_line "closed, extracted"]]

set pins [slow_cell_pins $slew_target]
set nets {}
lappend report_lines "cell pins over $slew_target ps at slow: [llength $pins]"
foreach entry $pins {
  lassign $entry name slew net
  if {[$net getSigType] eq "CLOCK"} {
    lappend report_lines "  $name $slew ps, on clock net [$net getName], left"
    continue
  }
  set length [routed_length $net]
  set span [pin_half_perimeter $net]
  if {$length <= 1.5 * $span + 10.0} {
    lappend report_lines [format "  %s %s ps, net %s, %.1f um routed for %.1f um between its pins, left" \
      $name $slew [$net getName] $length $span]
    continue
  }
  lappend report_lines [format "  %s %s ps, net %s, %.1f um routed for %.1f um between its pins" \
    $name $slew [$net getName] $length $span]
  if {$net ni $nets} {
    lappend nets $net
  }
}

if {[llength $nets]} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
  set threads [ord::thread_count]
  set_thread_count $::env(BOLDO_ROUTE_THREADS)
  set start [clock seconds]
  set drc $reports/slew_route.drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -verbose 1 -droute_end_iter 25
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set_thread_count $threads
  set markers 0
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {$markers} {
    write_db $build/7_3_slew.failed.odb
    error "slew_route: $markers violations remain after detailed routing, see $drc"
  }
  lappend report_lines [format "%d nets routed again on new guides, %.1f min on %d threads, 0 violations" \
    [llength $nets] $minutes $::env(BOLDO_ROUTE_THREADS)]
  global_connect
  # Extraction in a session of its own, as in the closing stage: it drops
  # the router's patches from the wires in memory
  set routed $build/7_3_slew.routed.odb
  write_db $routed
  file delete $build/7_3_slew.spef
  set commands [join [list \
    [list read_liberty $extraction_liberty] \
    [list read_db $routed] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] \
    [list write_spef $build/7_3_slew.spef]] \n]
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit /dev/stdin << $commands >@ stdout 2>@ stderr
  file delete $routed
  read_parasitics $build/7_3_slew.spef
  lappend report_lines [slack_line "rerouted, extracted"]
} else {
  file copy -force $build/7_2_close.spef $build/7_3_slew.spef
  lappend report_lines "nothing to route again"
}

set left [slow_cell_pins $slew_limit]
lappend report_lines "cell pins over $slew_limit ps at slow: [llength $left]"
foreach entry $left {
  lappend report_lines "  [lindex $entry 0] [lindex $entry 1] ps"
}
set report [open $reports/slew_route.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
if {[llength $left]} {
  write_db $build/7_3_slew.failed.odb
  error "slew_route: [llength $left] cell pins over $slew_limit ps at slow remain, see $reports/slew_route.rpt"
}
check_supplies slew_route
finish_stage slew_route 7_3_slew.odb
