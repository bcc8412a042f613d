source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] input_slew.tcl]

# One corner a session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(FLOW_CORNER)
set view_names {SS slow FF fast TT typical}
set view [dict get $view_names $corner]

read_db [file join $build_dir final.odb]
read_timing $corner
set_parasitics

# PARASITICS
# The timer sees extracted parasitics only once they are read back, and
# without them the views had ideal wires (an internal clock latency of
# 132 ps at SS where flat timing read about 240).
set views [file join $build_dir views]
file mkdir $views
set spef [file join $views ${level}_$view.spef]
extract_to_spef $spef
read_spef $spef

# CONSTRAINTS
# No port drivers, because write_timing_model would count the driver of
# clk into every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints func

# VIEWS
write_level_views $views $view $corner
limit_input_slew [file join $views ${level}_$view.lib]
