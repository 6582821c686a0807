# expect: signal_layers
VERSION 5.8 ;
DESIGN mauchline_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 2500000 ) ;
COMPONENTS 2 ;
    - IO_BOND_u_pad_irq.u_cell bondpad_70x70 + FIXED ( 2393000 1685000 ) FS ;
    - u_core.u_control.irq_reg sg13g2_dfrbpq_1 + PLACED ( 2000000 1700000 ) N ;
END COMPONENTS
PINS 1 ;
    - irq + NET irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2428000 1720000 ) N ;
END PINS
NETS 1 ;
    - core_irq ( u_core.u_control.irq_reg Q )
      + ROUTED Metal2 ( 2000000 1700000 ) ( 2100000 * )
      NEW TopMetal1 ( 2100000 1700000 ) ( * 1800000 ) ;
END NETS
END DESIGN
