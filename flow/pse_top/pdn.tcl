source [file join [file dirname [info script]] .. common.tcl]

read_db [file join $build_dir floorplan.odb]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, and short M5 straps pick them up for
# the M6 and M7 mesh, which also crosses the slices.
define_pdn_grid -name core -voltage_domains CORE -pins {M6 M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The drop analysis draws each slice's current through one node on each of
# its supply pin shapes (the M5 straps), at the shape's middle, so a pair of
# M6 straps crosses the centre line of each row of slices: the pitch is the
# one nearest 5.4 um that fits a whole number of pitches between the rows'
# centre lines, and the gap between the VSS and VDD strap of a pair lies on
# each centre line. With the pattern 5.4 um from the core's edge, the upper
# row's centre lay 1.65 um from its nearest VSS strap and the lower row's
# 0.49 um, and the drop read 10.8 mV and 6.0 mV at those slices (top
# sign-off 4).
set m6_width 0.288
set m6_spacing 0.096
set centres [lsort -real -unique [lmap inst [instances_of pse_slice] {
    set box [$inst getBBox]
    dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]
}]]
if {[llength $centres] != 2} {
    flow_error "expected two rows of slices, found centre lines at $centres"
}
set rows_apart [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m6_pitch [expr {round(1000 * $rows_apart / round($rows_apart / 5.4)) / 1000.0}]
set core_y [dbu_to_um [[[ord::get_db_block] getCoreArea] yMin]]
set pair_middle [expr {($m6_width + $m6_spacing) / 2}]
set m6_offset [expr {fmod([lindex $centres 0] - $core_y - $pair_middle, $m6_pitch)}]
puts "M6 straps: pitch $m6_pitch um, offset $m6_offset um, slice rows centred at $centres"
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 spacing rule needs the cuts between M6 and M7 further apart
# than pdngen's default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SLICES
# The slices' supply pins are their M5 straps, which the M6 straps cross.
define_pdn_grid -name slices -macro -cells pse_slice -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M5 M6}

# TABLES
# The tables' supply pins run on M4 across each macro, so M5 straps join them
# to the M6 straps.
define_pdn_grid -name tables -macro -cells $macro_masters($level) -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_error "supply $net: $message"
    }
}

write_stage pdn
