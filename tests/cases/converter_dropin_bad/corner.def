# ----------------------------------------------------------------------------
# corner.def  Bad case: converter corner with five faults
# ----------------------------------------------------------------------------

# pad_adc_vin_i_n  route stops 2 um short of its pin
# pad_adc_vin_q_p  route ends where dual_adc_moved.lef has no pin
# pad_adc_vref_p   also drives the core cell u_core_probe
# pad_adc_avss     west strap touched by a Metal3 strap of VSS
# core_probe       Metal2 wire 0.3 um east of the converter for 20 um

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pilot_scanner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2683680 2683680 ) ;
COMPONENTS 12 ;
    - u_core_probe sg13g2_buf_1 + PLACED ( 900000 900000 ) N ;
    - u_dual_adc dual_adc + FIXED ( 350400 351540 ) N ;
    - u_pad_adc_avdd_0 sg13g2_IOPadAnalog + FIXED ( 640000 140000 ) N ;
    - u_pad_adc_avdd_1 sg13g2_IOPadAnalog + FIXED ( 140000 560000 ) FW ;
    - u_pad_adc_avss_0 sg13g2_IOPadAnalog + FIXED ( 140000 480000 ) FW ;
    - u_pad_adc_avss_1 sg13g2_IOPadAnalog + FIXED ( 140000 640000 ) FW ;
    - u_pad_adc_vin_i_n sg13g2_IOPadAnalog + FIXED ( 400000 140000 ) N ;
    - u_pad_adc_vin_i_p sg13g2_IOPadAnalog + FIXED ( 320000 140000 ) N ;
    - u_pad_adc_vin_q_n sg13g2_IOPadAnalog + FIXED ( 560000 140000 ) N ;
    - u_pad_adc_vin_q_p sg13g2_IOPadAnalog + FIXED ( 480000 140000 ) N ;
    - u_pad_adc_vref_n sg13g2_IOPadAnalog + FIXED ( 140000 400000 ) FW ;
    - u_pad_adc_vref_p sg13g2_IOPadAnalog + FIXED ( 140000 320000 ) FW ;
END COMPONENTS
PINS 10 ;
    - adc_avdd[0] + NET adc_avdd[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 680000 105000 ) N ;
    - adc_avdd[1] + NET adc_avdd[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 600000 ) N ;
    - adc_avss[0] + NET adc_avss[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 520000 ) N ;
    - adc_avss[1] + NET adc_avss[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 680000 ) N ;
    - adc_vin_i_n + NET adc_vin_i_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 440000 105000 ) N ;
    - adc_vin_i_p + NET adc_vin_i_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 360000 105000 ) N ;
    - adc_vin_q_n + NET adc_vin_q_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 600000 105000 ) N ;
    - adc_vin_q_p + NET adc_vin_q_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 520000 105000 ) N ;
    - adc_vref_n + NET adc_vref_n + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 440000 ) N ;
    - adc_vref_p + NET adc_vref_p + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 360000 ) N ;
END PINS
SPECIALNETS 13 ;
    - VSS + USE GROUND
      + ROUTED Metal3 2000 + SHAPE STRIPE ( 326000 526000 ) ( 334000 526000 ) ;
    - adc_avdd[0] ( PIN adc_avdd[0] ) ( u_pad_adc_avdd_0 pad ) + USE SIGNAL ;
    - adc_avdd[1] ( PIN adc_avdd[1] ) ( u_pad_adc_avdd_1 pad ) + USE SIGNAL ;
    - adc_avss[0] ( PIN adc_avss[0] ) ( u_pad_adc_avss_0 pad ) + USE SIGNAL ;
    - adc_avss[1] ( PIN adc_avss[1] ) ( u_pad_adc_avss_1 pad ) + USE SIGNAL ;
    - adc_vin_i_n ( PIN adc_vin_i_n ) ( u_pad_adc_vin_i_n pad ) + USE SIGNAL ;
    - adc_vin_i_p ( PIN adc_vin_i_p ) ( u_pad_adc_vin_i_p pad ) + USE SIGNAL ;
    - adc_vin_q_n ( PIN adc_vin_q_n ) ( u_pad_adc_vin_q_n pad ) + USE SIGNAL ;
    - adc_vin_q_p ( PIN adc_vin_q_p ) ( u_pad_adc_vin_q_p pad ) + USE SIGNAL ;
    - adc_vref_n ( PIN adc_vref_n ) ( u_pad_adc_vref_n pad ) + USE SIGNAL ;
    - adc_vref_p ( PIN adc_vref_p ) ( u_pad_adc_vref_p pad ) + USE SIGNAL ;
    - pad_adc_avdd + USE POWER
      + ROUTED Metal3 18200 + SHAPE STRIPE ( 342300 591540 ) ( 342300 611540 )
      NEW Metal3 4000 + SHAPE STRIPE ( 335200 591540 ) ( 335200 618605 )
      NEW Metal3 2000 + SHAPE STRIPE ( 320000 617605 ) ( 337200 617605 )
      NEW Metal3 18770 + SHAPE STRIPE ( 670400 343155 ) ( 690400 343155 )
      NEW Metal3 4000 + SHAPE STRIPE ( 670400 335770 ) ( 698605 335770 )
      NEW Metal3 2000 + SHAPE STRIPE ( 697605 320000 ) ( 697605 337770 ) ;
    - pad_adc_avss + USE GROUND
      + ROUTED Metal3 18200 + SHAPE STRIPE ( 342300 621540 ) ( 342300 641540 )
      NEW Metal3 4000 + SHAPE STRIPE ( 335200 621540 ) ( 335200 698605 )
      NEW Metal3 2000 + SHAPE STRIPE ( 320000 697605 ) ( 337200 697605 )
      NEW Metal3 18200 + SHAPE STRIPE ( 342300 511540 ) ( 342300 531540 )
      NEW Metal3 4000 + SHAPE STRIPE ( 335200 511540 ) ( 335200 538605 )
      NEW Metal3 2000 + SHAPE STRIPE ( 320000 537605 ) ( 337200 537605 ) ;
END SPECIALNETS
NETS 9 ;
    - core_probe ( u_core_probe X ) + USE SIGNAL
      + ROUTED Metal2 ( 750800 500000 ) ( * 520000 ) ;
    - pad_adc_avdd ( u_pad_adc_avdd_1 padres ) ( u_pad_adc_avdd_0 padres ) ( u_dual_adc avdd ) + USE POWER ;
    - pad_adc_avss ( u_pad_adc_avss_1 padres ) ( u_pad_adc_avss_0 padres ) ( u_dual_adc avss ) + USE GROUND ;
    - pad_adc_vin_i_n ( u_pad_adc_vin_i_n padres ) ( u_dual_adc vin_i_n ) + USE SIGNAL
      + ROUTED Metal3 ( 454080 320460 ) ( 457440 * )
      NEW Metal3 ( 457440 319855 0 ) ( * 320460 )
      NEW Metal3 ( 442560 349440 ) ( 454080 * )
      NEW Metal3 ( 442560 349440 ) ( * 349540 0 )
      NEW Metal2 ( 454080 320460 ) ( * 349440 )
      NEW Metal2 ( 454080 320460 ) Via2_YX
      NEW Metal2 ( 454080 349440 ) Via2_YX ;
    - pad_adc_vin_i_p ( u_pad_adc_vin_i_p padres ) ( u_dual_adc vin_i_p ) + USE SIGNAL
      + ROUTED Metal2 ( 377605 321720 ) ( 377760 * )
      NEW Metal2 ( 377605 319830 0 ) ( * 321720 )
      NEW Metal3 ( 362400 349440 ) ( 377760 * )
      NEW Metal3 ( 362400 349440 ) ( * 351540 0 )
      NEW Metal2 ( 377760 321720 ) ( * 349440 )
      NEW Metal2 ( 377760 349440 ) Via2_YX ;
    - pad_adc_vin_q_n ( u_pad_adc_vin_q_n padres ) ( u_dual_adc vin_q_n ) + USE SIGNAL
      + ROUTED Metal2 ( 617605 321720 ) ( 617760 * )
      NEW Metal2 ( 617605 319830 0 ) ( * 321720 )
      NEW Metal3 ( 602400 349440 ) ( 617760 * )
      NEW Metal3 ( 602400 349440 ) ( * 351540 0 )
      NEW Metal2 ( 617760 321720 ) ( * 349440 )
      NEW Metal2 ( 617760 349440 ) Via2_YX ;
    - pad_adc_vin_q_p ( u_pad_adc_vin_q_p padres ) ( u_dual_adc vin_q_p ) + USE SIGNAL
      + ROUTED Metal2 ( 537600 321720 ) ( 537605 * )
      NEW Metal2 ( 537605 319830 0 ) ( * 321720 )
      NEW Metal3 ( 522720 349440 ) ( 537600 * )
      NEW Metal3 ( 522720 349440 ) ( * 351540 0 )
      NEW Metal2 ( 537600 321720 ) ( * 349440 )
      NEW Metal2 ( 537600 349440 ) Via2_YX ;
    - pad_adc_vref_n ( u_pad_adc_vref_n padres ) ( u_dual_adc vref_n ) + USE SIGNAL
      + ROUTED Metal2 ( 322080 454020 ) ( * 457590 )
      NEW Metal2 ( 319920 457590 0 ) ( 322080 * )
      NEW Metal4 ( 348480 443940 ) ( * 454020 )
      NEW Metal4 ( 348480 443940 ) ( 350400 * 0 )
      NEW Metal3 ( 322080 454020 ) ( 348480 * )
      NEW Metal2 ( 322080 454020 ) Via2_YX
      NEW Metal3 ( 348480 454020 ) Via3_XY ;
    - pad_adc_vref_p ( u_pad_adc_vref_p padres ) ( u_dual_adc vref_p ) ( u_core_probe A ) + USE SIGNAL
      + ROUTED Metal2 ( 319920 377580 0 ) ( 322080 * )
      NEW Metal4 ( 348480 363720 ) ( * 377580 )
      NEW Metal4 ( 348480 363720 ) ( 350400 * 0 )
      NEW Metal3 ( 322080 377580 ) ( 348480 * )
      NEW Metal2 ( 322080 377580 ) Via2_YX
      NEW Metal3 ( 348480 377580 ) Via3_XY ;
END NETS
END DESIGN
