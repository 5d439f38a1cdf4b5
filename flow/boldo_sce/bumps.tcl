# boldo_sce bump feed points for the static drop analysis, from the power grid
#
# Each rail's bumps sit on a 50 um grid centred on the die, VSS offset from
# VDD by 25 um in both directions. A bump's 16 um pad lies on the M9 straps
# below it and joins each of them along the whole length under the pad, so a
# strap under a pad gets five feed points, 3.6 um apart on its centre line,
# the outer ones 0.8 um inside the pad's edge.
#
# Fed only at the pad's centre line, the routed top of run signoff-13 read
# 2.72% on VSS (runs/boldo_sce-signoff-4.rst). The model of the whole pad
# length, on the same database and power, read 1.88% on VSS and 1.35% on VDD
# in an OpenROAD session of our own (runs/boldo_sce-ir-1.rst).

source $::env(BOLDO_ROOT)/flow/common.tcl
read_db $build/4_pdn.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set pitch 50.0
set pad 16.0
set offsets {-7.2 -3.6 0.0 3.6 7.2}

set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points of boldo_sce (um), written by flow/boldo_sce/bumps.tcl"
foreach net {VDD VSS} shift {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  set points {}
  set bumps 0
  set first_x [expr {fmod($die_width / 2 + $shift, $pitch)}]
  set first_y [expr {fmod($die_height / 2 + $shift, $pitch)}]
  for {set y $first_y} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    if {$y < $pad / 2 || $y > $die_height - $pad / 2} continue
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      if {$x < $pad / 2 || $x > $die_width - $pad / 2} continue
      set fed 0
      foreach strap $straps {
        lassign $strap x_low x_high y_low y_high
        if {$x_high < $x - $pad / 2 || $x_low > $x + $pad / 2} continue
        foreach offset $offsets {
          set point_y [expr {$y + $offset}]
          if {$point_y < $y_low || $point_y > $y_high} {
            error "bumps: the $net strap at x [format %.3f $x_low] does not run the pad's length at y [format %.1f $y]"
          }
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x_low + $x_high) / 2}] $point_y]
        }
        set fed 1
      }
      if {!$fed} {
        error "bumps: no M9 strap of $net lies under the bump at x [format %.1f $x], y [format %.1f $y]"
      }
      incr bumps
    }
  }
  puts $sources "power.sources.$net = \[[join $points {, }]\]"
  puts "$net: $bumps bumps, [llength $points] feed points"
}
close $sources
