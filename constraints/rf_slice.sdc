# ============================================================================
# rf_slice.sdc    slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The checkpoint array has a typical view only, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# ----------------------------------------------------------------------------
# test enable
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low. The flow sets ::scan_en_free to time the
# shift paths at this period as well, so that they get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# port drivers and loads
# ----------------------------------------------------------------------------

# Input transition budget. The top delivers at most 250 ps at each data and
# control input and 100 ps at the clock pin, and the timing views carry the
# same figures as max_transition. The flow sets ::input_transition_budget and
# times and repairs the data and control inputs at 250 ps, with a 10 ps edge
# for hold, since a sharp edge is the early case. Sign-off wants a driving
# cell on every input, and OpenSTA then ignores set_input_transition, so it
# times behind BUFx2. The clock pin stays behind BUFx2 in the flow too: the
# port's net reaches the roots of both trees, and with an ideal edge the flow
# read their skew 7 ps smaller than sign-off (slice run 18). A timing view is
# written with neither, since the driver would be counted into every arc and
# the arcs are tables over the input transition.
if {![info exists ::timing_view] || !$::timing_view} {
    if {[info exists ::input_transition_budget] && $::input_transition_budget} {
        set_input_transition -max 250 [all_inputs]
        set_input_transition -min 10 [all_inputs]
        set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
    } else {
        set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    }
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# west: read requests, stage 2
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 400 [get_ports {rd_valid* rd_index*}]
set_input_delay {*}$outside -min 0   [get_ports {rd_valid* rd_index*}]
set_input_delay {*}$outside -max 850 [get_ports rd_select*]
set_input_delay {*}$outside -min 0   [get_ports rd_select*]

# ----------------------------------------------------------------------------
# west: completions, recovery reads and array test
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 400 [get_ports {cp_* ck_read ck_thread ck_row*}]
set_input_delay {*}$outside -min 0   [get_ports {cp_* ck_read ck_thread ck_row*}]
set_input_delay {*}$outside -max 400 [get_ports {bist_active bist_enable bist_write bist_addr* bist_pattern* bist_clear}]
set_input_delay {*}$outside -min 0   [get_ports {bist_active bist_enable bist_write bist_addr* bist_pattern* bist_clear}]
set_output_delay {*}$outside -max 400 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0   [get_ports bist_fail*]

# ----------------------------------------------------------------------------
# west: reset, gate override and scan
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 400 [get_ports {rst_n cg_override scan_en scan_in*}]
set_input_delay {*}$outside -min 0   [get_ports {rst_n cg_override scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# east: results
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 400 [get_ports {wr_valid* wr_index* wr_half*}]
set_input_delay {*}$outside -min 0   [get_ports {wr_valid* wr_index* wr_half*}]
set_input_delay {*}$outside -max 740 [get_ports wr_data*]
set_input_delay {*}$outside -min 0   [get_ports wr_data*]

# ----------------------------------------------------------------------------
# east: operands and checkpoint errors
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 560 [get_ports op_data*]
set_output_delay {*}$outside -min 0   [get_ports op_data*]
set_output_delay {*}$outside -max 400 [get_ports ck_error*]
set_output_delay {*}$outside -min 0   [get_ports ck_error*]
