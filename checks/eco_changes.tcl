source [file join [file dirname [info script]] result.tcl]

# Each level's base database, the revision's database and the share of the
# base's instances that the revision may add, move, resize or remove
set levels [list \
    pse_top $::env(ECO_TOP_BASE) $::env(ECO_TOP_DB) 12.0 \
    pse_slice $::env(ECO_SLICE_BASE) $::env(ECO_SLICE_DB) 5.0]

# Flops, latches and clock gates of the kit
set register_patterns {DFF* SDF* ASYNC_DFF* DHL* DLL* ICG*}

# Master, place and orientation of every instance, fill left out, since the
# base's routed database has none and the revision's final one is filled
proc placements {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc is_register {master} {
    foreach pattern $::register_patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

foreach {level base_path eco_path bound} $levels {
    if {[catch {
        set base [placements [open_level_block $base_path $level]]
        set eco [placements [open_level_block $eco_path $level]]

        # CHANGES
        set added 0
        set removed 0
        set moved 0
        set resized 0
        set new_registers {}
        set lost_registers {}
        dict for {name record} $eco {
            if {![dict exists $base $name]} {
                incr added
                if {[is_register [lindex $record 0]]} {
                    lappend new_registers $name
                }
                continue
            }
            set old [dict get $base $name]
            if {[lindex $old 0] ne [lindex $record 0]} {
                incr resized
            } elseif {$old ne $record} {
                incr moved
            }
        }
        dict for {name record} $base {
            if {![dict exists $eco $name]} {
                incr removed
                if {[is_register [lindex $record 0]]} {
                    lappend lost_registers $name
                }
            }
        }
        set changed [expr {$added + $removed + $moved + $resized}]
        set share [expr {100.0 * $changed / [dict size $base]}]
        result [expr {$share <= $bound}] $level/changes \
            [format "%.2f%%, %d of %d base instances (%d added, %d moved, %d resized, %d removed)" \
                $share $changed [dict size $base] $added $moved $resized $removed] \
            "at most $bound%"

        # REGISTERS
        # The revision adds no flop, so none has to join a clock leaf or a
        # scan chain. A new or lost register fails here.
        result [expr {![llength $new_registers] && ![llength $lost_registers]}] $level/registers \
            "[llength $new_registers] added, [llength $lost_registers] removed [lrange [concat $new_registers $lost_registers] 0 4]" \
            "none added or removed"
    } message]} {
        result 0 $level/run $message "the check could not run"
    }
}

if {$failures} {
    exit 1
}
