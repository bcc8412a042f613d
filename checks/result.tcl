# One line for each measured item, and a count of the items that failed
set failures 0
proc result {ok name figure bound} {
    puts [format "%s %-24s %s (%s)" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $bound]
    if {!$ok} {
        incr ::failures
    }
}

# The block of a database in a database of its own, checked to be the level
# named
proc open_level_block {path level} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        error "$path holds [$block getName], not $level"
    }
    return $block
}
