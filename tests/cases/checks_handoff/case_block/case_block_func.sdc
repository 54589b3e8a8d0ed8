# ============================================================================
# case_block_func.sdc    constraints with a stray pattern and an open output
# ============================================================================

create_clock -name clk -period 1250 [get_ports clk]

set_input_delay  100 -clock clk [get_ports {a b}]
set_output_delay 100 -clock clk [get_ports y]

# matches no port, and z is left without an output delay
set_input_delay 100 -clock clk [get_ports rd_*]
