# Session set-up and stage checks shared by the stage scripts

set level $::env(BOLDO_LEVEL)
set build $::env(BOLDO_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

# Libraries at the slow corner, then the stage's input database
source $platform/liberty_suppressions.tcl
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty $liberty
}

proc open_stage {input} {
  global build platform
  read_db $build/$input
  set_dont_use [get_lib_cells $::env(BOLDO_DONT_USE)]
  source $platform/setRC.tcl
  read_constraints
}

# A name in the SDC that matches nothing only warns in OpenSTA, so the text
# of the read is searched and any such warning stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(BOLDO_SDC)
  set text [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text line]} {
    error "constraints: $line"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops.
# An input without an input delay passes only if it is asynchronous by design,
# which the SDC shows by bounding its paths with set_max_delay.
proc check_constraints {stage} {
  global reports
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  set file [open $reports/$stage.check_setup.rpt w]
  puts $file $text
  set remaining {}
  set asynchronous 0
  foreach line [split $text \n] {
    if {[regexp {input ports? missing set_input_delay} $line]} {
      set asynchronous 1
      continue
    }
    if {$asynchronous && [regexp {^\s+(\S+)$} $line -> port]} {
      if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
        lappend remaining "input $port has neither an input delay nor a bound"
      } else {
        puts $file "$port is asynchronous, bounded by set_max_delay"
      }
      continue
    }
    set asynchronous 0
    if {[string trim $line] ne ""} {
      lappend remaining $line
    }
  }
  close $file
  if {[llength $remaining]} {
    error "$stage: check_setup is not clean ([lindex $remaining 0]), see $reports/$stage.check_setup.rpt"
  }
}

# Every supply pin on its net, and each net in one piece down to the rails.
# Before placement the cells' own pins are left out (-floorplanning).
proc check_supplies {stage {placed 1}} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$stage: $missing supply pins are unconnected"
  }
  set options [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net {*}$options} message]
    set text [utl::teeStringEnd]
    if {$failed || [regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $text line]} {
      error "$stage: power grid $net: [expr {$failed ? $message : $line}]"
    }
  }
}

# Macros placed, fixed, inside the core, on the grid and clear of each other
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "$stage: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "$stage: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$stage: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc finish_stage {stage output} {
  global build
  check_constraints $stage
  check_macros $stage
  write_db $build/$output
}

# Area in um2 of the macros whose masters match a pattern
proc macro_area {pattern} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Area in um2 that the scan stage adds by swapping each plain flop for the
# scan flop of the same drive and flavour
proc scan_growth {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set growth [expr {$growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $growth
}

# Sum of standard cell area in um2, taps included
proc cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# One scan chain: the net that feeds it, its flops in order, and the output
# port, which the RTL ties low. Synthesis drives that port from a tie cell,
# directly or through a buffer. The tie goes, and a buffer (the same one, or a
# new one) takes the chain's last QN. SDFH has only QN, so every stage inverts.
proc stitch_chain {source flops output} {
  set block [ord::get_db_block]
  set net $source
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm $output]
  set port_net [$port getNet]
  set drivers [$port_net getITerms]
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  if {[llength $drivers] != 1 || ![regexp {^(BUF|TIELO)} $master]} {
    error "stitch: $output is not tied low"
  }
  if {[string match BUF* $master]} {
    set buffer $driver
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    set ties [$tie_net getITerms]
    set tie [[lindex $ties 0] getInst]
    if {[llength $ties] != 1 || ![string match TIELO* [[$tie getMaster] getName]]} {
      error "stitch: $output is not tied low"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } else {
    odb::dbInst_destroy $driver
    set name [string map {[ _ ] {}} $output]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm Y] connect $port_net
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net
}

# Database objects without repeats, in the order of their names. A handle's
# text carries a memory address, which changes from one session to the next,
# so a list sorted by handle put cells and nets in another order each time:
# cells destroyed in another order free their slots in another order, new
# cells take them over, and every later stage saw the same design in another
# creation order (runs/build-repeat-3.rst).
proc by_name {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Instances of one master in index order (feature\[3\].u_bank/u_ram is bank 3)
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Flops in a snake through columns about 5 um wide, north to south and back
proc snake {flops} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend columns [expr {$x / (5 * $units)}] [list $y $flop]
  }
  set ordered {}
  set southward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 0 [dict get $columns $column]]
    if {$southward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    set southward [expr {!$southward}]
  }
  return $ordered
}

# Port names matching any of the patterns, buses in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Pins on each die edge, as a dictionary of counts
proc pin_edges {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
      dict incr edges north
    } elseif {[$box yMin] == [$die yMin]} {
      dict incr edges south
    } elseif {[$box xMin] == [$die xMin]} {
      dict incr edges west
    } else {
      dict incr edges east
    }
  }
  return $edges
}
