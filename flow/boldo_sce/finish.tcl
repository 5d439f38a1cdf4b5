# boldo_sce fill, final checks and the hand-off files: database, netlist, DEF, SPEF and GDS

# Slow and fast libraries each go to their own corner, as in the clock tree
# stage, with the functional constraints. The shift mode's hold was repaired
# with the tree.
define_corners slow fast
foreach liberty $::env(BOLDO_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(BOLDO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
set ::env(BOLDO_LIBS) {}
source $::env(BOLDO_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_stage 7_3_slew.odb
set_max_fanout 24 [current_design]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Filler cells
# Plain fillers only, LVT first: decap cells carry M1 of their own that can
# break spacing to wires routed before them. Every row must be filled, since
# the layout check takes an unfilled gap for an untied well.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies finish

# Final checks
check_antennas -report_file $reports/finish.antenna.rpt
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set filled [cell_area]
if {$filled < $rows_area - 0.01} {
  error "finish: cells cover [format %.2f $filled] of [format %.2f $rows_area] um2 of rows"
}

# Hand-off files
finish_stage finish final.odb
write_def $build/final.def

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v

# Parasitics and timing
# Extraction drops the router's patches from the database in memory, so it
# comes after the database and the DEF are written. Each corner reads the
# SPEF itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set report [open $reports/finish.rpt w]
puts $report "level                $level"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-20s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $report [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "rows                 %.1f um2, all filled" $rows_area]
close $report
puts [read [open $reports/finish.rpt]]

set timing $reports/finish.timing.rpt
file delete $timing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $timing
}

# GDS
# KLayout reads the DEF with the platform's layer map and the LEFs given by a
# technology file made for this folder, since the platform's own names its
# LEFs relative to the DEF. Cells stay instances of the kit's layouts and the
# tile of its own GDS. The kit ships no layout for its memories, whose cells
# are left empty as the platform allows.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach name {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  lappend lefs $platform/lef/$name.lef
}
lappend lefs $::env(BOLDO_TILE_LEF)
lappend layouts $::env(BOLDO_TILE_GDS)
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/final.def \
  -rd in_files=$layouts \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Picture
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.full.png
exec magick $reports/final.full.png -resize 900x -colors 48 $reports/final.png
