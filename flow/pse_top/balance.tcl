# NETLIST EDITS
proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [dbu_to_um $x] [dbu_to_um $y]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register and macro clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# After global routing, the router follows every netlist edit between the
# two calls and routes again only what they touched. Edits outside them
# leave it with nets that no longer exist (a crash in detailed placement).
proc begin_edits {} {
    if {$::parasitics eq "global"} {
        global_route -start_incremental
    }
}

proc end_edits {} {
    detailed_placement
    if {$::parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

# LATENCY
set tree_vt [lindex $vt_tags 0]
set delay_buffer BUFx2_ASAP7_75t_$tree_vt
set delay_units {SS 18.0 FF 10.0}
set derates {SS 1.05 FF 0.95}
set slice_internal [dict create SS [slice_clock_latency SS] FF [slice_clock_latency FF]]
puts [format "slice internal clock latency %.1f ps at SS, %.1f ps at FF" \
    [dict get $slice_internal SS] [dict get $slice_internal FF]]

# In a session with both corners, a divided clock gets its source latency
# from the slow corner on the late side and from the fast corner on the
# early side. Its latency is therefore read from the late side at SS and
# the early side at FF, each without the SDC's derate.
proc pin_latency {iterm clock corner} {
    global derates
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    if {$clock eq "clk"} {
        set arrivals [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrivals clk $corner]} {
            flow_error "clk does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        return [expr {[dict get $arrivals clk $corner] * 1e12}]
    }
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set arrivals [::clock_arrival::edges $vertex rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $arrivals $key]} {
        flow_error "$clock does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    expr {[dict get $arrivals $key] / [dict get $derates $corner] * 1e12}
}

proc mean_latency {iterms clock corner} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_latency $iterm $clock $corner]}]
    }
    expr {$total / [llength $iterms]}
}

proc branch_latency {name corner} {
    global branches slice_internal
    lassign [dict get $branches $name] input root clock
    set latency [mean_latency [tree_sinks $root] $clock $corner]
    if {[string match slice* $name]} {
        set latency [expr {$latency + [dict get $slice_internal $corner]}]
    }
    return $latency
}

proc branch_latencies {names} {
    set found [dict create]
    foreach name $names {
        foreach corner {SS FF} {
            dict set found $name $corner [branch_latency $name $corner]
        }
    }
    return $found
}

# The AXI registers follow the divider. axi_tree is their latency less
# that of the divided clock at the mux.
proc forwarded_latencies {} {
    global axi_registers axi_out_output mux_func mux_test
    set found [dict create]
    foreach corner {SS FF} {
        set registers [mean_latency $axi_registers axi_clk $corner]
        dict set found axi_out $corner [pin_latency $axi_out_output axi_clk $corner]
        dict set found mux_test $corner [pin_latency $mux_test clk $corner]
        dict set found axi_tree $corner [expr {$registers - [pin_latency $mux_func axi_clk $corner]}]
        dict set found axi_registers $corner $registers
    }
    return $found
}

# CHAINS
proc pad_pin {iterm count name} {
    global delay_buffer
    set block [ord::get_db_block]
    lassign [iterm_xy $iterm] x y
    set number 0
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst clkbuf_delay_${name}_$number] ne "NULL"} {
            incr number
        }
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect [add_buffer clkbuf_delay_${name}_$number $delay_buffer \
            [expr {$x - 0.5 * ($number % 4)}] [expr {$y + 0.27 * ($number / 4)}] $net]
    }
}

# A chain that overshot loses its last buffers again.
proc unpad_pin {iterm count} {
    for {set index 0} {$index < $count} {incr index} {
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match clkbuf_delay_* [$inst getName]]} break
        set output [$iterm getNet]
        set input [[$inst findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $iterm connect $input
    }
}

# pads {name input pin ...}, latencies {name {corner ps}}: one pass for
# each call. The first pass stays short of the target, later ones use the
# delay that one buffer gave on average and leave any rest under one
# buffer, since the two corners and the legalizer move each branch by a
# few ps.
proc pad_pass {pads latencies pass} {
    global targets delay_units
    set added [dict create]
    foreach {name input} $pads {
        set steps {}
        foreach corner {SS FF} {
            set short [expr {[dict get $targets $name $corner] - [dict get $latencies $name $corner]}]
            lappend steps [expr {$short / [dict get $delay_units $corner]}]
        }
        set steps [expr {([lindex $steps 0] + [lindex $steps 1]) / 2}]
        set count [expr {$pass == 1 ? int(0.8 * $steps) : int($steps)}]
        if {$pass == 1 && $count < 0} {
            set count 0
        }
        puts [format "pass %d %-18s SS %.1f of %.1f ps, FF %.1f of %.1f ps, %d buffers" $pass $name \
            [dict get $latencies $name SS] [dict get $targets $name SS] \
            [dict get $latencies $name FF] [dict get $targets $name FF] $count]
        if {$count > 0} {
            pad_pin $input $count $name
            dict set added $name $count
        } elseif {$count < 0} {
            unpad_pin $input [expr {-$count}]
            dict set added $name $count
        }
    }
    return $added
}

proc learn_units {added before after} {
    global delay_units
    foreach corner {SS FF} {
        set gain 0.0
        set count 0
        dict for {name added_count} $added {
            set gain [expr {$gain + [dict get $after $name $corner] - [dict get $before $name $corner]}]
            incr count $added_count
        }
        if {$count == 0} continue
        set unit [expr {$gain / $count}]
        set default [dict get $delay_units $corner]
        dict set delay_units $corner [expr {min(1.3 * $default, max(0.7 * $default, $unit))}]
    }
    puts [format "one buffer gives %.1f ps at SS, %.1f ps at FF" [dict get $delay_units SS] [dict get $delay_units FF]]
}

# BALANCE
# branches holds name {first buffer's input pin, root net, clock}. Each
# branch is brought to its target by a chain of small buffers ahead of
# its first buffer. The registers on clk and the slices' registers, which
# count with the internal latency of the slice's view, are balanced to the
# latest of them, at SS and FF together, the branches of the registers that
# sample fabric inputs too: a 5% lead on those left them 76 ps ahead of the
# mean arrival at SS (top sign-off 4), over the port skew bound, and their
# hold at FF is now repaired by the post-route ECO on extracted parasitics.
# The divider stands 11% earlier,
# so that the AXI registers behind it stay within their bound. The test
# input of the AXI clock mux is brought to where the AXI registers then
# meet the others in the shift mode. axi_clk_out, from which the AXI port
# budgets count, leaves 18% after the mean of the AXI registers, because in
# the shift mode it carries scan_clk as data against the registers' mean
# with a minimum delay of 0, and the derates on that clock path took 30 ps
# of hold at FF. At 10% it left 24.9 ps at FF (the pads fall short at FF)
# and, once the fabric input branches lost their lead and the mean rose by
# 8 ps, hold at FF in the shift mode read -5.1 ps on axi_clk_out at global
# route, which repair cannot buffer; 18% aims at about 45 ps at FF. The AXI
# budgets (940 ps of a 2,353 ps period) leave over 1 ns of setup either
# way, and hold repair pays for the AXI outputs in the functional mode.
proc balance_clocks {} {
    global branches targets axi_registers axi_out_output axi_out_input mux_func mux_test
    set divider_lead 0.11
    set axi_registers [tree_sinks [lindex [dict get $branches axi] 1]]
    set main_branches [lmap name [dict keys $branches] {
        expr {$name in {divider mux_test axi} ? [continue] : $name}
    }]

    set targets [dict create]
    set before [branch_latencies [concat $main_branches divider]]
    foreach corner {SS FF} {
        set latest [tcl::mathfunc::max {*}[lmap name $main_branches {dict get $before $name $corner}]]
        foreach name $main_branches {
            dict set targets $name $corner $latest
        }
        dict set targets divider $corner [expr {(1 - $divider_lead) * $latest}]
    }
    set pads [concat {*}[lmap name [concat $main_branches divider] {
        list $name [lindex [dict get $branches $name] 0]
    }]]
    for {set pass 1} {$pass <= 4} {incr pass} {
        begin_edits
        set added [pad_pass $pads $before $pass]
        end_edits
        if {![dict size $added]} break
        set after [branch_latencies [concat $main_branches divider]]
        learn_units $added $before $after
        set before $after
    }

    set before [forwarded_latencies]
    foreach corner {SS FF} {
        dict set targets axi_out $corner [expr {1.18 * [dict get $before axi_registers $corner]}]
        dict set targets mux_test $corner \
            [expr {[dict get $targets [lindex $main_branches 0] $corner] - [dict get $before axi_tree $corner]}]
    }
    set pads [list axi_out $axi_out_input mux_test [lindex [dict get $branches mux_test] 0]]
    for {set pass 1} {$pass <= 4} {incr pass} {
        begin_edits
        set added [pad_pass $pads $before $pass]
        end_edits
        if {![dict size $added]} break
        set after [forwarded_latencies]
        learn_units $added $before $after
        set before $after
    }
}

# REPORT
# Latency of each branch at SS and FF, the AXI registers, axi_clk_out at
# its buffer and the registers behind the mux test input in the shift mode.
# A slice's row gives its registers, its clock pin plus the view's internal
# latency, and the pins are listed below the table.
proc write_clock_report {file} {
    global branches slice_internal
    set out [open $file w]
    puts $out [format "%-18s %5s %8s %8s %8s %8s %8s %8s" branch sinks "SS mean" earliest latest \
        "FF mean" earliest latest]
    set spans [dict create]
    dict for {name entry} $branches {
        lassign $entry input root clock
        set sinks [tree_sinks $root]
        set line [format "%-18s %5d" $name [llength $sinks]]
        foreach corner {SS FF} {
            set values [lsort -real [lmap iterm $sinks {pin_latency $iterm $clock $corner}]]
            if {[string match slice* $name]} {
                set values [list [expr {[lindex $values 0] + [dict get $slice_internal $corner]}]]
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            append line [format " %8.1f %8.1f %8.1f" $mean [lindex $values 0] [lindex $values end]]
            if {$name ne "mux_test"} {
                dict lappend spans $clock,$corner [lindex $values 0] [lindex $values end]
            }
        }
        puts $out $line
    }
    foreach corner {SS FF} {
        set pins {}
        dict for {name entry} $branches {
            if {[string match slice* $name]} {
                lappend pins [format "%s %.1f" $name [mean_latency [tree_sinks [lindex $entry 1]] clk $corner]]
            }
        }
        puts $out [format "slice clock pins at %s (ps): %s, internal latency %.1f ps" $corner \
            [join $pins ", "] [dict get $slice_internal $corner]]
    }
    dict for {key values} $spans {
        lassign [split $key ,] clock corner
        puts $out [format "%s at %s: %.1f to %.1f ps, spread %.1f ps" $clock $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    set final [forwarded_latencies]
    foreach corner {SS FF} {
        puts $out [format "%s: axi_clk_out at its buffer %.1f ps, AXI registers %.1f ps, shift mode %.1f ps" \
            $corner [dict get $final axi_out $corner] [dict get $final axi_registers $corner] \
            [expr {[dict get $final mux_test $corner] + [dict get $final axi_tree $corner]}]]
    }
    close $out
    puts [exec cat $file]
}
