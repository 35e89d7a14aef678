# ----------------------------------------------------------------------------
# floorplan_bad.def    Placed layout with planted floorplan faults
# ----------------------------------------------------------------------------
# Three faults are planted: u_attr2 is turned (W), res_valid lies on the
# north edge and scan_gate_2 sits in the halo of u_attr2. Every other target
# is met.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segrel_lir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 47500 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3438 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 3438 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_attr0 fakeram_256x64 + FIXED ( 4000 2160 ) N ;
    - u_attr1 fakeram_256x64 + FIXED ( 24000 2160 ) FN ;
    - u_attr2 fakeram_256x64 + FIXED ( 44000 2160 ) W ;
    - u_attr3 fakeram_256x64 + FIXED ( 90000 2160 ) FN ;
    - u_attr4 fakeram_256x64 + FIXED ( 120000 2160 ) N ;
    - u_attr5 fakeram_256x64 + FIXED ( 150000 2160 ) FN ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 170000 30240 ) N ;
    - scan_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 170000 29970 ) FS ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 171620 30240 ) N ;
    - scan_gate_1 AND2x2_ASAP7_75t_R + PLACED ( 171620 29970 ) FS ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 173240 30240 ) N ;
    - scan_gate_2 AND2x2_ASAP7_75t_R + PLACED ( 86500 10260 ) FS ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 174860 30240 ) N ;
    - scan_gate_3 AND2x2_ASAP7_75t_R + PLACED ( 174860 29970 ) FS ;
    - scan_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 170000 29700 ) N ;
    - scan_gate_4 AND2x2_ASAP7_75t_R + PLACED ( 170000 29430 ) FS ;
    - scan_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 171620 29700 ) N ;
    - scan_gate_5 AND2x2_ASAP7_75t_R + PLACED ( 171620 29430 ) FS ;
    - scan_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 173240 29700 ) N ;
    - scan_gate_6 AND2x2_ASAP7_75t_R + PLACED ( 173240 29430 ) FS ;
    - scan_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 174860 29700 ) N ;
    - scan_gate_7 AND2x2_ASAP7_75t_R + PLACED ( 174860 29430 ) FS ;
    - scan_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 170000 29160 ) N ;
    - scan_gate_8 AND2x2_ASAP7_75t_R + PLACED ( 170000 28890 ) FS ;
END COMPONENTS
PINS 26 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95040 47458 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95472 47458 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94608 47458 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96336 47458 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20480 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 21440 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 21920 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 23360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 23840 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24320 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24800 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25280 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25760 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26240 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26720 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 27200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 23360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 23840 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 24320 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 24800 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 25280 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 25760 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 26240 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 26720 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 189958 27200 ) N ;
END PINS
NETS 35 ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_gate_0 B ) ( scan_flop_1 SE ) ( scan_gate_1 B ) ( scan_flop_2 SE ) ( scan_gate_2 B ) ( scan_flop_3 SE ) ( scan_gate_3 B ) ( scan_flop_4 SE ) ( scan_gate_4 B ) ( scan_flop_5 SE ) ( scan_gate_5 B ) ( scan_flop_6 SE ) ( scan_gate_6 B ) ( scan_flop_7 SE ) ( scan_gate_7 B ) ( scan_flop_8 SE ) ( scan_gate_8 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - scan_tail_0 ( scan_flop_0 QN ) ( scan_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_gate_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - scan_tail_1 ( scan_flop_1 QN ) ( scan_gate_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_gate_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - scan_tail_2 ( scan_flop_2 QN ) ( scan_gate_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_gate_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - scan_tail_3 ( scan_flop_3 QN ) ( scan_gate_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_gate_3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - scan_tail_4 ( scan_flop_4 QN ) ( scan_gate_4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_gate_4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - scan_tail_5 ( scan_flop_5 QN ) ( scan_gate_5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_gate_5 Y ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - scan_tail_6 ( scan_flop_6 QN ) ( scan_gate_6 A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_gate_6 Y ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - scan_tail_7 ( scan_flop_7 QN ) ( scan_gate_7 A ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_gate_7 Y ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_flop_8 SI ) + USE SIGNAL ;
    - scan_tail_8 ( scan_flop_8 QN ) ( scan_gate_8 A ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_gate_8 Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( scan_flop_4 CLK ) ( scan_flop_5 CLK ) ( scan_flop_6 CLK ) ( scan_flop_7 CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( scan_flop_8 CLK ) + USE SIGNAL ;
    - ring_rst_n ( PIN ring_rst_n ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
