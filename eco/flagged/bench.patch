diff --git a/tb/knn_scorer_tb.sv b/tb/knn_scorer_tb.sv
index ff3b66c..312410c 100644
--- a/tb/knn_scorer_tb.sv
+++ b/tb/knn_scorer_tb.sv
@@ -169,6 +169,21 @@ module knn_scorer_tb;
   bit        busy_now;
   bit        busy_known;
 
+  // FLAGGED: flagged scores that no STATUS read has reported yet, and those that a STATUS read reported whose data
+  // the master has not yet taken
+  bit        flag_unreported;
+  bit        flag_carried;
+  bit        flag_known;
+
+  // Flagged scores seen at the pins, by edge, until a completed STATUS read reports them
+  int        flag_edges [$];
+  int        flag_cleared_edge;
+  int        flag_scores;
+  int        flag_reports;
+  int        flag_phase_seen [int];     // flagged scores by edge less the H of the read that reported them
+  int        flag_at_handshake;         // flagged scores given at the handshake edge of a STATUS read
+  int        status_handshake;
+
   bit [18:0] cfg_threshold [SEGMENTS];
   bit [1:0]  cfg_k_minus_1 [SEGMENTS];
   bit        cfg_known [SEGMENTS];
@@ -262,6 +277,16 @@ module knn_scorer_tb;
     scores_known = 1'b0;
     busy_now = 1'b0;
     busy_known = 1'b0;
+    flag_unreported = 1'b0;
+    flag_carried = 1'b0;
+    flag_known = 1'b0;
+    flag_edges.delete();
+    flag_cleared_edge = -1;
+    flag_scores = 0;
+    flag_reports = 0;
+    flag_phase_seen.delete();
+    flag_at_handshake = 0;
+    status_handshake = -1;
     for (int segment = 0; segment < segment_count; segment++) begin
       cfg_threshold[segment] = THRESHOLD_RESET;
       cfg_k_minus_1[segment] = 2'd0;
@@ -336,6 +361,11 @@ module knn_scorer_tb;
     return ares_seen[edge_number % 64];
   endfunction
 
+  // The core's in-reset indicator after the given edge: rst_n sampled low at that edge or one of the two before
+  function automatic bit core_in_reset_after(int edge_number);
+    return !(rst_at(edge_number) && rst_at(edge_number - 1) && rst_at(edge_number - 2));
+  endfunction
+
   function automatic bit recent_acceptance(int edge_number);
     for (int back = 0; back <= GROUPS - 2; back++)
       if (edge_number - back >= 1 && accepted_seen[(edge_number - back) % 64])
@@ -455,6 +485,12 @@ module knn_scorer_tb;
     if (exp_seg_known && smp_score_seg !== exp_score_seg)
       fail(exp_score_valid ? "score segment" : "score_seg hold or reset value",
            $sformatf("after edge %0d is %0d, expected %0d", n - 1, smp_score_seg, exp_score_seg));
+    if (smp_score_valid === 1'b1 && smp_score_flag === 1'b1) begin
+      flag_edges.push_back(n - 1);
+      flag_scores++;
+      if (status_handshake == n - 1)
+        flag_at_handshake++;
+    end
     if (smp_score_valid === 1'b1) begin
       if (accept_edges.size() == 0) begin
         fail("score stream", $sformatf("score after edge %0d with no pixel in flight", n - 1));
@@ -607,6 +643,40 @@ module knn_scorer_tb;
       cfg_known[target.segment] = 1'b0;
   endfunction
 
+  // A STATUS read takes every unreported flagged score at its handshake edge H and carries them until the master
+  // takes its data. The scores of edge H and later are left to the next read.
+  function automatic void note_status_read(int n);
+    status_handshake = n;
+    if (core_in_reset_after(n - 1))
+      return;
+    flag_carried = flag_carried || flag_unreported;
+    flag_unreported = 1'b0;
+  endfunction
+
+  // Pin-level check of a completed STATUS read: a read that returns FLAGGED = 1 takes every flagged score up to
+  // edge H - 1 that no earlier completed read took, and there must be one; a read that returns 0 leaves none.
+  function automatic void account_status_read(int n, int handshake, bit flagged);
+    int taken = 0;
+    if (handshake <= flag_cleared_edge)
+      return;
+    while (flag_edges.size() > 0 && flag_edges[0] <= handshake - 1) begin
+      int phase = flag_edges.pop_front() - handshake;
+      taken++;
+      if (flag_phase_seen.exists(phase))
+        flag_phase_seen[phase]++;
+      else
+        flag_phase_seen[phase] = 1;
+    end
+    if (flagged && taken == 0)
+      fail("FLAGGED", $sformatf("STATUS read with H = %0d, taken at edge %0d, reports a flagged score that an earlier read reported, or none",
+                                handshake, n));
+    if (!flagged && taken > 0)
+      fail("FLAGGED", $sformatf("STATUS read with H = %0d, taken at edge %0d, reads 0 and loses %0d flagged scores",
+                                handshake, n, taken));
+    if (flagged)
+      flag_reports++;
+  endfunction
+
   function automatic void execute_access(int n, bit core_busy);
     decoded_t target = decode(port_address);
     if (verbose)
@@ -644,9 +714,13 @@ module knn_scorer_tb;
         fail("testbench", "read valid dropped before its handshake");
       case (target.target)
         TARGET_ID: respond_read(OKAY, ID_VALUE, '1);
-        TARGET_STATUS:
-          respond_read(OKAY, {15'd0, busy_now, scores_count},
-                       !scores_known ? 32'h0 : (busy_known ? 32'hFFFF_FFFF : 32'hFFFE_FFFF));
+        TARGET_STATUS: begin
+          bit flagged = !core_in_reset_after(n - 1) && (flag_unreported || flag_carried);
+          bit [31:0] care = !scores_known ? 32'h0 : (busy_known ? 32'hFFFF_FFFF : 32'hFFFE_FFFF);
+          care[FLAGGED_BIT] = flag_known;
+          respond_read(OKAY, {14'd0, flagged, busy_now, scores_count}, care);
+          note_status_read(n);
+        end
         TARGET_SEGMENT:
           respond_read(OKAY, segment_register(target.segment), cfg_known[target.segment] ? '1 : '0);
         TARGET_WINDOW: begin
@@ -683,6 +757,16 @@ module knn_scorer_tb;
         $display("edge %0d: read response %0d data %08h", n, smp_rresp, smp_rdata);
     end
 
+    // the master takes the data of a STATUS read, at this edge even when the reset is sampled at it
+    if (port_state == PORT_RESPONSE && !port_write && decode(port_address).target == TARGET_STATUS &&
+        smp_rvalid === 1'b1 && smp_rready === 1'b1) begin
+      flag_carried = 1'b0;
+      account_status_read(n, port_handshake, smp_rdata[FLAGGED_BIT] === 1'b1);
+    end
+    // a STATUS read handshaken on the reset's first sample gets no response, and carries its scores on
+    if (!ares_now && port_state == PORT_READY && !port_write && decode(port_address).target == TARGET_STATUS)
+      note_status_read(n);
+
     ares_seen[n % 64] = ares_now;
     indicator = !(ares_now && ares_at(n - 2));
     if (!ares_now) begin
@@ -829,8 +913,20 @@ module knn_scorer_tb;
     exp_pix_ready = rst_now && rst_at(n - 1) && rst_at(n - 2) && !indicator_before && !recent_acceptance(n) &&
                     !outstanding_before;
 
+    // FLAGGED is cleared at every edge that follows an edge with the core in reset
+    if (core_in_reset_after(n - 1)) begin
+      flag_unreported = 1'b0;
+      flag_carried = 1'b0;
+      if (n - 1 >= 2)
+        flag_known = 1'b1;
+      flag_edges.delete();
+      flag_cleared_edge = n;
+    end
+
     if (score_queue.size() > 0 && score_queue[0].due == n) begin
       score_t entry = score_queue.pop_front();
+      if (entry.flag)
+        flag_unreported = 1'b1;
       exp_score_valid = 1'b1;
       exp_score_dist = entry.distance;
       exp_score_flag = entry.flag;
@@ -1618,6 +1714,7 @@ module knn_scorer_tb;
     end
     wait_scored();
     axi_read(STATUS_ADDRESS);
+    flagged_phases();
   endtask
 
   // TEST: THRESHOLDS, k AND TIES
@@ -2026,6 +2123,220 @@ module knn_scorer_tb;
     end
     for (int segment = 0; segment < segment_count; segment++)
       axi_read(segment_address(segment));
+    flagged_core_reset();
+  endtask
+
+  // TEST PARTS: FLAGGED
+  // Segment 2 flags every score (threshold 0, pixels far from its references) and segment 3 none (threshold at
+  // its reset value, above every distance).
+  int flag_segment = 2;
+  int plain_segment = 3;
+
+  task automatic flagged_setup();
+    plan_segment(flag_segment);
+    load_segment(flag_segment);
+    configure(flag_segment, 1, 19'd0);
+    plan_segment(plain_segment);
+    load_segment(plain_segment);
+    configure(plain_segment, 1, THRESHOLD_RESET);
+  endtask
+
+  task automatic push_flagged(int count, int idle);
+    repeat (count)
+      push_pixel(random_word(), flag_segment, idle);
+  endtask
+
+  // the last read reported every flagged score, and a read with none new returns 0
+  task automatic expect_flags_reported(string where);
+    axi_read(STATUS_ADDRESS);
+    axi_read(STATUS_ADDRESS);
+    if (last_rdata[FLAGGED_BIT] !== 1'b0)
+      fail("FLAGGED", $sformatf("%s: a second STATUS read with no new flagged score returns 1", where));
+    if (flag_edges.size() != 0)
+      fail("FLAGGED", $sformatf("%s: %0d flagged scores not reported", where, flag_edges.size()));
+  endtask
+
+  // A STATUS read against a flagged score at every clk phase: the read's handshake falls 4 edges before to 5
+  // edges after the score, on either parity of the acceptance.
+  task automatic flagged_phases();
+    int accepted;
+    flagged_setup();
+    for (int offset = 0; offset < 40; offset++) begin
+      push_pixel(random_word(), flag_segment, offset % 3);
+      wait_accept(accepted);
+      wait_until(accepted + LATENCY - 8 + offset % 10);
+      axi_read(STATUS_ADDRESS);
+    end
+    wait_scored();
+    expect_flags_reported("phases");
+    foreach (flag_phase_seen[phase])
+      $display("FLAGGED: %0d flagged scores reported by a read with H = score edge + %0d", flag_phase_seen[phase],
+               -phase);
+    $display("FLAGGED: %0d flagged scores given at the handshake edge of a STATUS read", flag_at_handshake);
+    if (!flag_phase_seen.exists(-1) || !flag_phase_seen.exists(-2) || flag_at_handshake == 0)
+      fail("FLAGGED", "the phase sweep missed a score at H - 1, H - 2 or H");
+
+    // back-to-back STATUS reads over a stream of flagged and plain scores, with and without stalled responses
+    for (int stall = 0; stall <= 60; stall += 60) begin
+      response_stall_percent = stall;
+      for (int index = 0; index < 60; index++) begin
+        if (chance(60))
+          push_pixel(random_word(), flag_segment, chance(70) ? 0 : random_range(1, 20));
+        else
+          push_pixel(pixel_for(plain_segment), plain_segment, chance(70) ? 0 : random_range(1, 20));
+      end
+      while (pixel_queue.size() > 0 || score_queue.size() > 0)
+        axi_read(STATUS_ADDRESS);
+      response_stall_percent = 0;
+      expect_flags_reported("back-to-back reads");
+    end
+
+    // reads that end with SLVERR leave FLAGGED to the next STATUS read
+    push_flagged(1, 0);
+    wait_scored();
+    axi_read(STATUS_ADDRESS + 16'd2);
+    expect_response("misaligned read", last_rresp, SLVERR);
+    axi_read(16'h0008);
+    expect_response("unmapped read", last_rresp, SLVERR);
+    axi_write(STATUS_ADDRESS, 32'h0002_0000);
+    expect_response("write to STATUS", last_bresp, SLVERR);
+    axi_read(STATUS_ADDRESS);
+    if (last_rdata[FLAGGED_BIT] !== 1'b1)
+      fail("FLAGGED", "a flagged score is not reported after reads ending with SLVERR");
+    expect_flags_reported("SLVERR reads");
+    $display("FLAGGED: %0d flagged scores, %0d STATUS reads reported them", flag_scores, flag_reports);
+  endtask
+
+  // A core reset drops flagged scores that no read has reported, including those of a read in flight. The reset
+  // falls 0 to 5 edges after the take edge T of a STATUS read (H = T + 2), with flagged scores unreported.
+  task automatic flagged_core_reset();
+    int accepted;
+    int take;
+    flagged_setup();
+    for (int shift = 0; shift < 6; shift++) begin
+      push_flagged(3, 0);
+      wait_scored();
+      axi_align();
+      s_axi_araddr = STATUS_ADDRESS;
+      s_axi_arvalid = 1'b1;
+      wait_ready(1'b0);
+      take = int'(cycle);
+
+      // rst_n is first sampled at edge T + 1 + shift, so H = T + 2 falls 1 after, on or 1 to 4 before it
+      for (int step = 0; step < 8; step++) begin
+        if (step == shift)
+          rst_n = 1'b0;
+        if (step == shift + 1 + shift % 2)
+          rst_n = 1'b1;
+        tick();
+        if (int'(cycle) == take + 2)
+          withdraw();
+      end
+      wait_until(int'(cycle) + 8);
+      axi_read(STATUS_ADDRESS);
+      if (last_rdata[FLAGGED_BIT] !== 1'b0)
+        fail("FLAGGED", $sformatf("a flagged score from before the core reset is reported after it (shift %0d)", shift));
+      push_flagged(1, 0);
+      wait_scored();
+      axi_read(STATUS_ADDRESS);
+      if (last_rdata[FLAGGED_BIT] !== 1'b1)
+        fail("FLAGGED", "a flagged score after the core reset is not reported");
+    end
+
+    // flagged scores streaming while the reset arrives, at every phase of the stream
+    for (int phase = 1; phase <= 2 * GROUPS; phase++) begin
+      push_flagged(4, 0);
+      repeat (2)
+        wait_accept(accepted);
+      wait_until(accepted + LATENCY + phase - GROUPS);
+      rst_n = 1'b0;
+      tick();
+      rst_n = 1'b1;
+      wait_scored();
+      wait_until(int'(cycle) + 6);
+      axi_read(STATUS_ADDRESS);
+      push_flagged(1, phase);
+      wait_scored();
+      expect_flags_reported("core reset in a stream");
+    end
+  endtask
+
+  // A register-port reset loses no flagged score: a STATUS read handshaken on its first sample A, or whose data the
+  // master has not taken by A, leaves its flags to the next STATUS read. Data taken at A itself counts as reported.
+  // The reset also sets every threshold back, so the flagging segment is configured again after each one.
+  task automatic flagged_port_reset();
+    int take;
+    flagged_setup();
+
+    // handshake on edge A
+    push_flagged(2, 0);
+    wait_scored();
+    axi_align();
+    s_axi_araddr = STATUS_ADDRESS;
+    s_axi_arvalid = 1'b1;
+    aclk_tick();
+    wait_ready(1'b0);
+    s_axi_aresetn = 1'b0;
+    aclk_tick();
+    withdraw();
+    expect_edge("STATUS read handshake on the first reset sample", mon_read_handshake, int'(cycle));
+    aclk_tick();
+    s_axi_aresetn = 1'b1;
+    axi_read(STATUS_ADDRESS);
+    if (last_rdata[FLAGGED_BIT] !== 1'b1)
+      fail("FLAGGED", "the flags of a STATUS read handshaken on edge A are lost");
+    configure(flag_segment, 1, 19'd0);
+    expect_flags_reported("read on edge A");
+
+    // data held by the master when the reset arrives, with a flagged score given in between
+    for (int late = 0; late < 2; late++) begin
+      push_flagged(1, 0);
+      wait_scored();
+      response_stall_percent = 100;
+      aclk_tick();
+      axi_align();
+      s_axi_araddr = STATUS_ADDRESS;
+      s_axi_arvalid = 1'b1;
+      axi_wait(mon_read_handshake, "STATUS read handshake");
+      withdraw();
+      if (late)
+        push_flagged(1, 0);
+      repeat (6)
+        aclk_tick();
+      s_axi_aresetn = 1'b0;
+      aclk_tick();
+      s_axi_aresetn = 1'b1;
+      response_stall_percent = 0;
+      wait_scored();
+      axi_read(STATUS_ADDRESS);
+      if (last_rdata[FLAGGED_BIT] !== 1'b1)
+        fail("FLAGGED", "the flags of a STATUS read dropped by the register-port reset are lost");
+      configure(flag_segment, 1, 19'd0);
+      expect_flags_reported("read dropped by the reset");
+    end
+
+    // data taken on edge A itself
+    push_flagged(1, 0);
+    wait_scored();
+    response_stall_percent = 100;
+    aclk_tick();
+    axi_align();
+    s_axi_araddr = STATUS_ADDRESS;
+    s_axi_arvalid = 1'b1;
+    axi_wait(mon_read_handshake, "STATUS read handshake");
+    withdraw();
+    aclk_tick();
+    tick();
+    response_stall_percent = 0;
+    aclk_tick();
+    s_axi_aresetn = 1'b0;
+    aclk_tick();
+    take = int'(cycle);
+    s_axi_aresetn = 1'b1;
+    expect_edge("STATUS data taken on the first reset sample", mon_read_taken, take);
+    if (mon_rdata[FLAGGED_BIT] !== 1'b1)
+      fail("FLAGGED", "the STATUS read taken on edge A does not report its flagged score");
+    expect_flags_reported("data taken on edge A");
   endtask
 
   // TEST: REGISTER-PORT RESET
@@ -2134,6 +2445,7 @@ module knn_scorer_tb;
     wait_scored();
     for (int segment = 0; segment < segment_count; segment++)
       axi_read(segment_address(segment));
+    flagged_port_reset();
   endtask
 
   // TEST: CASES FROM THE REFERENCE MODEL
diff --git a/tb/knn_tb_pkg.sv b/tb/knn_tb_pkg.sv
index 2086b4b..5ebfe56 100644
--- a/tb/knn_tb_pkg.sv
+++ b/tb/knn_tb_pkg.sv
@@ -10,7 +10,8 @@ package knn_tb_pkg;
   localparam int SEGMENTS = 32;
   localparam int REFERENCES = 64;
   localparam int WINDOW_LIMIT = 24;                  // clk edges from H to a window response
-  localparam bit [31:0] ID_VALUE = 32'h4B4E_0802;
+  localparam bit [31:0] ID_VALUE = 32'h4B4E_0803;
+  localparam int FLAGGED_BIT = 17;                   // STATUS.FLAGGED
   localparam bit [18:0] THRESHOLD_RESET = 19'h7FFFF;
   localparam bit [1:0] OKAY = 2'd0;
   localparam bit [1:0] SLVERR = 2'd2;
