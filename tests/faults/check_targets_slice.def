# ----------------------------------------------------------------------------
# check_targets_slice.def : small slice layout with too many SLVT cells
# ----------------------------------------------------------------------------
# Fails: make check-targets TARGETS_SLICE=tests/faults/check_targets_slice TARGETS_TOP=tests/faults/check_targets_top
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mix_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 8 ;
    - u_sum_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_sum_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_psum_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_psum_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_out_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_out_1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS

END DESIGN
