# boldo_sce timing ECO on the routed database: repair on extracted parasitics, then reroute what changed

# Two sessions, one a mode, for the reason given at the clock tree. The
# shift step repairs the scan enable network and the shift mode's hold on
# the routed database and writes 7_1_eco_shift.odb without routing it. The
# func step starts from that database, repairs the functional mode and
# routes again the nets that either step changed.
set step $::env(BOLDO_ECO_STEP)
define_corners slow fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
source $::env(BOLDO_ROOT)/flow/boldo_sce/router_stops.tcl
set ::clock_tree_built 1
# A later attempt of the func step resumes from the routed database that an
# earlier one left with violations beside a macro (see Violations beside a
# macro, below), when that attempt wrote one.
set resume_file $build/7_1_eco.resume
set attempt [expr {[info exists ::env(BOLDO_ATTEMPT)] ? $::env(BOLDO_ATTEMPT) : 1}]
if {$attempt == 1} {
  file delete $resume_file $build/7_1_eco.routed.odb $build/7_1_eco.markers.rpt
}
set resume [expr {$step ne "shift" && $attempt > 1 && [file isfile $resume_file]}]
if {$step eq "shift"} {
  set ::env(BOLDO_SDC) $::env(BOLDO_ROOT)/constraints/$level.shift.sdc
  open_stage 7_route.odb
} elseif {$resume} {
  open_stage 7_1_eco.routed.odb
} else {
  open_stage 7_1_eco_shift.odb
}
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

# Worst slew, pins over the kit's 320 ps and largest fanout on the scan
# enable network, followed from the port through its buffers
proc scan_enable_line {label} {
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]]
  set worst 0.0
  set over 0
  set fanout 0
  set buffers 0
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set loads 0
    foreach pin [get_pins -of_objects [lindex $nets $i]] {
      if {[get_property $pin direction] ne "input"} continue
      incr loads
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 320.0} {
        incr over
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        incr buffers
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $output]} {
          lappend nets $output
        }
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  set line [format "%-14s  scan_en %d buffers, worst slew %.1f ps, %d pins over 320 ps, fanout at most %d" \
    $label $buffers $worst $over $fanout]
  puts $line
  return $line
}

# Finishing: supplies, constraints, the database, extraction and the
# report, for a route in either session
proc finish_eco {} {
  global build reports level platform before added resized touched shift_touched stranded \
    clock_upsized unrouted named_count routes markers route_minutes fix_line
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
  set after [slack_line "func, extracted"]

  set report [open $reports/eco.rpt w]
  puts $report "level                $level"
  puts $report [string trimright [read [open $reports/eco.shift.rpt]]]
  puts $report "func session         $added cells added, $resized resized, [expr {$touched - $shift_touched}] nets changed"
  puts $report "func session         repair_design's legalization stopped $stranded times, legalized within 150 um"
  puts $report "clock buffers        [llength $clock_upsized] upsized"
  foreach line $clock_upsized {
    puts $report "  $line"
  }
  puts $report $before
  puts $report $after
  puts $report "changed nets         $touched in both sessions"
  puts $report [format "routed again         %d nets (%d named by the router), %d detailed routes, %d violations" \
    [expr {$unrouted + $named_count}] $named_count $routes $markers]
  puts $report [format "detailed routing     %.1f min on %d threads" $route_minutes $::env(BOLDO_ROUTE_THREADS)]
  foreach line $fix_line {
    puts $report $line
  }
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
}

# Violations beside a macro
# In signoff-20 the route left one M2 spacing violation on the same net in
# every session, at the same place: the via from M2 up to the last M3 track
# beside map buffer 0's west edge, whose M2 enclosure stood 15 nm from the
# memory's M2 blockage. Free M3 tracks lay 36 nm further out, yet the
# router put the via there again after all 64 iterations, and again when
# that net alone was routed afresh with every other wire kept. With that
# track blocked over 1 um either side of the violation, it put the via on
# the same track just past the blocked part (runs/boldo_sce-signoff-11.rst).
# The resumed attempt reads the routed database that the earlier one wrote,
# and for each violation beside a macro blocks that macro's last track on
# the layer above the violation's, from the track's outer wire edge to the
# macro's edge, along the macro's whole edge. The violation's net and every
# net with a wire on that layer inside the blockage lose their wires, and
# are routed with every other wire kept. The blockages are removed once
# routed: removing a blockage can leave no new violation. A violation of
# another kind, or a violation left after this route, stops the stage.
proc marker_list {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach {- type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
    error "eco: $path has a violation that is not read"
  }
  return $markers
}

if {$resume} {
  source $resume_file
  set units [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set markers_in [marker_list $build/7_1_eco.markers.rpt]
  set blockages {}
  set strips {}
  set fix_nets {}
  set fix_line {}
  foreach marker $markers_in {
    lassign $marker type srcs x0 y0 x1 y1 layer_name
    set macros {}
    set nets {}
    foreach src [split $srcs " "] {
      if {[regexp {^inst:(.+)$} $src -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          lappend macros $inst
        }
      } elseif {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    set layer [$tech findLayer $layer_name]
    if {$type ne "Metal Spacing" || [llength $macros] != 1 || [llength $nets] != 1 || $layer eq "NULL"} {
      error "eco: a violation that is not a spacing between one net and one macro: $marker"
    }
    set above [$layer getUpperLayer]
    set above [expr {$above eq "NULL" ? "NULL" : [$above getUpperLayer]}]
    if {$above eq "NULL" || [$above getDirection] ne "VERTICAL"} {
      error "eco: no vertical layer above the violation: $marker"
    }
    set box [[lindex $macros 0] getBBox]
    set mx0 [expr {round($x0 * $units)}]
    set my0 [expr {round($y0 * $units)}]
    set mx1 [expr {round($x1 * $units)}]
    set my1 [expr {round($y1 * $units)}]
    set half [expr {[$above getWidth] / 2}]
    set tracks [[$block findTrackGrid $above] getGridX]
    if {$mx1 == [$box xMin]} {
      set edge [$box xMin]
      set last {}
      foreach track $tracks {
        if {$track + $half <= $edge} {
          set last $track
        }
      }
      set bx0 [expr {$last - $half}]
      set bx1 $edge
    } elseif {$mx0 == [$box xMax]} {
      set edge [$box xMax]
      set last {}
      foreach track [lreverse $tracks] {
        if {$track - $half >= $edge} {
          set last $track
        }
      }
      set bx0 $edge
      set bx1 [expr {$last + $half}]
    } else {
      error "eco: a violation that does not touch its macro's west or east edge: $marker"
    }
    if {$last eq ""} {
      error "eco: no [$above getName] track outside the macro's edge: $marker"
    }
    set by0 [$box yMin]
    set by1 [$box yMax]
    lappend blockages [odb::dbObstruction_create $block $above $bx0 $by0 $bx1 $by1]
    lappend strips [list $above $bx0 $by0 $bx1 $by1]
    lappend fix_nets [lindex $nets 0]
    lappend fix_line [format "  %s: %s blocked at x %.3f to %.3f, y %.3f to %.3f, beside %s" \
      [[lindex $nets 0] getName] [$above getName] [expr {double($bx0) / $units}] [expr {double($bx1) / $units}] \
      [expr {double($by0) / $units}] [expr {double($by1) / $units}] [[lindex $macros 0] getName]]
  }
  # Nets with a wire inside a blockage
  odb::dbWirePathItr path_itr
  odb::dbWirePath wire_path
  odb::dbWirePathShape wire_shape
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || $net in $fix_nets} continue
    path_itr begin [$net getWire]
    set inside 0
    while {!$inside && [path_itr getNextPath wire_path]} {
      while {!$inside && [path_itr getNextShape wire_shape]} {
        set shape [wire_shape cget -shape]
        if {[$shape isVia]} continue
        foreach strip $strips {
          lassign $strip layer bx0 by0 bx1 by1
          if {[$shape getTechLayer] eq $layer && [$shape xMax] > $bx0 && [$shape xMin] < $bx1 \
              && [$shape yMax] > $by0 && [$shape yMin] < $by1} {
            set inside 1
            break
          }
        }
      }
    }
    if {$inside} {
      lappend fix_nets $net
      lappend fix_line "  [$net getName]: a wire inside a blockage"
    }
  }
  set fix_nets [lsort -unique $fix_nets]
  foreach net $fix_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set threads [ord::thread_count]
  set_thread_count $::env(BOLDO_ROUTE_THREADS)
  set start [clock seconds]
  file delete $reports/eco.drc.rpt
  detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
  set fix_minutes [expr {([clock seconds] - $start) / 60.0}]
  set_thread_count $threads
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  incr routes
  set markers [expr {[file exists $reports/eco.drc.rpt] ? [llength [marker_list $reports/eco.drc.rpt]] : 0}]
  if {$markers} {
    write_db $build/7_1_eco.failed.odb
    error "eco: $markers violations remain after the route beside the macros in attempt $attempt, see $reports/eco.drc.rpt"
  }
  set fix_line [linsert $fix_line 0 [format "beside macros        %d violations left by the route in attempt %d, %d nets routed again with the last track blocked, %.1f min, 0 violations" \
    [llength $markers_in] [expr {$attempt - 1}] [llength $fix_nets] $fix_minutes]]
  finish_eco
  exit
}

# Extracted parasitics from the route stage, one read for each corner. The
# func step reads them onto the shift step's database, where the nets that
# step changed are estimates until the extraction below.
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set before [slack_line "$step, routed"]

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

# Legalization
# Unchanged cells are locked, so that only new and resized cells move and as
# few routed nets as possible lose their wires. Upsized clock buffers, which
# the tree left firm, are released for it.
proc legalize_changes {{displacement {}}} {
  global block places
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] \
        && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $displacement]} {
    detailed_placement -max_displacement $displacement
  } elseif {[catch {detailed_placement} message]} {
    # A repeater that repair_design put over a tile, where the legalizer's
    # reach finds no row, stops it here too: on a clean rebuild the hold
    # repair's legalization stopped so on 89 of them (DPL-0036,
    # runs/build-repeat-3.rst). They go to the nearest free sites within
    # 150 um, as in repair_design_legalized below.
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "eco: legalization stopped ($message), legalized again within 150 um"
    incr ::stranded
    detailed_placement -max_displacement {150 150}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed or moved, and cells added or resized
proc changed_nets {} {
  global block places connections
  set touched {}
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
      lappend touched $net
    }
  }
  return $touched
}

proc changed_cells {} {
  global block places
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr added
    } elseif {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized]
}

# Repair of slew, capacitance and fanout
# A repeater that repair_design puts on a route over a tile can lie more than
# its own legalizer's reach (100 rows, 27 um) from the nearest row: on the
# 52% top, 33 repeaters of long nets over u_tile_1 stopped the shift step so
# (DPL-0036). Those then go to the nearest free sites within 150 um, every
# cell that was there before the repair staying where it is.
proc repair_design_legalized {} {
  if {![catch {repair_design} message]} {
    return 0
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "eco: repair_design stopped in its legalization ($message), legalized again within 150 um"
  legalize_changes {150 150}
  return 1
}

if {$step eq "shift"} {
  set scan_before [scan_enable_line "shift, routed"]

  # Repair on global-route estimates
  # The extracted parasitics of a net that the repair splits are not updated,
  # so the repair and the report after it would judge the new buffers against
  # the old wire. The estimates follow every change.
  global_route -start_incremental
  estimate_parasitics -global_routing
  set estimated [slack_line "shift, estimate"]
  set scan_estimated [scan_enable_line "shift, estimate"]
  # scan_mode is a constant in both modes, so its buffer tree is seen only
  # with the case analysis lifted. Sign-off judges its slews all the same.
  unset_case_analysis [get_ports scan_mode]
  set stranded [repair_design_legalized]
  set_case_analysis 1 [get_ports scan_mode]
  repair_timing -hold -hold_margin 5 -verbose
  legalize_changes
  global_route -end_incremental -congestion_report_file $reports/eco_shift.congestion.rpt

  # Second electrical pass
  # The first pass judges the new buffers' nets before they have a global
  # route. On their routes one scan enable leaf once came out at 450 ps, so
  # the repair runs again where a slew or capacitance limit is still missed.
  # On the rebuilt top, the incremental route above left a repaired sorter
  # net reaching 4 of its 5 pins, and every timing update on global-route
  # parasitics then stopped on it (RSZ-0074), a full global route in between
  # too. This pass therefore works on placement estimates, and the func step
  # routes globally again in a session of its own.
  estimate_parasitics -placement
  set scan_first [scan_enable_line "shift, first"]
  unset_case_analysis [get_ports scan_mode]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$electrical} {
    global_route -start_incremental
    incr stranded [repair_design_legalized]
  }
  set_case_analysis 1 [get_ports scan_mode]
  if {$electrical} {
    legalize_changes
    global_route -end_incremental -congestion_report_file $reports/eco_shift.congestion_second.rpt
  }
  puts "shift, first    $electrical slew and capacitance violations on placement estimates"
  set repaired [slack_line "shift, repaired"]
  set scan_repaired [scan_enable_line "shift, repaired"]
  set changed [changed_nets]
  set touched [llength $changed]
  lassign [changed_cells] added resized

  # The func step routes every net without wires, so the changed nets lose
  # theirs here, where the global router has not taken them off already.
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbIntProperty_create $block eco_shift_changed_nets $touched

  set report [open $reports/eco.shift.rpt w]
  puts $report "shift session        $added cells added, $resized resized, $touched nets changed, not routed"
  puts $report "shift session        repair_design's legalization stopped $stranded times, legalized within 150 um"
  puts $report $before
  puts $report $estimated
  puts $report $repaired
  puts $report $scan_before
  puts $report $scan_estimated
  puts $report $scan_first
  puts $report $scan_repaired
  close $report
  puts [read [open $reports/eco.shift.rpt]]

  set timing $reports/eco.shift.timing.rpt
  file delete $timing
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $timing
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing
  finish_stage eco_shift 7_1_eco_shift.odb
  exit
}

# The global router follows every edit from here on, so that it gives new
# guides to the changed nets and keeps every other net's
global_route -start_incremental

# Clock leaf drivers
# Sign-off allows 60 ps of clock slew at the typical corner. A leaf of twelve
# flops reached 110 ps there, two of its flops having been legalized 40 um
# from its buffer (run boldo_sce-signoff-2). A clock buffer whose sinks see
# over 70 ps at the slow corner on the extracted wires takes the next larger
# size, ahead of the timing repair.
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_upsized {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins "[$inst getName]/Y"]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set index [lsearch -exact $clock_sizes $size]
  if {$worst <= 70.0 || $index < 0 || $index == [llength $clock_sizes] - 1} continue
  set bigger [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour]
  if {$bigger eq "NULL"} continue
  $inst swapMaster $bigger
  $inst setPlacementStatus PLACED
  lappend clock_upsized [format "%s %s to %s, %.1f ps" [$inst getName] $size [lindex $clock_sizes [expr {$index + 1}]] $worst]
}
puts "eco: [llength $clock_upsized] clock buffers upsized"

# Repair
set stranded [repair_design_legalized]
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -verbose
legalize_changes

# Nets whose pins changed or moved lose their wires and are routed again,
# with those that the shift step changed. Every other net keeps its guides
# and wires, the clock nets too. Routing every signal net again moved paths
# by tens of ps (runs/boldo_sce-route-8.rst).
set changed [changed_nets]
lassign [changed_cells] added resized
set shift_touched [[odb::dbIntProperty_find $block eco_shift_changed_nets] getValue]
set touched [expr {[llength $changed] + $shift_touched}]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# Nets that can be routed and have no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
set unrouted [llength [unrouted_nets]]
puts "eco: $touched nets changed, $unrouted nets without wires"

# Nets named where detailed routing stopped: a pin left without an access
# point among the kept wires (DRT-1231, runs/boldo_sce-eco-1.rst) or a net
# left in pieces (DRT-0206). Where a named pin's net has no wires already,
# the other nets of its cell lose theirs too.
proc stopped_nets {text} {
  global block
  set nets {}
  foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {[string match PIN/* $name]} {
      set bterm [$block findBTerm [string range $name 4 end]]
      if {$bterm eq "NULL"} {
        error "eco: the router named a port that is not in the design: $name"
      }
      lappend nets [$bterm getNet]
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: the router named a pin that is not on a net: $name"
    }
    if {[[$iterm getNet] getWire] ne "NULL"} {
      lappend nets [$iterm getNet]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        lappend nets [$other getNet]
      }
    }
  }
  foreach {- name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the router named a net that is not in the design: $name"
    }
    lappend nets $net
  }
  return [by_name $nets]
}

# Detailed routing of the nets without wires
# Where it stops on the pins or nets above (DRT-1231, DRT-0206), those nets
# must lose their wires too. A second detailed_route in the same session
# does not start afresh: the router keeps the stopped route's state, and on
# a clean rebuild the 11,672 violations that a route stopped by DRT-1231 had
# counted stood through 25 iterations of the next (runs/boldo_sce-eco-7.rst),
# though none of its wires had reached the database. So the session writes
# the names of the nets named to a file and ends with exit status 3, and
# make runs the functional step again (flow/flow.mk, run_stage, at most six
# attempts, BOLDO_ATTEMPT counting them); the new session takes those nets'
# wires off before its first route. A session started from the stopped one
# held both databases at once, and a third one ran out of memory
# (runs/boldo_sce-close-7.rst). The names are read from the stage log, since
# the router prints a broken net's name outside its logger. The nets on which
# earlier runs of the step stopped (flow/boldo_sce/router_stops.tcl) lose
# their wires in every attempt, after those that the file names.
set stopped_file $build/7_1_eco.stopped_nets
set attempt [expr {[info exists ::env(BOLDO_ATTEMPT)] ? $::env(BOLDO_ATTEMPT) : 1}]
set named {}
if {$attempt > 1} {
  set file [open $stopped_file]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $stopped_file names a net that is not in the design: $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend named $net
  }
  set unrouted [llength [unrouted_nets]]
  puts "eco: attempt $attempt, [llength $named] nets named by earlier routes lose their wires, $unrouted nets without wires"
} else {
  file delete $stopped_file
}
set known [known_stops 7_1_eco route]
if {[llength $known]} {
  foreach net $known {
    if {$net ni $named} {
      lappend named $net
    }
  }
  set unrouted [llength [unrouted_nets]]
}
set threads [ord::thread_count]
set_thread_count $::env(BOLDO_ROUTE_THREADS)
set start [clock seconds]
set routes $attempt
file delete $reports/eco.drc.rpt
set log [file readlink /proc/self/fd/1]
set offset [expr {[file isfile $log] ? [file size $log] : 0}]
if {$unrouted && [catch {detailed_route -output_drc $reports/eco.drc.rpt -verbose 1} message]} {
  set nets {}
  if {[regexp {DRT-(1231|0206)} $message] && [file isfile $log]} {
    set file [open $log]
    seek $file $offset
    set text [read $file]
    close $file
    foreach net [stopped_nets $text] {
      if {$net ni $named} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets] || $attempt >= 6} {
    write_db $build/7_1_eco.failed.odb
    error "eco: detailed routing stopped ($message) in attempt $attempt, with [llength $nets] nets named that earlier attempts had not named"
  }
  set names [lsort [lmap net [concat $named $nets] {$net getName}]]
  set file [open $stopped_file w]
  puts $file [join $names \n]
  close $file
  puts "eco: detailed routing stopped ($message), [llength $nets] nets named there; the functional step runs again with [llength $names] named nets (exit status 3)"
  exit 3
}
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $threads
set markers 0
if {[file exists $reports/eco.drc.rpt]} {
  set drc [open $reports/eco.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
# Violations that the router's iterations did not clear end this attempt:
# the routed database, the violations and the figures for the report are
# written, and the step asks make for another attempt (exit status 3), which
# resumes from that database (Violations beside a macro, above).
if {$markers} {
  if {$attempt >= 6} {
    write_db $build/7_1_eco.failed.odb
    error "eco: $markers violations remain after detailed routing in attempt $attempt, see $reports/eco.drc.rpt"
  }
  write_db $build/7_1_eco.routed.odb
  file copy -force $reports/eco.drc.rpt $build/7_1_eco.markers.rpt
  set file [open $resume_file w]
  set named_count [llength $named]
  foreach name {before added resized touched shift_touched stranded clock_upsized unrouted named_count routes route_minutes} {
    puts $file [list set $name [set $name]]
  }
  close $file
  puts "eco: $markers violations remain after detailed routing; the routed database is written and the functional step runs again from it (exit status 3)"
  exit 3
}
set named_count [llength $named]
set fix_line {}
finish_eco
