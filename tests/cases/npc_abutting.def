VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npc_abutting ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
COMPONENTS 5 ;
    - tie_a sky130_fd_sc_hd__conb_1 + PLACED ( 1380 0 ) N ;
    - gate_b sky130_fd_sc_hd__o21ai_0 + PLACED ( 2760 0 ) N ;
    - gate_c sky130_fd_sc_hd__o21ai_0 + PLACED ( 6900 2720 ) FS ;
    - gate_d sky130_fd_sc_hd__and2_0 + PLACED ( 8740 2720 ) FS ;
    - gate_e sky130_fd_sc_hd__and2_0 + PLACED ( 14720 0 ) N ;
END COMPONENTS
END DESIGN
