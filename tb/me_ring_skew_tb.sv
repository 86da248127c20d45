// Settings crossing at the end of a core reset, with skew on the held word
//
// Runs on a copy of the RTL whose settings ring reads the held word and the
// update toggle in the clk domain through delays (scripts/ring_skew.sh): the
// even and odd bits of the word and the toggle each take their own delay,
// all within the one-period bound of the crossing constraint. Each round
// programs word A, shifts word B in, and releases rst_n so that the
// ring_update edge that copies B falls at a chosen offset from E, the last
// clk edge at which the core sees its reset. Both streams offer their first
// words throughout. The first field after the reset must run with A or B,
// and B must reach the pending settings.

`timescale 1ns/1ps

module me_ring_skew_tb;

  localparam realtime CLK_PERIOD = 8.333;  // 4.167 ns high, 4.166 ns low
  localparam realtime CLK_FIRST = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         cur_valid = 1'b0;
  logic         cur_ready;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic         vec_valid;
  logic         vec_first;
  logic [31:0]  vec_data;
  logic         mdl_valid;
  logic         mdl_first;
  logic [31:0]  mdl_data;
  logic [135:0] pt_out;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_out;

  motion_estimator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .tap_tck     (1'b0),
    .tap_trst_n  (1'b0),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_first   (1'b1),
    .cur_data    (64'h1020_3040_5060_7080),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_first   (1'b1),
    .ref_data    (64'h8070_6050_4030_2010),
    .vec_valid   (vec_valid),
    .vec_ready   (1'b1),
    .vec_first   (vec_first),
    .vec_data    (vec_data),
    .mdl_valid   (mdl_valid),
    .mdl_ready   (1'b1),
    .mdl_first   (mdl_first),
    .mdl_data    (mdl_data),
    .pt_in       ('0),
    .pt_out      (pt_out),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_update (ring_update),
    .tap_tms     (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // clk rising edge k falls at CLK_FIRST + k * CLK_PERIOD

  initial begin
    #(CLK_FIRST);
    forever begin
      clk = 1'b1;
      #4.167;
      clk = 1'b0;
      #4.166;
    end
  end

  function automatic realtime edge_time(longint k);
    return CLK_FIRST + k * CLK_PERIOD;
  endfunction

  // The last edge at or before now
  function automatic longint edge_now();
    return longint'($floor(($realtime - CLK_FIRST) / CLK_PERIOD + 0.001));
  endfunction

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%0t: %s", $realtime, text);
  endtask

  // One ring_clk cycle of 40 ns, rising edge first
  task automatic ring_edge(logic bit_in, logic update);
    ring_in = bit_in;
    ring_update = update;
    #5;
    ring_clk = 1'b1;
    #20;
    ring_clk = 1'b0;
    ring_update = 1'b0;
    #15;
  endtask

  task automatic ring_shift(logic [19:0] word);
    for (int i = 0; i < 20; i++) ring_edge(word[i], 1'b0);
  endtask

  // The held word, as the clk domain reads it once settled
  function automatic logic [19:0] pending();
    return dut.u_ring.pending_q;
  endfunction

  function automatic logic [19:0] active();
    return {dut.u_ring.cfg_fit_passes, dut.u_ring.cfg_temporal_en, dut.u_ring.cfg_global_en,
            dut.u_ring.cfg_t_far, dut.u_ring.cfg_t_near, dut.u_ring.cfg_conf_min};
  endfunction

  // One round: A held, B shifted in, the update of B at offset from E
  task automatic round(logic [19:0] word_a, logic [19:0] word_b, realtime offset);
    longint e_edge;
    longint start_edge;
    realtime update_at;
    logic [19:0] taken;

    // A is held and copied
    ring_shift(word_a);
    ring_edge(1'b0, 1'b1);
    repeat (20) @(posedge clk);
    if (pending() !== word_a) fail($sformatf("offset %.2f: A %h not pending before the reset (%h)", offset, word_a, pending()));
    ring_shift(word_b);

    // Core reset alone: rst_n rises between edges E-3 and E-2
    @(negedge clk);
    rst_n = 1'b0;
    e_edge = edge_now() + 12;
    update_at = edge_time(e_edge) + offset;
    fork
      begin
        #(edge_time(e_edge - 3) + CLK_PERIOD / 2 - $realtime);
        rst_n = 1'b1;
      end
      // The ring_update edge that copies B
      begin
        ring_in = 1'b0;
        ring_update = 1'b1;
        #(update_at - $realtime);
        ring_clk = 1'b1;
        #20;
        ring_clk = 1'b0;
        ring_update = 1'b0;
      end
      // The first field start after E
      begin
        start_edge = -1;
        while (start_edge < 0 && edge_now() < e_edge + 40) begin
          @(posedge clk);
          if (cur_valid && cur_ready && ref_valid && ref_ready && edge_now() > e_edge) begin
            start_edge = edge_now();
            #0.1;
            taken = active();
          end
        end
      end
    join

    // Then B in the pending settings
    if (start_edge < 0) begin
      fail($sformatf("offset %.2f ns: no field start within 40 edges after E", offset));
    end else if (taken !== word_a && taken !== word_b) begin
      fail($sformatf("offset %.2f ns: the first field runs with %h, neither A %h nor B %h", offset, taken, word_a, word_b));
    end
    repeat (20) @(posedge clk);
    if (pending() !== word_b) fail($sformatf("offset %.2f ns: B %h not pending 20 edges after the start (%h)", offset, word_b, pending()));
    $display("offset %6.2f ns  first take at E+%0d  word %h (%s)", offset, start_edge - e_edge, taken,
             taken === word_a ? "A" : taken === word_b ? "B" : "neither");
  endtask

  initial begin
    logic [19:0] word_a;
    cur_valid = 1'b1;
    ref_valid = 1'b1;
    repeat (10) ring_edge(1'b0, 1'b0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) ring_edge(1'b0, 1'b0);
    word_a = 20'h55555;
    for (realtime offset = -24.0; offset <= 8.0; offset += 0.5) begin
      round(word_a, ~word_a, offset);
      word_a = ~word_a;
    end
    if (errors == 0) $display("RING SKEW PASS");
    else $display("RING SKEW FAIL: %0d errors", errors);
    $finish;
  end

endmodule
