# ============================================================================
# rf_slice_floorplan_bad.def    slice with a misplaced port and array
# ============================================================================
#
# expect: outline: rows
# expect: outline: utilization
# expect: arrays: pins face east
# expect: pins: sides
# expect: pins: clear of supply
# expect: pins: strap clearance
# expect: pins: spacing
# expect: scan: every flop replaced
#
# The north array stands in R0, so its pins face west into the die edge.
# op_data[0] belongs on the east edge and stands on the west one, and
# wr_data[1] sits on a VDD strap. op_data[0] and rd_index[0] stand one M4
# track apart, and rd_index[1] on M6 0.1 um from the strap's edge. A plain
# flop is left among the scan flops.
# Only four rows are drawn.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 328374 23220 ) ;

ROW ROW_0 asap7sc7p5t 16632 270 N DO 5773 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 16632 540 FS DO 5773 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 16632 810 N DO 5773 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 16632 1080 FS DO 5773 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- thread_0_array fakeram7_64x28 + FIXED ( 0 16950 ) N ;
- thread_1_array fakeram7_64x28 + FIXED ( 0 270 ) FN ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20034 270 ) N ;
- scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 21114 270 ) N ;
END COMPONENTS

PINS 6 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( 0 -272 ) ( 328374 272 ) + FIXED ( 0 4251 ) N ;
- op_data[0] + NET op_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10044 ) N ;
- rd_index[0] + NET rd_index[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10092 ) N ;
- wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 328362 10044 ) N ;
- wr_data[1] + NET wr_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 328358 4240 ) N ;
- rd_index[1] + NET rd_index[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -16 ) ( 260 16 ) + PLACED ( 0 4639 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M6 544 ( 0 4251 ) ( 328374 4251 ) ;
END SPECIALNETS

NETS 5 ;
- op_data[0] ( PIN op_data[0] ) ;
- rd_index[0] ( PIN rd_index[0] ) ;
- rd_index[1] ( PIN rd_index[1] ) ;
- wr_data[0] ( PIN wr_data[0] ) ;
- wr_data[1] ( PIN wr_data[1] ) ;
END NETS

END DESIGN
