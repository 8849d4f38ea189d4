diff -ruN a/tb/granadilla_rab_tb.sv b/tb/granadilla_rab_tb.sv
--- a/tb/granadilla_rab_tb.sv
+++ b/tb/granadilla_rab_tb.sv
@@ -286,6 +286,13 @@
       req_high_seen = 1;
     if (pm_sleep_req === 1'b0)
       req_low_seen = 1;
+    if (model != null)
+      model.request_moved(pm_sleep_req === 1'b1);
+  end
+
+  always @(rst_pm_n) begin
+    if (model != null)
+      model.pm_reset_moved(rst_pm_n === 1'b1);
   end
 
   always @(pm_sleep_ack) begin
@@ -679,7 +686,7 @@
       read_register('h8);
       wait_responses();
       polls++;
-    end while (!(model.last_read.exists('h8) && model.last_read['h8] == 0) && polls < limit);
+    end while (!(model.last_read.exists('h8) && model.last_read['h8][1:0] == 0) && polls < limit);
     if (polls >= limit)
       model.fail("POWER never read 0");
     model.rail = RAIL_ON;
@@ -758,14 +765,175 @@
   // unless a request holds it off
   task automatic after_core_reset();
     wait_responses();
-    if (model.last_read.exists('h0) && model.last_read['h0] != 'h52414201)
+    if (model.last_read.exists('h0) && model.last_read['h0] != 'h52414202)
       model.fail("ID read after reset");
     if (pm_sleep_req === 1'b0)
       wait_power_on();
   endtask
 
+  // RESTORED at the ports
+  // A restore is seen at the ports in two ways. A wake ends with the fall of
+  // pm_sleep_ack, and its restore lies between the request's fall and that
+  // fall. The first power-up after rst_core_n changes no acknowledge when
+  // the acknowledge is low, and shows as the first POWER read after the
+  // release that reads state 0. Every restore must be reported by a later
+  // status-0 POWER response before the next rst_core_n, and every report
+  // needs a restore since the last one. A restore that may lie either side of
+  // a read's decode is placed by that read's answer.
+  typedef struct {
+    longint low;
+    longint high;
+    bit open;
+    bit after_reset;
+    bit taken;
+  } restore_window_t;
+
+  restore_window_t restore_windows[$];
+  longint monitor_entry[$];
+  bit monitor_power_read[$];
+  longint monitor_cycle;
+  bit monitor_in_reset;
+  bit monitor_inside;
+  int monitor_restores;
+  int monitor_reports;
+
+  // A wake may restore the rail from the request's fall on
+  always @(negedge pm_sleep_req)
+    restore_windows.push_back('{monitor_cycle, 0, 1'b1, 1'b0, 1'b0});
+
+  // An acknowledge fall is taken when it happens, because a clk_pm reset may
+  // follow within the same clk_core cycle
+  always @(negedge pm_sleep_ack) begin
+    if (checks_on && rst_core_n === 1'b1 && rst_pm_n === 1'b1) begin
+      model.acknowledge_fell();
+      monitor_wake();
+    end
+  end
+
+  always @(posedge clk_core) begin
+    monitor_cycle++;
+    if (!rst_core_n) begin
+      restore_windows.delete();
+      monitor_entry.delete();
+      monitor_power_read.delete();
+      monitor_in_reset = 1;
+      monitor_inside = 0;
+    end else begin
+      // Power-up after the release, not yet placed
+      if (monitor_in_reset) begin
+        monitor_in_reset = 0;
+        restore_windows.push_back('{monitor_cycle, 0, 1'b1, 1'b1, 1'b0});
+      end
+
+      // Configuration packets in order
+      if (ingress_tvalid === 1'b1 && ingress_tready === 1'b1) begin
+        if (!monitor_inside && ingress_tuser[39] === 1'b1) begin
+          monitor_entry.push_back(monitor_cycle);
+          monitor_power_read.push_back(ingress_tdata[7:0] === 8'd4 && ingress_tdata[79:64] === 16'h0008);
+        end
+        monitor_inside = ingress_tlast !== 1'b1;
+      end
+
+      // Their responses
+      if (drain_tvalid === 1'b1 && drain_tready === 1'b1 && drain_tuser[40:39] === 2'd2 && monitor_entry.size() != 0) begin
+        longint entry;
+        bit power_read;
+        entry = monitor_entry.pop_front();
+        power_read = monitor_power_read.pop_front();
+        if (checks_on && power_read && drain_tdata[15:8] === 8'd0)
+          monitor_power_answer(entry, drain_tdata[63:32]);
+      end
+    end
+  end
+
+  // The restore of every open window lies before this fall. Those that no
+  // report has taken make one window, since one report covers them all.
+  function automatic void monitor_wake();
+    longint low;
+    bit untaken;
+    monitor_restores++;
+    low = monitor_cycle;
+    untaken = 0;
+    for (int i = restore_windows.size() - 1; i >= 0; i--)
+      if (restore_windows[i].open) begin
+        if (!restore_windows[i].taken) begin
+          untaken = 1;
+          if (restore_windows[i].low < low)
+            low = restore_windows[i].low;
+        end
+        restore_windows.delete(i);
+      end
+    if (untaken)
+      restore_windows.push_back('{low, monitor_cycle, 1'b0, 1'b0, 1'b0});
+  endfunction
+
+  function automatic void monitor_power_answer(longint entry, logic [31:0] data);
+    bit found;
+
+    // State 0 places the power-up after the release before this decode
+    if (data[1:0] === 2'd0)
+      foreach (restore_windows[i])
+        if (restore_windows[i].open && restore_windows[i].after_reset) begin
+          restore_windows[i].open = 0;
+          restore_windows[i].high = entry;
+          monitor_restores++;
+        end
+
+    if (data[2] === 1'b1) begin
+      monitor_reports++;
+      found = 0;
+      foreach (restore_windows[i])
+        if (!restore_windows[i].taken && restore_windows[i].low < monitor_cycle) begin
+          restore_windows[i].taken = 1;
+          found = 1;
+        end
+      if (!found)
+        model.fail($sformatf("port monitor: POWER read entered in cycle %0d reports RESTORED with no restore since the last report", entry));
+    end else begin
+      foreach (restore_windows[i])
+        if (!restore_windows[i].taken) begin
+          if (!restore_windows[i].open && restore_windows[i].high <= entry) begin
+            model.fail($sformatf("port monitor: restore between cycles %0d and %0d not reported by the POWER read entered in cycle %0d",
+                                 restore_windows[i].low, restore_windows[i].high, entry));
+            restore_windows[i].taken = 1;
+          end else if (restore_windows[i].low <= entry)
+            restore_windows[i].low = entry + 1;
+        end
+    end
+
+    // Reported windows are done, but open ones wait for their wake's end
+    for (int i = restore_windows.size() - 1; i >= 0; i--)
+      if (restore_windows[i].taken && !restore_windows[i].open)
+        restore_windows.delete(i);
+  endfunction
+
   `include "granadilla_rab_tests.svh"
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload(1);
+      "random": test_workload(0);
+      "latency": test_latency();
+      "power": test_power();
+      "reset_core": test_reset_core();
+      "reset_pm": test_reset_pm();
+      "reset_both": test_reset_both();
+      "config": test_config();
+      "limits": test_limits();
+      "directed": test_directed();
+      "stream": test_stream();
+      "id": test_id();
+      "restored": test_restored();
+      "late_answer": test_late_answer();
+      "malformed_power": test_malformed_power();
+      "off_reads": test_off_reads();
+      "same_cycle": test_same_cycle();
+      "head_positions": test_head_positions();
+      "end_restart": test_end_restart();
+      default: model.fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Watchdog
   initial begin
     longint limit;
@@ -821,6 +989,11 @@
     overrun_percent = 0;
     ingress_beats = 0;
     last_transfer_cycle = 0;
+    monitor_cycle = 0;
+    monitor_in_reset = 1;
+    monitor_inside = 0;
+    monitor_restores = 0;
+    monitor_reports = 0;
     for (int c = 0; c < CONTEXT_COUNT; c++)
       generator_reset(c);
 
@@ -842,20 +1015,26 @@
     prev_ack = pm_sleep_ack;
     wait_power_on();
 
-    case (test_name)
-      "workload": test_workload(1);
-      "random": test_workload(0);
-      "latency": test_latency();
-      "power": test_power();
-      "reset_core": test_reset_core();
-      "reset_pm": test_reset_pm();
-      "reset_both": test_reset_both();
-      "config": test_config();
-      "limits": test_limits();
-      "directed": test_directed();
-      "stream": test_stream();
-      default: model.fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests, separated by commas
+    begin
+      string run_name;
+      string names[$];
+      int from;
+      run_name = test_name;
+      from = 0;
+      for (int i = 0; i <= run_name.len(); i++)
+        if (i == run_name.len() || run_name[i] == ",") begin
+          names.push_back(run_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[i]) begin
+        test_name = names[i];
+        model.test_name = test_name;
+        run_test(test_name);
+      end
+      test_name = run_name;
+      model.test_name = test_name;
+    end
 
     settle();
     read_counters();
@@ -864,6 +1043,8 @@
     $display("bench: %0d ingress beats, %0d reassembled bytes, %0d bypassed beats, %0d responses, %0d cycles, longest wait for a turn %0d drain beats",
              ingress_beats, model.reassembled_bytes, model.bypassed_beats, model.response_beats, cycle, model.longest_wait);
     $display("bench: %0d drain port turns taken while another source waited", model.contested_turns);
+    $display("bench: RESTORED judged in %0d POWER reads and left free in %0d; the port monitor saw %0d restores and %0d reports",
+             model.restored_checked, model.restored_free, monitor_restores, monitor_reports);
     if (model.errors != 0) begin
       $display("bench: %0d errors", model.errors);
       $display("BENCH FAIL");
diff -ruN a/tb/granadilla_rab_tests.svh b/tb/granadilla_rab_tests.svh
--- a/tb/granadilla_rab_tests.svh
+++ b/tb/granadilla_rab_tests.svh
@@ -1021,3 +1021,377 @@
   task automatic test_reset_both();
     reset_test(2);
   endtask
+
+  // Revision 2 registers, ID and the RESTORED bit of POWER
+
+  // POWER read on its own, answered before the task returns
+  task automatic read_power(output int unsigned value);
+    int answered;
+    answered = model.power_log.size();
+    read_register('h8);
+    wait_responses();
+    if (model.power_log.size() != answered + 1) begin
+      model.fail("POWER read not answered");
+      value = 32'hFFFF_FFFF;
+    end else
+      value = model.power_log[$];
+  endtask
+
+  // The test's own view of one POWER answer, beside the model's
+  function automatic void expect_power(int unsigned value, int state, int restored, string what);
+    if (value[1:0] != 2'(state) || value[2] != 1'(restored))
+      model.fail($sformatf("%s: POWER %08h, expected state %0d and RESTORED %0d", what, value, state, restored));
+  endfunction
+
+  // Asleep, with no request edge within the handshake's lag
+  task automatic sleep_quietly();
+    sleep();
+    model.power_expected = 2;
+    repeat (2 * HANDSHAKE_LAG) @(posedge clk_core);
+  endtask
+
+  // Wake up to the acknowledge's fall, with no POWER read on the way
+  task automatic wake_unread();
+    request_wake();
+    wait_ack(0);
+  endtask
+
+  task automatic test_id();
+    drain_mode = 1;
+    read_register('h0);
+    wait_responses();
+    if (model.last_read['h0] != 32'h5241_4202)
+      model.fail($sformatf("ID %08h while on", model.last_read['h0]));
+    sleep();
+    model.power_expected = 2;
+    read_register('h0);
+    wait_responses();
+    if (model.last_read['h0] != 32'h5241_4202)
+      model.fail($sformatf("ID %08h while off", model.last_read['h0]));
+    wake();
+  endtask
+
+  task automatic test_restored();
+    int unsigned value;
+    int unsigned first;
+    int reports;
+    drain_mode = 1;
+
+    // First power-up after rst_core_n, reported by the first read that finds the rail on
+    model.power_log.delete();
+    apply_reset(0);
+    after_core_reset();
+    reports = 0;
+    foreach (model.power_log[i])
+      reports += model.power_log[i][2];
+    if (model.power_log.size() == 0 || model.power_log[$][2:0] != 3'b100 || reports != 1)
+      model.fail($sformatf("POWER polls after a core reset read %p, expected one RESTORED, in the first read of state 0", model.power_log));
+    read_power(value);
+    expect_power(value, 0, 0, "second read after the power-up");
+
+    // A sleep and wake
+    sleep_quietly();
+    read_power(value);
+    expect_power(value, 2, 0, "read while off");
+    wake_unread();
+    read_power(value);
+    expect_power(value, 0, 1, "first read after a wake");
+    read_power(value);
+    expect_power(value, 0, 0, "second read after a wake");
+
+    // Two reads in a row, the second decoded before the first is answered.
+    // A bypassed segment at the held drain keeps both answers in the
+    // configuration unit's queue, behind the port's own registers.
+    sleep_quietly();
+    wake_unread();
+    drain_mode = 2;
+    send(bypass_packet(CONTEXT_COUNT + $urandom % (128 - CONTEXT_COUNT), 4, 0));
+    read_register('h8);
+    read_register('h8);
+    wait_ingress_idle();
+    repeat (20) @(posedge clk_core);
+    if (model.responses.size() != 2)
+      model.fail("two POWER reads not both waiting behind the held drain");
+    drain_mode = 0;
+    wait_responses();
+    first = model.power_log[$ - 1];
+    value = model.power_log[$];
+    expect_power(first, 0, 1, "first of two reads in a row");
+    expect_power(value, 0, 0, "second of two reads in a row");
+    drain_mode = 1;
+  endtask
+
+  // A read decoded while the rail is off waits behind a long bypassed
+  // segment at a held drain while the rail comes back. Its answer is let out
+  // before the next read is sent, and that read must still report the restore.
+  task automatic test_late_answer();
+    int unsigned value;
+    int answered;
+    drain_mode = 1;
+    sleep_quietly();
+    read_power(value);
+    expect_power(value, 2, 0, "read while off");
+
+    drain_mode = 2;
+    send(bypass_packet(CONTEXT_COUNT + $urandom % (128 - CONTEXT_COUNT), 6, 0));
+    answered = model.power_log.size();
+    read_register('h8);
+    wait_ingress_idle();
+    repeat (20) @(posedge clk_core);
+    if (model.responses.size() != 1)
+      model.fail("POWER read not waiting behind the bypassed segment");
+    wake_unread();
+    if (model.responses.size() != 1)
+      model.fail("waiting POWER answer left before the wake ended");
+    drain_mode = 0;
+    wait_responses();
+    settle();
+    if (model.power_log.size() != answered + 1)
+      model.fail("waiting POWER read not answered");
+    else
+      expect_power(model.power_log[$], 2, 0, "read decoded while off, answered after the wake");
+    read_power(value);
+    expect_power(value, 0, 1, "first read after the late answer");
+    drain_mode = 1;
+  endtask
+
+  // A malformed POWER read (status 6) neither returns nor clears RESTORED
+  task automatic test_malformed_power();
+    int unsigned value;
+    rab_packet p;
+    drain_mode = 1;
+    sleep_quietly();
+    wake_unread();
+    p = config_packet(OP_READ, 0, 0, 'h8, 0, 0);
+    p.beats[0].keep = 32'hFFFF_7FFF;
+    send(p);
+    p = config_packet(OP_READ, 0, 0, 'h8, 0, 0);
+    p.beats[0].keep = 32'h0000_FFFF;
+    p.beats[0].last = 0;
+    p.beats.push_back(p.beats[0]);
+    p.beats[1].last = 1;
+    send(p);
+    wait_responses();
+    read_power(value);
+    expect_power(value, 0, 1, "read after two malformed reads");
+    read_power(value);
+    expect_power(value, 0, 0, "second read after two malformed reads");
+  endtask
+
+  // Reads back to back while off, through the power-up and after it
+  task automatic test_off_reads();
+    int unsigned value;
+    int states[4];
+    int reports;
+    int first_on;
+    drain_mode = 0;
+    ingress_gap_percent = 0;
+    sleep_quietly();
+    read_power(value);
+    model.power_log.delete();
+    for (int i = 0; i < 3; i++)
+      read_register('h8);
+    wait_responses();
+    request_wake();
+    for (int i = 0; i < 60; i++)
+      read_register('h8);
+    wait_ack(0);
+    wait_responses();
+    read_power(value);
+    foreach (states[i])
+      states[i] = 0;
+    reports = 0;
+    first_on = -1;
+    foreach (model.power_log[i]) begin
+      states[model.power_log[i][1:0]]++;
+      reports += model.power_log[i][2];
+      if (first_on < 0 && model.power_log[i][1:0] == 0)
+        first_on = i;
+    end
+    $display("bench: %0d POWER reads while off, %0d coming up and %0d on", states[2], states[3], states[0]);
+    if (states[2] < 3 || states[3] < 2 || first_on < 0)
+      model.fail($sformatf("POWER reads missed a phase: %0d off, %0d coming up, %0d on", states[2], states[3], states[0]));
+    else if (reports != 1 || model.power_log[first_on][2] != 1)
+      model.fail($sformatf("%0d RESTORED reports, expected one in the first read of state 0 (read %0d)", reports, first_on));
+    ingress_gap_percent = 10;
+    drain_mode = 1;
+  endtask
+
+  // A wake whose request falls just after a clk_core edge that follows a
+  // clk_pm edge by 0.1 to 0.6 ns. The clk_pm synchronizer samples the fall
+  // at the next clk_pm edge, and the clocks drift by only 4 ps a clk_pm
+  // cycle, so the restore comes a fixed number of clk_core edges after the
+  // anchor edge, which the task returns.
+  task automatic wake_at_phase(output longint anchor);
+    realtime pm_edge;
+    forever begin
+      @(posedge clk_pm);
+      pm_edge = $realtime;
+      @(posedge clk_core);
+      if ($realtime - pm_edge >= 0.1 && $realtime - pm_edge <= 0.6)
+        break;
+    end
+    #0.05;
+    anchor = cycle;
+    pm_sleep_req = 0;
+    model.power_expected = -1;
+  endtask
+
+  // A POWER read whose beat is transferred at the given clk_core edge
+  task automatic read_power_at(longint transfer, output rab_packet p);
+    p = config_packet(OP_READ, 0, $urandom, 'h8, 0, 0);
+    while (cycle < transfer - 2)
+      @(negedge clk_core);
+    send(p);
+    wait_responses();
+    if (p.sent_cycle.size() == 0 || p.sent_cycle[0] != transfer)
+      model.fail($sformatf("POWER read meant for edge %0d transferred at %0p", transfer, p.sent_cycle));
+  endtask
+
+  // Restore in the read's decode cycle. A coarse pass of reads back to back
+  // finds the last edge that reads state 3, then a read is swept one edge at
+  // a time across it, each after its own wake from the same phase. A point
+  // hits the decode cycle when it reads state 3 and the point one edge later
+  // reads state 0.
+  task automatic test_same_cycle();
+    int unsigned value;
+    longint anchor;
+    int last_coming_up;
+    rab_packet coarse[$];
+    int offsets[$];
+    int unsigned answers[$];
+    int unsigned followers[$];
+    int hits;
+    drain_mode = 0;
+    ingress_gap_percent = 0;
+
+    // Coarse pass
+    sleep_quietly();
+    read_power(value);
+    model.power_log.delete();
+    wake_at_phase(anchor);
+    for (int i = 0; i < 40; i++) begin
+      coarse.push_back(config_packet(OP_READ, 0, $urandom, 'h8, 0, 0));
+      send(coarse[$]);
+    end
+    wait_ack(0);
+    wait_responses();
+    last_coming_up = -1;
+    foreach (model.power_log[i])
+      if (model.power_log[i][1:0] == 3 && i < coarse.size())
+        last_coming_up = int'(coarse[i].sent_cycle[0] - anchor);
+    if (last_coming_up < 0) begin
+      model.fail("coarse pass read no state 3");
+      return;
+    end
+
+    // Sweep over the coarse reads' spacing after the last that read state 3
+    for (int offset = last_coming_up - 2; offset <= last_coming_up + 6; offset++) begin
+      rab_packet p;
+      sleep_quietly();
+      read_power(value);
+      wake_at_phase(anchor);
+      read_power_at(anchor + offset, p);
+      offsets.push_back(offset);
+      answers.push_back(model.power_log[$]);
+      wait_ack(0);
+      read_power(value);
+      followers.push_back(value);
+    end
+
+    hits = 0;
+    foreach (answers[i]) begin
+      $display("bench: same-cycle sweep, read at anchor + %0d: POWER %08h, next read %08h", offsets[i], answers[i], followers[i]);
+      if (i + 1 < answers.size() && answers[i][1:0] == 3 && answers[i + 1][1:0] == 0) begin
+        hits++;
+        expect_power(answers[i], 3, 0, "read decoded in the restore cycle");
+        expect_power(followers[i], 0, 1, "read after the one decoded in the restore cycle");
+      end
+    end
+    $display("bench: same-cycle sweep, %0d of %0d points hit the restore cycle", hits, answers.size());
+    if (hits == 0)
+      model.fail("same-cycle sweep never hit the restore cycle");
+    ingress_gap_percent = 10;
+    drain_mode = 1;
+  endtask
+
+  // Single in-order bytes at every position of a valid row, and on into the
+  // next, each on its own. A byte at the head of a drained context makes the
+  // head mask's first zero its next position, so every branch of that
+  // find-first-zero decides one head, and the byte must leave within the
+  // uncontended bound.
+  task automatic test_head_positions();
+    int c;
+    rab_stream s;
+    drain_mode = 0;
+    ingress_gap_percent = 0;
+    c = CONTEXT_COUNT / 2;
+    start_context(c, WINDOW_LOG2, 0, $urandom & ~32'd63, 0);
+    wait_responses();
+    settle();
+    s = model.current[c];
+    for (int i = 0; i < 66; i++) begin
+      rab_packet p;
+      p = stream_packet(c, s.certain, 1);
+      p.track = 1;
+      p.track_context = c;
+      p.track_seq = s.start + s.certain;
+      p.allowance = 0;
+      send(p);
+      settle();
+      if (latency_probes.size() != 0)
+        model.fail($sformatf("byte at row position %0d never drained", i % 64));
+      latency_probes.delete();
+    end
+    expect_drained(c, 66);
+    ingress_gap_percent = 10;
+  endtask
+
+  // A context restarted right behind a segment that raised its end. The end
+  // update is still in its two-cycle stage when the start packet arrives, and
+  // the restarted context must read its new start as head, drain pointer and
+  // end, and count nothing of the old bytes at the next power-down.
+  task automatic test_end_restart();
+    int c;
+    int other;
+    drain_mode = 0;
+    ingress_gap_percent = 0;
+    c = CONTEXT_COUNT / 4;
+    other = c + 1;
+    start_context(other, WINDOW_LOG2, 0, $urandom, 0);
+    wait_responses();
+    for (int gap = 0; gap <= 8; gap++) begin
+      rab_packet segment;
+      rab_packet restart;
+      rab_stream s;
+      start_context(c, WINDOW_LOG2, 0, $urandom, 0);
+      wait_responses();
+      settle();
+      segment = stream_packet(c, 64 + 8 * gap, 40);
+      restart = config_packet(OP_START, c, $urandom, 0, 8 + gap % 4, gap % 4);
+      restart.idle_cycles = '{gap};
+      send(segment);
+      send(restart);
+      send(stream_packet(other, model.current[other].certain + 32, 24));
+      wait_responses();
+      settle();
+      read_register('h1000 + 16 * c + 4);
+      read_register('h1000 + 16 * c + 8);
+      read_register('h1000 + 16 * c + 12);
+      wait_responses();
+      if (model.current[c] == null || model.last_read['h1000 + 16 * c + 12] != model.current[c].start)
+        model.fail($sformatf("restart %0d cycles behind an end update: END %08h", gap, model.last_read['h1000 + 16 * c + 12]));
+      generator_reset(c);
+      s = model.current[c];
+      send(stream_packet(c, 0, 20));
+      send(stream_packet(c, 40, 20));
+      settle();
+    end
+
+    // The quiesce walk reads every end
+    sleep();
+    model.power_expected = 2;
+    read_counters();
+    wake();
+    ingress_gap_percent = 10;
+  endtask
diff -ruN a/tb/rab_tb_pkg.sv b/tb/rab_tb_pkg.sv
--- a/tb/rab_tb_pkg.sv
+++ b/tb/rab_tb_pkg.sv
@@ -69,6 +69,24 @@
   // which is no earlier than the arbiter took that beat.
   localparam int PORT_DEPTH = 2;
 
+  // Power states as POWER reads them
+  localparam int POWER_ON = 0;
+  localparam int POWER_GOING_DOWN = 1;
+  localparam int POWER_OFF = 2;
+  localparam int POWER_COMING_UP = 3;
+
+  // Cycles that a level takes at most through the handshake's synchronizers,
+  // three clk_pm edges and a few clk_core flops. A request edge reaches the
+  // power controller, and a restore reaches pm_sleep_ack, within this time.
+  localparam int HANDSHAKE_LAG = 48;
+
+  // Cycles that the controller may wait after a release of rst_pm_n, until
+  // the clk_pm synchronizers have refilled
+  localparam int PM_REFILL = 100;
+
+  // Cycles of a power-up, the switched reset held for 16 and then the clamps
+  localparam int POWER_UP_CYCLES = 18;
+
   typedef struct packed {
     logic [255:0] data;
     logic [31:0] keep;
@@ -335,6 +353,22 @@
     bit accepted_read_valid;
     int unsigned last_read[int];
 
+    // RESTORED of POWER, from the previous POWER read and the request, clk_pm
+    // reset and acknowledge edges around it
+    int power_state_before;
+    longint power_entry_before;
+    longint power_answer_before;
+    longint core_reset_cycle;
+    longint request_edge[$];
+    bit request_level[$];
+    longint pm_reset_edge[$];
+    bit pm_reset_level[$];
+    longint wake_low[$];
+    longint wake_fall[$];
+    int restored_checked;
+    int restored_free;
+    int unsigned power_log[$];
+
     // Drain port sharing
     int open_source;
     int last_source;
@@ -358,6 +392,10 @@
       bypassed_beats = 0;
       response_beats = 0;
       contested_turns = 0;
+      restored_checked = 0;
+      restored_free = 0;
+      pm_reset_edge.push_back(0);
+      pm_reset_level.push_back(0);
       reset_core();
     endfunction
 
@@ -392,6 +430,10 @@
       open_source = SOURCE_NONE;
       last_source = SOURCE_NONE;
       transfer_cycle.delete();
+      power_state_before = POWER_OFF;
+      power_entry_before = cycle;
+      power_answer_before = cycle;
+      core_reset_cycle = cycle;
       for (int x = 0; x < 3; x++) begin
         last_end[x] = cycle;
         for (int y = 0; y < 3; y++)
@@ -677,13 +719,16 @@
       end
       r.status_allowed[0] = 1;
       case (address)
-        'h0000: r.data_low = 'h52414201;
+        'h0000: r.data_low = 'h52414202;
         'h0004: r.data_low = CONTEXT_COUNT | (WINDOW_LOG2 << 8);
+        // RESTORED is judged once the response shows the state
         'h0008: begin
           if (power_expected < 0)
-            r.data_mask = 0;
-          else
+            r.data_mask = 32'hFFFF_FFF8;
+          else begin
             r.data_low = power_expected;
+            r.data_mask = 32'hFFFF_FFFB;
+          end
         end
         'h000C: r.data_low = scratch;
         'h0100, 'h0104, 'h0108, 'h010C, 'h0110, 'h0114, 'h0118, 'h011C: begin
@@ -727,6 +772,98 @@
       stable = 0;
     endfunction
 
+    // RESTORED of POWER
+
+    function void request_moved(bit level);
+      if (level == ((request_level.size() == 0) ? 1'b0 : request_level[$]))
+        return;
+      request_edge.push_back(cycle);
+      request_level.push_back(level);
+    endfunction
+
+    function void pm_reset_moved(bit level);
+      if (level == pm_reset_level[$])
+        return;
+      pm_reset_edge.push_back(cycle);
+      pm_reset_level.push_back(level);
+    endfunction
+
+    // A wake ended, and its restore came after the request's fall and within
+    // the handshake's lag before this fall. A request edge after the restore may
+    // come before the fall, so we take the last fall that lies a whole lag back.
+    function void acknowledge_fell();
+      longint low;
+      low = core_reset_cycle;
+      foreach (request_edge[i])
+        if (!request_level[i] && request_edge[i] <= cycle - HANDSHAKE_LAG && request_edge[i] > low)
+          low = request_edge[i];
+      wake_low.push_back(low);
+      wake_fall.push_back(cycle);
+    endfunction
+
+    // RESTORED of a POWER read entered in cycle entry, whose response shows
+    // the given state. It is 1 when a restore surely lies between the previous
+    // POWER read's decode and this one, 0 when none can, and -1 when the bench
+    // cannot place one that may.
+    function int restored_expected(int state, longint entry);
+      longint window;
+      bit rose;
+      bit fell;
+
+      // The state went round through coming up to on
+      if (state < power_state_before)
+        return 1;
+
+      // A wake ended wholly between the two reads
+      foreach (wake_fall[i])
+        if (wake_low[i] >= power_answer_before && wake_fall[i] <= entry)
+          return 1;
+
+      // Going round once more needs the request to move after the previous
+      // decode, less the lag. From on, it must fall. From going down or off,
+      // it must rise. From coming up, it must rise and then fall, and the
+      // rise may lie up to a power-up before that decode. A clk_pm reset
+      // holds the controller's view of the request until it has refilled, so
+      // one near the window opens it back to a lag before that reset.
+      window = power_entry_before + 1 - HANDSHAKE_LAG;
+      if (power_state_before == POWER_COMING_UP)
+        window -= POWER_UP_CYCLES;
+      for (int i = pm_reset_level.size() - 1; i >= 0; i--)
+        if (!pm_reset_level[i] && pm_reset_edge[i] < window) begin
+          if (i + 1 >= pm_reset_level.size() || pm_reset_edge[i + 1] + PM_REFILL >= window)
+            window = pm_reset_edge[i] - HANDSHAKE_LAG;
+        end
+      rose = 0;
+      fell = 0;
+      foreach (request_edge[i])
+        if (request_edge[i] >= window) begin
+          if (request_level[i])
+            rose = 1;
+          else if (rose || power_state_before != POWER_COMING_UP)
+            fell = 1;
+        end
+      if (power_state_before == POWER_ON || power_state_before == POWER_COMING_UP)
+        return fell ? -1 : 0;
+      return rose ? -1 : 0;
+    endfunction
+
+    function void judge_restored(int unsigned read_data, longint entry);
+      int expected;
+      power_log.push_back(read_data);
+      expected = restored_expected(int'(read_data[1:0]), entry);
+      if (expected < 0)
+        restored_free++;
+      else begin
+        restored_checked++;
+        if (int'(read_data[2]) != expected)
+          fail($sformatf("POWER read entered in cycle %0d reads state %0d after state %0d: RESTORED %0d, expected %0d",
+                         entry, read_data[1:0], power_state_before, read_data[2], expected));
+      end
+      power_state_before = int'(read_data[1:0]);
+      power_entry_before = entry;
+      power_answer_before = cycle;
+    endfunction
+
     // Drain
 
     function void drain_beat(logic [255:0] data, logic [31:0] keep, logic last, logic [46:0] user);
@@ -1026,6 +1163,8 @@
         span = 32'(r.data_high - r.data_low);
         if (32'((read_data & r.data_mask) - low) > span)
           fail($sformatf("read of %0h gave %08h, expected %08h to %08h (mask %08h)", r.read_address, read_data, 32'(r.data_low), 32'(r.data_high), r.data_mask));
+        if (r.read_address == 'h0008)
+          judge_restored(read_data, r.sent_cycle);
         if (r.read_address == 'h0108 && r.data_mask != 0) begin
           accepted_read = read_data;
           accepted_read_valid = 1;
