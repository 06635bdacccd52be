# The same excerpt after the spare ECO with one tie net added, and the wire of u_coord_gen._0001_
# moved one M1 track (36 nm) east at its second end, as a router that moves neighbours leaves it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mythen_gdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 171720 ) ( 137700 171720 ) ( 137700 85860 ) ( 275400 85860 ) ( 275400 0 ) ;

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 408 + SHAPE STRIPE ( 118440 142368 ) ( 118440 168576 )
      NEW M5 408 + SHAPE STRIPE ( 116280 142368 ) ( 116280 168576 ) ;
END SPECIALNETS

NETS 4 ;
    - _0001_ ( u_refill._2425_ A ) ( _1979_ A ) ( u_refill.arlen_q\[0\]$_SDFFE_PP0P_ QN ) ( u_refill.araddr_q\[0\]$_SDFFE_PP0P_ SI ) ( remap8613 A ) + USE SIGNAL
      + ROUTED M2 ( 24597 23841 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 24597 21681 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 24597 23841 ) RECT ( -9 5 9 23 ) 
      NEW M4 ( 24597 21180 ) ( 28089 * )
      NEW M4 ( 2457 21180 ) ( 24597 * )
      NEW M3 ( 28089 19593 ) ( * 21180 )
      NEW M3 ( 28089 13383 ) ( * 19593 )
      NEW M3 ( 24597 21681 ) ( * 23841 )
      NEW M3 ( 24597 21180 ) ( * 21681 )
      NEW M3 ( 2457 21180 ) ( * 21375 )
      NEW M2 ( 2403 21375 ) ( 2457 * )
      NEW M2 ( 28089 19593 ) ( 28107 * )
      NEW M2 ( 28089 13383 ) ( 32481 * )
      NEW M3 ( 28089 21180 ) VIA34
      NEW M3 ( 24597 21180 ) VIA34
      NEW M3 ( 2457 21180 ) VIA34
      NEW M2 ( 24597 23841 ) VIA23
      NEW M2 ( 24597 21681 ) VIA23
      NEW M2 ( 2457 21375 ) VIA23
      NEW M2 ( 28089 19593 ) VIA23
      NEW M2 ( 28089 13383 ) VIA23
      NEW M1 ( 24597 23841 ) VIA12
      NEW M1 ( 24597 21681 ) VIA12
      NEW M1 ( 2403 21375 ) VIA12
      NEW M1 ( 28107 19593 ) VIA12 ;
    - _0002_ ( _1980_ A ) ( u_refill.arlen_q\[1\]$_SDFFE_PP0P_ QN ) ( u_refill.arlen_q\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 28701 19755 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 28701 19557 ) ( * 19755 )
      NEW M3 ( 27045 19755 ) ( * 20367 )
      NEW M3 ( 25965 20367 ) ( * 20565 )
      NEW M2 ( 25947 20565 ) ( 25965 * )
      NEW M2 ( 25965 20367 ) ( 27045 * )
      NEW M2 ( 27513 19755 ) ( 28701 * )
      NEW M2 ( 27045 19755 ) ( 27513 * )
      NEW M2 ( 28701 19557 ) ( 28971 * )
      NEW M2 ( 25965 20565 ) VIA23
      NEW M2 ( 27045 20367 ) VIA23
      NEW M2 ( 25965 20367 ) VIA23
      NEW M2 ( 28701 19755 ) VIA23
      NEW M2 ( 27045 19755 ) VIA23
      NEW M2 ( 28701 19557 ) VIA23
      NEW M1 ( 25947 20565 ) VIA12
      NEW M1 ( 27513 19755 ) VIA12
      NEW M1 ( 28971 19557 ) VIA12 ;
    - u_coord_gen._0001_ ( u_coord_gen.mesh_log2\[0\]$_DFFE_PP_ QN ) ( rebuffer2674 A ) + USE SIGNAL
      + ROUTED M2 ( 36909 76365 ) ( 37161 * )
      NEW M1 ( 37161 76365 ) VIA12
      NEW M1 ( 36909 76365 ) VIA12 ;
    - spare_c01_tie_lo ( spare_c01_inv_1 A ) ( spare_c01_inv_2 A ) ( spare_c01_buf_1 A ) ( spare_c01_buf_2 A ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) ( spare_c01_nand2_2 A )
      ( spare_c01_nand2_2 B ) ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B ) ( spare_c01_nor2_2 A ) ( spare_c01_nor2_2 B ) ( spare_c01_aoi21_1 A1 ) ( spare_c01_aoi21_1 A2 ) ( spare_c01_aoi21_1 B )
      ( spare_c01_oai21_1 A1 ) ( spare_c01_oai21_1 A2 ) ( spare_c01_oai21_1 B ) ( spare_c01_xor2_1 A ) ( spare_c01_xor2_1 B ) ( spare_c01_flop_1 CLK ) ( spare_c01_flop_1 D ) ( spare_c01_flop_1 SE )
      ( spare_c01_flop_1 SI ) ( spare_c01_icg_1 ENA ) ( spare_c01_icg_1 SE ) ( spare_c01_icg_1 CLK ) ( spare_c01_tie L ) + USE SIGNAL
      + ROUTED M4 ( 12396 11868 ) RECT ( 11 -12 61 12 ) 
      NEW M2 ( 12393 11835 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 12141 12807 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 11529 12501 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 11529 12303 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 12396 12108 ) ( * 12300 )
      NEW M5 ( 12396 11868 ) ( * 12108 )
      NEW M4 ( 12429 12300 ) ( 12861 * )
      NEW M4 ( 12396 12300 ) ( 12429 * )
      NEW M4 ( 11997 12300 ) ( 12396 * )
      NEW M4 ( 11781 12300 ) ( 11997 * )
      NEW M4 ( 11529 12300 ) ( 11781 * )
      NEW M4 ( 12396 12108 ) ( 12681 * )
      NEW M4 ( 12393 11868 ) ( 12396 * )
      NEW M3 ( 12861 12300 ) ( * 12339 )
      NEW M3 ( 12681 12069 ) ( * 12108 )
      NEW M3 ( 12429 12300 ) ( * 12375 )
      NEW M3 ( 12393 12501 ) ( * 12771 )
      NEW M3 ( 12393 11835 ) ( * 11868 )
      NEW M3 ( 12393 11799 ) ( * 11835 )
      NEW M3 ( 12141 12771 ) ( * 12807 )
      NEW M3 ( 12141 11763 ) ( * 11799 )
      NEW M3 ( 11997 12303 ) ( * 12501 )
      NEW M3 ( 11997 12300 ) ( * 12303 )
      NEW M3 ( 11781 12537 ) ( * 12771 )
      NEW M3 ( 11781 12303 ) ( * 12537 )
      NEW M3 ( 11781 12300 ) ( * 12303 )
      NEW M3 ( 11529 12303 ) ( * 12501 )
      NEW M3 ( 11529 12300 ) ( * 12303 )
      NEW M3 ( 11529 12069 ) ( * 12300 )
      NEW M3 ( 11529 12033 ) ( * 12069 )
      NEW M2 ( 12231 12771 ) ( 12393 * )
      NEW M2 ( 12141 12771 ) ( 12231 * )
      NEW M2 ( 12015 12771 ) ( 12141 * )
      NEW M2 ( 11745 12771 ) ( 11781 * )
      NEW M2 ( 11637 12771 ) ( 11745 * )
      NEW M2 ( 11745 12537 ) ( 11781 * )
      NEW M2 ( 12393 12501 ) ( 12447 * )
      NEW M2 ( 12177 12501 ) ( 12393 * )
      NEW M2 ( 11997 12501 ) ( 12177 * )
      NEW M2 ( 11961 12501 ) ( 11997 * )
      NEW M2 ( 12861 12339 ) ( 12933 * )
      NEW M2 ( 12663 12069 ) ( 12681 * )
      NEW M2 ( 11475 12069 ) ( 11529 * )
      NEW M2 ( 11799 12033 ) ( 11925 * )
      NEW M2 ( 11745 12033 ) ( 11799 * )
      NEW M2 ( 11529 12033 ) ( 11745 * )
      NEW M2 ( 12393 11799 ) ( 12501 * )
      NEW M2 ( 12231 11799 ) ( 12393 * )
      NEW M2 ( 12141 11799 ) ( 12231 * )
      NEW M2 ( 12015 11799 ) ( 12141 * )
      NEW M2 ( 11853 11763 ) ( 12141 * )
      NEW M2 ( 11637 11763 ) ( 11853 * )
      NEW M4 ( 12396 12300 ) VIA45
      NEW M4 ( 12396 12108 ) VIA45
      NEW M4 ( 12396 11868 ) VIA45
      NEW M3 ( 12861 12300 ) VIA34
      NEW M3 ( 12429 12300 ) VIA34
      NEW M3 ( 11997 12300 ) VIA34
      NEW M3 ( 11781 12300 ) VIA34
      NEW M3 ( 11529 12300 ) VIA34
      NEW M3 ( 12681 12108 ) VIA34
      NEW M3 ( 12393 11868 ) VIA34
      NEW M2 ( 12141 12807 ) VIA23
      NEW M2 ( 12393 12771 ) VIA23
      NEW M2 ( 12141 12771 ) VIA23
      NEW M2 ( 11781 12771 ) VIA23
      NEW M2 ( 11781 12537 ) VIA23
      NEW M2 ( 12393 12501 ) VIA23
      NEW M2 ( 11997 12501 ) VIA23
      NEW M2 ( 11529 12501 ) VIA23
      NEW M2 ( 12429 12375 ) VIA23
      NEW M2 ( 12861 12339 ) VIA23
      NEW M2 ( 11997 12303 ) VIA23
      NEW M2 ( 11781 12303 ) VIA23
      NEW M2 ( 11529 12303 ) VIA23
      NEW M2 ( 12681 12069 ) VIA23
      NEW M2 ( 11529 12069 ) VIA23
      NEW M2 ( 11529 12033 ) VIA23
      NEW M2 ( 12393 11835 ) VIA23
      NEW M2 ( 12393 11799 ) VIA23
      NEW M2 ( 12141 11799 ) VIA23
      NEW M2 ( 12141 11763 ) VIA23
      NEW M1 ( 12141 12807 ) VIA12
      NEW M1 ( 12393 12771 ) VIA12
      NEW M1 ( 12231 12771 ) VIA12
      NEW M1 ( 12015 12771 ) VIA12
      NEW M1 ( 11745 12771 ) VIA12
      NEW M1 ( 11637 12771 ) VIA12
      NEW M1 ( 11745 12537 ) VIA12
      NEW M1 ( 12447 12501 ) VIA12
      NEW M1 ( 12177 12501 ) VIA12
      NEW M1 ( 11961 12501 ) VIA12
      NEW M1 ( 11529 12501 ) VIA12
      NEW M1 ( 12933 12339 ) VIA12
      NEW M1 ( 11529 12303 ) VIA12
      NEW M1 ( 12663 12069 ) VIA12
      NEW M1 ( 11475 12069 ) VIA12
      NEW M1 ( 11799 12033 ) VIA12
      NEW M1 ( 11745 12033 ) VIA12
      NEW M1 ( 12393 11835 ) VIA12
      NEW M1 ( 12501 11799 ) VIA12
      NEW M1 ( 12231 11799 ) VIA12
      NEW M1 ( 12015 11799 ) VIA12
      NEW M1 ( 12141 11763 ) VIA12
      NEW M1 ( 11853 11763 ) VIA12
      NEW M1 ( 11637 11763 ) VIA12 ;
END NETS

END DESIGN
