VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_overlap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 9 ;
    - spare_g000_inv1 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - spare_g000_buf2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_g000_nand2a NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_g000_nor2a NOR2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_g000_sdff SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - spare_g000_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 40000 1350 ) FS ;
    - u_near/_1_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_far/_2_ NAND2x1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_g000_lo ( spare_g000_tielo L ) ( spare_g000_inv1 A ) ( spare_g000_nand2a A ) ( spare_g000_nand2a B ) ( spare_g000_sdff D )
      ( spare_g000_sdff SE ) ( spare_g000_sdff SI ) + USE SIGNAL
      + ROUTED M2 ( 1200 1296 ) ( 4500 * ) ;
    - spare_g000_hi ( spare_g000_tiehi H ) ( spare_g000_buf2 A ) ( spare_g000_nor2a A ) ( spare_g000_nor2a B )
      ( spare_g000_sdff CLK ) + USE SIGNAL
      + ROUTED M2 ( 1200 1404 ) ( 4500 * ) ;
    - n1 ( u_near/_1_ Y ) ( u_far/_2_ A ) + USE SIGNAL ;
END NETS
END DESIGN
