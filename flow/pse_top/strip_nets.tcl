source [file join [file dirname [info script]] .. common.tcl]

# The nets of the pins named in FLOW_STRIP_PINS (instance/pin, as the
# router prints them) lose their wires, so that the next detailed route
# routes them from their pins. With FLOW_STRIP_ALL set, every signal net
# loses its wires, and the next route works from the guides alone.
read_db [file join $build_dir $::env(FLOW_STRIP_FROM).odb]
set block [ord::get_db_block]
if {[info exists ::env(FLOW_STRIP_ALL)] && $::env(FLOW_STRIP_ALL)} {
    set stripped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    puts "wires taken off: $stripped nets"
} else {
    foreach pin $::env(FLOW_STRIP_PINS) {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            flow_error "no instance for the pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_error "no net on the pin $pin"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "wires taken off [$net getName] ($pin)"
    }
}
write_stage $::env(FLOW_STRIP_TO)
