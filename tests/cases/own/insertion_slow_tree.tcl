# Half again on every late cell delay, which stretches the clock tree far past its budget.
set_timing_derate -late -cell_delay 1.5
