source [file join [file dirname [info script]] common.tcl]

set finish_from [expr {[info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "route"}]
read_db [file join $build_dir $finish_from.odb]

# The floorplan's soft keep-outs are removed, so that fill covers them and
# KLayout does not stream them as shapes.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. The placer takes the filler whose Vt implant matches
# the cells beside each gap, so every Vt in use is offered. Taps stay where
# they are.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supply_pins

# DATABASE AND DEF
write_stage final
set def_file [file join $build_dir final.def]
write_def $def_file

# GDS
# The cells stay instances of the kit's own layouts, and at the top the
# slices are the routed slice's GDS. The stores and tables have no layout in
# the kit and stay empty cells, which the merge must allow.
set tech_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    lappend tech_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters($level) {
    lappend tech_lefs $platform_dir/lef/$macro.lef
}
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {$level eq "pse_top"} {
    lappend tech_lefs [file join [slice_view_dir] pse_slice.lef]
    set slice_gds [file join $::env(FLOW_BUILD) pse_slice final.gds]
    if {![file exists $slice_gds]} {
        flow_error "no slice GDS at $slice_gds"
    }
    lappend cell_gds $slice_gds
}

# KLayout reads relative LEF paths from the DEF's folder, and a wrong path
# only loses the vias with a warning, so the paths are made absolute.
set in [open $platform_dir/KLayout/asap7.lyt]
set tech [read $in]
close $in
set lef_entries [join [lmap lef $tech_lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $tech $lef_entries tech
set tech_file [file join $build_dir klayout.lyt]
set out [open $tech_file w]
puts -nonewline $out $tech
close $out

set gds_file [file join $build_dir final.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[catch {exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$def_file \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$gds_file \
    -rd tech_file=$tech_file \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >& [file join $build_dir logs stream.log]} message]} {
    flow_error "GDS stream: $message, see [file join $build_dir logs stream.log]"
}
puts "GDS written to $gds_file"
