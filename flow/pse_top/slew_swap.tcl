source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# SLEW AFTER THE LAST ROUTE
# When the post-route ECO has to route every net again from the guides,
# wires change after its rounds, and a slew can pass Liberty's 320 ps at
# SS: clean build 2 read 335.5 ps at place5320/Y (a BUFx3 in RVT that drives
# the four slices). The driver of every cell pin whose slew at SS is within
# 20 ps of the limit or over it takes the LVT cell of the same function and
# size, whose layout and pins are the same, so no wire changes. The database read is
# the ECO stage's, with its extraction.
set stage $::env(FLOW_SWAP_DB)
read_db [file join $build_dir $stage.odb]
read_timing SS
set_parasitics
read_spef [file join $build_dir $stage.spef]
set ::clock_tree_built 1
read_constraints func 0
set_max_transition 300 [current_design]

set report [sta::redirect_string_begin]
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
puts $text
set swapped 0
set block [ord::get_db_block]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set cut [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The pin's driver: the pin itself, or the cell output on its net
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set master [[$driver getMaster] getName]
    if {![regsub {_R$} $master {_L} faster]} continue
    set new [[ord::get_db] findMaster $faster]
    if {$new eq "NULL"} continue
    $driver swapMaster $new
    puts "slew: [$driver getName] $master -> $faster (for $pin)"
    incr swapped
}
puts "slew swaps: $swapped"
write_stage $stage
