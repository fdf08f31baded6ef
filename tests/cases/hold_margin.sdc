# a hold uncertainty no design meets, read after a mode's own constraints
set_clock_uncertainty -hold 5.0 [all_clocks]
