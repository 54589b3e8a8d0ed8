# ============================================================================
# settings.tcl    rf_slice flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# every stage
# ----------------------------------------------------------------------------

set design_name      rf_slice
set sdc_file         constraints/rf_slice.sdc
set signal_layers    M2-M6
set clock_layers     M4-M6
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------

set core_width       302.292
set rows             84
set die_margin_rows  1

# ----------------------------------------------------------------------------
# scan replacement
# ----------------------------------------------------------------------------

set scan_enable_port scan_en

# ----------------------------------------------------------------------------
# checkpoint arrays
# ----------------------------------------------------------------------------

set array_master     fakeram7_64x28
set array_halo_x     2.0
set array_halo_y     1.08

# Thread 0 sits in the north-west corner and thread 1 in the south-west. Both
# are mirrored so that their pins face east, and the north one also flips
# about the slice's centre line, which puts its pins on M4 tracks too.
set array_orient(north) R180
set array_orient(south) MY

# ----------------------------------------------------------------------------
# tapcells
# ----------------------------------------------------------------------------

set tap_distance     25

# ----------------------------------------------------------------------------
# power grid
# ----------------------------------------------------------------------------

# In slice run 10 (M6 straps 0.544 um, M5 every 5.4 um, array M5 every
# 2.4 um) the drop reached 0.87% at the arrays and 0.61 to 0.64% midway
# between the top's M7 pairs, 50 um apart, against 0.6%. Most of it was
# along the M6 straps and where each array's current gathers into the one
# strap of its rail above it. M6 takes no strap wider than 0.544 um (the
# layer's width table), so each rail now has six straps instead of four,
# which also puts a strap of each rail over more of each array, and the
# arrays' M5 is twice as dense. The core's M5 pairs stay 5.4 um apart: at
# 2.7 um their via stacks to the rails took enough M2 to M4 that global
# routing overflowed in one storage column (slice run 11's first trial).

set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set m6_width         0.544
set m6_straps        6
set array_m5_width   0.408
set array_m5_pitch   1.2

# ----------------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------------

set pin_layers       {M4 M6}
set pin_clearance    0.1
# Pins stand at least two tracks apart. In slice run 10 they stood one track
# apart, and M6 pins 0.1 um from the M6 supply straps: the router left 12
# markers and 3 shorts there, and the top 16 markers more. No M6 pin now
# comes closer to a strap than this.
set pin_min_tracks   2
set pin_strap_clearance 0.3
set west_ports       {clk rst_n scan_* cg_override rd_* cp_* ck_read ck_thread ck_row* bist_*}
set east_ports       {wr_* op_* ck_error*}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

set place_density    0.60
set cell_padding     1
# x of the first and the last storage column, east of the arrays' halos
set storage_span     {18.0 298.0}
set setup_margin     0

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------

set scan_chains      4

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------

set clock_port          clk
set array_clock_pin     clk
set cts_wire_layer      M5
set cts_root_buffer     BUFx6f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_array_buffer    BUFx12f_ASAP7_75t_L
set cts_leaf_reach      30

# ----------------------------------------------------------------------------
# repair after the tree
# ----------------------------------------------------------------------------

set post_cts_setup_margin 20
set hold_margin           15
# at the slow corner, for 60 ps at the typical one (flow/common/clock_slew.tcl)
set clock_slew_bound      60
set clock_slew_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------

# The slice's wiring runs mostly along its length. With the stock 0.25 on
# every layer, M2, M4 and M6 overflowed between x = 100 and 200 um while M5
# stood at 9%, so M4 and M6 keep nearly all their tracks. M2 keeps fewer,
# since the detailed router met most of its violations there (at 0.20, 72%
# of M2 in use gave 12,444 violations after the first pass).
set grt_adjustments  {M2 0.30 M3 0.25 M4 0.05 M5 0.25 M6 0.05}
set grt_iterations   50
set post_route_setup_margin 10
# The slew misses after routing in slice run 11 were long nets along the
# slice (95 to 171 um) from small drivers, which global routing's parasitics
# had passed: 458 ps routed at SS. Nets longer than this are buffered, after
# placement and after global routing.
set max_wire_length  80
set grt_slew_margin  20
set grt_cap_margin   20
# The router stops after six passes, so that the stage ends in a bounded time
# however many violations are left.
set drt_end_iteration 6

# ----------------------------------------------------------------------------
# fill
# ----------------------------------------------------------------------------

set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
