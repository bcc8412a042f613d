source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# HOLD AFTER THE LAST ROUTE
# The last route from the guides moves every wire, and nothing after it
# repairs hold. A path under hold_margin at FF has its combinational cells
# take the next slower threshold of the same layout (SLVT to LVT, LVT to
# RVT), one at a time from the endpoint back, until it holds with the
# margin, so that no wire changes. A path with no cell left to swap is
# passed over for the next; any path still short of hold at the end is
# printed as HOLD SHORT, and sign-off judges it. FLOW_HOLD_STEP=hold runs
# at FF in FLOW_MODE and notes the swapped cells in STAGE.hold_swaps;
# FLOW_HOLD_STEP=setup then times the functional mode at SS and takes back
# every swap on a path that it leaves short of setup. FLOW_HOLD_FRESH=1
# starts a new list.
set stage $::env(FLOW_SWAP_DB)
set step $::env(FLOW_HOLD_STEP)
set hold_margin 3.0
set setup_margin 10.0
set swaps_file [file join $build_dir $stage.hold_swaps]

read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]
set swaps {}
if {[info exists ::env(FLOW_HOLD_FRESH)] && $::env(FLOW_HOLD_FRESH)} {
    file delete $swaps_file
}
if {[file exists $swaps_file]} {
    set in [open $swaps_file]
    set swaps [string trim [read $in]]
    close $in
}

if {$step eq "hold"} {
    set mode $::env(FLOW_MODE)
    read_timing FF [expr {$mode eq "shift"}]
    set_parasitics
    read_spef [file join $build_dir $stage.spef]
    set ::clock_tree_built 1
    read_constraints $mode 0
    report_worst_slack -min
    set stuck {}
    while 1 {
        # The worst path under the margin whose endpoint still has a cell
        # to swap
        set path ""
        foreach candidate [find_timing_paths -path_delay min -slack_max $hold_margin \
                               -group_path_count [expr {[llength $stuck] + 1}] -endpoint_path_count 1] {
            if {[get_full_name [get_property $candidate endpoint]] ni $stuck} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} break
        set endpoint [get_full_name [get_property $path endpoint]]
        set swapped_here 0
        foreach inst [lreverse [path_cells $path $block]] {
            set master [[$inst getMaster] getName]
            set slower [swap_threshold $inst slower]
            if {$slower eq ""} continue
            lappend swaps [list [$inst getName] $master $slower]
            puts [format "hold %s: %s %s -> %s (path to %s, %.1f ps)" $mode [$inst getName] $master $slower \
                      $endpoint [get_property $path slack]]
            set swapped_here 1
            break
        }
        if {!$swapped_here} {
            puts [format "hold %s: no cell left to swap on the path to %s (%.2f ps)" $mode $endpoint \
                      [get_property $path slack]]
            lappend stuck $endpoint
        }
    }
    report_worst_slack -min
    set short [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
    foreach path $short {
        puts [format "HOLD SHORT %s at FF: %.2f ps, %s to %s" $mode [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
} elseif {$step eq "setup"} {
    read_timing SS
    set_parasitics
    read_spef [file join $build_dir $stage.spef]
    set ::clock_tree_built 1
    read_constraints func 0
    set kept {}
    foreach swap $swaps {
        lassign $swap name master slower
        set inst [$block findInst $name]
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        set paths [find_timing_paths -path_delay max -through [get_pins -of_objects $cell -filter "direction==output"] \
                       -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        if {$slack < $setup_margin} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts [format "setup: %s back to %s (%.1f ps at SS)" $name $master $slack]
        } else {
            lappend kept $swap
        }
    }
    set swaps $kept
    report_worst_slack -max
} else {
    flow_error "FLOW_HOLD_STEP $step, hold or setup expected"
}

puts "hold swaps: [llength $swaps]"
set out [open $swaps_file w]
puts $out $swaps
close $out
write_stage $stage
