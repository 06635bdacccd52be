# Excerpt of the release 2.2 routed DEF before fill: three nets, and the first lines of VDD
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

NETS 3 ;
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
      + ROUTED M2 ( 36909 76365 ) ( 37125 * )
      NEW M1 ( 37125 76365 ) VIA12
      NEW M1 ( 36909 76365 ) VIA12 ;
END NETS

END DESIGN
