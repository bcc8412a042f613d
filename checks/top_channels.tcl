set database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/pse_top/final.odb"}]
set channel_max 12.0

source [file join [file dirname [info script]] result.tcl]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

if {[catch {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {[$block getName] ne "pse_top"} {
        error "$database holds [$block getName], not pse_top"
    }
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pse_slice"} {
            lappend slices $inst
        }
    }
    if {[llength $slices] != 4} {
        error "[llength $slices] instances of pse_slice, 4 expected"
    }
    foreach slice $slices {
        if {[$slice getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "[$slice getName] is not placed"
        }
    }

    # ROWS
    # Lower row first, each row from west to east.
    set by_y [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $slices]
    set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
    set lower [lsort -command $by_x [lrange $by_y 0 1]]
    set upper [lsort -command $by_x [lrange $by_y 2 3]]

    # CHANNELS
    foreach row [list $lower $upper] row_name {lower upper} {
        lassign $row west east
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        result [expr {$gap > 0 && $gap <= $channel_max}] channel/$row_name \
            [format "%.3f um between %s and %s" $gap [$west getName] [$east getName]] \
            "above 0, at most $channel_max um"
    }
    foreach bottom $lower top $upper column {west east} {
        set gap [um [expr {[[$top getBBox] yMin] - [[$bottom getBBox] yMax]}]]
        result [expr {$gap > 0 && $gap <= $channel_max}] channel/$column \
            [format "%.3f um between %s and %s" $gap [$bottom getName] [$top getName]] \
            "above 0, at most $channel_max um"
    }

    # DIE
    set die [$block getDieArea]
    foreach slice $slices {
        set box [$slice getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                          && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        result $inside inside/[$slice getName] \
            [format "(%.3f %.3f) to (%.3f %.3f) in a die of %.3f x %.3f um" \
                 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                 [um [$die dx]] [um [$die dy]]] \
            "inside the die"
    }

    # ORIENTATION
    foreach slice $lower {
        result [expr {[$slice getOrient] eq "MX"}] orient/[$slice getName] \
            "lower row, [$slice getOrient]" "MX, mirrored about x"
    }
    foreach slice $upper {
        result [expr {[$slice getOrient] eq "R0"}] orient/[$slice getName] \
            "upper row, [$slice getOrient]" "R0"
    }
} message]} {
    result 0 run $message "the check could not run"
}

if {$failures} {
    exit 1
}
