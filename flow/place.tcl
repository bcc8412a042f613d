source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db [file join $build_dir pdn.odb]
read_timing SS
set_parasitics
read_constraints func

# Placement repairs with the cells that the later stages may use. The top
# is built without SLVT, which keeps the engine's SLVT share down.
set_dont_use $::env(FLOW_DONT_USE)
if {$level eq "pse_top"} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

set block [ord::get_db_block]

# SCAN FLOPS
# The divider and the reset synchronizers stay out of the chains, so no chain
# ends on a synchronizer's first stage. The synchronizers are DFFASRHQN and
# are never swapped.
set scan_exclude(pse_slice) {}
set scan_exclude(pse_top) {*u_clock_reset*divided*}
set scan_flops [swap_scan_flops $scan_exclude($level)]
puts "scan flops: [llength $scan_flops]"
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
# Chains are stitched in placement order, so each hop is short.
set die [$block getDieArea]
set column_width [um_to_dbu 4.32]
if {$level eq "pse_slice"} {
    # Two chains, split at the median x, each up and down its own columns.
    set by_x [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $scan_flops]
    set half [expr {[llength $by_x] / 2}]
    set split_x [inst_x [lindex $by_x $half]]
    set chains [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
    set bounds [list [list [$die xMin] $split_x] [list $split_x [$die xMax]]]
    foreach chain $chains bound $bounds index {0 1} {
        set ordered [serpentine $chain {*}$bound $column_width]
        set source [[$block findBTerm "scan_in\[$index\]"] getNet]
        drive_scan_out "scan_out\[$index\]" [link_chain $ordered $source]
        puts "chain $index: [llength $ordered] flops"
    }
} else {
    source [file join [file dirname [info script]] pse_top top_chains.tcl]
}
# PORT BUFFERS
# Every port that switches reaches logic through a buffer of its own, as
# sign-off's electrical check asks. buffer_ports leaves out clocks, and
# inputs under case analysis, which do not switch in that mode.
buffer_ports -inputs -outputs
global_connect
check_constraints func
check_macros
check_supply_pins
write_stage global
if {[info exists ::env(FLOW_STOP_AFTER_GLOBAL)]} {
    exit 0
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros

# TIMING AT SS
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $reports placed_paths.txt]
report_path_summary 20 [file join $reports placed_summary.txt]

write_stage placed
