# boldo_sce register cloning on the placed database: broadcast, issue and skip controls, core reset

source $::env(BOLDO_ROOT)/flow/common.tcl
open_stage 5_place.odb

# Signal wires
# The long nets' extracted resistance and capacitance, per um of their
# Steiner length, in place of the platform's value, which read the routed
# top's worst endpoint 81 ps too hopeful (runs/boldo_sce-wire-rc-1.rst)
set_wire_rc -signal -resistance 0.028 -capacitance 0.205

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set limit 24
set_max_fanout $limit [current_design]

# Registers
# Names as the fanout report matches them (module boundaries as dots), with
# the parameter slice select, the core domain reset and the collector's
# buffer select added. The buffer select steers the write data of both
# neighbor-map buffers, and from one register it missed setup into their
# hold-buffered wd_in pins by 11 ps (run boldo_sce-signoff-2).
set tail {(?:[\[$_].*)?$}
set patterns [list \
  "^u_issue\\.bank_enable(?:_q)?$tail" \
  "^u_issue\\.bank_address(?:_q)?$tail" \
  "^u_issue\\.read_valid(?:_q)?$tail" \
  "^u_issue\\.read_zero(?:_q)?$tail" \
  "^u_issue\\.read_bank(?:_q)?$tail" \
  "^u_issue\\.current_\[a-z_\]+_q$tail" \
  "^u_issue\\.wgt_\[a-z\]+(?:_q)?$tail" \
  "^u_issue\\.slice_index_q$tail" \
  "^u_spine\\.(?:.*\\.)?wgt_\[a-z\]+_stage1_q$tail" \
  "^u_spine\\.(?:.*\\.)?wgt_\[a-z\]+_stage2_q$tail" \
  "^u_core_reset\\.domain_q$tail" \
  "^u_collect\\.pass_q$tail"]

proc passes {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output stage
# Cells that pass the register on alone, such as the reset synchronizer's
# scan-mode bypass, are cloned with it. Buffers and inverters at the end of
# that run belong to the tree behind it.
proc output_stage {flop} {
  set net [[output_of $flop] getNet]
  set stage {}
  while {[llength [input_loads $net]] == 1 && ![llength [$net getBTerms]]} {
    set load [lindex [input_loads $net] 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [output_of $inst] eq "NULL"} break
    lappend stage [list $inst [[$load getMTerm] getName]]
    set net [[output_of $inst] getNet]
  }
  while {[llength $stage] && [passes [lindex $stage end 0]]} {
    set stage [lrange $stage 0 end-1]
  }
  set net [[output_of [expr {[llength $stage] ? [lindex $stage end 0] : $flop}]] getNet]
  return [list $stage $net]
}

# Loads behind buffers and inverters, with the number of inversions to each
proc tree_loads {net parity} {
  global tree
  set loads {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[passes $inst]} {
      lappend tree $inst
      set inverted [expr {[string match *INV* [[$inst getMaster] getName]] ? !$parity : $parity}]
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[tree_loads $output $inverted]
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y $parity]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "clone: [$net getName] reaches a port through buffers"
  }
  return $loads
}

# Groups of at most size loads, halving the set across its longer side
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

proc centroid {group} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# One copy of the register and its output stage. Every input is tied as the
# original's but the scan input, which the chains below take care of, and the
# copy's output net is returned.
proc clone_unit {flop stage index location} {
  set block [ord::get_db_block]
  set copies {}
  set previous ""
  foreach cell [concat [list [list $flop ""]] $stage] {
    lassign $cell original from_pin
    set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_clone$index"]
    foreach iterm [$original getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} continue
      if {$pin eq $from_pin} {
        [$copy findITerm $pin] connect $previous
      } else {
        [$copy findITerm $pin] connect [$iterm getNet]
        if {$pin ni {CLK SE}} {
          dict set ::shared_inputs [[$iterm getNet] getName] 1
        }
      }
    }
    set output [output_of $original]
    set previous [odb::dbNet_create $block "[[$output getNet] getName]_clone$index"]
    [$copy findITerm [[$output getMTerm] getName]] connect $previous
    place_at $copy $location
  }
  return $previous
}

# A group's loads on one net, through an inverter where they see the
# register inverted
proc connect_group {net group parity name location} {
  set block [ord::get_db_block]
  if {$parity} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_L] "${name}_invert"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_inverted"]
    [$inverter findITerm Y] connect $net
    place_at $inverter $location
  }
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Loads before
set registers {}
set shared_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ "" / .} [$inst getName]]
  foreach expression $patterns {
    if {[regexp $expression $name]} {
      lappend registers $inst
      break
    }
  }
}

estimate_parasitics -placement
set slack_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

set report [open $reports/clone.rpt w]
puts $report "level                $level"
puts $report [format "%-52s %6s %6s %7s %8s" register loads copies removed "most now"]

# Chain ends
# A copy of a scan flop is a scan flop, and the scan check wants every one on
# a chain and the top's clk flops spread evenly over chains 0 to 15, so the
# chains are stitched again after cloning. Each chain's end is first tied low
# at its port buffer, as the stitching expects to find it, and so that no
# cloned register's tree reaches a scan_out port.
for {set chain 0} {$chain < 17} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set input [$buffer findITerm A]
  $input disconnect
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "scan_out_${chain}_tie"]
  set tie_net [odb::dbNet_create $block "scan_out_${chain}_tie"]
  [$tie findITerm L] connect $tie_net
  $input connect $tie_net
}

# Cloning
# The tree behind the register goes, its loads are cut into groups of at most
# 24 by location, and each group gets its own copy at the group's centroid.
# The original keeps the group nearest to it, so it moves least.
set total_copies 0
set total_removed 0
foreach flop $registers {
  lassign [output_stage $flop] stage net
  set tree {}
  set loads [tree_loads $net 0]
  if {[llength $loads] <= $limit} continue

  set groups {}
  foreach parity {0 1} {
    set members [lsearch -all -inline -index 3 $loads $parity]
    if {[llength $members]} {
      foreach group [location_groups $members $limit] {
        lappend groups [list $parity $group]
      }
    }
  }

  lassign [$flop getLocation] flop_x flop_y
  set nearest 0
  set best Inf
  set index 0
  foreach entry $groups {
    lassign [centroid [lindex $entry 1]] x y
    set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  foreach item $loads {
    [lindex $item 0] disconnect
  }
  set tree [by_name $tree]
  set tree_nets [lmap inst $tree {[output_of $inst] getNet}]
  foreach inst $tree {
    odb::dbInst_destroy $inst
  }
  foreach tree_net $tree_nets {
    if {$tree_net ne "NULL" && ![llength [$tree_net getITerms]]} {
      odb::dbNet_destroy $tree_net
    }
  }

  set largest 0
  set index 0
  foreach entry $groups {
    lassign $entry parity group
    set location [centroid $group]
    if {$index == $nearest} {
      set group_net $net
      place_at $flop $location
      foreach cell $stage {
        place_at [lindex $cell 0] $location
      }
      set name "[$net getName]_group"
    } else {
      set group_net [clone_unit $flop $stage $index $location]
      set name [$group_net getName]
    }
    connect_group $group_net $group $parity $name $location
    set largest [expr {max($largest, [llength $group])}]
    incr index
  }
  puts $report [format "%-52s %6d %6d %7d %8d" [$flop getName] [llength $loads] [expr {[llength $groups] - 1}] \
    [llength $tree] $largest]
  incr total_copies [expr {[llength $groups] - 1}]
  incr total_removed [llength $tree]
}

# Scan chains
# The placement's own script stitches the chains again, copies included.
source $::env(BOLDO_ROOT)/flow/$level/chains.tcl

# The script takes chain 16 from the scan_in[16] pin itself, which already
# has its input buffer, so the first flop goes back behind that buffer.
set scan_input [[$block findBTerm "scan_in\[16\]"] getNet]
foreach iterm [input_loads $scan_input] {
  if {[passes [$iterm getInst]]} {
    set port_buffer [$iterm getInst]
  }
}
foreach iterm [input_loads $scan_input] {
  if {[$iterm getInst] ne $port_buffer} {
    $iterm disconnect
    $iterm connect [[output_of $port_buffer] getNet]
  }
}

# Buffers left without loads by the new chains
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![passes $inst]} continue
    set output [[output_of $inst] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr total_removed
  }
}

# Legalization and electrical repair
detailed_placement
estimate_parasitics -placement
repair_design

# Inputs shared with the copies
# Every copy of the reset's scan-mode bypass adds a load on scan_mode and on
# the bypass select. Case analysis holds both constant in each mode, so
# repair_design leaves them alone, and nets that stay over the limit get
# trees by location here: leaves of at most 24 loads, branches above them,
# and a BUFx12f root beside the driver. Clocks and the scan enable get theirs
# with the clock tree.
proc buffer_tree {net_name master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set name [string map {/ _ \\ "" \[ _ \] _} $net_name]
  set level 0
  while {1} {
    set items {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] ne "input"} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend items [list $pin $x $y]
    }
    if {[llength $items] <= $::limit} break
    foreach group [location_groups $items $::limit] {
      lassign [centroid $group] x y
      insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 0}] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${name}_buffer$level -net_name ${name}_level$level
    }
    incr level
  }
  set net [[ord::get_db_block] findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port ne ""} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${name}_root -net_name ${name}_branches
  return $level
}
foreach net_name [dict keys $shared_inputs] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 > $limit} {
    puts "$net_name: [buffer_tree $net_name BUFx4f_ASAP7_75t_L] levels of buffers"
  }
}
detailed_placement
check_placement -verbose

global_connect
check_supplies clone

# Reports
estimate_parasitics -placement
set slack_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $report ""
puts $report "copies               $total_copies"
puts $report "buffers removed      $total_removed"
puts $report [format "worst slack          %.1f ps before, %.1f ps after (ideal clocks)" $slack_before $slack_after]
puts $report [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "cell area            %.1f um2" [cell_area]]
close $report
puts [read [open $reports/clone.rpt]]

set timing $reports/clone.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $timing

finish_stage clone 5_1_clone.odb
