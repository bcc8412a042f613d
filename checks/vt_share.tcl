set databases [list \
    pse_slice [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/pse_slice/final.odb"}] \
    pse_top [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/pse_top/final.odb"}]]
set share_max 35.0
set slice_copies 4

source [file join [file dirname [info script]] result.tcl]

# Counted: every instance of a kit standard cell (name ending in
# _ASAP7_75t_L, _R or _SL), flops, clock gates, tie cells and clock buffers
# included. Not counted: fill and decap (class CORE SPACER), taps (CORE
# WELLTAP), macros and the slice block.
proc count_cells {level path} {
    set block [open_level_block $path $level]
    set counts [dict create all 0 L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} continue
        dict incr counts all
        dict incr counts $vt
    }
    odb::dbDatabase_destroy [$block getDb]
    if {![dict get $counts all]} {
        error "$path holds no standard cell"
    }
    return $counts
}

proc share {slvt all} {
    expr {100.0 * $slvt / $all}
}

if {[catch {
    set engine_slvt 0
    set engine_all 0
    foreach {level path} $databases {
        set counts [count_cells $level $path]
        set slvt [dict get $counts SL]
        set all [dict get $counts all]
        set copies [expr {$level eq "pse_slice" ? $slice_copies : 1}]
        incr engine_slvt [expr {$copies * $slvt}]
        incr engine_all [expr {$copies * $all}]
        result [expr {[share $slvt $all] <= $share_max}] $level \
            [format "%.1f%% SLVT, %d of %d cells (LVT %d, RVT %d)" [share $slvt $all] $slvt $all \
                 [dict get $counts L] [dict get $counts R]] \
            "at most $share_max%"
    }
    result [expr {[share $engine_slvt $engine_all] <= $share_max}] engine \
        [format "%.1f%% SLVT, %d of %d cells, four slices and the top" \
             [share $engine_slvt $engine_all] $engine_slvt $engine_all] \
        "at most $share_max%"
} message]} {
    result 0 run $message "the check could not run"
}

if {$failures} {
    exit 1
}
