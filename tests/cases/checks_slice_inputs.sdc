# ============================================================================
# checks_slice_inputs.sdc    slice constraints with 1500 ps input edges
# ============================================================================

# expect: slice_inputs SS setup: all endpoints
# expect: slice_inputs SS setup: input paths

source constraints/rf_slice.sdc

# Edges six times the budget slow the first gate behind every data and
# control input far past the late inputs' margin.
set_input_transition 1500 [all_inputs -no_clocks]
