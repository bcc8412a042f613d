source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] input_slew.tcl]

# One corner a session, because with several corners loaded every view
# gets the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set view [dict get {SS slow FF fast TT typical} $corner]
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
    set constraints_dir [file normalize $::env(HANDOFF_CONSTRAINTS)]
}

# The top's model is built on the slice's Liberty of the same hand-off.
proc slice_view_dir {} {
    return $::env(HANDOFF_SLICE)
}

read_db $::env(HANDOFF_DB)
read_timing $corner

# PARASITICS
# The level's one extraction, under this corner's name
read_spef [file join $out_dir ${level}_$view.spef]

# CONSTRAINTS
# write_timing_model counts the driver of clk into every arc. The slice's
# SDC leaves out every driver when asked. The top's drives every input, so
# the model reads copies whose drivers leave out the clocks.
set ::clock_tree_built 1
set ::abstract_views 1
if {$level eq "pse_top"} {
    set model_sdc [file join $work_dir sdc_$view]
    file mkdir $model_sdc
    foreach file [glob [file join $constraints_dir ${level}_*.sdc]] {
        file copy -force $file $model_sdc
    }
    set common [file join $model_sdc ${level}_common.sdc]
    set in [open $common]
    set text [read $in]
    close $in
    if {[regsub -all {(\mset_driving_cell [^\n]*\[all_inputs)\]} $text {\1 -no_clocks]} text] != 1} {
        flow_error "$common: no single driver on all inputs to change"
    }
    set out [open $common w]
    puts -nonewline $out $text
    close $out
    set constraints_dir $model_sdc
}
read_constraints func

# VIEWS
write_level_views $out_dir $view $corner
limit_input_slew [file join $out_dir ${level}_$view.lib]
