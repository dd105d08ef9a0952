VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 331 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_link.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_link.state_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_link._123_ NAND2x1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - u_link._124_ INVx2_ASAP7_75t_SL + PLACED ( 8000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
