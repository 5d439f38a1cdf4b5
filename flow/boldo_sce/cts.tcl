# boldo_sce clock tree, then setup and hold repair in both modes against the built tree

# Two sessions, one a mode: OpenSTA mixed the two modes' constraints when an
# SDC was read again into a session that timed both (the functional
# set_max_delay from rst_n reached the shift mode, the shift's input delays
# the functional one). The tree step builds the tree in the shift mode,
# repairs the scan enable network, which switches only there, and repairs
# the shift hold, the scan paths' only check. The func step then repairs
# setup and hold of the functional mode and reports.
set step $::env(BOLDO_CTS_STEP)
define_corners slow fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set fast_libraries $::env(BOLDO_FAST_LIBS)
set slow_libraries $::env(BOLDO_LIBS)
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
if {$step eq "tree"} {
  set ::env(BOLDO_SDC) $::env(BOLDO_ROOT)/constraints/$level.shift.sdc
  open_stage 5_1_clone.odb
} else {
  set ::clock_tree_built 1
  open_stage 6_1_tree.odb
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_max_fanout 24 [current_design]

# Clock and signal wires
# The platform's clock wire estimate is 51 ohm/um, which suits M2. The trunks
# run on M5 (19 ohm/um), so the builder and the timing after it are told so.
# Signals take the long nets' extracted values per um of Steiner length,
# since the platform's value read the routed top's worst endpoint 81 ps too
# hopeful (runs/boldo_sce-wire-rc-1.rst).
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 0.028 -capacitance 0.205

# Legalization
# A repeater that repair_design puts over a tile, where the legalizer's
# default reach finds no row, stops it (DPL-0036, runs/boldo_sce-signoff-10.rst).
# It then goes to the nearest free site within 150 um, as in the ECO stage.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "cts: legalization stopped ($message), legalized again within 150 um"
    detailed_placement -max_displacement {150 150}
  }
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

# Tiles against the registers beside them
# A tile's own registers see its clock pin's arrival plus the insertion
# delay that its view states. That sum should meet the mean arrival at the
# top registers that drive the tile's inputs or take its outputs, so a tile
# that comes early gets delay buffers at its pin. One that comes late can
# only be met by delaying the whole register tree, which is left to the
# report. Times are the midpoint of early and late.
proc tile_insertion {scene} {
  global insertions
  if {[info exists insertions($scene)]} {
    return $insertions($scene)
  }
  set libraries [expr {[string match *fast $scene] ? $::fast_libraries : $::slow_libraries}]
  foreach liberty $libraries {
    if {![string match *boldo_tile_*.lib $liberty]} continue
    set text [read [open $liberty]]
    set clock [string range $text [string first {pin("clk")} $text] end]
    if {[regexp {max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock -> value]} {
      set insertions($scene) $value
      return $value
    }
  }
  error "no clock insertion delay in the tile's view for $scene"
}

proc arrival {iterm scene} {
  global sta_pins
  if {![info exists sta_pins($iterm)]} {
    set sta_pins($iterm) [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set times [::clock_arrival::at_vertex [lindex [$sta_pins($iterm) vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $scene]} {
      return [sta::time_sta_ui [dict get $corners $scene]]
    }
  }
  return ""
}

# Registers that drive the tile through buffers, or take its outputs within
# a few gates
proc neighbour_registers {tile} {
  set registers {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} break
        if {[[$driver getMaster] isSequential]} {
          dict set registers $driver 1
          break
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
    } else {
      set nets [list $net]
      for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
              dict set registers $inst 1
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set nets [by_name $next]
      }
    }
  }
  return [dict keys $registers]
}

proc tile_offset {tile scene} {
  global neighbours
  sta::worst_slack_cmd max
  set times {}
  foreach register [dict get $neighbours $tile] {
    lappend times {*}[arrival [$register findITerm CLK] $scene]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pin [arrival [$tile findITerm clk] $scene]
  return [list $pin [tile_insertion $scene] $mean [expr {$mean - $pin - [tile_insertion $scene]}]]
}

proc tile_table {} {
  global tiles neighbours
  set lines [list [format "%-10s %9s %9s %9s %9s %9s  %s" tile scene pin view "pin+view" neighbours offset]]
  foreach tile $tiles {
    foreach scene {slow fast} {
      lassign [tile_offset $tile $scene] pin insertion mean offset
      lappend lines [format "%-10s %9s %9.1f %9.1f %9.1f %9.1f %9.1f  (%d registers)" [$tile getName] $scene \
        $pin $insertion [expr {$pin + $insertion}] $mean $offset [llength [dict get $neighbours $tile]]]
    }
  }
  return [join $lines \n]
}
set tiles {}
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "boldo_tile"} {
    lappend tiles $inst
  }
}
foreach tile $tiles {
  dict set neighbours $tile [neighbour_registers $tile]
}

if {$step eq "tree"} {

  # Groups of at most size items {pin x y}, halving the set across its longer side
  proc location_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
      return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat \
      [location_groups [lrange $items 0 [expr {$first - 1}]] $size] \
      [location_groups [lrange $items $first end] $size]]
  }

  # Scan enable tree
  # Both modes hold scan_en still (case analysis in the functional mode, a
  # tester input in the shift), so placement left the pin driving every scan
  # flop. It gets a tree by location: leaves of at most 24 pins, branches
  # above them until no more than 24 are left, and a root at the pin. Nets are
  # named apart from the buffers, since a SPEF reader takes NAME:N for a pin
  # when an instance has the net's name.
  set level_index 0
  set master BUFx4f_ASAP7_75t_L
  while {1} {
    set items {}
    foreach pin [get_pins -of_objects [get_nets scan_en]] {
      if {[get_property $pin direction] ne "input"} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend items [list $pin $x $y]
    }
    if {[llength $items] <= 24} break
    foreach group [location_groups $items 24] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $units}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $units}]
      insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 0}] -location [list $x $y] \
        -buffer_name scan_enable_buffer$level_index -net_name scan_enable_net$level_index
    }
    set master BUFx12f_ASAP7_75t_L
    incr level_index
  }
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net scan_en -buffer_name scan_enable_root -net_name scan_enable_branches \
    -location [list [expr {double([$pin_box xCenter]) / $units}] [expr {double([$pin_box yCenter]) / $units}]]
  puts "scan enable tree: $level_index levels, [llength [get_cells scan_enable_buffer*]] buffers"

  # Macros off the tree
  # The builder puts memories and hardened blocks on one macro tree, which
  # clocked the memories well ahead of their registers and balanced the rest
  # against the tiles with hundreds of delay buffers. Both are cut here: each
  # memory gets a leaf of the register tree afterwards, and the tiles a trunk
  # of their own.
  set memories {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      lappend memories $inst
    } elseif {$master ne "boldo_tile"} {
      continue
    }
    [$inst findITerm clk] disconnect
  }

  # Clock gates beside their registers
  # Placement puts a gate by its enable logic, and the tree below it then
  # starts there. The spine's weight-stage gates drove registers along the
  # band from one end, and 52 of their clock pins came out over 60 ps of
  # slew at the typical corner (105 ps worst). Each gate moves to the centroid
  # of its registers, so that the builder buffers below it from there.
  set gates_placed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {!$sinks} continue
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr gates_placed
  }
  legalize

  # Register tree
  # LVT buffers as for the flops, with a BUFx12f root at each clock pin
  set start [clock seconds]
  # Leaf clusters of 12 sinks within 30 um gave about 10 ps less insertion
  # and skew than the builder's own choice (20 within 50 um). The tree's nets get no double-spacing rule. The global router, short of
  # tracks in the west spine band, spent its iterations taking the rule off
  # one clock net at a time.
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr none \
    -repair_clock_nets
  set tree_minutes [expr {([clock seconds] - $start) / 60.0}]

  proc place_near {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }

  proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
  }

  # Memories onto the register tree
  # Each memory gets a buffer of its own beside its clock pin, driven by the
  # same branch as the nearest leaf that clocks registers, so that it sees
  # about the leaf's arrival.
  proc register_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set registers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend leaves {*}[register_leaves $output]
    }
    return $leaves
  }
  set clock_port [[$block findBTerm clk] getNet]
  set leaves [register_leaves $clock_port]
  foreach memory $memories {
    set clock_pin [$memory findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best Inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set name [string map {\\ "" [ _ ] _ . _ / _} [$memory getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clock_buffer]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [clock_net ${name}_clock]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set side [expr {[$memory getOrient] in {MY R180} ? 1 : -1}]
    place_near $buffer [expr {$pin_x + $side * 2 * $units}] $pin_y
  }

  # Tile trunk
  # The tiles hang on the clock pin's net ahead of the register tree's root:
  # a BUFx12f at the pin, one for each wing at the center column's edge of
  # the spine band, then one beside each tile's clock pin. Driven straight
  # from the pin, the two wing trunks slowed the pin's edge to 210 ps.
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_tile_root]
  [$tile_root findITerm A] connect $clock_port
  set tile_root_net [clock_net clock_tile_root_net]
  [$tile_root findITerm Y] connect $tile_root_net
  place_near $tile_root [$pin_box xCenter] [expr {[$pin_box yMax] + 2 * $units}]
  set core [$block getCoreArea]
  set band_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set wings {}
  foreach tile $tiles {
    lassign [[$tile findITerm clk] getAvgXY] found x y
    dict lappend wings [expr {$x < $middle ? "west" : "east"}] $tile
  }
  dict for {wing members} $wings {
    set inner_x [expr {$wing eq "west" ? -Inf : Inf}]
    foreach tile $members {
      set box [$tile getBBox]
      set inner_x [expr {$wing eq "west" ? max($inner_x, [$box xMax]) : min($inner_x, [$box xMin])}]
    }
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_tile_trunk_$wing]
    [$trunk findITerm A] connect $tile_root_net
    set trunk_net [clock_net clock_tile_trunk_${wing}_net]
    [$trunk findITerm Y] connect $trunk_net
    place_near $trunk [expr {$inner_x + ($wing eq "west" ? 6 : -6) * $units}] $band_y
    foreach tile $members {
      set clock_pin [$tile findITerm clk]
      lassign [$clock_pin getAvgXY] found x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] [$tile getName]_clock_buffer]
      [$buffer findITerm A] connect $trunk_net
      set net [clock_net [$tile getName]_clock]
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      place_near $buffer $x [expr {$y < $band_y ? $y + 1 * $units : $y - 2 * $units}]
    }
  }
  repair_clock_nets
  # The builder can put a branch buffer over a tile near the die's edge,
  # over 27 um from a free row, beyond the legalizer's usual reach. At 52%
  # the center column's repair buffers can need the same reach.
  detailed_placement -max_displacement {2000 500}
  check_placement -verbose

  # Constraints against the tree
  # The port delays refer to the mean clock arrival at the registers, which
  # exists only now, so the SDC is read again with the tree marked as built.
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set tree_line [slack_line "shift, tree"]

  # Scan enable repair
  # The functional repairs see scan_en as a constant and never look at its
  # tree, so its slew and fanout are repaired here, where it switches. The
  # root's branches span the die and came out near 4 ns after routing.
  set scan_tree_line [scan_enable_line "shift, tree"]
  # scan_mode is a constant in both modes, so its tree is repaired with the
  # case analysis lifted for this step.
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 1 [get_ports scan_mode]
  set scan_repaired_line [scan_enable_line "shift, repaired"]

  # Clock gate branches
  # The builder balanced the gated branches against the free registers from
  # its own estimates, and they came out 30 ps early to 85 ps late. A gate
  # whose registers come late takes the place of the buffer that drives it
  # alone (the builder's delay buffers), and one whose registers come early
  # gets delay buffers at its clock pin, until every branch is within 15 ps
  # of the free registers' mean. A gate is never moved onto a shared branch,
  # whose other sinks its pin and wire would slow.
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # Register clock pins reached through buffers; gates and macros end a branch
  proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend sinks {*}[branch_sinks $output]
        }
      }
    }
    return $sinks
  }

  proc mean_arrival {iterms corner} {
    set times {}
    foreach iterm $iterms {
      lappend times {*}[arrival $iterm $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  proc drop_unloaded_buffers {} {
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }

  set free [branch_sinks $clock_port]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set gates $inst [branch_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  set gate_moves 0
  set gate_delays 0
  for {set pass 0} {$pass < 10} {incr pass} {
    sta::worst_slack_cmd max
    set free_mean [mean_arrival $free slow]
    set moves {}
    set delays {}
    dict for {gate sinks} $gates {
      set offset [expr {[mean_arrival $sinks slow] - $free_mean}]
      set clock_net [[$gate findITerm CLK] getNet]
      set driver [driver_of $clock_net]
      if {$offset > 15.0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
          [llength [$clock_net getITerms]] == 2} {
        lappend moves $gate $driver
      } elseif {$offset < -15.0} {
        lappend delays $gate [expr {max(1, int(-$offset / 20.0))}]
      }
    }
    if {![llength $moves] && ![llength $delays]} break

    # Moves are netlist edits, so the parasitics are estimated again before
    # the delay buffers go in.
    foreach {gate driver} $moves {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm A] getNet]
      incr gate_moves
    }
    drop_unloaded_buffers
    estimate_parasitics -placement
    foreach {gate count} $delays {
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
          -buffer_name gate_clock_delay -net_name gate_clock_delayed
      }
      incr gate_delays $count
    }
    estimate_parasitics -placement
  }
  puts "clock gates: $gate_moves moves up the tree, $gate_delays delay buffers, $pass passes"

  # Register port clock
  # reg_clk's own tree is short. The shift mode times it with clk as one
  # domain, so its root gets delay buffers until its registers see about the
  # free clk registers' mean.
  set register_clock [branch_sinks [[$block findBTerm reg_clk] getNet]]
  set register_delays 0
  for {set pass 0} {$pass < 10} {incr pass} {
    sta::worst_slack_cmd max
    set gap [expr {[mean_arrival $free slow] - [mean_arrival $register_clock slow]}]
    if {$gap < 15.0} break
    set count [expr {max(1, int($gap / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net reg_clk -buffer_name reg_clock_delay -net_name reg_clock_delayed
    }
    incr register_delays $count
    estimate_parasitics -placement
  }
  puts "reg_clk: $register_delays delay buffers"

  # Tile pins
  set delay_buffers 0
  foreach tile $tiles {
    set name [$tile getName]
    for {set pass 0} {$pass < 10} {incr pass} {
      set offset [lindex [tile_offset $tile slow] 3]
      if {$offset < 10.0} break
      set count [expr {max(1, int($offset / 25.0))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
          -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
      }
      incr delay_buffers $count
      estimate_parasitics -placement
    }
  }

  legalize
  estimate_parasitics -placement

  # Scan chains along the tree
  # Each chain's end is tied low at its port buffer, as the stitching expects,
  # and the chains are stitched again in the tree's order. The first flop of
  # chain 16 then goes back behind the scan_in[16] pin's input buffer, and
  # the new scan wires get their buffers.
  proc short_scan_inputs {} {
    sta::worst_slack_cmd min
    set count 0
    foreach pin [get_pins -hierarchical */SI] {
      if {[get_property $pin slack_min] < 0.0} {
        incr count
      }
    }
    return $count
  }
  set hold_before [short_scan_inputs]
  for {set chain 0} {$chain < 17} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set input [[[lindex [$port_net getITerms] 0] getInst] findITerm A]
    $input disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] "scan_out_${chain}_tree_tie"]
    set tie_net [odb::dbNet_create $block "scan_out_${chain}_tree_tie"]
    [$tie findITerm L] connect $tie_net
    $input connect $tie_net
  }
  source $::env(BOLDO_ROOT)/flow/$level/chains.tcl
  set scan_input [[$block findBTerm "scan_in\[16\]"] getNet]
  set port_buffer ""
  foreach iterm [$scan_input getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  foreach iterm [$scan_input getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
      $iterm disconnect
      $iterm connect [[$port_buffer findITerm Y] getNet]
    }
  }
  drop_unloaded_buffers
  estimate_parasitics -placement
  repair_design
  legalize
  estimate_parasitics -placement
  set hold_after [short_scan_inputs]
  set chain_line [format "%-14s  scan inputs short of hold %d in stripes, %d along the tree" "shift, chains" $hold_before $hold_after]
  puts $chain_line

  # Port registers on one branch
  # Sign-off holds the registers on port paths within 5% of the period of
  # their mean clock arrival. The scan head registers, beside the scan pins,
  # came 52 ps after that mean on a late leaf. A port register more than
  # 35 ps after the mean at the slow corner moves up to its leaf's parent net.
  # At 20 ps, 288 of 943 moved, and the paths from them then took 3,760 hold
  # buffers, more than the center column could legalize.
  proc port_registers {} {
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
        dict set found $inst [sta::sta_to_db_pin [dict get $clocks $inst]]
      }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set pin [get_property $path startpoint]
      if {[$pin is_top_level_port]} continue
      set inst [get_full_name [$pin instance]]
      if {[dict exists $clocks $inst]} {
        dict set found $inst [sta::sta_to_db_pin [dict get $clocks $inst]]
      }
    }
    return [dict values $found]
  }
  sta::worst_slack_cmd max
  set port_pins {}
  foreach iterm [port_registers] {
    set time [arrival $iterm slow]
    if {$time ne ""} {
      lappend port_pins [list $iterm $time]
    }
  }
  set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_pins {lindex $entry 1}]] / [llength $port_pins]}]
  set port_moves 0
  foreach entry $port_pins {
    lassign $entry iterm time
    if {$time - $port_mean <= 35.0} continue
    set buffer [driver_of [$iterm getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set parent [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    incr port_moves
  }
  drop_unloaded_buffers
  estimate_parasitics -placement
  set port_line [format "%-14s  %d port registers, mean %.1f ps at slow, %d moved up from late leaves" "shift, ports" \
    [llength $port_pins] $port_mean $port_moves]
  puts $port_line

  # Hold under the shift constraints
  # scan_en is free here, so the scan paths from each flop to its neighbour on
  # the chain are timed, several thousand of them short of hold where the two
  # flops sit on different leaves. Plain buffers took 12,000 and jammed the
  # rows at the north pins, so the kit's hold buffers (HB*, barred with the
  # other narrow cells) are let in for this repair alone.
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin 5 -verbose
  set_dont_use [get_lib_cells */HB*xp67*]
  detailed_placement -max_displacement {2000 500}
  check_placement -verbose
  estimate_parasitics -placement
  set shift_line [slack_line "shift, repaired"]

  set notes [open $reports/cts.tree.rpt w]
  puts $notes [format "clock tree           %.1f min; %d gates by their registers, %d gate moves and %d delay buffers at gates, %d at reg_clk, %d at tile pins" \
    $tree_minutes $gates_placed $gate_moves $gate_delays $register_delays $delay_buffers]
  puts $notes $tree_line
  puts $notes $chain_line
  puts $notes $port_line
  puts $notes $shift_line
  puts $notes $scan_tree_line
  puts $notes $scan_repaired_line
  puts $notes [scan_enable_line "shift, placed"]
  close $notes
  set timing $reports/cts.shift.timing.rpt
  file delete $timing
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $timing
  }
  finish_stage cts_tree 6_1_tree.odb
  exit
}

# Functional constraints against the tree
estimate_parasitics -placement
set before [slack_line "after the tree"]
set tiles_before [tile_table]

# Setup, then hold repair
# The margins cover the change from estimated to extracted wires at 95% of
# the endpoints near failing (runs/boldo_sce-wire-rc-1.rst).
repair_timing -setup -setup_margin 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement -max_displacement {2000 500}
check_placement -verbose

# Reports
estimate_parasitics -placement
set after [slack_line "after repair"]
set tiles_after [tile_table]

set timing $reports/cts.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 >> $timing
  report_clock_latency -scenes $corner -digits 1 >> $timing
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}

set flavours [dict create L 0 R 0 SL 0]
set cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
  if {[regexp {^(clkbuf|delaybuf)|_clock_(buffer|delay)|clock_tile_(trunk|root)|gate_clock_delay|reg_clock_delay} [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $reports/cts.rpt w]
puts $report "level                $level"
puts $report [string trimright [read [open $reports/cts.tree.rpt]]]
puts $report $before
puts $report $after
puts $report "clock buffers        $clock_buffers"
puts $report "hold buffers         $hold_buffers"
puts $report "standard cells       $cells (taps left out)"
puts $report [format "cell area            %.1f um2" [cell_area]]
dict for {flavour count} $flavours {
  puts $report [format "  %-4s               %d cells, %.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
puts $report "Tile clock pins against the top registers beside them (ps, offset = neighbours - pin - view)"
puts $report $tiles_after
close $report
puts [read [open $reports/cts.rpt]]

finish_stage cts 6_cts.odb
