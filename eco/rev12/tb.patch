--- a/tb/me_tb.sv
+++ b/tb/me_tb.sv
@@ -15,7 +15,7 @@
   localparam int MAX_SCENES = 16;
 
   localparam logic [31:0] CASE_MAGIC = 32'h4D45_0001;
-  localparam logic [31:0] IDCODE = 32'h24D4_5001;
+  localparam logic [31:0] IDCODE = 32'h34D4_5001;
   localparam logic [19:0] DEFAULT_SETTINGS = 20'hF3160;
 
   // Scene parameters
@@ -135,15 +135,24 @@
   logic tap_trst_n = 1'b0;
 
   // Luma streams
-  logic cur_valid = 1'b0;
+  logic cur_offer = 1'b0;
   logic cur_first = 1'b0;
   logic [63:0] cur_data = '0;
   wire cur_ready;
-  logic ref_valid = 1'b0;
+  logic ref_offer = 1'b0;
   logic ref_first = 1'b0;
   logic [63:0] ref_data = '0;
   wire ref_ready;
 
+  // In a loop mode one source offers a new word only in a cycle in which the
+  // other stream's ready is low, decided in that same cycle, and then keeps
+  // it until it is taken (1: cur_valid from ref_ready, 2: ref_valid from
+  // cur_ready). Through a ready that decodes valid, this closes a loop.
+  int loop_mode = 0;
+  bit source_shown [2] = '{1'b0, 1'b0};
+  wire cur_valid = cur_offer && (loop_mode != 1 || source_shown[0] || ref_ready !== 1'b1);
+  wire ref_valid = ref_offer && (loop_mode != 2 || source_shown[1] || cur_ready !== 1'b1);
+
   // Vector and model streams
   wire vec_valid;
   wire vec_first;
@@ -363,6 +372,7 @@
   int source_next [2] = '{1, 1};
   bit source_offer [2] = '{1'b0, 1'b0};
   bit source_force [2] = '{1'b0, 1'b0};
+  int source_idle [2] = '{0, 0};
   logic [63:0] source_data [2];
 
   function automatic void source_start(int s, int field, int word);
@@ -374,36 +384,48 @@
     source_force[s] = 1'b1;
   endfunction
 
-  // After a core reset the current stream first finishes a few words of its
-  // old field, which the block must drop while it waits for a field start.
-  function automatic void source_restart(int leftover);
-    if (leftover == 0 || source_word[0] == 0 || source_field[0] > source_last_field) begin
-      source_start(0, 0, 0);
+  // After a core reset a stream may first finish a few words of its old
+  // field, which the block must drop while it waits for a field start, and
+  // may stay idle for a few cycles before its next word.
+  function automatic void source_resume(int s, int leftover, int idle);
+    if (leftover == 0 || source_word[s] == 0 || source_field[s] > source_last_field) begin
+      source_start(s, 0, 0);
     end else begin
-      source_stop[0] = (source_word[0] + leftover < FIELD_WORDS) ? source_word[0] + leftover : FIELD_WORDS;
-      source_next[0] = 0;
-      source_force[0] = 1'b1;
+      source_stop[s] = (source_word[s] + leftover < FIELD_WORDS) ? source_word[s] + leftover : FIELD_WORDS;
+      source_next[s] = 0;
+      source_offer[s] = 1'b0;
+      source_force[s] = 1'b1;
     end
-    source_start(1, 0, 0);
+    source_idle[s] = idle;
+  endfunction
+
+  function automatic void source_restart(int leftover, int ref_leftover = 0, int cur_idle = 0, int ref_idle = 0);
+    source_resume(0, leftover, cur_idle);
+    source_resume(1, ref_leftover, ref_idle);
   endfunction
 
   // Inputs change on the falling edge, away from the sampling edge
   always @(negedge clk) begin
     for (int s = 0; s < 2; s++) begin
       if (!source_offer[s] && source_enable && source_field[s] <= source_last_field) begin
-        if (source_force[s] || random_percent() >= gap_percent) begin
+        if (source_idle[s] > 0) begin
+          source_idle[s]--;
+        end else if (source_force[s] || random_percent() >= gap_percent) begin
           source_offer[s] = 1'b1;
           source_force[s] = 1'b0;
+          source_shown[s] = 1'b0;
           source_data[s] = field_word(s == 0 ? source_field[s] + 1 : source_field[s], source_word[s]);
         end
       end
+      if (!source_offer[s]) source_shown[s] = 1'b0;
     end
 
-    cur_valid = source_offer[0];
-    cur_first = source_offer[0] && source_word[0] == 0;
+    // With valid low, first already shows the next word's first
+    cur_offer = source_offer[0];
+    cur_first = source_word[0] == 0;
     if (source_offer[0]) cur_data = source_data[0];
-    ref_valid = source_offer[1];
-    ref_first = source_offer[1] && source_word[1] == 0;
+    ref_offer = source_offer[1];
+    ref_first = source_word[1] == 0;
     if (source_offer[1]) ref_data = source_data[1];
 
     if (ready_low_percent > 0) begin
@@ -413,6 +435,38 @@
     pt_in = 136'({random_word(), random_word(), random_word(), random_word(), random_word()});
   end
 
+  // Mid-cycle toggles of the stream inputs, put back well before the sampling
+  // edge. With ready from registers, neither ready may move.
+  bit glitch = 1'b0;
+  realtime clk_rise_time = 0;
+
+  always @(posedge clk) begin
+    logic [131:0] held;
+    logic [31:0] word;
+    if (glitch) begin
+      #(clk_period_ns * 0.15);
+      held = {cur_offer, cur_first, cur_data, ref_offer, ref_first, ref_data};
+      word = random_word();
+      cur_offer = word[0];
+      cur_first = word[1];
+      ref_offer = word[2];
+      ref_first = word[3];
+      cur_data = {random_word(), random_word()};
+      ref_data = {random_word(), random_word()};
+      #(clk_period_ns * 0.1);
+      cur_offer = !cur_offer;
+      ref_first = !ref_first;
+      #(clk_period_ns * 0.1);
+      {cur_offer, cur_first, cur_data, ref_offer, ref_first, ref_data} = held;
+    end
+  end
+
+  always @(cur_ready or ref_ready) begin
+    if (cycle >= 10 && $realtime != clk_rise_time)
+      fail($sformatf("cur_ready %b ref_ready %b changed %0.3f ns after the clk edge", cur_ready, ref_ready,
+                     $realtime - clk_rise_time));
+  end
+
   // Field and output bookkeeping
   typedef struct packed {
     int field;
@@ -458,6 +512,20 @@
   logic [135:0] pt_history [2];
   int pt_samples = 0;
 
+  // Source rule of the bench's own sources
+  bit source_pending [2] = '{1'b0, 1'b0};
+  longint source_pending_cycle [2];
+  logic source_pending_first [2];
+  logic [63:0] source_pending_data [2];
+
+  // Waiting state as seen at the pins, from a restart to the field start.
+  // A ready seen high since the restart shows that the reset is over.
+  bit waiting_known = 1'b1;
+  bit waiting_awake = 1'b0;
+  bit skip_seen [2] = '{1'b0, 1'b0};
+  bit head_seen [2] = '{1'b0, 1'b0};
+  longint heads_since = 0;
+
   // A reset or BIST start ends both output streams wherever they are
   function automatic void function_restart();
     started.delete();
@@ -468,6 +536,14 @@
     previous_vector_pending = 1'b0;
     previous_model_pending = 1'b0;
     disturbed = 1'b0;
+    waiting_known = 1'b1;
+    waiting_awake = 1'b0;
+    skip_seen = '{1'b0, 1'b0};
+    head_seen = '{1'b0, 1'b0};
+  endfunction
+
+  function automatic bit in_quiet(longint at);
+    return at >= quiet_from && at <= quiet_to;
   endfunction
 
   function automatic bit settings_fit_only(logic [19:0] settings);
@@ -534,11 +610,57 @@
     int span;
 
     cycle++;
+    clk_rise_time = $realtime;
 
     // Outputs are judged only once the power-on reset has acted
     judging = cycle >= 10;
     cur_fire = judging && cur_valid && cur_ready === 1'b1;
     ref_fire = judging && ref_valid && ref_ready === 1'b1;
+
+    // A word offered and not taken stays, with its first, until it is taken.
+    // Only a restart while the function is held may withdraw it.
+    for (int s = 0; s < 2; s++) begin
+      logic valid;
+      logic first;
+      logic [63:0] data;
+      valid = s == 0 ? cur_valid : ref_valid;
+      first = s == 0 ? cur_first : ref_first;
+      data = s == 0 ? cur_data : ref_data;
+      if (source_pending[s] && !in_quiet(source_pending_cycle[s])) begin
+        if (valid !== 1'b1 || first !== source_pending_first[s] || data !== source_pending_data[s])
+          fail($sformatf("%s source withdrew or changed a word before it was taken", s == 0 ? "cur_" : "ref_"));
+      end
+      source_pending[s] = judging && valid === 1'b1 && !(s == 0 ? cur_fire : ref_fire);
+      source_pending_cycle[s] = cycle;
+      source_pending_first[s] = first;
+      source_pending_data[s] = data;
+      if (source_pending[s]) source_shown[s] = 1'b1;
+    end
+
+    // While waiting, each ready is high exactly in the cycle after its stream
+    // offered a word with first low that was not taken, or after both streams
+    // offered a first word. Right after a restart the reset may still hold
+    // ready low.
+    if (judging && waiting_known && !disturbed && !scan_mode && !outputs_unchecked) begin
+      for (int s = 0; s < 2; s++) begin
+        bit expected;
+        logic ready;
+        ready = s == 0 ? cur_ready : ref_ready;
+        expected = skip_seen[s] || (head_seen[0] && head_seen[1]);
+        if (ready === 1'b1 && !expected)
+          fail($sformatf("%s high while waiting, with neither a word to drop nor both first words offered one cycle before",
+                         s == 0 ? "cur_ready" : "ref_ready"));
+        else if (waiting_awake && expected && ready !== 1'b1)
+          fail($sformatf("%s not high in the cycle after %s", s == 0 ? "cur_ready" : "ref_ready",
+                         skip_seen[s] ? "a word with first low was offered" : "both first words were offered"));
+      end
+      if (cur_ready === 1'b1 || ref_ready === 1'b1) waiting_awake = 1'b1;
+    end
+    skip_seen[0] = cur_valid === 1'b1 && cur_first === 1'b0 && cur_ready !== 1'b1;
+    skip_seen[1] = ref_valid === 1'b1 && ref_first === 1'b0 && ref_ready !== 1'b1;
+    if (!(head_seen[0] && head_seen[1])) heads_since = cycle;
+    head_seen[0] = cur_valid === 1'b1 && cur_first === 1'b1;
+    head_seen[1] = ref_valid === 1'b1 && ref_first === 1'b1;
     vec_fire = judging && vec_valid === 1'b1 && vec_ready;
     mdl_fire = judging && mdl_valid === 1'b1 && mdl_ready;
 
@@ -582,6 +704,9 @@
       fields_started++;
       field_start_cycle = cycle;
       last_progress = cycle;
+      waiting_known = 1'b0;
+      note($sformatf("field start at cycle %0d, %0d cycles after both first words were offered", cycle,
+                     cycle - heads_since));
     end else if ((cur_fire && cur_first) || (ref_fire && ref_first)) begin
       fail($sformatf("first word taken on %s alone", cur_fire && cur_first ? "cur_" : "ref_"));
     end
@@ -867,8 +992,11 @@
     status = value[15:0];
   endtask
 
-  // The sources restart in the cycle in which rst_n rises
-  task automatic core_reset_alone(int leftover);
+  // The sources restart in the cycle in which rst_n rises, or with early set
+  // as soon as the source rule is lifted, so that their words wait on the
+  // bus through the end of the reset
+  task automatic core_reset_alone(int leftover, int ref_leftover = 0, int cur_idle = 0, int ref_idle = 0,
+                                  bit early = 1'b0);
     longint fall;
     @(posedge clk);
     #1;
@@ -880,12 +1008,13 @@
     while (cycle < fall + 6) @(posedge clk);
     #1;
     function_restart();
+    if (early) source_restart(leftover, ref_leftover, cur_idle, ref_idle);
     while (cycle < fall + 16) @(posedge clk);
     #1;
     rst_n = 1'b1;
     quiet_to = cycle;
     settings_next = ring_held_word;
-    source_restart(leftover);
+    if (!early) source_restart(leftover, ref_leftover, cur_idle, ref_idle);
     note($sformatf("core reset alone from cycle %0d to %0d", fall, cycle));
   endtask
 
@@ -905,15 +1034,18 @@
     while (models_done < count) @(posedge clk);
   endtask
 
+  // A word on the bus stays there until it is taken or until a BIST run
+  // holds the function, which withdraws it.
   task automatic stop_sources();
     @(negedge clk);
     source_enable = 1'b0;
-    source_offer = '{1'b0, 1'b0};
-    cur_valid = 1'b0;
-    ref_valid = 1'b0;
     progress_watch = 1'b0;
   endtask
 
+  function automatic void withdraw_sources();
+    source_offer = '{1'b0, 1'b0};
+  endfunction
+
   task automatic start_sources(int fields);
     source_last_field = fields - 1;
     source_start(0, 0, 0);
@@ -1084,6 +1216,7 @@
     while (cycle < start + 12) @(posedge clk);
     #1;
     function_restart();
+    withdraw_sources();
     status = '0;
     while (status[0] !== 1'b1 && cycle < start + 20000) bist_status(status);
     if (status[0] !== 1'b1) begin
@@ -1190,14 +1323,16 @@
     // Third update, with field 0 starting on the sixth clk edge after its
     // ring_clk edge. Two synchronizer stages and the four cycles of the update
     // rule put the earliest copy on that same edge, which keeps the older
-    // settings, so field 0 must still run with the case word.
+    // settings, so field 0 must still run with the case word. The first words
+    // go out after the fourth edge, because the block takes them in the cycle
+    // after it has seen both.
     ring_program(20'h400C8);
     do begin
       @(posedge clk);
       #1;
-    end while (cycle < ring_update_cycle + 5);
-    if ($realtime - 1.0 - ring_update_time < 4.0 * clk_period_ns + 0.5 ||
-        $realtime - 1.0 - ring_update_time > 5.0 * clk_period_ns - 0.5)
+    end while (cycle < ring_update_cycle + 4);
+    if ($realtime - 1.0 - ring_update_time < 3.0 * clk_period_ns + 0.5 ||
+        $realtime - 1.0 - ring_update_time > 4.0 * clk_period_ns - 0.5)
       fail("third ring update too close to a clk edge to time field 0 against it");
     start_sources(2);
     wait_field_start(1, ring_update_cycle + 8, "the third ring update");
@@ -1222,6 +1357,74 @@
     wait_models(2);
   endtask
 
+  // Field starts from the waiting state, each after a core reset alone in
+  // mid-traffic, with the stream inputs toggled between edges throughout
+  task automatic handshake_start(string what, int blocks = 10);
+    int restarts;
+    restarts = fields_started;
+    wait_field_start(restarts + 1, cycle + 400, what);
+    wait_vectors(blocks);
+    note($sformatf("%s: field started, %0d vectors checked", what, blocks));
+  endtask
+
+  task automatic run_handshake();
+    int restarts;
+    longint rise;
+    set_watchdog(400000);
+    glitch = 1'b1;
+    program_case_settings();
+
+    loop_mode = 1;
+    start_sources(case_fields);
+    handshake_start("first words together, cur_valid from ref_ready");
+
+    core_reset_alone(25);
+    handshake_start("cur_ 25 words behind, cur_valid from ref_ready");
+
+    loop_mode = 2;
+    core_reset_alone(0, 25);
+    handshake_start("ref_ 25 words behind, ref_valid from cur_ready");
+
+    core_reset_alone(30, 9);
+    handshake_start("both streams behind, 30 and 9 words, ref_valid from cur_ready");
+
+    loop_mode = 0;
+    core_reset_alone(0, 0, 7, 0);
+    handshake_start("cur_ idle for 7 cycles with first high");
+
+    core_reset_alone(0, 0, 0, 7);
+    handshake_start("ref_ idle for 7 cycles with first high");
+
+    // A reset while waiting, with words being dropped on one stream and the
+    // first word held on the other
+    core_reset_alone(200, 0, 3, 0);
+    restarts = fields_started;
+    while (cycle < quiet_to + 60) @(posedge clk);
+    if (fields_started != restarts) fail("field started while cur_ still had words to drop");
+    core_reset_alone(0, 12, 5, 0);
+    handshake_start("reset while waiting, then ref_ 12 words behind", 30);
+
+    // Both first words wait on the bus through the end of a reset. The
+    // function leaves reset at the fourth edge after rst_n rises (two
+    // synchronizer stages, then the core and function reset registers). The
+    // flags start clear there, see both words at the fifth edge, and the
+    // field starts at the sixth, so both readys stay low through the fifth.
+    core_reset_alone(0, 0, 0, 0, 1'b1);
+    rise = cycle;
+    restarts = fields_started;
+    while (cycle < rise + 5) begin
+      if (cur_ready !== 1'b0 || ref_ready !== 1'b0)
+        fail($sformatf("cur_ready %b ref_ready %b at edge %0d after rst_n rose, with the flags still clear",
+                       cur_ready, ref_ready, cycle + 1 - rise));
+      @(posedge clk);
+      #1;
+    end
+    wait_field_start(restarts + 1, rise + 400, "both first words held through the end of a reset");
+    if (field_start_cycle != rise + 6)
+      fail($sformatf("field started at edge %0d after rst_n rose, expected 6", field_start_cycle - rise));
+    wait_vectors(10);
+  endtask
+
   // A core reset takes the word that the ring holds, here fit_passes 0 written after a ring reset
   task automatic run_held();
     logic [31:0] status;
@@ -1274,6 +1477,7 @@
         else run_fields(fields, blocks);
       end
       "resets": run_resets();
+      "handshake": run_handshake();
       "bist": run_bist();
       "held": run_held();
       default: fail({"unknown test ", test_name});
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,8 +15,19 @@
 The two luma sources send processed field ``f`` as scene ``f + 1`` on ``cur_``
 and scene ``f`` on ``ref_``, 32,400 words each, with ``first`` on word 0. A
 source keeps a word on the bus until it is taken and, in the stress run, leaves
-random gaps between words. Inputs change on the falling edge of ``clk`` and
-everything is sampled on the rising edge.
+random gaps between words. While a source has no word on the bus, ``valid``
+is low and ``first`` already shows the first bit of its next word. Inputs
+change on the falling edge of ``clk`` and everything is sampled on the rising
+edge. In the handshake run the stream inputs (``valid``, ``first`` and data
+of both streams) also go to random values after each rising edge, and back
+before the falling edge.
+
+The handshake run also has two loop modes. In each, one source offers a new
+word only in a cycle in which the other stream's ``ready`` is low, decided in
+that same cycle, and keeps the word once it has been seen at an edge: mode 1
+drives ``cur_valid`` from ``ref_ready``, mode 2 ``ref_valid`` from
+``cur_ready``. A block whose ``ready`` decodes the other stream's ``valid``
+closes a combinational loop with such a source.
 
 A field start is the cycle in which both first words are taken. The bench
 notes which case field started and which settings it expects to be active,
@@ -26,8 +37,19 @@
 * every vector word against the case, and ``vec_first`` on block 0 only;
 * every model word against the case, ``mdl_first`` on word 0 only, and that a
   model never comes before the last vector of its field;
-* that a word offered with ``ready`` low stays unchanged until it is taken;
+* that a vector or model word offered with ``ready`` low stays unchanged
+  until it is taken;
+* the source rule of the bench's own sources: once ``valid`` is high, the word
+  and ``first`` stay until the word is taken (only a restart while the function
+  is held in reset or BIST may withdraw them);
 * that both first words are taken in the same cycle, never one alone;
+* that neither ``cur_ready`` nor ``ref_ready`` changes anywhere but at a
+  rising ``clk`` edge;
+* while the block waits for a field (from a restart to the field start), that
+  each ``ready`` is high only in the cycle after its stream offered a word with
+  ``first`` low that was not taken, or after both streams offered a first
+  word, and, once a ``ready`` has been seen high after the restart, always in
+  such a cycle;
 * that ``cur_ready``, ``ref_ready``, ``vec_valid`` and ``mdl_valid`` are low
   while a reset or a BIST run holds the function;
 * ``pt_out`` against ``pt_in`` of exactly two cycles before, in every run, with
@@ -100,14 +122,32 @@
      - Motion of +6 lines found by refining a candidate at +2, block rows 0
        to 7
      - 2 s
-
-The times are Verilator 5.046 processor times on the RTL on a shared machine,
-and add up to 34 to 37 s when it is not busy. A field takes 7 to 8 s, which is why
-only the workload runs two fields and the review cases that need no model stop
-early (``+blocks``, vectors only). The resets and BIST runs check the first
-block rows after each restart, because the restarted field is the case's field
-0 again. The same runs end with ``BENCH PASS`` and the same figures in the
-four-state simulator (see tools/), where the workload takes about 40 s.
+   * - ``+test=handshake +case=flat``
+     - Field starts from the waiting state with the inputs toggled between
+       edges: first words together with ``cur_valid`` from ``ref_ready``;
+       then, each after ``rst_n`` alone in mid-field, ``cur_`` 25 words
+       behind (loop mode 1), ``ref_`` 25 words behind and both 30 and 9 words
+       behind (loop mode 2), each stream idle for 7 cycles with ``first``
+       high and ``valid`` low while the other offers its first word, and
+       ``rst_n`` alone while ``cur_`` is dropping words and ``ref_`` holds its
+       first word; last, ``rst_n`` alone with both first words offered from
+       the sixth edge after it falls, where both ``ready`` must stay low
+       through the fifth edge after it rises and the field must start at the
+       sixth (the function leaves reset at the fourth, and the flags then
+       see both words at the fifth);
+       10 vectors after each start, 30 after the sixth
+     - 1 s
+
+The times are Verilator 5.046 processor times on the RTL on a shared machine.
+The seven runs of release 1.1 added up to 34 to 37 s when it was not busy.
+With the handshake run, the eight runs took 46 s together on a busy machine
+(run r12b2), where the seven runs of 1.1 took 41 s (run r11b). A field takes
+7 to 8 s, which is why only the workload runs two fields and the review cases
+that need no model stop early (``+blocks``, vectors only). The resets and
+BIST runs check the first block rows after each restart, because the
+restarted field is the case's field 0 again. The seven runs of release 1.1 end with ``BENCH PASS`` and the same
+figures in the four-state simulator (see tools/), where the workload takes
+about 40 s. The handshake run has not been run there yet.
 
 Other plusargs: ``+fields=N`` limits a run to the first N fields of its case,
 ``+seed=N`` changes the random stalls and bus data, ``+max_cycles=N`` replaces
@@ -115,7 +155,7 @@
 Any case runs with ``+test=case``, for example the 3-field ``pan`` workload
 (22 s). ``+test=case +case=candidates_off +blocks=300`` (8 s) is the only run
 in which ``global_en`` and ``temporal_en`` are 0 where they matter. It is left
-out of the list above to keep the runs within 40 s.
+out of the list above to keep the runs near 40 s.
 
 SRAM models
 -----------
@@ -206,8 +246,14 @@
   20 cycles and lands in place.
 * After a reset or a BIST run the sources start again at field 0 of the same
   case, so the expected words are those of the case's field 0. After
-  ``rst_n`` the current stream first sends 20 to 40 more words of its old
-  field, which the block must drop while it waits.
+  ``rst_n`` a stream may first send more words of its old field (the current
+  stream 20 to 40 in the resets, BIST and held runs, either stream up to 200
+  in the handshake run), which the block must drop while it waits.
+* The sources withdraw or change an offered word only while the function is
+  held: in the cycle in which ``rst_n`` rises (in the last step of the
+  handshake run, at the sixth edge after it falls), and 12 cycles after the
+  Update-DR that starts BIST. Sources that are stopped before a BIST run keep their last
+  word on the bus until it is taken or the run holds the function.
 * ``ready`` and ``valid`` must be low from the sixth ``clk`` edge after
   ``rst_n`` falls until it rises, and from 12 to 5,000 cycles after the
   Update-DR that starts BIST. A first word offered after a restart must start a
