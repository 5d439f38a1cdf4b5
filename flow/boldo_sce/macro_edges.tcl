# Routing violations beside a macro's blockage, cleared by keeping wires off
# its edge
#
# The tile's abstract blocks M1 to M6 over its outline less a 1.08 um strip
# on the west and east sides (its core margin), and the memories block M1 to
# M4 over their whole outline. Neither blockage edge lies on every layer's
# track grid, so the tracks next to it are within spacing of it, or run
# half over it. The detailed router uses those tracks, and in crowded
# places leaves violations against the blockage that its iterations do not
# clear:
# - signoff-21's ECO: one M2 spacing violation beside map buffer 0's west
#   edge, after all 64 iterations, and again with that net routed alone;
# - signoff-21's closing stage: 12 violations (spacing, shorts and an
#   end-of-line keep-out, M2 to M6, among eight nets) at the north-east
#   corner of u_tile_3's blockage, where the spine band turns into the
#   channel between the west wing and the centre column; the count stood at
#   12 from the 11th iteration to the 19th (runs/boldo_sce-signoff-11.rst).
# For each violation that names a macro, the procedure below finds the
# macro's blockage nearest to it and the edges of that blockage that the
# violation touches, and blocks a band 0.1 um wide outside each such edge,
# on every routing layer from M2 up that the macro blocks there, from 3 um before the
# violation to 3 um after it along the edge, and round the corner where the
# violation is within 3 um of one. A band that would cover one of the
# macro's pins is left out and reported. The nets of every violation and
# every net with a wire or via inside a band lose their wires and are
# routed with every other wire kept; the bands are removed after the route.
# Removing a blockage can leave no new violation. The ECO stage has its own
# narrower form of this (flow/boldo_sce/eco.tcl, Violations beside a macro).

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
    error "macro_edges: $path has a violation that is not read"
  }
  return $markers
}

# A master's box placed by an instance, in database units:
# {x0 y0 x1 y1}. getLocation is the lower-left corner of the placed outline.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] lx ly
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {error "macro_edges: [$inst getName] is placed [$inst getOrient], which is not handled"}
  }
  return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]]
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# Blocks the bands for the violations in a report, takes the wires off the
# nets named above, routes, and removes the bands. Returns
# {violations-before nets-routed minutes lines}, where lines describe the
# bands; the caller counts the violations left in $drc.
proc clear_macro_edges {markers_path drc} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round(0.1 * $units)}]
  set reach [expr {round(3.0 * $units)}]
  set touch [expr {round(0.1 * $units)}]
  set markers [drc_markers $markers_path]
  set bands {}
  set lines {}
  set fix_nets {}
  foreach marker $markers {
    lassign $marker type srcs x0 y0 x1 y1 layer_name
    set mbox [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    set macros {}
    foreach src [split $srcs " "] {
      if {[regexp {^inst:(.+)$} $src -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          lappend macros $inst
        }
      } elseif {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "macro_edges: a violation names a net that is not in the design: $marker"
        }
        lappend fix_nets $net
      }
    }
    foreach inst $macros {
      # The macro's blockages on routing layers, placed; the nearest one on
      # the violation's layer, or on any layer where it has none there
      set obstructions {}
      foreach obs [[$inst getMaster] getObstructions] {
        set layer [$obs getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
        lappend obstructions [list $layer [placed_box $inst $obs]]
      }
      set nearest {}
      set distance {}
      foreach pass {same any} {
        foreach item $obstructions {
          lassign $item layer box
          if {$pass eq "same" && [$layer getName] ne $layer_name} continue
          lassign $box bx0 by0 bx1 by1
          lassign $mbox mx0 my0 mx1 my1
          set dx [expr {max(0, max($bx0 - $mx1, $mx0 - $bx1))}]
          set dy [expr {max(0, max($by0 - $my1, $my0 - $by1))}]
          if {$distance eq "" || $dx + $dy < $distance} {
            set distance [expr {$dx + $dy}]
            set nearest $box
          }
        }
        if {$nearest ne ""} break
      }
      if {$nearest eq "" || $distance > $touch} {
        lappend lines "  [lindex $marker 0] on $layer_name at ($x0, $y0): no blockage of [$inst getName] within 0.1 um, its nets only"
        continue
      }
      lassign $nearest bx0 by0 bx1 by1
      lassign $mbox mx0 my0 mx1 my1
      # Edges touched, each as a band box outside the edge
      set edges {}
      set lo_y [expr {max($by0, $my0 - $reach)}]
      set hi_y [expr {min($by1, $my1 + $reach)}]
      set lo_x [expr {max($bx0, $mx0 - $reach)}]
      set hi_x [expr {min($bx1, $mx1 + $reach)}]
      # Round the corner where the violation lies within reach of it
      if {$my0 - $reach <= $by0} { set lo_y [expr {$by0 - $band}] }
      if {$my1 + $reach >= $by1} { set hi_y [expr {$by1 + $band}] }
      if {$mx0 - $reach <= $bx0} { set lo_x [expr {$bx0 - $band}] }
      if {$mx1 + $reach >= $bx1} { set hi_x [expr {$bx1 + $band}] }
      if {$mx0 <= $bx0 + $touch && $mx1 >= $bx0 - $touch} {
        lappend edges west [list [expr {$bx0 - $band}] $lo_y $bx0 $hi_y]
      }
      if {$mx0 <= $bx1 + $touch && $mx1 >= $bx1 - $touch} {
        lappend edges east [list $bx1 $lo_y [expr {$bx1 + $band}] $hi_y]
      }
      if {$my0 <= $by0 + $touch && $my1 >= $by0 - $touch} {
        lappend edges south [list $lo_x [expr {$by0 - $band}] $hi_x $by0]
      }
      if {$my0 <= $by1 + $touch && $my1 >= $by1 - $touch} {
        lappend edges north [list $lo_x $by1 $hi_x [expr {$by1 + $band}]]
      }
      if {![llength $edges]} {
        lappend lines "  [lindex $marker 0] on $layer_name at ($x0, $y0): inside [$inst getName]'s blockage, its nets only"
        continue
      }
      # Pin shapes of the macro, placed, by layer
      set pins {}
      foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL"} continue
            lappend pins [list [$geometry getTechLayer] [placed_box $inst $geometry]]
          }
        }
      }
      foreach {side box} $edges {
        foreach item $obstructions {
          lassign $item layer obs_box
          if {$obs_box ne $nearest} continue
          set covered 0
          foreach pin $pins {
            if {[lindex $pin 0] eq $layer && [boxes_meet [lindex $pin 1] $box]} {
              set covered 1
              break
            }
          }
          set key [list $layer $box]
          if {$covered} {
            lappend lines "  [$inst getName] [$layer getName] $side band left out: it covers a pin"
          } elseif {$key ni $bands} {
            lappend bands $key
          }
        }
      }
    }
  }
  # Nets with a wire or a via on a banded layer inside a band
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
        set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach key $bands {
          if {[lindex $key 0] in $layers && [boxes_meet $shape_box [lindex $key 1]]} {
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
  set blockages {}
  foreach key $bands {
    lassign $key layer box
    lassign $box bx0 by0 bx1 by1
    lappend blockages [odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1]
    lappend lines [format "  %s blocked at x %.3f to %.3f, y %.3f to %.3f" [$layer getName] \
      [expr {double($bx0) / $units}] [expr {double($bx1) / $units}] \
      [expr {double($by0) / $units}] [expr {double($by1) / $units}]]
  }
  foreach net $fix_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "macro_edges: [llength $markers] violations, [llength $bands] bands, [llength $fix_nets] nets lose their wires"
  puts [join $lines \n]
  set start [clock seconds]
  file delete $drc {*}[glob -nocomplain $drc-*.rpt]
  detailed_route -output_drc $drc -verbose 1 -drc_report_iter_step 5 -droute_end_iter 25
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  return [list [llength $markers] [llength $fix_nets] $minutes $lines]
}
