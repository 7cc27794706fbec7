VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pisolite_npu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 0 90000 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 90270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 10000 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ibuf\/u_ram_a0\/u_macro fakeram_256x64 + FIXED ( 0 0 ) FS ;
    - u_obuf\/u_ram0\/u_macro fakeram_256x64 + FIXED ( 100000 0 ) N + HALO 432 270 432 270 ;
    - u_cam_pipe\/stage1\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1000 90000 ) N ;
    - _000001_ NAND2x1_ASAP7_75t_L + PLACED ( 21000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50012 149958 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20012 149958 ) N ;
    - cam_in_data[0] + NET cam_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 149958 100012 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
