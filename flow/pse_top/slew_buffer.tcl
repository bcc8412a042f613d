source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. input_slew.tcl]

# SLEW BUFFERS AFTER THE LAST SWAP
# A pin whose extracted slew at SS is still over Liberty's 320 ps after the
# last swap has a driver with no faster threshold left, and its wire is
# longer than the rounds estimated: in clean build 4 place5838/A read
# 326.5 ps at the end of a 161-um run from a BUFx12f in SLVT. Such a pin
# gets a buffer of its own, halfway along the straight line from the
# driver, and the caller routes the top again from the guides. The stage
# written is eco_buffered, with the count in eco_buffered.count.
# FLOW_BUFFER_LIMIT (ps), when set to a number, takes pins over that slew
# instead of over Liberty's limit: the route after the buffers moves other
# wires too, and in the ECO revision of clean build 4 it took
# u_dispatch/slice_flit[609]/D from 317.96 ps (under the limit, so not
# buffered) to 323.40 ps behind a BUFx5 already in SLVT. FLOW_BUFFER_TO
# names the stage written (eco_buffered by default), its count file and a
# list of the new buffers' pins (STAGE.pins), whose nets are the ones that
# changed.
set stage $::env(FLOW_BUFFER_DB)
set to [expr {[info exists ::env(FLOW_BUFFER_TO)] ? $::env(FLOW_BUFFER_TO) : "eco_buffered"}]
read_db [file join $build_dir $stage.odb]
read_timing SS
set_parasitics
set_top_dont_use
read_spef [file join $build_dir $stage.spef]
set ::clock_tree_built 1
read_constraints func 0
if {[info exists ::env(FLOW_BUFFER_LIMIT)] && [string is double -strict $::env(FLOW_BUFFER_LIMIT)]} {
    set_max_transition $::env(FLOW_BUFFER_LIMIT) [current_design]
}

set report [sta::redirect_string_begin]
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
puts $text

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal M2-$routing_top($level) -clock M4-$routing_top($level)
set_global_routing_layer_adjustment M2-$routing_top($level) 0.25
global_route -start_incremental

# Names go on after those of an earlier run of the step.
proc free_name {block prefix} {
    set index 1
    while {[$block findInst $prefix$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
        incr index
    }
    return $index
}

set added 0
set changed_pins {}
set slice_nets {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set cut [string last / $pin]
    set load [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$load eq "NULL"} continue
    set iterm [$load findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[[$load getMaster] isBlock]} {
        if {[$net getName] ni $slice_nets} {
            lappend slice_nets [$net getName]
        }
        continue
    }
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            set driver $other
        }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set index [free_name $block slew_buffer_]
    set buffer [odb::dbInst_create $block $master slew_buffer_$index]
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block slew_net_$index]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    puts "slew buffer: slew_buffer_$index on [$net getName] for $pin"
}

# NETS INTO THE SLICES
# A net that brings too slow an edge to a slice pin most often feeds the
# same pin of all four slices across the die, and a buffer at one load
# leaves the long trunk as it was. The resizer repairs the whole net, with
# a 20% margin under the views' limit for the routes that follow. Nets
# within that margin are repaired too: on the base of clean build 4 the
# route after the repair of only the nets over the limit took seven slice
# pins of other nets from under 300 ps to up to 347 ps
# (u_slice1/scan_in[0]).
set slice_margin 20
set near [expr {$input_slew_limit * (100 - $slice_margin) / 100.0}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set net [[$iterm getNet] getName]
        if {$slew > $near && $net ni $slice_nets} {
            puts [format "slice pin near the limit: %s %.1f ps" [get_full_name $pin] $slew]
            lappend slice_nets $net
        }
    }
}
foreach name $slice_nets {
    puts "slice net: $name"
    rsz::repair_net_cmd [get_nets $name] 0 $slice_margin 0
}
if {[llength $slice_nets]} {
    puts "after the repairs of nets into the slices, as the resizer estimates them:"
    report_check_types -max_slew -violators
}
# Every new or resized cell counts, and its pins' nets are the ones that
# changed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne $cell} {
        incr added
        puts "new or resized cell: $name ($cell)"
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                lappend changed_pins [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
}
global_connect

# Only the new and resized cells move while the legalizer runs.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {$added} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

puts "slew buffers: $added"
set out [open [file join $build_dir $to.count] w]
puts $out $added
close $out
set out [open [file join $build_dir $to.pins] w]
puts $out $changed_pins
close $out
write_stage $to
