source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# TIMING ECO
# Rounds on the routed database with extracted parasitics, one corner and
# mode a session as sign-off times them. A round that finds nothing to
# repair passes the database on unchanged.
foreach {from to corner mode} {
    route eco_ff_func FF func
    eco_ff_func eco_ff_shift FF shift
    eco_ff_shift eco_ss_shift SS shift
    eco_ss_shift eco SS func
} {
    run_session eco_round.tcl $to [dict create FLOW_REPAIR_FROM $from FLOW_REPAIR_TO $to \
        FLOW_CORNER $corner FLOW_MODE $mode]
}
