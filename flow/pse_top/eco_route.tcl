source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

read_db [file join $build_dir $::env(FLOW_REPAIR_FROM).odb]
set reports [file join $build_dir reports]
file mkdir $reports

# DETAILED ROUTING
# Only the nets that the rounds touched have lost their wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "nets without wires: $unrouted"
if {$unrouted} {
    set drc_report [file join $reports eco_drc.rpt]
    detailed_route \
        -output_drc $drc_report \
        -or_seed 1 \
        -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set in [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $in]]
        close $in
    }
    puts "router violations: $violations"
    if {$violations} {
        write_stage eco_failed
        flow_error "$violations router violations after the ECO, see $drc_report"
    }
}

# TIMING AFTER
read_timing SS
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir eco.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints func 0
puts "func at SS after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $reports eco_setup.txt]
report_design_area
write_stage eco
