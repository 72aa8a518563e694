# Bounds every register-to-register path to 100 ps, which no path of the design meets.
set_max_delay 100 -from [all_registers -clock_pins] -to [all_registers -data_pins]
