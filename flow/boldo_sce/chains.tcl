# boldo_sce scan chains: seventeen, by location after global placement

# Chain 2t+i runs through tile t's chain i and one sixteenth of the top's clk
# flops. Those are cut into sixteen horizontal stripes, each swept west to
# east, so that every chain ends near its scan_out pin on the east edge. North
# stripes go to north-row tiles. Chain 16 holds the reg_clk flops.
#
# The stripe's easternmost flop comes first, ahead of the tile. The scan_in
# pins are on the east edge, and a west tile's chain head is over 600 um
# away, too far for the scan_in port budget in functional mode (-147 ps at
# placement). From a register, that wire has a whole cycle.
set block [ord::get_db_block]
set core_flops {}
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set register_flops $inst 1
  }
}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $register_flops $inst]} {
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

  # Head flop between the scan_in pin and the tile
  set head [lindex $ordered end]
  set ordered [lrange $ordered 0 end-1]
  # The tile's input is fed from the scan_in pin, through buffers that
  # timing-driven placement may have added, or, once stitched, from the last
  # head flop. Buffers that fed the tile alone are removed. The new head takes
  # the port's net, or its port buffer's output, from the last head.
  set tile_input [$tile findITerm "scan_in\[$part\]"]
  set net [$tile_input getNet]
  $tile_input disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      error "chains: scan_in\[$chain\] reaches [[$iterm getInst] getName] besides a chain head"
    }
    $iterm disconnect
  }
  set head_input [$head findITerm SI]
  $head_input disconnect
  $head_input connect $port_net
  set head_output [$head findITerm QN]
  if {[$head_output getNet] eq "NULL"} {
    $head_output connect [odb::dbNet_create $block "tile_scan_in_$chain"]
  }
  $tile_input connect [$head_output getNet]

  stitch_chain [$tile_output getNet] $ordered "scan_out\[$chain\]"
  puts "scan chain $chain: tile [$tile getName], stripe $stripe, [llength $ordered] top flops"
  incr stripe
}
stitch_chain [[$block findBTerm "scan_in\[16\]"] getNet] [snake [dict keys $register_flops]] "scan_out\[16\]"
puts "scan chain 16: [dict size $register_flops] reg_clk flops"
