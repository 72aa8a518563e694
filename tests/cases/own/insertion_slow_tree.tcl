# Three quarters again on every late cell delay, which stretches the clock tree far past its
# budget. Half again left the routed top's insertion at 579 ps, under the limit.
set_timing_derate -late -cell_delay 1.75
