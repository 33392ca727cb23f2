# ----------------------------------------------------------------------
# txg_func.sdc : functional mode constraints
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# core clock, nine times the 156.25 MHz port reference
create_clock -name clk -period 711.1 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# scan enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates and test muxes in functional setting
set_case_analysis 0 [get_ports test_mode]

# scan ports, timed loosely against their chain clock
set scan_input_delay  285
set scan_output_delay 285

source [file join [file dirname [file normalize [info script]]] txg_common.sdc]
