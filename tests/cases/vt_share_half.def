# ----------------------------------------------------------------------------
# vt_share_half.def  Two inverters, one of them SLVT
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_half ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 2 ;
    - u_slvt INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_rvt INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
