source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# SLEW AFTER THE LAST ROUTE
# When the post-route ECO has to route every net again from the guides,
# wires change after its rounds, and a slew can pass Liberty's 320 ps at
# SS: clean build 2 read 335.5 ps at place5320/Y (a BUFx3 in RVT that drives
# the four slices), and clean build 4 358.6 ps at wire8395/A behind a BUFx2
# that was already LVT. The driver of every cell pin whose slew at SS is
# within 20 ps of the limit or over it takes the LVT cell, and after the
# last route (FLOW_SWAP_SETUP set) its next faster threshold. The database
# read is the ECO stage's, with its extraction.
set stage $::env(FLOW_SWAP_DB)
set final_swap [expr {[info exists ::env(FLOW_SWAP_SETUP)] && $::env(FLOW_SWAP_SETUP)}]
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
    if {!$final_swap && ![string match *_R $master]} continue
    set faster [swap_threshold $driver faster]
    if {$faster eq ""} continue
    puts "slew: [$driver getName] $master -> $faster (for $pin)"
    incr swapped
}
puts "slew swaps: $swapped"

# After the first route the stage notes whether setup at SS or a slew
# against Liberty's limit still misses ($stage.short), so that the caller
# runs the second pass.
if {!$final_swap} {
    set_max_transition 320 [current_design]
    set short_file [file join $build_dir $stage.short]
    file delete $short_file
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slews [sta::max_slew_violation_count]
    puts [format "after the swaps: setup %.2f ps at SS, %d pins over the slew limit" $setup_slack $slews]
    if {$setup_slack < 0 || $slews > 0} {
        set out [open $short_file w]
        puts $out [format "setup %.2f ps, %d slews over" $setup_slack $slews]
        close $out
    }
    write_stage $stage
    exit 0
}

# SETUP AFTER THE LAST ROUTE
# The route from the guides can also leave a path that the rounds had
# closed short of setup at SS: the base of clean build 4 read -55.3 ps from
# u_ingress_port1 to scan_out[2], through a BUFx2 in RVT that drives a long
# wire. The combinational cells of each failing path, worst first, take the
# next faster threshold, one path at a time, until no path fails or a path
# has no cell left to swap.

set setup_swaps 0
set stuck {}
while 1 {
    set path [lindex [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1] 0]
    if {$path eq ""} break
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $stuck} break
    set swapped_here 0
    foreach inst [path_cells $path $block] {
        set master [[$inst getMaster] getName]
        set faster [swap_threshold $inst faster]
        if {$faster eq ""} continue
        puts [format "setup: %s %s -> %s (path to %s, %.1f ps)" [$inst getName] $master $faster $endpoint \
            [get_property $path slack]]
        incr swapped_here
    }
    incr setup_swaps $swapped_here
    if {!$swapped_here} {
        lappend stuck $endpoint
    }
}
puts "setup swaps: $setup_swaps"
report_worst_slack -max
report_tns
write_stage $stage
