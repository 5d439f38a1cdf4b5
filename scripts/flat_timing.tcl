# Flat timing of boldo_sce with the tile netlist in all eight instances, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set report_file $::env(FLAT_REPORT)
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set start [clock seconds]

# Every line on stdout carries this tag, and the wrapper fails on any other
proc note {args} {
  puts "flat_timing: [join $args]"
}

proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

set report [open $report_file w]
puts $report "Flat timing of boldo_sce, mode $mode, corner $corner"
puts $report "top      $::env(FLAT_TOP_V)"
puts $report "         $::env(FLAT_TOP_SPEF)"
puts $report "tile     $::env(FLAT_TILE_V)"
puts $report "         $::env(FLAT_TILE_SPEF)"

# Libraries
# Standard cells of the corner (SS or FF) in the three flavours, as the flow's
# SLOW_LIBS and FAST_LIBS. The FF set leaves out the later release of one
# file, as the flow does.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {L R SL} {
  foreach liberty [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
    if {[string match *_250407.lib.gz $liberty]} continue
    lappend libraries $liberty
  }
}
if {[llength $libraries] != 15} {
  error "expected 15 $process libraries under $platform/lib/NLDM, found [llength $libraries]"
}

# The memories have a typical view only. It serves both corners, as in the
# flow, and the SDC derates those cells by 10%.
foreach name {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$name.lib
}
foreach liberty $libraries {
  read_liberty $liberty
}
puts $report "\nLibraries"
foreach liberty $libraries {
  puts $report "  [file tail $liberty]"
}
note libraries [llength $libraries] [elapsed] s

# Netlists
# No Liberty view of the tile is read, so each instance can only bind to the
# tile netlist.
read_verilog $::env(FLAT_TILE_V)
read_verilog $::env(FLAT_TOP_V)
if {![link_design -no_black_boxes boldo_sce]} {
  error "link of boldo_sce failed"
}
set instances [get_cells -quiet -filter "ref_name == boldo_tile" *]
if {[llength $instances] != [llength $tiles]} {
  error "boldo_sce holds [llength $instances] instances of boldo_tile, expected [llength $tiles]"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell]} {
    error "instance $tile is missing"
  }
  if {[get_property $cell ref_name] ne "boldo_tile" || ![get_property $cell is_hierarchical]} {
    error "instance $tile is not linked to the boldo_tile netlist"
  }
}
note linked [llength [get_cells -hierarchical -quiet *]] instances [elapsed] s

# Parasitics
# The tile's SPEF names its nets from the tile's own top, so it is read once
# under each instance. The top's SPEF ends at the tile pins, where the two
# networks are joined.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# A driver whose net reaches no load has nothing to extract. Every other
# driver must be annotated in full.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Drivers stand one space in, and the loads that a partly annotated net
# leaves out two spaces.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    lappend unannotated "$driver, load $name"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    if {$section eq "partial" || [load_count [sta::get_port_pin_error pin $name]]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation printed an unknown line: $line"
  }
}
set unannotated_nets [llength [lsearch -all -inline -not $unannotated {*, load *}]]
puts $report "\nParasitics"
puts $report "  drivers without loads, and so without parasitics: $unloaded"
puts $report "  loaded nets without parasitics or with part of them: $unannotated_nets"
foreach name [lrange $unannotated 0 99] {
  puts $report "    $name"
}
note parasitics unannotated $unannotated_nets [elapsed] s

# Constraints
# The mode's SDC is written for the top with the tile as a macro. It reads
# the same flat, since the clock enters at the top's clk port and reaches the
# tile's flops through the tile's own tree, and the tile's constraints hold
# nothing that the top's do not: the same clock, uncertainty and derates, and
# port budgets that become real paths here. The SDC takes its port reference
# from the propagated tree.
set ::clock_tree_built 1
cd $::env(BOLDO_ROOT)
read_sdc constraints/boldo_sce.$mode.sdc
set_propagated_clock [all_clocks]
note constraints [elapsed] s

# Clock tree
# Register clock pins grouped by tile, with their rising arrival midway
# between early and late. A tile register without a clock fails the run.
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group top
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    set group $tile
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    lappend unclocked $name
    continue
  }
  dict lappend groups $group [expr {($late + $early) / 2.0}]
  if {[get_full_name [lindex $clocks 0]] eq "clk"} {
    dict lappend groups clk [expr {($late + $early) / 2.0}]
    if {$group eq "top"} {
      dict lappend groups top_clk [expr {($late + $early) / 2.0}]
    }
  }
}
puts $report "\nClock arrival at register clock pins (ps, midway between early and late)"
puts $report [format "  %-10s %9s %8s %8s %8s" group registers least mean most]
foreach group [concat top $tiles] {
  if {![dict exists $groups $group]} {
    puts $report [format "  %-10s %9d" $group 0]
    continue
  }
  set times [dict get $groups $group]
  puts $report [format "  %-10s %9d %8.1f %8.1f %8.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
foreach tile $tiles {
  if {![dict exists $groups $tile]} {
    error "no register in $tile has a clock"
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers have no clock, the first [lindex $unclocked 0]"
}

# The SDC's port reference is the register nearest the mean arrival of all
# registers on the clock, which here takes in the tiles' registers too. The
# top's own sign-off counts the top's registers only, so both means are shown.
puts $report "\nPort budget reference"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  puts $report [format "  %-8s %s, %.1f ps" [lindex [split $key ,] 0] [get_full_name $pin] $arrival]
}
foreach group {clk top_clk} label {"mean of every clk register" "mean of the top's clk registers"} {
  if {[dict exists $groups $group]} {
    set times [dict get $groups $group]
    puts $report [format "  %s: %.1f ps" $label [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# Setup and hold
proc slack_ps {value} {
  set value [sta::time_sta_ui $value]
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

set setup [slack_ps [sta::worst_slack_cmd max]]
set hold [slack_ps [sta::worst_slack_cmd min]]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Worst paths that end inside a tile, to hold against the tile's own sign-off.
# The tile's functional SDC holds its scan_en at 0, which flat must come from
# the top's case analysis, so the scan enables that it reaches are counted.
set tile_worst {max {} min {}}
set enables 0
set enables_low 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match u_tile_* $name]} continue
  if {[string match */SE $name]} {
    incr enables
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr enables_low
    }
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {![llength [dict get $tile_worst $side]] || $slack < [lindex [dict get $tile_worst $side] 0]} {
      dict set tile_worst $side [list $slack $pin]
    }
  }
}
set tile_setup none
set tile_hold none
foreach side {max min} name {tile_setup tile_hold} {
  if {[llength [dict get $tile_worst $side]]} {
    set $name [format %.1f [lindex [dict get $tile_worst $side] 0]]
  }
}

puts $report "\nSummary"
puts $report "  setup $setup ps, hold $hold ps"
puts $report "  total negative slack: setup $setup_tns ps, hold $hold_tns ps"
puts $report "  violating endpoints: setup $setup_violations, hold $hold_violations"
puts $report "  worst at a tile endpoint: setup $tile_setup ps, hold $tile_hold ps"
puts $report "  scan enables of tile flops held at 0: $enables_low of $enables"

# check_setup
with_output_to_variable setup_text { check_setup -verbose }
puts $report "\ncheck_setup -verbose"
puts $report [expr {[string trim $setup_text] eq "" ? "  clean" : $setup_text}]
close $report

# Paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report_file
}
foreach side {max min} {
  if {[llength [dict get $tile_worst $side]]} {
    report_checks -path_delay $side -to [lindex [dict get $tile_worst $side] 1] -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $report_file
  }
}

note result setup_ps $setup hold_ps $hold setup_tns_ps $setup_tns hold_tns_ps $hold_tns \
  setup_violations $setup_violations hold_violations $hold_violations \
  tile_setup_ps $tile_setup tile_hold_ps $tile_hold unannotated_nets $unannotated_nets
note done [elapsed] s
