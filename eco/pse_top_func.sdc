source [file join [file dirname [info script]] .. constraints pse_top_func.sdc]

# FABRIC BUDGETS
# The revision raises every fabric port to 645 ps. Each call replaces the
# base's delay of the same clock and edge on those ports.
set outside [at_mean_arrival clk]
set fabric_inputs [get_ports {fab_in*_valid fab_in*_flit[*] fab_out*_credit}]
set fabric_outputs [get_ports {fab_out*_valid fab_out*_flit[*] fab_in*_credit}]
set_input_delay {*}$outside -max 645 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 645 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs
