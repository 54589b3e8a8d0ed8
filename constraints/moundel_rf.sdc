# ============================================================================
# moundel_rf.sdc    functional-mode constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------

# Scan enable held low in the functional mode. The implementation flow sets
# ::scan_en_free to leave it switching, so that repair also sees the shift
# paths at this period.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk: west interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set requests [get_ports {rd_* lk_* al_* cp_*}]
set_input_delay {*}$core -max 625 $requests
set_input_delay {*}$core -min 0   $requests

set pair_ready [get_ports pr_*]
set_output_delay {*}$core -max 560 $pair_ready
set_output_delay {*}$core -min 0   $pair_ready

# ----------------------------------------------------------------------------
# clk: east interfaces
# ----------------------------------------------------------------------------

set results [get_ports rs_*]
set_input_delay {*}$core -max 680 $results
set_input_delay {*}$core -min 0   $results

set operands [get_ports op_*]
set_output_delay {*}$core -max 500 $operands
set_output_delay {*}$core -min 0   $operands

# ----------------------------------------------------------------------------
# clk: load-return bus
# ----------------------------------------------------------------------------

set bus_in [get_ports pt_in_*]
set_input_delay {*}$core -max 500 $bus_in
set_input_delay {*}$core -min 0   $bus_in

set bus_out [get_ports pt_out_*]
set_output_delay {*}$core -max 500 $bus_out
set_output_delay {*}$core -min 0   $bus_out

# ----------------------------------------------------------------------------
# ring_clk: control ring
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_shift ring_update ring_in}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports ring_out]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

# The scan ports carry no data in this mode, and the port budgets give them
# none. The inputs are timed against clk like the other west inputs, with
# the 40% of the period outside that the shift mode gives them, so that
# their paths have a clock in this mode too and get hold repair in the flow
# (top run 10 had none: its scan inputs missed hold by 76.7 ps in shift
# mode). The outputs are bounded to 750 ps, the 60% of the core period that
# the shift mode's 40% outside leaves inside. The bound counts from the
# launching register's clock pin, since a slice's chain starts behind its
# own insertion delay, which no outside budget sees.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0   $scan_inputs
set_max_delay 750 -ignore_clock_latency -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pin and reach only the first flop of a
# two-flop reset synchronizer. The pin-to-flop path is bounded to one period
# of the receiving clock, and its hold check is removed because the
# synchronizer absorbs any arrival time.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring reset, likewise into its synchronizer on ring_clk
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The request and acknowledge toggles cross through two-flop synchronizers,
# and the control and status buses are held stable while the other side
# samples them under the synchronized toggle. Every crossing path is bounded
# to one core period, well inside the two synchronizer cycles before the
# sample, and its hold check is removed because the clocks are asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
