# boldo_sce scan chains: seventeen, by location after global placement

# Chain 2t+i runs through tile t's chain i and one sixteenth of the top's clk
# flops. Those are cut into sixteen horizontal stripes, each swept west to
# east, so that every chain ends near its scan_out pin on the east edge. North
# stripes go to north-row tiles. Chain 16 holds the reg_clk flops.
#
# Each tile chain is entered through its head flop (scan_head_q in the RTL),
# which comes first in the top's chain: its scan input takes the scan_in pin,
# as its data input does. The tile keeps its functional connection.
set block [ord::get_db_block]
set core_flops {}
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set register_flops $inst 1
  }
}

# Head flops, traced back from each tile's scan inputs through buffers and
# inverters
set heads [dict create]
foreach name [instances_of boldo_tile] {
  foreach part {0 1} {
    set net [[[$block findInst $name] findITerm "scan_in\[$part\]"] getNet]
    set head ""
    while {$net ne "NULL" && $head eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        set head $driver
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$head eq ""} {
      error "chains: $name/scan_in\[$part\] is not fed from a scan flop"
    }
    dict set heads "$name $part" $head
  }
}
set head_flops [dict create]
foreach head [dict values $heads] {
  dict set head_flops $head 1
}

foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $register_flops $inst] \
      && ![dict exists $head_flops $inst]} {
    lassign [$inst getLocation] x y
    lappend core_flops [list $x $y $inst]
  }
}
set core_flops [lsort -integer -decreasing -index 1 $core_flops]

# Flops along the clock tree
# Once the tree exists, the stripes are cut from leaves in the order of their
# centroids, and each stripe follows the tree depth first, children west to
# east. Neighbours on a chain then share a leaf, or most of their clock path,
# so the derates cost their shift paths little hold slack, and each chain
# still runs west to east to its scan_out pin. Chains stitched flop by flop
# in stripes crossed leaves at most links, and 2,402 scan inputs missed hold
# after the tree (runs/boldo_sce-chains-1.rst).
proc tree_order {net members} {
  set ordered {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $members $inst]} {
      lappend ordered [list {*}[$inst getLocation] $inst]
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list {*}[$inst getLocation] [$output getNet]]
      }
    }
  }
  set ordered [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
  foreach child [lsort -integer -index 0 $children] {
    lappend ordered {*}[tree_order [lindex $child 2] $members]
  }
  return $ordered
}

proc along_tree {port flops} {
  set members [dict create]
  foreach flop $flops {
    dict set members $flop 1
  }
  set ordered [tree_order [[[ord::get_db_block] findBTerm $port] getNet] $members]
  if {[llength $ordered] != [dict size $members]} {
    error "chains: [expr {[dict size $members] - [llength $ordered]}] flops are not reached from $port through the tree"
  }
  return $ordered
}

set by_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Chains in order of their tiles, north row first, west to east
set chains {}
foreach name [instances_of boldo_tile] {
  set tile [$block findInst $name]
  lassign [$tile getLocation] x y
  foreach part {0 1} {
    lappend chains [list [expr {-$y}] $x $tile $part]
  }
}
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# Chain ends
# scan_out shows a chain's last flop in mission mode as well, and it must be
# constant once the reset has acted. The register port's held request and
# answer data have no reset, so when one of them would end a chain, the last
# flop with a reset before it is moved to the end.
proc end_on_reset {flops} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [regexp {(hold_write_q|hold_addr_q|hold_wdata_q|answer_data_q)} [[lindex $flops $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chains: no flop with a reset to end the chain"
  }
  if {$last == [llength $flops] - 1} {
    return $flops
  }
  set end [lindex $flops $last]
  puts "chains: [$end getName] moved to the chain's end, past [expr {[llength $flops] - 1 - $last}] flops without a reset"
  return [concat [lreplace $flops $last $last] [list $end]]
}

# Stripes of whole leaves, north to south, each one sixteenth of the flops,
# so that a leaf is split only at a stripe's edge
set count [llength $core_flops]
if {$by_tree} {
  set sequence [along_tree clk [lmap member $core_flops {lindex $member 2}]]
  set leaves [dict create]
  foreach flop $sequence {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set centroids {}
  dict for {leaf flops} $leaves {
    set y 0.0
    foreach flop $flops {
      set y [expr {$y + [lindex [$flop getLocation] 1]}]
    }
    lappend centroids [list [expr {$y / [llength $flops]}] $leaf]
  }
  set by_leaf {}
  foreach entry [lsort -real -decreasing -index 0 $centroids] {
    lappend by_leaf {*}[dict get $leaves [lindex $entry 1]]
  }
  set tree_stripes {}
  for {set stripe 0} {$stripe < 16} {incr stripe} {
    lappend tree_stripes [lrange $by_leaf [expr {$stripe * $count / 16}] [expr {($stripe + 1) * $count / 16 - 1}]]
  }
  set position [dict create]
  set index 0
  foreach flop $sequence {
    dict set position $flop [incr index]
  }
}

set stripe 0
foreach entry $chains {
  lassign $entry - - tile part
  set chain [expr {2 * [lsearch -exact [instances_of boldo_tile] [$tile getName]] + $part}]
  set tile_output [$tile findITerm "scan_out\[$part\]"]
  if {[$tile_output getNet] eq "NULL"} {
    $tile_output connect [odb::dbNet_create $block "tile_scan_out_$chain"]
  }
  if {$by_tree} {
    set ordered [lmap item [lsort -integer -index 0 [lmap flop [lindex $tree_stripes $stripe] {
      list [dict get $position $flop] $flop}]] {lindex $item 1}]
  } else {
    set members [lrange $core_flops [expr {$stripe * $count / 16}] [expr {($stripe + 1) * $count / 16 - 1}]]
    set ordered {}
    foreach member [lsort -integer -index 0 $members] {
      lappend ordered [lindex $member 2]
    }
  }

  # Head flop first, its scan input on its data input's net, which must come
  # from the chain's scan_in pin
  set head [dict get $heads "[$tile getName] $part"]
  set data [[$head findITerm D] getNet]
  set source $data
  while {![llength [$source getBTerms]]} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "chains: head [$head getName] of chain $chain is not fed from a scan_in pin"
    }
    set source [[$driver findITerm A] getNet]
  }
  if {[[lindex [$source getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    error "chains: head [$head getName] of chain $chain is fed from [[lindex [$source getBTerms] 0] getName]"
  }
  set head_input [$head findITerm SI]
  $head_input disconnect
  $head_input connect $data

  set ordered [end_on_reset $ordered]
  stitch_chain [$tile_output getNet] $ordered "scan_out\[$chain\]"
  puts "scan chain $chain: tile [$tile getName], stripe $stripe, [llength $ordered] top flops[expr {$by_tree ? " along the tree" : ""}]"
  incr stripe
}
if {$by_tree} {
  set register_order [along_tree reg_clk [dict keys $register_flops]]
} else {
  set register_order [snake [dict keys $register_flops]]
}
set register_order [end_on_reset $register_order]
stitch_chain [[$block findBTerm "scan_in\[16\]"] getNet] $register_order "scan_out\[16\]"
puts "scan chain 16: [dict size $register_flops] reg_clk flops"
