VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN motion_estimator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 18 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 20000 20000 ) N ;
    - clkbuf_leaf_west sg13g2_buf_4 + PLACED ( 50000 50000 ) N ;
    - ff_west0 sg13g2_sdfrbpq_1 + PLACED ( 60000 40000 ) N ;
    - ff_west1 sg13g2_sdfrbpq_1 + PLACED ( 80000 40000 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 700000 50000 ) N ;
    - clkbuf_leaf_gated sg13g2_buf_4 + PLACED ( 790000 50000 ) N ;
    - ff_gated0 sg13g2_sdfrbpq_1 + PLACED ( 760000 40000 ) N ;
    - clkbuf_leaf_full sg13g2_buf_4 + PLACED ( 820000 80000 ) N ;
    - ff_full0 sg13g2_sdfrbpq_1 + PLACED ( 830000 100000 ) N ;
    - ff_full1 sg13g2_sdfrbpq_1 + PLACED ( 850000 100000 ) N ;
    - ff_full2 sg13g2_sdfrbpq_1 + PLACED ( 870000 100000 ) N ;
    - ff_full3 sg13g2_sdfrbpq_1 + PLACED ( 890000 100000 ) N ;
    - ff_full4 sg13g2_sdfrbpq_1 + PLACED ( 910000 100000 ) N ;
    - ff_full5 sg13g2_sdfrbpq_1 + PLACED ( 930000 100000 ) N ;
    - ff_full6 sg13g2_sdfrbpq_1 + PLACED ( 950000 100000 ) N ;
    - ff_full7 sg13g2_sdfrbpq_1 + PLACED ( 970000 100000 ) N ;
    - spare_000_flop sg13g2_sdfrbpq_1 + PLACED ( 800000 60000 ) N ;
    - spare_000_tie sg13g2_tielo + PLACED ( 810000 60000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 260 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clknet_root ( clkbuf_root X ) ( clkbuf_leaf_west A ) ( u_gate CLK ) ( clkbuf_leaf_full A ) + USE CLOCK ;
    - clknet_west ( clkbuf_leaf_west X ) ( ff_west0 CLK ) ( ff_west1 CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( clkbuf_leaf_gated A ) + USE CLOCK ;
    - clknet_gated ( clkbuf_leaf_gated X ) ( ff_gated0 CLK ) + USE CLOCK ;
    - clknet_full ( clkbuf_leaf_full X ) ( ff_full0 CLK ) ( ff_full1 CLK ) ( ff_full2 CLK ) ( ff_full3 CLK ) ( ff_full4 CLK ) ( ff_full5 CLK ) ( ff_full6 CLK ) ( ff_full7 CLK ) + USE CLOCK ;
    - spare_000_tie_lo ( spare_000_tie L_LO ) ( spare_000_flop CLK ) ( spare_000_flop D ) ( spare_000_flop SCD ) ( spare_000_flop SCE ) ( spare_000_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
