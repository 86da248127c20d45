// Input cone fault count: two blocked data pins with a parity register, two wrapped handshakes and a reconvergent pin
// With --group data=d --group handshake=h,h2 --group loop=r: 74 faults, 64 detectable, 41 collapsed, 33 detectable
module input_faults (clk,
    scan_mode,
    scan_en,
    h,
    h2,
    r,
    o,
    q,
    d);
 input clk;
 input scan_mode;
 input scan_en;
 input h;
 input h2;
 input r;
 output o;
 output q;
 input [1:0] d;

 wire smn;
 wire d0b;
 wire d1b;
 wire blk0;
 wire blk1;
 wire par;
 wire parm;
 wire n1;
 wire hand;
 wire hq;
 wire hsel;
 wire rb;
 wire rbi;
 wire rn;
 wire \u_core.n2 ;
 wire h2obs;
 wire h2q;
 wire h2side;
 wire h2keep;
 wire h2core;

 sg13g2_inv_1 u_smn (.A(scan_mode),
    .Y(smn));
 sg13g2_buf_1 u_in0 (.A(d[0]),
    .X(d0b));
 sg13g2_buf_1 u_in1 (.A(d[1]),
    .X(d1b));
 sg13g2_and2_1 u_blk0 (.A(d0b),
    .B(smn),
    .X(blk0));
 sg13g2_and2_1 u_blk1 (.A(d1b),
    .B(smn),
    .X(blk1));
 sg13g2_xor2_1 u_par (.A(d0b),
    .B(d1b),
    .X(par));
 sg13g2_and2_1 u_parm (.A(par),
    .B(scan_mode),
    .X(parm));
 sg13g2_dfrbpq_1 u_parq (.D(parm),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q());
 sg13g2_nand2_1 u_core (.A(blk0),
    .B(hq),
    .Y(n1));
 sg13g2_sdfrbpq_1 \u_core.q  (.D(n1),
    .SCD(1'b0),
    .SCE(scan_en),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q(\u_core.n2 ));
 sg13g2_inv_1 u_out (.A(blk1),
    .Y(o));
 sg13g2_and2_1 u_hobs (.A(h),
    .B(scan_mode),
    .X(hand));
 sg13g2_dfrbpq_1 u_hq (.D(hand),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q(hq));
 sg13g2_mux2_1 u_hmux (.A0(h),
    .A1(hq),
    .S(scan_mode),
    .X(hsel));
 sg13g2_dfrbpq_1 u_hcore (.D(hsel),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q(q));

 // The wrapper's multiplexer split into three gates, whose side inputs share h2q
 sg13g2_and2_1 u_h2obs (.A(h2),
    .B(scan_mode),
    .X(h2obs));
 sg13g2_dfrbpq_1 u_h2q (.D(h2obs),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q(h2q));
 sg13g2_or2_1 u_h2or (.A(h2q),
    .B(smn),
    .X(h2side));
 sg13g2_and2_1 u_h2and (.A(scan_mode),
    .B(h2q),
    .X(h2keep));
 sg13g2_a21oi_1 u_h2mux (.A1(h2),
    .A2(h2side),
    .B1(h2keep),
    .Y(h2core));
 sg13g2_dfrbpq_1 u_h2core (.D(h2core),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q());

 sg13g2_buf_1 u_rb (.A(r),
    .X(rb));
 sg13g2_inv_1 u_rbi (.A(rb),
    .Y(rbi));
 sg13g2_nand2_1 u_rn (.A(rb),
    .B(rbi),
    .Y(rn));
 sg13g2_dfrbpq_1 u_rq (.D(rn),
    .CLK(clk),
    .RESET_B(1'b1),
    .Q());
endmodule
