VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 10800 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 11070 FS DO 1111 BY 1 STEP 54 0 ;
TRACKS X 0 DO 1111 STEP 54 LAYER M1 ;
VIAS 0 ;
END VIAS
COMPONENTS 27 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 10800 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10000 10800 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 10324 10800 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 10648 10800 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 10972 10800 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 11296 10800 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 11458 10800 ) N ;
    - spare_00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 11620 10800 ) N ;
    - spare_00_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 12160 10800 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_R + FIXED ( 12700 10800 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 13078 10800 ) N ;
    - spare_00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 13240 10800 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 40000 11070 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 40324 11070 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 40648 11070 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 40972 11070 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 41296 11070 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 41458 11070 ) FS ;
    - spare_01_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 41620 11070 ) FS ;
    - spare_01_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 42160 11070 ) FS ;
    - spare_01_buf BUFx4_ASAP7_75t_R + FIXED ( 42700 11070 ) FS ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + FIXED ( 43078 11070 ) FS ;
    - spare_01_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 43240 11070 ) FS ;
    - u_core\/count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 20250 ) N ;
    - u_core\/count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 2700 ) FS ;
    - u_ring\/data$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 55000 27000 ) N ;
    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16000 ) E ;
    - out + NET _004_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 15000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 10800 ) ( 60000 10800 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 11340 ) ( 60000 11340 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_core\/count\[0\]$_DFF_P_ CLK ) ( u_core\/count\[1\]$_DFF_P_ CLK ) ( u_ring\/data$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_core\/count\[0\]$_DFF_P_ SE ) ( u_core\/count\[1\]$_DFF_P_ SE ) ( u_ring\/data$_DFF_P_ SE ) + USE SIGNAL ;
    - _001_ ( u_core\/count\[0\]$_DFF_P_ QN ) ( _100_ A ) ( u_core\/count\[1\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 5100 20300 ) ( 20100 * )
      NEW M3 ( 20100 20300 ) ( * 2800 ) ;
    - _002_ ( _100_ Y ) ( u_core\/count\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _003_ ( u_core\/count\[1\]$_DFF_P_ QN ) ( u_ring\/data$_DFF_P_ D ) ( u_ring\/data$_DFF_P_ SI ) + USE SIGNAL ;
    - _004_ ( u_ring\/data$_DFF_P_ QN ) ( u_core\/count\[0\]$_DFF_P_ D ) ( u_core\/count\[0\]$_DFF_P_ SI ) ( PIN out ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_aoi22 A1 ) ( spare_00_aoi22 A2 ) ( spare_00_aoi22 B1 ) ( spare_00_aoi22 B2 ) ( spare_00_oai22 A1 ) ( spare_00_oai22 A2 ) ( spare_00_oai22 B1 ) ( spare_00_oai22 B2 ) ( spare_00_buf A ) ( spare_00_dff CLK ) ( spare_00_dff D ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B )
      ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_aoi22 A1 ) ( spare_01_aoi22 A2 ) ( spare_01_aoi22 B1 ) ( spare_01_aoi22 B2 ) ( spare_01_oai22 A1 ) ( spare_01_oai22 A2 ) ( spare_01_oai22 B1 ) ( spare_01_oai22 B2 ) ( spare_01_buf A ) ( spare_01_dff CLK ) ( spare_01_dff D ) + USE SIGNAL ;
    - spare_01_buf_out ( spare_01_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN
