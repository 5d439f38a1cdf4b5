# boldo_sce closing ECO on the ECO's routed database: the last setup, hold,
# slew and clock misses, mended pin by pin on extracted wires

# A repair that splits a net keeps the old net's extracted wire, and the new
# half has none: a touch-up stage that repaired so left one scan path 19 ps
# short of hold at the fast corner once routed (runs/boldo_sce-route-5.rst).
# This stage edits only at the pins that miss,
# where the old wire still describes the net: a delay cell goes beside the
# load pin that misses hold, a driver takes the next size, a late port
# register moves one level up its clock tree, and a slow clock leaf gives
# its farther half to a copy of its buffer. Each round routes only the nets
# that it changed again, extracts every net and judges the next round on
# those wires; a second round runs only where sign-off's own limits are
# still missed. Sign-off's clock limits are at the typical corner, so that
# corner is loaded beside the slow and fast ones.
#
# Four sessions. The func step makes the rounds above on the ECO's
# database; the fix and trim steps below follow it in the same mode. The
# shift step then reads the shift mode's constraints on the trim step's
# database and mends only hold, at the load pins, since the
# func step's clock edits move the shift mode's hold too: after close-3,
# sign-off found 10 shift-mode hold misses at FF, down to -23.7 ps, from
# scan_en into spine scan enables and on the register port's crossings,
# which the shift mode times as one domain (runs/boldo_sce-signoff-4.rst).
# The delay cells that it adds sit on scan enables, scan inputs and those
# crossings' data pins; the finishing stage reports func timing after it.
#
# Between them, the fix step makes one more functional round on the func
# step's database for what sign-off still found after close-4 (run
# signoff-14, runs/boldo_sce-signoff-5.rst): port registers that hang far
# from the driver of their clock net move to a nearby leaf of the tree,
# drivers of data nets over the slew target take as many sizes as the net
# needs, with a buffer half-way where the largest is not enough, and setup
# is sized with a wider margin, since sign-off read setup 4.3 ps below this
# stage's own figure. After signoff-15 (runs/boldo_sce-signoff-6.rst) it
# also gives late port registers that no near leaf took a leaf of their own,
# fed from an earlier net of the tree, and asks hold on paths launched by a
# tile for 6 ps more. The trim step then takes out, on the fix step's wires,
# the delay cells that an earlier clock has made a setup cost, and mends
# hold and setup once more.
set step [expr {[info exists ::env(BOLDO_CLOSE_STEP)] ? $::env(BOLDO_CLOSE_STEP) : "func"}]
if {$step ni {func fix trim shift}} {
  error "close: BOLDO_CLOSE_STEP is func, fix, trim or shift, not $step"
}
define_corners slow typical fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_TYPICAL_LIBS) {
  read_liberty -corner typical $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set extraction_liberty [lindex $::env(BOLDO_LIBS) 0]
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
source $::env(BOLDO_ROOT)/flow/boldo_sce/router_stops.tcl
set ::clock_tree_built 1
if {$step eq "shift"} {
  set ::env(BOLDO_SDC) $::env(BOLDO_ROOT)/constraints/$level.shift.sdc
  set input 7_2_close_trim
  set output 7_2_close
  set suffix .shift
} elseif {$step eq "trim"} {
  set input 7_2_close_fix
  set output 7_2_close_trim
  set suffix .trim
} elseif {$step eq "fix"} {
  set input 7_2_close_func
  set output 7_2_close_fix
  set suffix .fix
} else {
  set input 7_1_eco
  set output 7_2_close_func
  set suffix ""
}
set attempt [expr {[info exists ::env(BOLDO_ATTEMPT)] ? $::env(BOLDO_ATTEMPT) : 1}]
set stopped_file $build/$output.stopped_nets
# A route that leaves violations writes the routed database, its violations
# and the step's report so far, and asks for another attempt, which resumes
# from that database (see Violations left by a route, below).
set resume_file $build/$output.resume
set unfinished $output.unfinished.odb
set markers_file $build/$output.markers.rpt
if {$attempt == 1} {
  file delete $stopped_file $resume_file $build/$unfinished $markers_file
}
set resume [expr {$attempt > 1 && [file isfile $resume_file]}]
open_stage [expr {$resume ? $unfinished : "$input.odb"}]
source $::env(BOLDO_ROOT)/flow/boldo_sce/reroute_window.tcl
set_max_fanout 24 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set corners {slow typical fast}

# Targets, each inside sign-off's limit: hold slack 4 ps, data slew 305 ps
# against the kit's 320 at the slow corner, clock pin slew 55 ps against 60
# at the typical corner, and port registers within 40 ps of their mean
# arrival against 5% of the period (47.2 ps).
# BOLDO_CLOSE_TARGETS may set them otherwise, as a dictionary, for a trial
# of the stage on a database that meets them.
set hold_target 4.0
set slew_target 305.0
set clock_slew_target 55.0
set port_target 40.0
set max_rounds 2
# Hold asked for beyond the target on paths launched by a tile, in the fix
# step: see hold_endpoints
set tile_hold_margin 6.0
# Copies of slow leaves far from their parent's driver are fed by a chain,
# in the fix step: see split_slow_leaves
set split_feed 0
if {[info exists ::env(BOLDO_CLOSE_TARGETS)]} {
  dict for {name value} $::env(BOLDO_CLOSE_TARGETS) {
    if {$name ni {hold_target slew_target clock_slew_target port_target max_rounds tile_hold_margin}} {
      error "close: BOLDO_CLOSE_TARGETS names no target $name"
    }
    set $name $value
  }
}

# Delay cells for hold, in rising delay; the kit's hold buffers are barred
# with the other narrow cells, so they are named here and let in by name.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set line [format "%-18s" $label]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %6.1f hold %6.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $line
  return $line
}

proc db_pin {pin} {
  sta::sta_to_db_pin $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc micron {value} {
  expr {double($value) / $::units}
}

# Data pins over a slew limit at one corner, from the check report with the
# limit tightened for the session: {pin limit slew}. The SDC's own limit of
# 320 ps is put back after. A line of the report that is not understood
# stops the stage.
proc slew_violators {corner limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text "report_check_types -max_slew -violators -scenes $corner -digits 1"
  set_max_transition 320 [current_design]
  set found {}
  set section 0
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set section 1
      continue
    }
    if {!$section || [regexp {^(Pin|-+|\s*)$} $line] || [regexp {^Pin\s} $line]} continue
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> name pin_limit slew slack]} {
      lappend found [list $name $pin_limit $slew]
    } else {
      error "close: unknown line in the slew report: $line"
    }
  }
  return $found
}

# Register clock pins over a slew at one corner, rise or fall: {pin slew},
# the pin as an STA object
proc clock_slew_violators {corner limit} {
  sta::worst_slack_cmd max
  set scenes [list [sta::find_scene $corner]]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

# Where every cell stands and what every net connects
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  global block places connections
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
  }
}

# Unchanged cells are locked, so that only new cells and those of a new size
# move
proc legalize_changes {} {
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
  if {[catch {detailed_placement} message]} {
    # A new cell put where the legalizer's reach finds no free site stops it
    # (DPL-0036): in signoff-17's fix step, a copy of a split clock leaf
    # buffer at the centre of its sinks, clkbuf_5_1_0_clk_regs_split_split
    # (runs/boldo_sce-close-8.rst). It goes to the nearest free sites within
    # 150 um, as the ECO stage's legalization does.
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "close: legalization stopped ($message), legalized again within 150 um"
    detailed_placement -max_displacement {150 150}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  undo_far_splits
  check_placement -verbose
}

# A split leaf's copy that legalization put far from the sinks it took
# gives them a long clock wire. In signoff-22 the fix step's
# clkbuf_leaf_252_clk_regs_split found no site in the 4 um channel beside
# weight buffer 1 and went 76 um east, and its five sinks saw 71.5 ps of
# clock slew at typical against sign-off's 60, where the whole leaf had
# read 56.2 ps. A copy more than 20 um from where it was put is taken out
# again, and its sinks go back to the leaf.
set split_copies {}
proc undo_far_splits {} {
  global block split_copies
  foreach {name entry} $split_copies {
    lassign $entry leaf_name x y
    set copy [$block findInst $name]
    if {$copy eq "NULL"} continue
    lassign [$copy getLocation] copy_x copy_y
    set moved [micron [expr {abs($copy_x - $x) + abs($copy_y - $y)}]]
    if {$moved <= 20.0} continue
    set leaf [$block findNet $leaf_name]
    set copy_net [[$copy findITerm Y] getNet]
    set sinks 0
    foreach iterm [$copy_net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $leaf
      incr sinks
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    puts [format "close: %s legalized %.1f um from its place, taken out, %d sinks back on %s" \
      $name $moved $sinks $leaf_name]
  }
  set split_copies {}
}

proc changed_nets {} {
  global block places connections
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places [$inst getName]]} {
          set touched 1
          break
        }
        set was [dict get $places [$inst getName]]
        if {[lrange $was 0 1] ne [$inst getLocation] || [lindex $was 2] ne [[$inst getMaster] getName]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend changed $net
    }
  }
  return $changed
}

# Port registers: the register clock pins at the start or end of a timed
# path from an input port or to an output port. The clock ports, the resets
# (bounded by set_max_delay, not by a budget) and the scan controls (held
# by case analysis or free of a budget) are left out.
proc port_register_clocks {} {
  set clocks {}
  foreach pin [all_registers -clock_pins] {
    dict set clocks [get_full_name [$pin instance]] $pin
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en scan_mode}} continue
    lappend inputs $port
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clocks $inst]} {
      dict set found $inst [dict get $clocks $inst]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clocks $inst]} {
      dict set found $inst [dict get $clocks $inst]
    }
  }
  return [dict values $found]
}

# Clock arrival of a register clock pin at each corner, midway between early
# and late, in ps: {corner ps}
proc clock_arrivals {pin} {
  set found {}
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock by_corner} $times {
    if {$clock ne "clk"} continue
    dict for {corner seconds} $by_corner {
      dict set found $corner [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Port registers' clock arrivals, and the mean arrival at each corner that
# the port budgets count from. That mean is taken over every register of
# clk, not over the port registers alone: in signoff-22 the port registers'
# own mean at SS was 9.4 ps later, so seven registers that the stage saw 51
# ps late read 58.6 ps late at sign-off, against 47.15.
proc port_register_arrivals {} {
  set arrivals {}
  foreach pin [port_register_clocks] {
    set times [clock_arrivals $pin]
    if {[dict size $times]} {
      dict set arrivals $pin $times
    }
  }
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return [list $arrivals $means]
}

# Manhattan distance in um from a point to the nearest pin of a net, other
# than one pin left out
set move_reach 30.0
proc net_distance {x y net left_out} {
  set nearest Inf
  foreach other [$net getITerms] {
    if {$other eq $left_out} continue
    lassign [$other getAvgXY] ok other_x other_y
    if {!$ok} continue
    set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
  }
  return [expr {$nearest / double($::units)}]
}

# The next size of a cell of the same kind and flavour, or NULL
proc next_size {master} {
  if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> stem size suffix flavour]} {
    foreach step {1 2 3 4 6 8} {
      set candidate [$::db findMaster $stem[expr {$size + $step}]$suffix$flavour]
      if {$candidate ne "NULL" && [$candidate getWidth] > 0} {
        return $candidate
      }
    }
  }
  return NULL
}

# The edits of one round; each returns a list of lines for the report
#
# Late port registers. In close-3 each register over the target moved up to
# its leaf's parent net. The 40 loader registers so moved hung on a level-3
# net, whose slew then reached 370 ps at every one of them, and the east
# scan head registers (x 571 to 638 um) moved to a net whose other pins all
# stood at x 453 um or less: scan_head_q[9] got 471 ps of clock slew and a
# pulse-width miss (runs/boldo_sce-signoff-4.rst). Now the late registers of
# one leaf get a copy of the leaf's buffer, at their centre, on the parent
# net, where that centre lies within 30 um of another pin of the parent net;
# otherwise, or where every sink of the leaf is late, the leaf's buffer
# takes the next size.
proc move_late_port_registers {} {
  global block port_target
  sta::worst_slack_cmd max
  lassign [port_register_arrivals] arrivals means
  set lines [list [format "port registers: %d on clk, mean %s" [dict size $arrivals] \
    [join [lmap {corner mean} $means {format "%s %.1f ps" $corner $mean}] ", "]]]
  set late_by_leaf {}
  dict for {pin times} $arrivals {
    set late -Inf
    dict for {corner time} $times {
      set late [expr {max($late, $time - [dict get $means $corner])}]
    }
    if {$late <= $port_target} continue
    set iterm [db_pin $pin]
    dict lappend late_by_leaf [[$iterm getNet] getName] [list $iterm $late]
  }
  dict for {name entries} $late_by_leaf {
    set leaf [$block findNet $name]
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend lines [format "  leaf %s: %d late, worst %.1f ps, left: not driven by a buffer" $name [llength $entries] $worst]
      continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $entries]}]
    set center_y [expr {$sum_y / [llength $entries]}]
    set reach [net_distance $center_x $center_y $parent [$buffer findITerm A]]
    if {[llength $entries] < $sinks && $reach <= $::move_reach} {
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_port"]
      set copy_net [odb::dbNet_create $block "${name}_port"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $center_x $center_y
      $copy setPlacementStatus PLACED
      lappend lines [format "  leaf %s: %d of %d sinks late, worst %.1f ps, to %s at their centre, %.1f um from %s" \
        $name [llength $entries] $sinks $worst [$copy getName] $reach [$parent getName]]
      continue
    }
    set bigger [next_size [$buffer getMaster]]
    if {$bigger eq "NULL"} {
      lappend lines [format "  leaf %s: %d of %d sinks late, worst %.1f ps, left: %s has no larger size" \
        $name [llength $entries] $sinks $worst [[$buffer getMaster] getName]]
      continue
    }
    set old [[$buffer getMaster] getName]
    $buffer swapMaster $bigger
    lappend lines [format "  leaf %s: %d of %d sinks late, worst %.1f ps, %.1f um from %s: %s from %s to %s" \
      $name [llength $entries] $sinks $worst $reach [$parent getName] [$buffer getName] $old [$bigger getName]]
  }
  global_connect
  return $lines
}

# Hold cells on an input port's trunk
# The repair before routing put hold cells straight behind some input ports,
# where they delay every load of the port. On the 52% top, three such cells
# behind ld_valid (118 ps at SS) held for the loads on one slow clock leaf,
# and made all 115 setup misses of the ECO's database, into the loader's
# other registers. Where setup misses through such a chain, the chain comes
# out, and the hold repair below gives delay cells to the load pins that then
# need them, beside those pins.
proc remove_port_hold_cells {} {
  global block
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set port_net [$bterm getNet]
    set chain {}
    set nets {}
    set tail $port_net
    while {1} {
      set loads {}
      foreach iterm [$tail getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$tail getBTerms]] != ($tail eq $port_net ? 1 : 0)} break
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} break
      lappend chain $inst
      lappend nets $output
      set tail $output
    }
    if {![llength $chain]} continue
    set port [get_ports [$bterm getName]]
    set worst Inf
    foreach corner $::corners {
      foreach path [find_timing_paths -from $port -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    if {$worst >= 2.0} continue
    foreach iterm [$tail getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set after Inf
    foreach corner $::corners {
      foreach path [find_timing_paths -from $port -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set after [expr {min($after, [get_property $path slack])}]
      }
    }
    lappend lines [format "port %s: %d hold cells removed from its trunk, setup through it %.1f ps before, %.1f ps after" \
      [$bterm getName] [llength $chain] $worst $after]
  }
  if {![llength $lines]} {
    lappend lines "port trunks: no hold cells on a trunk with a setup miss"
  }
  return $lines
}

# A clock net behind a buffer whose sinks (flops, clock gates or the buffers
# of memories) see more than the target at the typical corner gets a copy of
# its buffer at the centroid of the farther half of its sinks, which the copy
# then drives.
proc split_slow_leaves {} {
  global block clock_slew_target
  set slow_nets {}
  foreach entry [clock_slew_violators typical $clock_slew_target] {
    lassign $entry pin slew
    set iterm [db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $slow_nets [$net getName]] || [dict get $slow_nets [$net getName]] < $slew} {
      dict set slow_nets [$net getName] $slew
    }
  }
  set lines {}
  dict for {name worst} $slow_nets {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend lines [format "  %s %.1f ps, not split: not driven by a buffer" $name $worst]
      continue
    }
    set buffer [$driver getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} {
      lappend lines [format "  %s %.1f ps, not split: %d sinks" $name $worst [llength $sinks]]
      continue
    }
    lassign [$buffer getLocation] bx by
    set ranked {}
    foreach sink $sinks {
      lassign $sink iterm x y
      lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    # A leaf split in an earlier step already has the first names
    set tag _split
    for {set count 2} {[$block findInst "[$buffer getName]$tag"] ne "NULL" || [$block findNet "${name}$tag"] ne "NULL"} {incr count} {
      set tag _split$count
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]$tag"]
    set copy_net [odb::dbNet_create $block "${name}$tag"]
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
    set copy_x [expr {$sum_x / [llength $far]}]
    set copy_y [expr {$sum_y / [llength $far]}]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    set fed ""
    # In the fix step, a copy that stands more than 60 um from its parent
    # net's driver is fed by a chain of buffers, as feed_slow_clock_buffers
    # does, instead of by a long wire of the parent net.
    set parent [[$buffer findITerm A] getNet]
    set parent_driver [driver_of $parent]
    if {$::split_feed && $parent_driver ne "NULL"} {
      lassign [$parent_driver getAvgXY] ok driver_x driver_y
      set distance [expr {(abs($copy_x - $driver_x) + abs($copy_y - $driver_y)) / double($::units)}]
      set stages [expr {int(ceil($distance / $::feed_spacing))}]
      if {$stages > 1} {
        set end_x [expr {$copy_x - ($copy_x - $driver_x) / double($stages + 1)}]
        set last [feed_chain $parent $driver_x $driver_y $end_x $copy_y $stages "[$copy getName]_feed"]
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect $last
        set fed [format ", fed by %d buffers over %.1f um" $stages $distance]
      }
    }
    if {$fed eq ""} {
      lappend ::split_copies [$copy getName] [list $name $copy_x $copy_y]
    }
    lappend lines [format "  %s %.1f ps, %d of %d sinks to %s%s" $name $worst [llength $far] [llength $sinks] [$copy getName] $fed]
  }
  global_connect
  return [linsert $lines 0 "clock leaves over $clock_slew_target ps at typical: [dict size $slow_nets]"]
}

# A data pin over the slew target at the slow corner: its driver takes the
# next size where there is one; otherwise a buffer beside the driver takes
# the pins that miss.
proc repair_data_slew {} {
  global block db slew_target buffer_sizes
  set by_net {}
  foreach entry [slew_violators slow $slew_target] {
    lassign $entry name limit slew
    set pin [sta::get_port_pin_error pin $name]
    if {[$pin is_top_level_port]} {
      dict lappend by_net $name [list $pin $slew]
      continue
    }
    set iterm [db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    dict lappend by_net [[$iterm getNet] getName] [list $pin $slew]
  }
  set lines [list "data nets over $slew_target ps at slow: [dict size $by_net]"]
  set index 0
  dict for {name entries} $by_net {
    set net [$block findNet $name]
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    if {$net eq "NULL"} {
      lappend lines [format "  %s %.1f ps, a port, left" $name $worst]
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend lines [format "  %s %.1f ps, driven by a port, left" $name $worst]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem size suffix flavour]} {
      foreach step {1 2 3 4 6 8} {
        set candidate [$db findMaster $stem[expr {$size + $step}]$suffix$flavour]
        if {$candidate ne "NULL" && [$candidate getWidth] > 0} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger ne "" && ![string match BUFx24* $master]} {
      $inst swapMaster $bigger
      lappend lines [format "  %s %.1f ps, driver %s from %s to %s" $name $worst [$inst getName] $master [$bigger getName]]
      continue
    }
    lassign [$inst getLocation] x y
    # The loads that miss, or every load where only the driver's own pin
    # was over the limit
    set loads {}
    foreach entry $entries {
      set pin [lindex $entry 0]
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      set loads [get_pins -of_objects [get_nets -of_objects [lindex $entries 0 0]] -filter "direction == input"]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list [micron $x] [micron $y]] \
      -buffer_name close_slew_buffer$index -net_name close_slew_net$index
    incr index
    lappend lines [format "  %s %.1f ps, %d pins to a buffer beside its driver %s" $name $worst [llength $loads] [$inst getName]]
  }
  return $lines
}

# Setup misses at any corner are repaired by sizing alone, which leaves
# every net as it is routed, so the extracted wires still hold.
# Slew at a pin at one corner in ps, rise or fall
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

# Data nets over the slew target at the slow corner: the driver takes the
# next size until the net's worst pin is under the target, judged on the
# net's extracted wire, which sizing leaves as it is; where the largest size
# is not enough, the missing loads get a buffer half-way between the driver
# and their centre.
proc repair_data_slew_full {} {
  global block slew_target
  set by_net {}
  set net_of {}
  foreach entry [slew_violators slow $slew_target] {
    lassign $entry name limit slew
    set pin [sta::get_port_pin_error pin $name]
    if {[$pin is_top_level_port]} continue
    set iterm [db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    dict lappend by_net [[$iterm getNet] getName] [list $pin $slew]
    dict set net_of [[$iterm getNet] getName] [$iterm getNet]
  }
  set lines [list "data nets over $slew_target ps at slow: [dict size $by_net]"]
  set index 0
  dict for {name entries} $by_net {
    set net [dict get $net_of $name]
    set pins [lmap entry $entries {lindex $entry 0}]
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend lines [format "  %s %.1f ps, driven by a port, left" $name $worst]
      continue
    }
    set inst [$driver getInst]
    set first [[$inst getMaster] getName]
    set now $worst
    while {$now > $slew_target} {
      set bigger [next_size [$inst getMaster]]
      if {$bigger eq "NULL" || [string match BUFx24* [[$inst getMaster] getName]]} break
      $inst swapMaster $bigger
      set now [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin slow}]]
    }
    set line [format "  %s %.1f ps, driver %s from %s to %s: %.1f ps" $name $worst [$inst getName] $first \
      [[$inst getMaster] getName] $now]
    if {$now > $slew_target} {
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        lappend loads $pin
        lassign [[db_pin $pin] getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      if {[llength $loads]} {
        lassign [$driver getAvgXY] ok driver_x driver_y
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list [micron $x] [micron $y]] \
          -buffer_name close_fix_buffer$index -net_name close_fix_net$index
        incr index
        append line [format ", %d loads to a buffer half-way at %.1f, %.1f um" [llength $loads] [micron $x] [micron $y]]
      }
    }
    lappend lines $line
  }
  return $lines
}

# The cell or port that a clock net comes from through buffers alone: a
# clock gate, an inverter or the clock port
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "close: no clock source within 64 buffers of [$net getName]"
}

# Late port registers far from their clock net's driver. A register more
# than min_distance from that driver (50 um in the fix step) and later than
# the port target moves to the output net of the nearest clock buffer within
# 30 um whose register sinks arrive within the target of the port registers'
# mean. In signoff-14, scan_head_q[12] hung 117 um from its driver, 92 ps
# late, with a leaf buffer 24 um away. The trim step asks for 30 um, so that
# a register moves only to a leaf nearer than its own driver: in signoff-18
# the fix step's copy of a slow leaf, clkbuf_5_1_0_clk_regs_split_split,
# found no free site at the centre of its sinks, the legalizer put it 37 um
# north of them, and its 11 loader port registers, 38 to 44 um from it,
# arrived 61.3 ps after the mean at SS against 47.2 ps.
proc near_leaf_port_registers {{min_distance 50.0}} {
  global block port_target units
  sta::worst_slack_cmd max
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [db_pin $pin] $pin
  }
  lassign [port_register_arrivals] arrivals means
  proc offset {times means} {
    set worst 0.0
    dict for {corner time} $times {
      set offset [expr {$time - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    return $worst
  }
  # Clock buffers that drive register clock pins: {inst x y net sink}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    foreach iterm [$out getITerms] {
      if {[dict exists $clock_pins $iterm]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y $out [dict get $clock_pins $iterm]]
        break
      }
    }
  }
  set lines [list [format "port registers far from their clock driver: %d clock buffers drive registers" [llength $leaves]]]
  dict for {pin times} $arrivals {
    set late [offset $times $means]
    if {$late <= $port_target} continue
    set iterm [db_pin $pin]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
    if {$distance <= $min_distance} continue
    set candidates {}
    set source [clock_source $net]
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y out sink
      if {$out eq $net} continue
      # Only a leaf of the same gate or root: a leaf behind a clock gate
      # would clock the register only when that gate is open
      if {[clock_source $out] ne $source} continue
      set reach [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units)}]
      if {$reach <= 30.0} {
        lappend candidates [list $reach {*}$leaf]
      }
    }
    set moved 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate reach inst leaf_x leaf_y out sink
      set offset [offset [clock_arrivals $sink] $means]
      if {abs($offset) > $port_target - 5.0} continue
      $iterm disconnect
      $iterm connect $out
      lappend lines [format "  %s %.1f ps late, %.1f um from its driver: to %s (%.1f um away, its sinks %+.1f ps from the mean)" \
        [get_full_name $pin] $late $distance [$out getName] $reach $offset]
      set moved 1
      break
    }
    if {!$moved} {
      lappend lines [format "  %s %.1f ps late, %.1f um from its driver: no leaf within 30 um near the mean (%d looked at)" \
        [get_full_name $pin] $late $distance [llength $candidates]]
    }
  }
  return $lines
}

# A chain of clock buffers from a net, beside its driver at (from_x, from_y),
# to (to_x, to_y): up or down to the end's row, then along it, with the
# given number of buffers spread evenly, the first beside the driver and the
# last at the end. It returns the last buffer's output net.
proc feed_chain {net from_x from_y to_x to_y stages name} {
  global block db feed_buffer
  set master [$db findMaster $feed_buffer]
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stages > 1 ? $length * $stage / ($stages - 1) : $length}]
    if {$along <= abs($rise)} {
      set x $from_x
      set y [expr {$from_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set x [expr {$from_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $to_y
    }
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    set output [odb::dbNet_create $block "${name}_net_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  return $previous
}

# Late port registers that no near leaf took get a leaf of their own, fed
# from an earlier net of their clock path by a chain of buffers. In
# signoff-15 the east scan head registers (x 571 to 638 um) arrived 80 to
# 93 ps after the port registers' mean. Their leaves were a long-wire
# buffer and two copies of it, which hung on a leaf-level net up to 250 um
# from its driver with 213 to 327 ps of slew at their inputs, and no leaf
# within 30 um arrived near the mean. Here the late registers within 30 um
# of one another form a group of one clock source. Its new leaf stands at
# the group's centre. The chain starts with a buffer beside the driver of
# one net on the group's present clock path, runs to the centre's row and
# along it, and has a buffer every 60 um at most. The net chosen is the one
# whose driver's arrival, plus 22 ps a buffer, comes nearest to the mean
# at the typical corner: the tree's own BUFx12f stages take 22 to 23 ps
# over 45 um there (signoff-15's database).
set feed_spacing 60.0
set feed_stage_ps 22.0
set feed_buffer BUFx12f_ASAP7_75t_L
proc feed_late_port_registers {} {
  global block port_target units feed_spacing feed_stage_ps
  sta::worst_slack_cmd max
  lassign [port_register_arrivals] arrivals means
  # Late registers: {iterm x y offset source name}
  set late {}
  dict for {pin times} $arrivals {
    set worst 0.0
    dict for {corner time} $times {
      set offset [expr {$time - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    if {$worst <= $port_target} continue
    set iterm [db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    lappend late [list $iterm $x $y $worst [clock_source [$iterm getNet]] [get_full_name $pin]]
  }
  set lines [list [format "late port registers for leaves of their own: %d over %.1f ps" [llength $late] $port_target]]
  set groups {}
  foreach entry [lsort -integer -index 1 $late] {
    lassign $entry iterm x y worst source
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] - first_x first_y - first_source
      if {$first_source eq $source && abs($x - $first_x) + abs($y - $first_y) <= 30.0 * $units} {
        set group [lindex $groups $index]
        lappend group $entry
        lset groups $index $group
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $entry]
    }
  }
  set target [dict get $means typical]
  set group_index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    # Candidate nets, from the group's first register up its clock path
    set best {}
    set net [[lindex $group 0 0] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set arrival [dict get [clock_arrivals [get_pins "[$inst getName]/Y"]] typical]
      lassign [$driver getAvgXY] ok driver_x driver_y
      set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($units)}]
      set stages [expr {int(ceil($distance / $feed_spacing)) + 1}]
      set estimate [expr {$arrival + $stages * $feed_stage_ps}]
      if {![llength $best] || abs($estimate - $target) < abs([lindex $best 0] - $target)} {
        set best [list $estimate $net $driver_x $driver_y $stages $arrival]
      }
      set net [[$inst findITerm A] getNet]
    }
    set names {}
    foreach entry $group {
      lappend names [lindex $entry 5]
    }
    if {![llength $best]} {
      lappend lines [format "  %s: no buffered clock path to feed from" [join $names ", "]]
      continue
    }
    lassign $best estimate net driver_x driver_y stages arrival
    set previous [feed_chain $net $driver_x $driver_y $centre_x $centre_y $stages close_feed_$group_index]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $previous
    }
    set worst 0.0
    foreach entry $group {
      set worst [expr {max($worst, [lindex $entry 3])}]
    }
    lappend lines [format "  %s: up to %.1f ps late; %d buffers from %s (%.1f ps at typical), %.1f ps estimated against the mean %.1f ps" \
      [join $names ", "] $worst $stages [$net getName] $arrival $estimate $target]
    incr group_index
  }
  global_connect
  return $lines
}

# Clock buffers with a slow input. A copy of a leaf buffer that an earlier
# round hung on its parent net at the centre of the leaf's farther sinks can
# stand far from that net's driver: in signoff-15 one such copy stood 250 um
# from it with 326.6 ps of slew at its input, over the kit's 320 ps at the
# slow corner. A clock buffer over the slew target at its input at the slow
# corner is fed instead by a chain from a buffer beside its net's driver,
# with a buffer every 60 um at most.
proc feed_slow_clock_buffers {} {
  global block units feed_spacing slew_target
  set lines {}
  set index 0
  foreach pin [get_pins -hierarchical */A] {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_target} continue
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
    set stages [expr {int(ceil($distance / $feed_spacing))}]
    if {$stages < 1} {
      lappend lines [format "  %s %.1f ps, %.1f um from its driver: left" [$inst getName] $slew $distance]
      continue
    }
    # The chain ends a stage short of the buffer, which its last wire reaches
    set end_x [expr {$x - ($x - $driver_x) / double($stages + 1)}]
    set end_y $y
    set last [feed_chain $net $driver_x $driver_y $end_x $end_y $stages close_clock_feed_$index]
    $iterm disconnect
    $iterm connect $last
    lappend lines [format "  %s %.1f ps, %.1f um from its driver: %d buffers" [$inst getName] $slew $distance $stages]
    incr index
  }
  global_connect
  return [linsert $lines 0 [format "clock buffers over %.1f ps at their input: %d" $slew_target [llength $lines]]]
}

# Delay cells bought for a late clock. A register whose clock comes earlier
# keeps the delay cells in front of its data pins, which then cost setup
# that hold no longer needs. At each endpoint under the setup trigger, the
# delay cells that drive its pin alone come out one at a time, from the pin
# back, while hold at the pin stays at the target. Only endpoints under 3 ps
# take part, the floor that hold repair leaves to setup.
proc trim_hold_cells {} {
  global hold_target
  set below 3.0
  set endpoints {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max $below \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set lines [list [format "setup endpoints under %.1f ps for delay cells to come out: %d" $below [dict size $endpoints]]]
  dict for {name pin} $endpoints {
    set iterm [db_pin $pin]
    set setup_before [pin_slack $pin max]
    set removed {}
    while {1} {
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match HB* [[$cell getMaster] getName]]} break
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1 || [llength [$net getBTerms]]} break
      set input [[$cell findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      if {[pin_slack $pin min] < $hold_target} {
        $iterm disconnect
        $iterm connect $net
        break
      }
      lappend removed [[$cell getMaster] getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    if {[llength $removed]} {
      lappend lines [format "  %s: %s out, setup %.1f to %.1f ps, hold %.1f ps" $name [join $removed ", "] \
        $setup_before [pin_slack $pin max] [pin_slack $pin min]]
    }
  }
  return $lines
}

# Setup is sized where the worst slack is under the trigger, up to the margin
set setup_trigger 2.0
set setup_margin 3.0
proc repair_setup {} {
  set worst Inf
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]])}]
  }
  set line [format "setup: worst %.1f ps" $worst]
  if {$worst >= $::setup_trigger} {
    return [list "$line, no repair"]
  }
  repair_timing -setup -setup_margin $::setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
  set after Inf
  foreach corner $::corners {
    set after [expr {min($after, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]])}]
  }
  return [list [format "%s, %.1f ps after sizing" $line $after]]
}

# An endpoint short of the hold target at any corner gets a delay cell beside
# its pin, a larger one while the slow corner's setup at that pin allows,
# and a second one only where the largest is not enough.
# A path launched by a tile may be asked for tile_margin more: flat timing
# across both levels read hold 1.6 ps short at FF on two tile-output paths
# into the spine that the tile's Liberty view gave +2.0 ps or more
# (signoff-15, runs/boldo_sce-signoff-6.rst). Each entry is {slack pin
# target}.
proc hold_endpoints {hold_target {tile_margin 0.0}} {
  global corners
  set found {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$hold_target + $tile_margin}] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set target $hold_target
      if {$tile_margin > 0.0} {
        set start [get_property $path startpoint]
        if {![$start is_top_level_port] && [get_property [$start instance] ref_name] eq "boldo_tile"} {
          set target [expr {$hold_target + $tile_margin}]
        } elseif {$slack > $hold_target} {
          continue
        }
      }
      set name [get_full_name $pin]
      if {![dict exists $found $name] || [lindex [dict get $found $name] 0] > $slack} {
        dict set found $name [list $slack $pin $target]
      }
    }
  }
  return $found
}

proc pin_slack {pin side} {
  set worst Inf
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Endpoints under select_below (by default the target itself) get delay
# cells until they reach the target.
proc repair_hold {round hold_target {select_below {}} {tile_margin 0.0}} {
  global hold_cells db units
  if {$select_below eq ""} {
    set select_below $hold_target
  }
  set endpoints [hold_endpoints $select_below $tile_margin]
  set lines [list [format "hold endpoints under %.1f ps (%.1f ps more after a tile): %d" $select_below $tile_margin [dict size $endpoints]]]
  set index 0
  dict for {name entry} $endpoints {
    lassign $entry slack pin pin_target
    set reach [expr {$pin_target + $hold_target - $select_below}]
    if {[$pin is_top_level_port]} {
      lappend lines [format "  %s %.1f ps, an output port, left" $name $slack]
      continue
    }
    set iterm [db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set cells {}
    set hold $slack
    set setup [pin_slack $pin max]
    # Setup at the pin may not fall below 3 ps, or below what it was
    set floor [expr {min(3.0, $setup)}]
    for {set count 0} {$count < 3 && $hold < $reach} {incr count} {
      set original [$iterm getNet]
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -location [list [micron $x] [micron $y]] \
        -buffer_name close_hold_${round}_$index -net_name close_hold_net_${round}_$index
      incr index
      # insert_buffer may add a number to the names it is given and puts the
      # cell in the load's module, so the new cell is found as the driver of
      # the pin's new net.
      set inst [[driver_of [$iterm getNet]] getInst]
      if {![string match *close_hold_* [$inst getName]]} {
        error "close: no delay cell drives [get_full_name $pin] after insert_buffer, but [$inst getName] on net [[$iterm getNet] getName]"
      }
      set chosen ""
      foreach cell $hold_cells {
        $inst swapMaster [$db findMaster $cell]
        set trial_hold [pin_slack $pin min]
        set trial_setup [pin_slack $pin max]
        if {$trial_setup < $floor} break
        set chosen $cell
        set hold $trial_hold
        set setup $trial_setup
        if {$hold >= $reach} break
      }
      if {$chosen eq ""} {
        # Even the smallest cell costs too much setup: the cell comes out
        # again and the pin keeps its old net.
        set new_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $original
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        set hold [pin_slack $pin min]
        set setup [pin_slack $pin max]
        lappend cells "none (setup)"
        break
      }
      $inst swapMaster [$db findMaster $chosen]
      lappend cells $chosen
    }
    lappend lines [format "  %s %.1f ps, %s: hold %.1f ps, setup %.1f ps" $name $slack [join $cells ", "] $hold $setup]
  }
  return $lines
}

# Misses of sign-off's own limits on the current wires: setup and hold at any corner,
# data slew at the slow corner, clock pin slew at the typical corner
proc sign_off_misses {} {
  set setup 0
  foreach corner $::corners {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] < 0.0} {
      incr setup
    }
  }
  expr {$setup + [dict size [hold_endpoints 0.0]] + [llength [slew_violators slow 320.0]] \
    + [llength [clock_slew_violators typical 60.0]]}
}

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

# Nets named where detailed routing stopped: a pin left without an access
# point among the kept wires (DRT-1231) or a net left in pieces (DRT-0206).
# Where a named pin's net has no wires already, the other nets of its cell
# lose theirs too.
proc stopped_nets {text} {
  global block
  set nets {}
  foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {[string match PIN/* $name]} {
      set bterm [$block findBTerm [string range $name 4 end]]
      if {$bterm eq "NULL"} {
        error "close: the router named a port that is not in the design: $name"
      }
      lappend nets [$bterm getNet]
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "close: the router named a pin that is not on a net: $name"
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
      error "close: the router named a net that is not in the design: $name"
    }
    lappend nets $net
  }
  return [by_name $nets]
}

# Detailed routing of the nets without wires. Where it stops on the pins or
# nets above, those nets must lose their wires too. A second detailed_route
# in the same session does not start afresh: the router keeps the stopped
# route's state, and its violations stood through every iteration of the
# next (runs/boldo_sce-eco-7.rst; here 5,248 in the functional step's first
# round, runs/boldo_sce-close-7.rst). So the session writes the round and the
# names of the nets named to a file and ends with exit status 3, and make
# runs the step again (flow/flow.mk, run_stage, at most six attempts,
# BOLDO_ATTEMPT counting them); the new session takes those nets' wires off
# in that round before its route. A route that names no new net stops the
# step. close-7's functional step needed three attempts in its first round,
# and a session started from the stopped one, as first written, held every
# earlier attempt's database too, until the third ran out of memory. The
# names are read from the stage log, since the
# router prints a broken net's name outside its logger. The nets on which
# earlier runs of the step stopped (flow/boldo_sce/router_stops.tcl) lose
# their wires in every attempt, at the same point. It returns the number of
# attempts and the nets named.
proc route_unrouted {drc round} {
  global block build output attempt stopped_file
  set added {}
  # A later attempt that resumed from a routed database, with no stop on
  # a pin before it, has no such file: in signoff-23 the third attempt went
  # on from its resumed round 1 into round 2 and stopped on the missing file
  if {$attempt > 1 && [file exists $stopped_file]} {
    set file [open $stopped_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
      lassign $line line_round name
      if {$line_round ne $round} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "close: $stopped_file names a net that is not in the design: $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend added $net
    }
    puts "close: attempt $attempt, round $round: [llength $added] nets named by earlier attempts lose their wires"
  }
  foreach net [known_stops $output $round] {
    if {$net ni $added} {
      lappend added $net
    }
  }
  # The router writes its violations every fifth iteration as well
  # ($drc-N.rpt), so that a route that ends late or is stopped can be read:
  # in signoff-21 the functional step's route stood at 5 violations from its
  # 46th iteration, each of its last iterations took about 20 minutes, and
  # it was stopped with no report (runs/boldo_sce-signoff-11.rst).
  file delete $drc {*}[glob -nocomplain $drc-*.rpt]
  set log [file readlink /proc/self/fd/1]
  set offset [expr {[file isfile $log] ? [file size $log] : 0}]
  if {![catch {detailed_route -output_drc $drc -verbose 1 -drc_report_iter_step 5 -droute_end_iter 25} message]} {
    return [list $attempt $added]
  }
  set nets {}
  if {[regexp {DRT-(1231|0206)} $message] && [file isfile $log]} {
    set file [open $log]
    seek $file $offset
    set text [read $file]
    close $file
    foreach net [stopped_nets $text] {
      if {$net ni $added} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets] || $attempt >= 6} {
    write_db $build/$output.failed.odb
    error "close: detailed routing stopped ($message) in attempt $attempt, round $round, with [llength $nets] nets named that earlier attempts had not named"
  }
  set file [open $stopped_file a]
  foreach name [lsort [lmap net $nets {$net getName}]] {
    puts $file [list $round $name]
  }
  close $file
  puts "close: detailed routing stopped ($message) in round $round, [llength $nets] nets named there; the step runs again (exit status 3)"
  exit 3
}

# Extraction drops the router's patches from the wires in memory, and the
# next round's router and the stage's database still need them. The routed
# database is therefore extracted in a session of its own.
proc extract_routed {} {
  global build platform extraction_liberty output
  set routed $build/$output.routed.odb
  write_db $routed
  file delete $build/$output.spef
  set commands [join [list \
    [list read_liberty $extraction_liberty] \
    [list read_db $routed] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] \
    [list write_spef $build/$output.spef]] \n]
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit /dev/stdin << $commands >@ stdout 2>@ stderr
  file delete $routed
  read_parasitics $build/$output.spef
}

# Route what changed, extract every net and read the new parasitics
# Only the nets whose pins changed or moved lose their wires. The global
# router, started before the edits, gives them new guides and keeps every
# other net's guides and wires, the clock nets' too. Routing every data net
# again moved paths by tens of ps, more than the edits
# (runs/boldo_sce-route-8.rst).
proc route_changes {round} {
  global block build reports output
  legalize_changes
  set changed [changed_nets]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/close.congestion.rpt
  set unrouted [llength [unrouted_nets]]
  set threads [ord::thread_count]
  set_thread_count $::env(BOLDO_ROUTE_THREADS)
  set start [clock seconds]
  set drc $reports/close.drc.$round.rpt
  lassign [route_unrouted $drc $round] routes added
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set_thread_count $threads
  set markers 0
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set line [format "round %s: %d nets routed again (%d changed, %d named by the router), %d detailed routes, %.1f min on %d threads, %d violations" \
    $round [expr {$unrouted + [llength $added]}] [llength $changed] [llength $added] $routes $minutes \
    $::env(BOLDO_ROUTE_THREADS) $markers]
  if {$markers} {
    leave_unfinished $round $drc $line
  }
  global_connect
  extract_routed
  return $line
}

# Violations left by a route
# The route stops after 25 iterations. In signoff-21 the functional step's
# first round stood at 12 violations from the 11th iteration to the 19th,
# all at one corner of a tile's blockage, and the session before had stood
# at 5 or 6 from the 39th to the 52nd, at about 20 minutes an iteration,
# when it was stopped (runs/boldo_sce-signoff-11.rst). A route that leaves
# violations writes the routed database, the violations, and the step's
# report and figures so far, and ends with exit status 3. The next attempt
# opens that database, clears the violations (reroute_windows, in
# flow/boldo_sce/reroute_window.tcl), extracts, and goes on with the step
# where the route left it. A route of the resumed attempt that leaves
# violations does the same again, within make's six attempts; the sixth
# writes $output.failed.odb and stops.
proc leave_unfinished {round drc line} {
  global build output unfinished markers_file resume_file attempt report_lines before
  if {$attempt >= 6} {
    write_db $build/$output.failed.odb
    error "close: violations remain after detailed routing in round $round, attempt $attempt, see $drc"
  }
  write_db $build/$unfinished
  file copy -force $drc $markers_file
  set file [open $resume_file w]
  puts $file [list set resume_round $round]
  puts $file [list set resume_line $line]
  puts $file [list set before $before]
  puts $file [list set report_lines $report_lines]
  close $file
  puts "close: $line; the routed database is written and the step runs again from it (exit status 3)"
  exit 3
}

# The resumed attempt's route: returns the round's report lines
proc resume_route {round} {
  global build reports markers_file resume_line
  set threads [ord::thread_count]
  set_thread_count $::env(BOLDO_ROUTE_THREADS)
  set drc $reports/close.drc.$round.rpt
  lassign [reroute_windows $markers_file $drc] before_count nets minutes lines
  set_thread_count $threads
  set markers [expr {[file exists $drc] ? [llength [drc_markers $drc]] : 0}]
  set line [format "%s, left for the next attempt; %d nets routed again beside the violations, %.1f min on %d threads, %d violations" \
    $resume_line $nets $minutes $::env(BOLDO_ROUTE_THREADS) $markers]
  if {$markers} {
    leave_unfinished $round $drc $line
  }
  global_connect
  extract_routed
  return [join [list $line {*}$lines] \n]
}

file delete $build/$output.spef
if {$resume} {
  source $resume_file
  puts "close: attempt $attempt resumes round $resume_round from $unfinished"
} else {
  read_parasitics $build/$input.spef
  set report_lines [list "level                $level" [slack_line "$step, extracted"]]
}

# Rounds
# The first round takes the clock and slew edits, which move hold; every
# round takes the hold endpoints that remain.
if {$step eq "fix"} {
  if {$resume} {
    set routed [resume_route fix]
    puts "close: $routed"
    lappend report_lines $routed $before [slack_line "fix, after"]
  } else {
    set setup_trigger 8.0
    set setup_margin 8.0
    set split_feed 1
    set before [slack_line "fix, before"]
    snapshot
    global_route -start_incremental
    set lines {}
    if {[catch {
      lappend lines {*}[near_leaf_port_registers]
      lappend lines {*}[feed_late_port_registers]
      lappend lines {*}[split_slow_leaves]
      lappend lines {*}[feed_slow_clock_buffers]
      lappend lines {*}[repair_data_slew_full]
    } message]} {
      error "close: fix step stopped: $::errorInfo"
    }
    lappend lines {*}[repair_setup]
    lappend lines {*}[repair_hold fix $hold_target {} $tile_hold_margin]
    foreach line $lines {
      puts "close: $line"
    }
    lappend report_lines {*}$lines
    if {[llength [changed_nets]]} {
      set routed [route_changes fix]
      puts "close: $routed"
      lappend report_lines $routed $before [slack_line "fix, after"]
    } else {
      global_route -end_incremental
      lappend report_lines "fix: nothing to change"
    }
  }
  set max_rounds 0
}
# The trim step, a session of its own on the fix step's wires: late port
# registers whose clock driver hangs away from them move to a nearer leaf
# (see near_leaf_port_registers), the registers whose clock now comes
# earlier shed the delay cells that setup can no longer pay for, and hold
# and setup are mended where the new clock wires moved them. It is a session of its own because the detailed router, once
# run, keeps the cells that it has read: a cell removed after it in the same
# session stopped the next route with a crash in pin access.
if {$step eq "trim"} {
  if {$resume} {
    set routed [resume_route trim]
    puts "close: $routed"
    lappend report_lines $routed $before [slack_line "trim, after"]
  } else {
    set setup_trigger 8.0
    set setup_margin 8.0
    set before [slack_line "trim, before"]
    snapshot
    global_route -start_incremental
    set lines {}
    lappend lines {*}[near_leaf_port_registers 30.0]
    lappend lines {*}[trim_hold_cells]
    lappend lines {*}[repair_setup]
    lappend lines {*}[repair_hold trim $hold_target {} $tile_hold_margin]
    foreach line $lines {
      puts "close: $line"
    }
    lappend report_lines {*}$lines
    if {[llength [changed_nets]]} {
      set routed [route_changes trim]
      puts "close: $routed"
      lappend report_lines $routed $before [slack_line "trim, after"]
    } else {
      global_route -end_incremental
      lappend report_lines "trim: nothing to change"
    }
  }
  set max_rounds 0
}
if {$step eq "shift"} {
  if {$resume} {
    set routed [resume_route shift]
    puts "close: $routed"
    lappend report_lines $routed $before [slack_line "shift, after"]
  } else {
    # One round of hold at the load pins, judged on the shift mode's wires.
    # Only pins that miss get cells: a delay cell on a data pin also delays
    # the functional paths into it, which this session does not time. In a
    # trial on close-3's database with the usual target, four data pins of the
    # loader and the spine at 0.4 to 3.6 ps would have taken cells too.
    set before [slack_line "shift, before"]
    snapshot
    global_route -start_incremental
    set lines [repair_hold shift $hold_target 0.0]
    foreach line $lines {
      puts "close: $line"
    }
    lappend report_lines {*}$lines
    if {[llength [changed_nets]]} {
      set routed [route_changes shift]
      puts "close: $routed"
      lappend report_lines $routed $before [slack_line "shift, after"]
    } else {
      global_route -end_incremental
      lappend report_lines "shift: nothing to change"
    }
  }
  set max_rounds 0
}
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {$resume} {
    if {$round != $resume_round} continue
    set routed [resume_route $round]
    set resume 0
    puts "close: $routed"
    lappend report_lines $routed $before [slack_line "round $round, after"]
    continue
  }
  if {$round > 1 && ![sign_off_misses]} {
    lappend report_lines "round $round: not needed, sign-off's limits are met on the extracted wires"
    break
  }
  set before [slack_line "round $round, before"]
  snapshot
  global_route -start_incremental
  set lines {}
  if {$round == 1} {
    lappend lines {*}[move_late_port_registers]
    lappend lines {*}[split_slow_leaves]
    lappend lines {*}[remove_port_hold_cells]
  }
  lappend lines {*}[repair_data_slew]
  lappend lines {*}[repair_setup]
  # The first round judges hold on the old wires of the clock nets that it
  # changed, so it aims 4 ps higher.
  lappend lines {*}[repair_hold $round [expr {$round == 1 ? $hold_target + 4.0 : $hold_target}]]
  set changes [llength [changed_nets]]
  foreach line $lines {
    puts "close: $line"
  }
  lappend report_lines {*}$lines
  if {!$changes} {
    lappend report_lines "round $round: nothing to change"
    break
  }
  set routed [route_changes $round]
  puts "close: $routed"
  lappend report_lines $routed $before [slack_line "round $round, after"]
}

check_supplies close
finish_stage close$suffix $output.odb
if {![file exists $build/$output.spef]} {
  file copy -force $build/$input.spef $build/$output.spef
}

# What remains on the final wires
set remaining {}
lappend remaining "hold endpoints under $hold_target ps: [dict size [hold_endpoints $hold_target]]"
lappend remaining "data pins over $slew_target ps at slow: [llength [slew_violators slow $slew_target]]"
lappend remaining "clock pins over $clock_slew_target ps at typical: [llength [clock_slew_violators typical $clock_slew_target]]"
lassign [port_register_arrivals] arrivals means
set far_ports 0
set farthest {0.0 none}
dict for {pin times} $arrivals {
  dict for {corner time} $times {
    set offset [expr {abs($time - [dict get $means $corner])}]
    if {$offset > [lindex $farthest 0]} {
      set farthest [list $offset [get_full_name $pin]]
    }
  }
  if {[tcl::mathfunc::max {*}[lmap {corner time} $times {expr {abs($time - [dict get $means $corner])}}]] > $port_target} {
    incr far_ports
  }
}
lappend remaining [format "port registers over %.1f ps from the mean: %d, farthest %.1f ps (%s)" \
  $port_target $far_ports {*}$farthest]
lappend remaining "capacitance violations: [sta::max_capacitance_violation_count]"
lappend report_lines {*}$remaining
lappend report_lines [format "cell area            %.1f um2" [cell_area]]

set report [open $reports/close$suffix.rpt w]
puts $report [join $report_lines \n]
close $report
puts [read [open $reports/close$suffix.rpt]]

# Slew violators are reported a corner at a time, as slew_violators does. On
# the top, after two rounds, a report of slew and capacitance over every
# corner stopped the stage (invalid command name "_capacitance"), which a
# fresh session on the same database did not repeat.
set timing $reports/close$suffix.timing.rpt
file delete $timing
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_check_types -max_slew -violators -scenes $corner -digits 1 >> $timing
}
