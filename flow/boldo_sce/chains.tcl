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

set count [llength $core_flops]
set stripe 0
foreach entry $chains {
  lassign $entry - - tile part
  set chain [expr {2 * [lsearch -exact [instances_of boldo_tile] [$tile getName]] + $part}]
  set tile_output [$tile findITerm "scan_out\[$part\]"]
  if {[$tile_output getNet] eq "NULL"} {
    $tile_output connect [odb::dbNet_create $block "tile_scan_out_$chain"]
  }
  set members [lrange $core_flops [expr {$stripe * $count / 16}] [expr {($stripe + 1) * $count / 16 - 1}]]
  set ordered {}
  foreach member [lsort -integer -index 0 $members] {
    lappend ordered [lindex $member 2]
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

  stitch_chain [$tile_output getNet] $ordered "scan_out\[$chain\]"
  puts "scan chain $chain: tile [$tile getName], stripe $stripe, [llength $ordered] top flops"
  incr stripe
}
stitch_chain [[$block findBTerm "scan_in\[16\]"] getNet] [snake [dict keys $register_flops]] "scan_out\[16\]"
puts "scan chain 16: [dict size $register_flops] reg_clk flops"
