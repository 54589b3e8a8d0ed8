# ============================================================================
# case_gated_shift.sdc    shift constraints with an open output
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]

# scan enable held high, so the gate passes no rising edge in sta
set_case_analysis 1 [get_ports scan_en]

set_input_delay  100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports y]

# z is left without an output delay
