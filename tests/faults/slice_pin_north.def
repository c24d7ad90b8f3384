# ----------------------------------------------------------------------------
# slice_pin_north.def : deliberate test bug, smp_valid on the north edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mix_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198720 174960 ) ;
ROW ROW_314 asap7sc7p5t 1080 85860 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1080 86130 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1080 86400 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1080 86670 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 1080 86940 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 87210 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 1080 87480 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 1080 87750 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 1080 88020 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 1080 88290 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1080 88560 N DO 3640 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 1080 88830 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_639_2 asap7sc7p5t 18900 173610 FS DO 218 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 18900 1080 N DO 218 BY 1 STEP 54 0 ;
ROW ROW_0_4 asap7sc7p5t 68526 1080 N DO 159 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 112536 1080 N DO 1576 BY 1 STEP 54 0 ;
ROW ROW_639_4 asap7sc7p5t 68526 173610 FS DO 159 BY 1 STEP 54 0 ;
ROW ROW_639_5 asap7sc7p5t 96012 173610 FS DO 1882 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - g_coef\[0\].u_coef.u_macro fakeram_256x128 + FIXED ( 50680 1080 ) S ;
    - g_coef\[1\].u_coef.u_macro fakeram_256x128 + FIXED ( 50680 89856 ) FN ;
    - g_hist\[0\].u_hist.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) S ;
    - g_hist\[1\].u_hist.u_macro fakeram_256x128 + FIXED ( 31800 1080 ) FS ;
    - g_hist\[2\].u_hist.u_macro fakeram_256x128 + FIXED ( 1080 89856 ) FN ;
    - g_hist\[3\].u_hist.u_macro fakeram_256x128 + FIXED ( 31800 89856 ) N ;
    - g_pong\[0\].u_pong.u_macro fakeram7_64x28 + FIXED ( 105720 89856 ) FN ;
    - g_pong\[1\].u_pong.u_macro fakeram7_64x28 + FIXED ( 105720 100176 ) FN ;
    - u_gain.u_macro fakeram_256x128 + FIXED ( 78200 89856 ) FN ;
    - u_servo_ram.u_macro fakeram7_64x256 + FIXED ( 78200 1080 ) S ;
END COMPONENTS
PINS 262 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -98280 -144 ) ( 98280 144 )
        + LAYER M6 ( -98280 -5544 ) ( 98280 -5256 )
        + LAYER M6 ( -98280 -10944 ) ( 98280 -10656 )
        + LAYER M6 ( -98280 -16344 ) ( 98280 -16056 )
        + LAYER M6 ( -98280 -21744 ) ( 98280 -21456 )
        + LAYER M6 ( -98280 -27144 ) ( 98280 -26856 )
        + LAYER M6 ( -98280 -32544 ) ( 98280 -32256 )
        + LAYER M6 ( -98280 -37944 ) ( 98280 -37656 )
        + LAYER M6 ( -98280 -43344 ) ( 98280 -43056 )
        + LAYER M6 ( -98280 -48744 ) ( 98280 -48456 )
        + LAYER M6 ( -98280 -54144 ) ( 98280 -53856 )
        + LAYER M6 ( -98280 -59544 ) ( 98280 -59256 )
        + LAYER M6 ( -98280 -64944 ) ( 98280 -64656 )
        + LAYER M6 ( -98280 -70344 ) ( 98280 -70056 )
        + LAYER M6 ( -98280 -75744 ) ( 98280 -75456 )
        + LAYER M6 ( -98280 -81144 ) ( 98280 -80856 )
        + LAYER M6 ( -98280 -86544 ) ( 98280 -86256 )
        + LAYER M6 ( -98280 -91944 ) ( 98280 -91656 )
        + LAYER M6 ( -98280 -97344 ) ( 98280 -97056 )
        + LAYER M6 ( -98280 -102744 ) ( 98280 -102456 )
        + LAYER M6 ( -98280 -108144 ) ( 98280 -107856 )
        + LAYER M6 ( -98280 -113544 ) ( 98280 -113256 )
        + LAYER M6 ( -98280 -118944 ) ( 98280 -118656 )
        + LAYER M6 ( -98280 -124344 ) ( 98280 -124056 )
        + LAYER M6 ( -98280 -129744 ) ( 98280 -129456 )
        + LAYER M6 ( -98280 -135144 ) ( 98280 -134856 )
        + LAYER M6 ( -98280 -140544 ) ( 98280 -140256 )
        + LAYER M6 ( -98280 -145944 ) ( 98280 -145656 )
        + LAYER M6 ( -98280 -151344 ) ( 98280 -151056 )
        + LAYER M6 ( -98280 -156744 ) ( 98280 -156456 )
        + LAYER M6 ( -98280 -162144 ) ( 98280 -161856 )
        + LAYER M6 ( -98280 -167544 ) ( 98280 -167256 )
        + FIXED ( 99360 169377 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -98280 -144 ) ( 98280 144 )
        + LAYER M6 ( -98280 -5544 ) ( 98280 -5256 )
        + LAYER M6 ( -98280 -10944 ) ( 98280 -10656 )
        + LAYER M6 ( -98280 -16344 ) ( 98280 -16056 )
        + LAYER M6 ( -98280 -21744 ) ( 98280 -21456 )
        + LAYER M6 ( -98280 -27144 ) ( 98280 -26856 )
        + LAYER M6 ( -98280 -32544 ) ( 98280 -32256 )
        + LAYER M6 ( -98280 -37944 ) ( 98280 -37656 )
        + LAYER M6 ( -98280 -43344 ) ( 98280 -43056 )
        + LAYER M6 ( -98280 -48744 ) ( 98280 -48456 )
        + LAYER M6 ( -98280 -54144 ) ( 98280 -53856 )
        + LAYER M6 ( -98280 -59544 ) ( 98280 -59256 )
        + LAYER M6 ( -98280 -64944 ) ( 98280 -64656 )
        + LAYER M6 ( -98280 -70344 ) ( 98280 -70056 )
        + LAYER M6 ( -98280 -75744 ) ( 98280 -75456 )
        + LAYER M6 ( -98280 -81144 ) ( 98280 -80856 )
        + LAYER M6 ( -98280 -86544 ) ( 98280 -86256 )
        + LAYER M6 ( -98280 -91944 ) ( 98280 -91656 )
        + LAYER M6 ( -98280 -97344 ) ( 98280 -97056 )
        + LAYER M6 ( -98280 -102744 ) ( 98280 -102456 )
        + LAYER M6 ( -98280 -108144 ) ( 98280 -107856 )
        + LAYER M6 ( -98280 -113544 ) ( 98280 -113256 )
        + LAYER M6 ( -98280 -118944 ) ( 98280 -118656 )
        + LAYER M6 ( -98280 -124344 ) ( 98280 -124056 )
        + LAYER M6 ( -98280 -129744 ) ( 98280 -129456 )
        + LAYER M6 ( -98280 -135144 ) ( 98280 -134856 )
        + LAYER M6 ( -98280 -140544 ) ( 98280 -140256 )
        + LAYER M6 ( -98280 -145944 ) ( 98280 -145656 )
        + LAYER M6 ( -98280 -151344 ) ( 98280 -151056 )
        + LAYER M6 ( -98280 -156744 ) ( 98280 -156456 )
        + LAYER M6 ( -98280 -162144 ) ( 98280 -161856 )
        + LAYER M6 ( -98280 -167544 ) ( 98280 -167256 )
        + FIXED ( 99360 168993 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 98172 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 57276 ) N ;
    - cfg_addr[10] + NET cfg_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 65100 ) N ;
    - cfg_addr[11] + NET cfg_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 65724 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 57948 ) N ;
    - cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 58572 ) N ;
    - cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 59244 ) N ;
    - cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 59868 ) N ;
    - cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 60540 ) N ;
    - cfg_addr[6] + NET cfg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 62508 ) N ;
    - cfg_addr[7] + NET cfg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 63132 ) N ;
    - cfg_addr[8] + NET cfg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 63804 ) N ;
    - cfg_addr[9] + NET cfg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 64428 ) N ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 98844 ) N ;
    - cfg_rdata[10] + NET cfg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 107916 ) N ;
    - cfg_rdata[11] + NET cfg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 108588 ) N ;
    - cfg_rdata[12] + NET cfg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 109212 ) N ;
    - cfg_rdata[13] + NET cfg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 111180 ) N ;
    - cfg_rdata[14] + NET cfg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 111804 ) N ;
    - cfg_rdata[15] + NET cfg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 112476 ) N ;
    - cfg_rdata[16] + NET cfg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 113148 ) N ;
    - cfg_rdata[17] + NET cfg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 113772 ) N ;
    - cfg_rdata[18] + NET cfg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 114444 ) N ;
    - cfg_rdata[19] + NET cfg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 116364 ) N ;
    - cfg_rdata[1] + NET cfg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 100812 ) N ;
    - cfg_rdata[20] + NET cfg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 117036 ) N ;
    - cfg_rdata[21] + NET cfg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 117660 ) N ;
    - cfg_rdata[22] + NET cfg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 118332 ) N ;
    - cfg_rdata[23] + NET cfg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 118956 ) N ;
    - cfg_rdata[24] + NET cfg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 120924 ) N ;
    - cfg_rdata[25] + NET cfg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 121548 ) N ;
    - cfg_rdata[26] + NET cfg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 122220 ) N ;
    - cfg_rdata[27] + NET cfg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 122844 ) N ;
    - cfg_rdata[28] + NET cfg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 123516 ) N ;
    - cfg_rdata[29] + NET cfg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 124140 ) N ;
    - cfg_rdata[2] + NET cfg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 101436 ) N ;
    - cfg_rdata[30] + NET cfg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 126108 ) N ;
    - cfg_rdata[31] + NET cfg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 126780 ) N ;
    - cfg_rdata[3] + NET cfg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 102108 ) N ;
    - cfg_rdata[4] + NET cfg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 102732 ) N ;
    - cfg_rdata[5] + NET cfg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 103404 ) N ;
    - cfg_rdata[6] + NET cfg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 104028 ) N ;
    - cfg_rdata[7] + NET cfg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 105996 ) N ;
    - cfg_rdata[8] + NET cfg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 106620 ) N ;
    - cfg_rdata[9] + NET cfg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 107292 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 54684 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 66396 ) N ;
    - cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 75468 ) N ;
    - cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 76140 ) N ;
    - cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 76764 ) N ;
    - cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 77436 ) N ;
    - cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 79356 ) N ;
    - cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 80028 ) N ;
    - cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 80652 ) N ;
    - cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 81324 ) N ;
    - cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 81948 ) N ;
    - cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 82620 ) N ;
    - cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 68316 ) N ;
    - cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 84540 ) N ;
    - cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 85212 ) N ;
    - cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 85836 ) N ;
    - cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 86508 ) N ;
    - cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 87132 ) N ;
    - cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 87804 ) N ;
    - cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 88476 ) N ;
    - cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 90396 ) N ;
    - cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 91068 ) N ;
    - cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 91692 ) N ;
    - cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 68988 ) N ;
    - cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 92364 ) N ;
    - cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 92988 ) N ;
    - cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 69612 ) N ;
    - cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 70284 ) N ;
    - cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 70908 ) N ;
    - cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 71580 ) N ;
    - cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 73500 ) N ;
    - cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 74172 ) N ;
    - cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 74844 ) N ;
    - cfg_write + NET cfg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 56652 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 97548 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 96252 ) N ;
    - psum_data[0] + NET psum_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 128076 ) N ;
    - psum_data[10] + NET psum_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 137148 ) N ;
    - psum_data[11] + NET psum_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 137772 ) N ;
    - psum_data[12] + NET psum_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 139740 ) N ;
    - psum_data[13] + NET psum_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 140412 ) N ;
    - psum_data[14] + NET psum_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 141036 ) N ;
    - psum_data[15] + NET psum_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 141708 ) N ;
    - psum_data[16] + NET psum_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 142332 ) N ;
    - psum_data[17] + NET psum_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 144300 ) N ;
    - psum_data[18] + NET psum_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 144924 ) N ;
    - psum_data[19] + NET psum_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 145596 ) N ;
    - psum_data[1] + NET psum_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 128700 ) N ;
    - psum_data[20] + NET psum_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 146220 ) N ;
    - psum_data[21] + NET psum_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 146892 ) N ;
    - psum_data[22] + NET psum_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 148812 ) N ;
    - psum_data[23] + NET psum_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 149484 ) N ;
    - psum_data[24] + NET psum_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 150108 ) N ;
    - psum_data[25] + NET psum_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 150780 ) N ;
    - psum_data[26] + NET psum_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 151452 ) N ;
    - psum_data[27] + NET psum_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 153372 ) N ;
    - psum_data[28] + NET psum_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 154044 ) N ;
    - psum_data[29] + NET psum_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 154668 ) N ;
    - psum_data[2] + NET psum_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 130668 ) N ;
    - psum_data[30] + NET psum_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 155340 ) N ;
    - psum_data[31] + NET psum_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 157260 ) N ;
    - psum_data[32] + NET psum_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 157932 ) N ;
    - psum_data[33] + NET psum_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 158556 ) N ;
    - psum_data[34] + NET psum_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 159228 ) N ;
    - psum_data[35] + NET psum_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 159852 ) N ;
    - psum_data[36] + NET psum_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 161820 ) N ;
    - psum_data[37] + NET psum_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 162444 ) N ;
    - psum_data[38] + NET psum_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 163116 ) N ;
    - psum_data[39] + NET psum_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 163788 ) N ;
    - psum_data[3] + NET psum_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 131292 ) N ;
    - psum_data[40] + NET psum_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 165708 ) N ;
    - psum_data[41] + NET psum_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 166380 ) N ;
    - psum_data[42] + NET psum_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 167004 ) N ;
    - psum_data[43] + NET psum_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 167676 ) N ;
    - psum_data[44] + NET psum_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 169596 ) N ;
    - psum_data[45] + NET psum_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 170268 ) N ;
    - psum_data[46] + NET psum_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 170892 ) N ;
    - psum_data[47] + NET psum_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 171564 ) N ;
    - psum_data[4] + NET psum_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 131964 ) N ;
    - psum_data[5] + NET psum_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 132588 ) N ;
    - psum_data[6] + NET psum_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 133260 ) N ;
    - psum_data[7] + NET psum_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 135180 ) N ;
    - psum_data[8] + NET psum_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 135852 ) N ;
    - psum_data[9] + NET psum_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 136476 ) N ;
    - psum_valid + NET psum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 127404 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 96876 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 93660 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 6012 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 67020 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 72204 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 78060 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 83244 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 89100 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 94284 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 99468 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 104700 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 109884 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 115068 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 12492 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 119628 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 124812 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 129372 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 133884 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 138444 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 143004 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 147516 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 152076 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 155964 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 160524 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 18348 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 164412 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 168300 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 24828 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 31308 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 37164 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 43020 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 49500 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 55356 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 61164 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 95580 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 6636 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 67692 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 72876 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 78732 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 83916 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 89772 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 94956 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 100140 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 105324 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 110508 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 115740 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 13164 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 120252 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 125484 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 129996 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 134556 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 139116 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 143628 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 148188 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 152748 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 156636 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 161148 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 18972 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 165084 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 168972 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 25500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 31980 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 37836 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 43644 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 50172 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 55980 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 61836 ) N ;
    - smp_full + NET smp_full + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 54060 ) N ;
    - smp_input[0] + NET smp_input[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 4044 ) N ;
    - smp_input[1] + NET smp_input[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 4716 ) N ;
    - smp_input[2] + NET smp_input[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 5340 ) N ;
    - smp_input[3] + NET smp_input[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 7308 ) N ;
    - smp_input[4] + NET smp_input[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 7932 ) N ;
    - smp_input[5] + NET smp_input[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 8604 ) N ;
    - smp_sample[0] + NET smp_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 34572 ) N ;
    - smp_sample[10] + NET smp_sample[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 42348 ) N ;
    - smp_sample[11] + NET smp_sample[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 44316 ) N ;
    - smp_sample[12] + NET smp_sample[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 44940 ) N ;
    - smp_sample[13] + NET smp_sample[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 45612 ) N ;
    - smp_sample[14] + NET smp_sample[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 46236 ) N ;
    - smp_sample[15] + NET smp_sample[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 46908 ) N ;
    - smp_sample[16] + NET smp_sample[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 47532 ) N ;
    - smp_sample[17] + NET smp_sample[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 48204 ) N ;
    - smp_sample[18] + NET smp_sample[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 48828 ) N ;
    - smp_sample[19] + NET smp_sample[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 50796 ) N ;
    - smp_sample[1] + NET smp_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 35196 ) N ;
    - smp_sample[20] + NET smp_sample[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 51468 ) N ;
    - smp_sample[21] + NET smp_sample[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 52092 ) N ;
    - smp_sample[22] + NET smp_sample[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 52764 ) N ;
    - smp_sample[23] + NET smp_sample[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 53388 ) N ;
    - smp_sample[2] + NET smp_sample[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 35868 ) N ;
    - smp_sample[3] + NET smp_sample[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 36492 ) N ;
    - smp_sample[4] + NET smp_sample[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 38460 ) N ;
    - smp_sample[5] + NET smp_sample[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 39132 ) N ;
    - smp_sample[6] + NET smp_sample[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 39756 ) N ;
    - smp_sample[7] + NET smp_sample[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 40428 ) N ;
    - smp_sample[8] + NET smp_sample[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 41052 ) N ;
    - smp_sample[9] + NET smp_sample[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 41724 ) N ;
    - smp_time[0] + NET smp_time[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 9228 ) N ;
    - smp_time[10] + NET smp_time[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 17052 ) N ;
    - smp_time[11] + NET smp_time[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 17676 ) N ;
    - smp_time[12] + NET smp_time[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 19644 ) N ;
    - smp_time[13] + NET smp_time[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 20268 ) N ;
    - smp_time[14] + NET smp_time[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 20940 ) N ;
    - smp_time[15] + NET smp_time[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 21564 ) N ;
    - smp_time[16] + NET smp_time[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 22236 ) N ;
    - smp_time[17] + NET smp_time[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 22860 ) N ;
    - smp_time[18] + NET smp_time[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 23532 ) N ;
    - smp_time[19] + NET smp_time[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 24204 ) N ;
    - smp_time[1] + NET smp_time[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 9900 ) N ;
    - smp_time[20] + NET smp_time[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 26124 ) N ;
    - smp_time[21] + NET smp_time[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 26796 ) N ;
    - smp_time[22] + NET smp_time[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 27420 ) N ;
    - smp_time[23] + NET smp_time[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 28092 ) N ;
    - smp_time[24] + NET smp_time[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 28716 ) N ;
    - smp_time[25] + NET smp_time[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 29388 ) N ;
    - smp_time[26] + NET smp_time[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 30012 ) N ;
    - smp_time[27] + NET smp_time[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 30684 ) N ;
    - smp_time[28] + NET smp_time[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 32604 ) N ;
    - smp_time[29] + NET smp_time[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 33276 ) N ;
    - smp_time[2] + NET smp_time[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 10524 ) N ;
    - smp_time[30] + NET smp_time[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 33900 ) N ;
    - smp_time[3] + NET smp_time[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 11196 ) N ;
    - smp_time[4] + NET smp_time[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 11868 ) N ;
    - smp_time[5] + NET smp_time[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 13788 ) N ;
    - smp_time[6] + NET smp_time[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 14460 ) N ;
    - smp_time[7] + NET smp_time[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 15084 ) N ;
    - smp_time[8] + NET smp_time[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 15756 ) N ;
    - smp_time[9] + NET smp_time[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 198678 16380 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150000 174948 ) N ;
END PINS
END DESIGN
