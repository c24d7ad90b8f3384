# ----------------------------------------------------------------------------
# check_targets_top.def : small top layout with eight slices
# ----------------------------------------------------------------------------
# Fails: make check-targets TARGETS_SLICE=tests/faults/check_targets_slice TARGETS_TOP=tests/faults/check_targets_top
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mix_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 37 ;
    - u_slice_0 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_1 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_2 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_3 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_4 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_5 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_6 mix_slice + PLACED ( 0 0 ) N ;
    - u_slice_7 mix_slice + PLACED ( 0 0 ) N ;
    - u_near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_near_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_0 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_1 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_2 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_3 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_4 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_5 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tree_6 XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_4 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_5 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_stage_inv_6 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS

END DESIGN
