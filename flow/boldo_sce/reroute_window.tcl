# Routing violations that a route's iterations left, cleared by routing the
# nets beside them again on new guides
#
# The tile's abstract blocks M1 to M6 over its outline less 1.08 um strips
# on its west and east sides, and the kit's tech LEF keeps wires 72 nm off
# so wide a shape on M4 to M6 (USEMINSPACING OBS OFF, SPACINGTABLE). The
# global router's cells are 0.57 um square and do not meet the tile's
# edges: at u_tile_3's north-east corner the cell at x 235.98 to 236.55, y
# 54.72 to 55.29 lies two thirds inside the blockage, the router counts the
# tracks left in it but not the 72 nm beside the blockage, and the guides of
# a dozen nets ran through it. The closing stage's routes, which reroute
# only the nets that a round changed with every other wire kept, stood at 5
# to 12 violations there for hours in signoff-21 and signoff-22
# (runs/boldo_sce-signoff-11.rst, runs/boldo_sce-signoff-12.rst).
#
# Each violation's box, grown by 1 um, is a window; overlapping windows
# merge. Every net with a wire or via in a window, other than a clock net,
# and every net that a violation names, loses its wires. The global
# router's capacity is cut by 90% on M2 to M6 in the cells that a violation
# touches, and a global route, which routes only the nets without wires,
# gives those nets new guides round them, with the route stage's layer
# adjustment (0.25). They are then routed with every other wire kept.
#
# Why not otherwise (runs/boldo_sce-signoff-12.rst): bands blocked beside
# the blockage's edges are wide shapes too and left 211 violations; the
# incremental global router of a fresh session reroutes no net, so nets
# kept their old guides and the route stalled as before; a cut over the
# whole window, where cell pins lie, and clock nets taken off too, sent
# nets and two clock nets far round (up to 66 fF more) and the round read
# -1035 ps setup.

# The router's violation report as a list of {type srcs x0 y0 x1 y1 layer};
# a violation that is not read stops the stage
proc drc_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach {- type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
    error "reroute_window: $path has a violation that is not read"
  }
  return $markers
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1}]
}

# Windows in um round the violations of a report, merged where they meet
proc violation_windows {markers margin} {
  set windows {}
  foreach marker $markers {
    lassign $marker - - x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set merged 1
    while {$merged} {
      set merged 0
      set kept {}
      foreach window $windows {
        if {[boxes_meet $window $box]} {
          lassign $window wx0 wy0 wx1 wy1
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($wx0, $bx0)}] [expr {min($wy0, $by0)}] [expr {max($wx1, $bx1)}] [expr {max($wy1, $by1)}]]
          set merged 1
        } else {
          lappend kept $window
        }
      }
      set windows $kept
    }
    lappend windows $box
  }
  return $windows
}

# Clears the violations in a report as above and routes. Call it before any
# other global_route of the session. Returns
# {violations-before nets-routed minutes lines}; the caller counts the
# violations left in $drc.
proc reroute_windows {markers_path drc} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set markers [drc_markers $markers_path]
  set windows [violation_windows $markers 1.0]
  set lines {}
  set fix_nets {}
  foreach marker $markers {
    foreach src [split [lindex $marker 1] " "] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "reroute_window: a violation names a net that is not in the design: $marker"
        }
        lappend fix_nets $net
      }
    }
  }
  # The global routing cells that a violation touches
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set cells {}
  foreach marker $markers {
    lassign $marker - - x0 y0 x1 y1
    set cx0 [$die xMin]; set cx1 [$die xMax]
    set cy0 [$die yMin]; set cy1 [$die yMax]
    foreach x $grid_x {
      if {$x <= round($x0 * $units)} { set cx0 $x }
      if {$x >= round($x1 * $units) && $x < $cx1} { set cx1 $x }
    }
    foreach y $grid_y {
      if {$y <= round($y0 * $units)} { set cy0 $y }
      if {$y >= round($y1 * $units) && $y < $cy1} { set cy1 $y }
    }
    # A violation on a cell edge takes the cell above or to the right too
    if {$cx1 <= $cx0} {
      set cx1 [lindex $grid_x [expr {min([lsearch -exact $grid_x $cx0] + 1, [llength $grid_x] - 1)}]]
    }
    if {$cy1 <= $cy0} {
      set cy1 [lindex $grid_y [expr {min([lsearch -exact $grid_y $cy0] + 1, [llength $grid_y] - 1)}]]
    }
    # 10 nm inside the cell, so that its neighbours keep their capacity
    set cell [lmap value [list [expr {$cx0 + 10}] [expr {$cy0 + 10}] [expr {$cx1 - 10}] [expr {$cy1 - 10}]] \
      {expr {double($value) / $units}}]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $cell -layer $layer -adjustment 0.9
    }
    lappend lines [format "  capacity cut at x %.2f to %.2f, y %.2f to %.2f" [lindex $cell 0] [lindex $cell 2] \
      [lindex $cell 1] [lindex $cell 3]]
  }
  foreach window $windows {
    lappend lines [format "  window x %.2f to %.2f, y %.2f to %.2f" {*}[lindex $window 0] [lindex $window 2] \
      [lindex $window 1] [lindex $window 3]]
  }
  set dbu_windows [lmap window $windows {lmap value $window {expr {round($value * $units)}}}]
  # Nets with a wire or via in a window
  odb::dbWirePathItr path_itr
  odb::dbWirePath wire_path
  odb::dbWirePathShape wire_shape
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || $net in $fix_nets || [$net getSigType] eq "CLOCK"} continue
    path_itr begin [$net getWire]
    set inside 0
    while {!$inside && [path_itr getNextPath wire_path]} {
      while {!$inside && [path_itr getNextShape wire_shape]} {
        set shape [wire_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach window $dbu_windows {
          if {[boxes_meet $box $window]} {
            set inside 1
            break
          }
        }
      }
    }
    if {$inside} {
      lappend fix_nets $net
    }
  }
  set fix_nets [lsort -unique $fix_nets]
  foreach net $fix_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
  puts "reroute_window: [llength $markers] violations, [llength $windows] windows, [llength $fix_nets] nets lose their wires"
  puts [join $lines \n]
  set start [clock seconds]
  file delete $drc {*}[glob -nocomplain $drc-*.rpt]
  detailed_route -output_drc $drc -verbose 1 -drc_report_iter_step 5 -droute_end_iter 25
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  return [list [llength $markers] [llength $fix_nets] $minutes $lines]
}
