# ----------------------------------------------------------------------
# txg_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# both clocks pulsed at 200 MHz by the tester
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# clock gates held open, so every chain shifts
set_case_analysis 1 [get_ports test_mode]

set scan_input_delay  1000
set scan_output_delay 1000

source [file join [file dirname [file normalize [info script]]] txg_common.sdc]
