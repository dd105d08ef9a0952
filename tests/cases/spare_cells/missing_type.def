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
COMPONENTS 23 ;
    - u_link.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_link.state_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_link._123_ NAND2x1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - u_link._124_ INVx2_ASAP7_75t_SL + PLACED ( 8000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 2000 1620 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 2432 1620 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 2864 1620 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 3296 1620 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + PLACED ( 3728 1620 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 4160 1620 ) N ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 4592 1620 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 5024 1620 ) N ;
    - spare_0_dffhqn DFFHQNx1_ASAP7_75t_L + PLACED ( 5456 1620 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 12000 1890 ) FS ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 12432 1890 ) FS ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 12864 1890 ) FS ;
    - spare_1_inv INVx1_ASAP7_75t_L + PLACED ( 13296 1890 ) FS ;
    - spare_1_buf BUFx2_ASAP7_75t_L + PLACED ( 13728 1890 ) FS ;
    - spare_1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 14160 1890 ) FS ;
    - spare_1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 14592 1890 ) FS ;
    - spare_1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 15024 1890 ) FS ;
    - spare_1_dffhqn DFFHQNx1_ASAP7_75t_L + PLACED ( 15456 1890 ) FS ;
END COMPONENTS
END DESIGN
