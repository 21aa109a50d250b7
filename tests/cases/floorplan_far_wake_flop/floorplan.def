VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sines_dtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 7000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97470 FS DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_clock_ctrl.u_gate_north.g_x4.u_icg ICGx4_ASAP7_75t_R + PLACED ( 3000 48000 ) N ;
    - u_clock_ctrl.gate_enable\[0\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 48000 ) N ;
    - wake_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5000 48000 ) N ;
    - u_clock_ctrl.u_gate_south.g_x4.u_icg ICGx4_ASAP7_75t_R + PLACED ( 3000 48540 ) N ;
    - u_clock_ctrl.gate_enable\[1\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 340000 48540 ) N ;
    - wake_inv_1 INVx2_ASAP7_75t_R + PLACED ( 5000 48540 ) N ;
    - u_clock_ctrl.u_gate_switch.g_x4.u_icg ICGx4_ASAP7_75t_R + PLACED ( 3000 49080 ) N ;
    - u_clock_ctrl.gate_enable\[2\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 49080 ) N ;
    - wake_inv_2 INVx2_ASAP7_75t_R + PLACED ( 5000 49080 ) N ;
    - u_clock_ctrl.u_gate_host.g_x4.u_icg ICGx4_ASAP7_75t_R + PLACED ( 3000 49620 ) N ;
    - u_clock_ctrl.gate_enable\[3\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 49620 ) N ;
    - wake_inv_3 INVx2_ASAP7_75t_R + PLACED ( 5000 49620 ) N ;
    - u_clock_ctrl.u_gate_download.g_x4.u_icg ICGx4_ASAP7_75t_R + PLACED ( 3000 50160 ) N ;
    - u_clock_ctrl.gate_enable\[4\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 50160 ) N ;
    - wake_inv_4 INVx2_ASAP7_75t_R + PLACED ( 5000 50160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 50000 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( u_clock_ctrl.u_gate_north.g_x4.u_icg CLK ) ( u_clock_ctrl.u_gate_south.g_x4.u_icg CLK ) ( u_clock_ctrl.u_gate_switch.g_x4.u_icg CLK ) ( u_clock_ctrl.u_gate_host.g_x4.u_icg CLK ) ( u_clock_ctrl.u_gate_download.g_x4.u_icg CLK ) + USE SIGNAL ;
    - wake_q_0 ( u_clock_ctrl.gate_enable\[0\]$_SDFF_PP1_ QN ) ( wake_inv_0 A ) + USE SIGNAL ;
    - wake_en_0 ( wake_inv_0 Y ) ( u_clock_ctrl.u_gate_north.g_x4.u_icg ENA ) + USE SIGNAL ;
    - wake_q_1 ( u_clock_ctrl.gate_enable\[1\]$_SDFF_PP1_ QN ) ( wake_inv_1 A ) + USE SIGNAL ;
    - wake_en_1 ( wake_inv_1 Y ) ( u_clock_ctrl.u_gate_south.g_x4.u_icg ENA ) + USE SIGNAL ;
    - wake_q_2 ( u_clock_ctrl.gate_enable\[2\]$_SDFF_PP1_ QN ) ( wake_inv_2 A ) + USE SIGNAL ;
    - wake_en_2 ( wake_inv_2 Y ) ( u_clock_ctrl.u_gate_switch.g_x4.u_icg ENA ) + USE SIGNAL ;
    - wake_q_3 ( u_clock_ctrl.gate_enable\[3\]$_SDFF_PP1_ QN ) ( wake_inv_3 A ) + USE SIGNAL ;
    - wake_en_3 ( wake_inv_3 Y ) ( u_clock_ctrl.u_gate_host.g_x4.u_icg ENA ) + USE SIGNAL ;
    - wake_q_4 ( u_clock_ctrl.gate_enable\[4\]$_SDFF_PP1_ QN ) ( wake_inv_4 A ) + USE SIGNAL ;
    - wake_en_4 ( wake_inv_4 Y ) ( u_clock_ctrl.u_gate_download.g_x4.u_icg ENA ) + USE SIGNAL ;
END NETS
END DESIGN
