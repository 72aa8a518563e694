# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift mode holds scan_en and scan_mode high, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Every port takes the top's shift budget of 3.0 ns and 200 ps for the top-level wire to the hit and
# scan pins. Delays count from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ALL PORTS
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 3200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
