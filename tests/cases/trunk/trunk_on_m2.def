VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 7 ;
    - u_root_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 19000 2160 ) N ;
    - u_always_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - u_trunk_buffer BUFx12_ASAP7_75t_R + PLACED ( 19000 20000 ) N ;
    - u_group_gate0 ICGx1_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
    - u_group_gate1 ICGx1_ASAP7_75t_R + PLACED ( 35000 30000 ) N ;
    - u_tag_q0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 32000 ) N ;
    - u_reset_q SDFHx1_ASAP7_75t_R + PLACED ( 22000 4000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_root_gate.u_icg CLK ) ( u_always_gate.u_icg CLK ) + USE CLOCK
      + ROUTED M5 ( 20000 42 ) ( * 2000 ) VIA45
      NEW M4 ( 20000 2000 ) ( * 2200 ) VIA34
      NEW M3 ( 20000 2200 ) VIA23
      NEW M2 ( 19200 2200 ) ( 21200 * )
      NEW M2 ( 19200 2200 ) VIA12
      NEW M2 ( 21200 2200 ) VIA12 ;
    - root_clk ( u_root_gate.u_icg GCLK ) ( u_trunk_buffer A ) + USE CLOCK
      + ROUTED M2 ( 19500 2300 ) ( * 20000 )
      NEW M2 ( 19500 2300 ) VIA12
      NEW M2 ( 19500 20000 ) VIA12 ;
    - trunk_clk ( u_trunk_buffer Y ) ( u_group_gate0 CLK ) ( u_group_gate1 CLK ) + USE CLOCK
      + ROUTED M2 ( 19400 20100 ) ( * 30100 )
      NEW M3 ( 5200 30100 ) ( 35200 * )
      NEW M2 ( 19400 30100 ) VIA23
      NEW M2 ( 5200 30100 ) VIA23
      NEW M2 ( 35200 30100 ) VIA23 ;
    - group_clk0 ( u_group_gate0 GCLK ) ( u_tag_q0 CLK ) + USE CLOCK
      + ROUTED M2 ( 5400 30200 ) ( * 32100 ) ;
    - always_clk ( u_always_gate.u_icg GCLK ) ( u_reset_q CLK ) + USE CLOCK
      + ROUTED M2 ( 21400 2300 ) ( * 4100 ) ;
END NETS
END DESIGN
