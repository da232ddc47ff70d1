# Four SLVT of eleven logic cells (36%), or 17% if the taps, fill, decap and macro were wrongly counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 108000 ) ;
COMPONENTS 24 ;
    - logic_sl_0 NAND2x1_ASAP7_75t_SL ;
    - logic_sl_1 NAND2x1_ASAP7_75t_SL ;
    - logic_sl_2 INVx2_ASAP7_75t_SL ;
    - logic_sl_3 SDFHx1_ASAP7_75t_SL ;
    - logic_r_0 NAND2x1_ASAP7_75t_R ;
    - logic_r_1 NOR2x1_ASAP7_75t_R ;
    - logic_r_2 INVx2_ASAP7_75t_R ;
    - logic_r_3 BUFx2_ASAP7_75t_R ;
    - logic_r_4 SDFHx1_ASAP7_75t_R ;
    - logic_l_0 INVx2_ASAP7_75t_L ;
    - tie_r_0 TIELOx1_ASAP7_75t_R ;
    - tap_r_0 TAPCELL_ASAP7_75t_R ;
    - tap_r_1 TAPCELL_ASAP7_75t_R ;
    - tap_r_2 TAPCELL_ASAP7_75t_R ;
    - tap_r_3 TAPCELL_ASAP7_75t_R ;
    - tap_r_4 TAPCELL_ASAP7_75t_R ;
    - tap_r_5 TAPCELL_ASAP7_75t_R ;
    - fill_r_0 FILLER_ASAP7_75t_R ;
    - fill_r_1 FILLER_ASAP7_75t_R ;
    - fill_r_2 FILLERxp5_ASAP7_75t_R ;
    - fill_r_3 FILLERxp5_ASAP7_75t_R ;
    - decap_r_0 DECAPx2_ASAP7_75t_R ;
    - decap_r_1 DECAPx4_ASAP7_75t_R ;
    - macro_0 fakeram_256x64 ;
END COMPONENTS
END DESIGN
