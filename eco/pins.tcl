# EGRESS PINS
# The crossbar faces the south edge and reads the ports 3, 2, 1, 0 from west
# to east, as it read them on the east edge from south to north. Each port
# keeps its valid, its flit bits in ascending order and its credit together.
# Port 0, whose registers stand at the north end of the east strip, is
# nearest the east strip.
set egress_pins {}
foreach port {3 2 1 0} {
    lappend egress_pins fab_out${port}_valid {*}[bus_names fab_out${port}_flit] fab_out${port}_credit
}

# The bus spans the east half of the edge up to the core's east side, so
# that every port buffer has rows above its pin.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set south_from [expr {[dbu_to_um [$die xMax]] / 2}]
set south_to [dbu_to_um [$core xMax]]
spread_pins $egress_pins south $south_from $south_to M5
