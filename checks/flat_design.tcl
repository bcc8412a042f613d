# The flat engine in one sta session, for the mode and corner that the
# caller has set, with each level's final netlist and parasitics and the
# top's SDC.
set slice_run [expr {[info exists ::env(SLICE_RUN)] ? $::env(SLICE_RUN) : "build/signoff/pse_slice"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/pse_top"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
# CHECK_FUNC_SDC names the ECO revision's functional constraints.
set mode_sdc constraints/pse_top_$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC)]} {
    set mode_sdc $::env(CHECK_FUNC_SDC)
}
set sdc_files [list $mode_sdc constraints/pse_top_common.sdc]
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

proc need {path} {
    if {![file exists $path]} {
        error "no $path"
    }
    return $path
}

if {$corner ni {SS FF}} {
    error "corner $corner, SS or FF expected"
}
if {$mode ni {func shift}} {
    error "mode $mode, func or shift expected"
}
set inputs [list \
    [need [file join $slice_run layout final.v]] \
    [need [file join $top_run layout final.v]] \
    [need [file join $slice_run parasitics $corner.spef]] \
    [need [file join $top_run parasitics $corner.spef]] \
    [need [lindex $sdc_files 0]]]
lassign $inputs slice_netlist top_netlist slice_spef top_spef

# LIBERTY
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because the condition of the falling-only arc disables the default arc.
# The shift mode holds SE high, so the SEQ files are read from copies
# without that condition.
set liberty_copies [file join $work liberty ${mode}_$corner]
file mkdir $liberty_copies
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty [need $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz]
    }
    set seq [need $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set in [open $seq]
    set text [read $in]
    close $in
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
        error "$seq: no clock gate arc to mend"
    }
    set copy [file join $liberty_copies [file tail $seq]]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_liberty $copy
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32} {
    read_liberty [need $kit_lib/$macro.lib]
}

# NETLISTS AND PARASITICS
read_verilog $slice_netlist
read_verilog $top_netlist
link_design pse_top
foreach slice $slices {
    if {![llength [get_cells -quiet $slice]]} {
        error "$top_netlist has no instance $slice"
    }
}
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "read_spef $args: $message"
    }
    if {[regexp -line {^Warning.*(not found|no net|unknown).*$} $log line]} {
        error "the parasitics do not fit the netlist: $line"
    }
}
read_parasitics $top_spef
foreach slice $slices {
    read_parasitics -path $slice $slice_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
