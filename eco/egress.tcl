source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# PLACES BEFORE
# The master and place of every cell, so that only the cells that change
# are legalized.
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
}

set_routing_layers -signal M2-$routing_top($level) -clock M4-$routing_top($level)
set_global_routing_layer_adjustment M2-$routing_top($level) 0.25

# PORT BUFFERS
# Each egress pin has a buffer of its own, from buffer_ports in placement.
proc port_buffer {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        flow_error "$name: [llength $iterms] cell pins on its net, one port buffer expected"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        flow_error "$name: [$inst getName] ([[$inst getMaster] getName]) is no buffer"
    }
    return $inst
}

set port_buffers [dict create]
foreach name [port_names fab_out*] {
    dict set port_buffers $name [port_buffer $name]
}

source [file join $eco_dir pins.tcl]

# REPEATER PLAN
# Repeaters stand at most 125 um apart. The delay per millimetre of M5 is
# flat from 100 to 150 um, and at 125 um the slew at a repeater input stays
# near 90 ps at SS. The path runs from the pin up to the middle of the south strip's full rows,
# along them to the east strip, and up the east strip to the register side.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeater_spacing 125.0
set halo 2.0

set core [$block getCoreArea]
set core_bottom [dbu_to_um [$core yMin]]
set core_right [dbu_to_um [$core xMax]]
set slice_bottom Inf
set slice_right 0
foreach slice [instances_of pse_slice] {
    set slice_bottom [expr {min($slice_bottom, [dbu_to_um [[$slice getBBox] yMin]])}]
    set slice_right [expr {max($slice_right, [dbu_to_um [[$slice getBBox] xMax]])}]
}
set run_y [expr {($core_bottom + $slice_bottom - $halo) / 2}]
set strip_left [expr {$slice_right + $halo + 0.5}]
set strip_right [expr {$core_right - 1.0}]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc run_points {pin_x far_x far_y} {
    global core_bottom run_y strip_left strip_right
    set leg_x [expr {min(max($far_x, $strip_left), $strip_right)}]
    list [list $pin_x $core_bottom] [list $pin_x $run_y] [list $leg_x $run_y] \
        [list $leg_x $far_y] [list $far_x $far_y]
}

proc run_length {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) \
            + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc point_along {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $step && $step > 0} {
            set part [expr {$distance / $step}]
            return [list [expr {$x1 + $part * ($x2 - $x1)}] [expr {$y1 + $part * ($y2 - $y1)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

# Stage ends along a run, measured from the pin. The stage at the pin takes
# the whole spacing, so that its repeater stands up in the east strip and
# the router can turn that stage's wire anywhere over slice 3, where M6 and
# M7 are free. With the runs cut evenly and the register-side cells moved,
# the incremental global route ran for over 25 minutes in its maze stage.
# With this split it takes under a minute. The rest of the run is cut
# evenly.
proc stage_bounds {length stages} {
    global repeater_spacing
    if {$stages == 1} {
        return [list 0.0 $length]
    }
    set step [expr {($length - $repeater_spacing) / ($stages - 1)}]
    set bounds [list 0.0]
    for {set index 1} {$index <= $stages} {incr index} {
        lappend bounds [expr {$repeater_spacing + ($index - 1) * $step}]
    }
    return $bounds
}

# A cell is put down with its centre at a point, and the legalizer moves it
# to the nearest free site.
proc put_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [um_to_dbu [expr {$x - [dbu_to_um [$master getWidth]] / 2}]] \
        [um_to_dbu [expr {$y - [dbu_to_um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

set repeater_count 0
proc add_repeater {point} {
    global block repeater_master repeater_count
    incr repeater_count
    set inst [odb::dbInst_create $block $repeater_master egress_repeater_$repeater_count]
    put_at $inst $point
    return $inst
}

set net_count 0
proc add_net {} {
    global block net_count
    incr net_count
    odb::dbNet_create $block egress_net_$net_count
}

# REGISTER SIDE
# In the base the inverter behind each port register, and any buffer
# between them, stands beside the old pin, up to 105 um from the register.
# Such a chain of single loads moves to the register, so that the run starts
# there. Going the other way, an input's chain of single loads moves to the
# register that it feeds.
proc is_repeater {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc register_side {buffer output} {
    set chain {}
    if {$output} {
        set net [[$buffer findITerm A] getNet]
        while 1 {
            set drivers [lmap iterm [$net getITerms] {
                expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}
            }]
            if {[llength $drivers] != 1} {
                flow_error "[$net getName]: [llength $drivers] drivers"
            }
            set inst [[lindex $drivers 0] getInst]
            if {![is_repeater $inst] || [llength [$net getITerms]] != 2} break
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        return [list $chain [inst_centre $inst]]
    }
    set net [[$buffer findITerm Y] getNet]
    set driver $buffer
    while 1 {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getInst}] $driver]
        if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]] || [llength [$net getBTerms]]} break
        set driver [lindex $loads 0]
        lappend chain $driver
        set net [[$driver findITerm Y] getNet]
    }
    if {![llength $loads]} {
        flow_error "[$net getName] has no load"
    }
    set x 0.0
    set y 0.0
    foreach inst $loads {
        lassign [inst_centre $inst] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    return [list $chain [list $x $y]]
}

# A chain cell that stands within 10 um of the register stays.
set chain_reach 10.0
set chains_moved 0

# REPEATERS
# An output's chain starts beside the driver of the buffer's input net and
# ends at the buffer, so the driver's other loads keep their wire. An
# input's chain starts beside the buffer and drives the net's old loads.
set runs {}
dict for {name buffer} $port_buffers {
    set bterm [$block findBTerm $name]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set inner [$buffer findITerm [expr {$output ? "A" : "Y"}]]
    set net [$inner getNet]
    lassign [register_side $buffer $output] chain far
    lassign $far far_x far_y
    foreach inst $chain {
        lassign [inst_centre $inst] x y
        if {abs($x - $far_x) + abs($y - $far_y) > $chain_reach} {
            put_at $inst $far
            incr chains_moved
        }
    }
    set points [run_points [pin_x $name] $far_x $far_y]
    set length [run_length $points]
    set stages [expr {max(1, int(ceil($length / $repeater_spacing)))}]
    lappend runs [list $name $length $stages [[$buffer getMaster] getName] [$net getName]]

    put_at $buffer [lindex $points 0]
    $inner disconnect
    set bounds [stage_bounds $length $stages]
    if {$output} {
        set previous $net
        for {set index $stages} {$index >= 1} {incr index -1} {
            set repeater [add_repeater [point_along $points [lindex $bounds $index]]]
            [$repeater findITerm A] connect $previous
            set previous [add_net]
            [$repeater findITerm Y] connect $previous
        }
        $inner connect $previous
    } else {
        set previous [add_net]
        $inner connect $previous
        for {set index 0} {$index < $stages} {incr index} {
            set repeater [add_repeater [point_along $points [lindex $bounds $index]]]
            [$repeater findITerm A] connect $previous
            if {$index == $stages - 1} {
                [$repeater findITerm Y] connect $net
            } else {
                set previous [add_net]
                [$repeater findITerm Y] connect $previous
            }
        }
    }
}
global_connect
puts "egress: [dict size $port_buffers] port buffers and $chains_moved register-side cells moved, $repeater_count repeaters added"

# LEGALIZATION
# Only the port buffers, the register-side cells and the repeaters move:
# every cell whose master and place are unchanged is held while the
# legalizer runs.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places $name]
        && [dict get $start_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CONSTRAINTS
# The revision's, read before the global route so that it finds the clock
# nets and keeps them on M4 and above.
read_timing SS
set_parasitics
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc [file join $eco_dir pse_top_func.sdc]

# GLOBAL ROUTING
# Every signal net loses its wires and is routed globally again, because the
# detailed route that follows starts from the guides alone. Routed around
# the base's wires, 152 of the 2,517 repeater nets ran more than 30% longer
# than their run, the worst 3.5 times, round the east strip.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
pin_access
set congestion [file join $reports egress_congestion.rpt]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    flow_error "global route: $message\ncongestion markers in $congestion"
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
puts "egress: $changed cells new, moved or resized"

estimate_parasitics -global_routing

# RUNS
set out [open [file join $reports egress_runs.txt] w]
puts $out [format "%-20s %-10s %-7s %-20s %s" pin length_um stages port_buffer inner_net]
foreach run [lsort -real -decreasing -index 1 $runs] {
    lassign $run name length stages master net
    puts $out [format "%-20s %-10.1f %-7d %-20s %s" $name $length $stages $master $net]
}
set guides [dict create]
foreach net [$block getNets] {
    if {![string match egress_net_* [$net getName]]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
}
puts $out "guides of the repeater nets by layer (um): [dict map {layer length} $guides {dbu_to_um $length}]"
close $out
set longest [lindex [lsort -real -decreasing -index 1 $runs] 0]
puts [format "longest run %s, %.1f um in %d stages" [lindex $longest 0] [lindex $longest 1] [lindex $longest 2]]

# TIMING AT GLOBAL ROUTE
# Wires estimated from the guides. In the first pass this estimate read
# port 0's outputs at least 145 ps better than the extraction after
# detailed routing, so it stops only a plan that is far off. The rounds
# after detailed routing time the extracted wires.

set egress_outputs [get_ports {fab_out*_valid fab_out*_flit[*]}]
set egress_credits [get_ports fab_out*_credit]
# A path found is freed by the next search, so each slack is read at once.
set output_slack [get_property [lindex [find_timing_paths -to $egress_outputs -path_delay max] 0] slack]
set credit_slack [get_property [lindex [find_timing_paths -from $egress_credits -path_delay max] 0] slack]
report_checks -to $egress_outputs -path_delay max -format full_clock_expanded -fields {slew cap input_pins} \
    > [file join $reports egress_setup.txt]
report_checks -from $egress_credits -path_delay max -format full_clock_expanded -fields {slew cap input_pins} \
    >> [file join $reports egress_setup.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $reports egress_electrical.txt]
puts [format "egress at SS, global route: outputs %.1f ps, credits %.1f ps" $output_slack $credit_slack]
if {$output_slack < 0 || $credit_slack < 0} {
    write_stage egress_failed
    flow_error [format "egress paths miss at global route: outputs %.1f ps, credits %.1f ps" \
        $output_slack $credit_slack]
}

write_stage egress
