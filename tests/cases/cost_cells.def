VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cost_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_port0.u_ingress.cell_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - tie_tielo0 TIELOx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 2160 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
    - ing0_data[0] + NET ing0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - egr0_data[0] + NET egr0_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - hclk ( PIN hclk ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_port0.u_ingress.cell_data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - ing0_data[0] ( PIN ing0_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( u_port0.u_ingress.cell_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net3 ( tie_tielo0 L ) ( u_port0.u_ingress.cell_data\[0\]$_DFF_P_ SE ) ( u_port0.u_ingress.cell_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000002_ ( u_port0.u_ingress.cell_data\[0\]$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
    - net4 ( _000001_ Y ) ( output2 A ) + USE SIGNAL ;
    - egr0_data[0] ( output2 Y ) ( PIN egr0_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
