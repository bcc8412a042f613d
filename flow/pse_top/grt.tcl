source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# GLOBAL ROUTING, BALANCE AND REPAIR
# Each step is an openroad session of its own, and each corner and mode is
# repaired alone, as in the tree stage. The last slow session repairs what
# the hold buffers cost.
run_session rebalance.tcl grt_balance {}
run_repair grt_balanced grt_slow SS global func
run_repair grt_slow grt_fast FF global func
run_repair grt_fast grt_shift FF global shift
run_repair grt_shift grt SS global func
