# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Function mode holds scan_en and scan_mode low at the chip's test controller.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The top parks scan_in low, and with scan_en low it reaches no register state.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
# Timing views are written without a driver on the clock port, because write_timing_model would add
# its delay to every arc of the view.
if {[info exists ::timing_views] && $::timing_views} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# Ports toward the top's stations are registered on both sides of the channel, and each side
# takes half of the period after uncertainty (570 ps). The hit ports run straight to the top's
# pins, so they take the top's 470 ps and the top-level buffer, wire and reset gate. Delays count
# from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# HIT PORTS
# The valid passes the top's reset gate as well, an AND2 of about 30 ps with the derate.
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$outside -max 510 [get_ports {hit_data[*]}]
set_input_delay {*}$outside -max 540 [get_ports {hit_valid[*]}]
set_input_delay {*}$outside -min 0 $hit_inputs
set_output_delay {*}$outside -max 540 [get_ports {hit_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hit_ready[*]}]

# RESET AND TILE CONTROL
set control_inputs [get_ports {rst_n tile_tag[*] tile_open force_close}]
set control_outputs [get_ports {port_ended[*] drain_start}]
set_input_delay {*}$outside -max 570 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 570 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# BANK CHANNELS TO S1
set bank_outputs [get_ports {bank_valid[*] bank_drain[*] bank_index[*] bank_key[*]}]
set_input_delay {*}$outside -max 570 [get_ports {bank_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bank_ready[*]}]
set_output_delay {*}$outside -max 570 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# EVENTS
set event_outputs [get_ports {event_accepted[*] event_stale[*] event_reserved[*] event_merged[*]}]
set_output_delay {*}$outside -max 570 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# SCAN OUTPUTS
# scan_out has no use in this mode and takes the budget of every other port.
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
