# One line for each measured item, and a count of the items that failed
set failures 0
proc result {ok name figure bound} {
    puts [format "%s %-24s %s (%s)" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $bound]
    if {!$ok} {
        incr ::failures
    }
}
