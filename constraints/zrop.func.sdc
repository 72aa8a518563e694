# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate. At this level it is
# seen only inside the bank's abstract, and then the lines below are skipped.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# TEST PINS
# Function mode holds scan_en and scan_mode low at the chip's test controller.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The test controller also parks scan_in low, and with scan_en low it reaches no register state.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
# Timing views are written without a driver on the clock ports, because write_timing_model would add
# its delay to every arc of the view.
if {[info exists ::timing_views] && $::timing_views} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# HIT PORTS
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set_input_delay {*}$core_outside -max 470 $hit_inputs
set_input_delay {*}$core_outside -min 0 $hit_inputs
set_output_delay {*}$core_outside -max 470 [get_ports hit*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hit*_ready]

# READOUT
set readout_outputs [get_ports {readout_valid readout_data[*]}]
set_input_delay {*}$core_outside -max 590 [get_ports readout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports readout_ready]
set_output_delay {*}$core_outside -max 590 $readout_outputs
set_output_delay {*}$core_outside -min 0 $readout_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN OUTPUTS
# scan_out has no use in this mode. It sits on the south edge beside the readout and takes the
# readout's budget against its chain's clock. Chains 0 to 14 are in the core domain and chain 15
# is the ring node's.
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_outside -max 590 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$ring_outside -max 590 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin reaches only the asynchronous clear of its synchronizer, whose output is registered once
# more before any logic or port gate takes it. The pin is bounded to one core period into the
# synchronizer, and hold is dropped because the synchronizer takes the release.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING AND CORE CROSSINGS
# The ring node and the core meet only at the four-phase handshake: req into the core and ack into
# the ring through two-flop synchronizers, the request and response words held while req or ack is
# high, and the core's reset state synchronized into the ring. Every path between the clocks is
# bounded to one core period without clock latency, and hold is dropped since the words are stable.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
