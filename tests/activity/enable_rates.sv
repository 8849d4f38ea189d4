// Load enable rates of the wide registers over the measurement window, and a hash of the ports

module enable_rates;
  localparam int CONTEXTS = `RAB_CONTEXT_COUNT;

  longint cycles;
  longint drain_entry;
  longint bank_write;
  longint gather_read;
  longint bypass_push;
  longint context_head;
  longint context_drain;
  longint context_end;
  longint context_end_raise;
  longint context_start;
  longint pdu_state;
  longint early_valid;
  longint beat_valid;
  longint mark_valid;
  longint pick_valid;
  longint address_valid;
  longint response_push;
  longint head_entry;
  longint ingress_head;
  longint ingress_skid;
  longint drain_port;
  longint drain_skid;
  longint write_accept;
  longint write_stage1;
  longint write_stage2;

  // Port values of every cycle folded into one word, so that two versions of
  // the RTL can be compared cycle for cycle on the same run
  longint unsigned port_hash = 64'hcbf29ce484222325;

  always @(posedge granadilla_rab_tb.dut.clk_core) begin
    port_hash = (port_hash ^ {63'd0, granadilla_rab_tb.ingress_tready}) * 64'd1099511628211;
    port_hash = (port_hash ^ {63'd0, granadilla_rab_tb.drain_tvalid}) * 64'd1099511628211;
    for (int word = 0; word < 4; word++) begin
      port_hash = (port_hash ^ granadilla_rab_tb.drain_tdata[64*word +: 64]) * 64'd1099511628211;
    end
    port_hash = (port_hash ^ {31'd0, granadilla_rab_tb.drain_tkeep, granadilla_rab_tb.drain_tlast}) * 64'd1099511628211;
    port_hash = (port_hash ^ {17'd0, granadilla_rab_tb.drain_tuser}) * 64'd1099511628211;
    port_hash = (port_hash ^ {63'd0, granadilla_rab_tb.pm_sleep_ack}) * 64'd1099511628211;
  end

  // enables, counted in the cycle before the edge that they act on
  always @(posedge granadilla_rab_tb.dut.clk_core) begin
    if (granadilla_rab_tb.measuring) begin
      cycles++;
      drain_entry += longint'(granadilla_rab_tb.dut.u_switched.u_drain_buffer.in_valid);
      bank_write += longint'($countones(granadilla_rab_tb.dut.u_switched.u_bank_array.bank_write));
      gather_read += longint'($countones(granadilla_rab_tb.dut.u_switched.u_drain_gather.low_select
                                         | granadilla_rab_tb.dut.u_switched.u_drain_gather.high_select));
      bypass_push += longint'(granadilla_rab_tb.dut.u_bypass.push);
      context_head += longint'(granadilla_rab_tb.dut.u_switched.u_context_table.scan_valid);
      context_drain += longint'(granadilla_rab_tb.dut.u_switched.u_context_table.drain_update_valid);
      context_end += longint'(granadilla_rab_tb.dut.u_switched.u_context_table.end_stage_valid);
      context_end_raise += longint'(granadilla_rab_tb.dut.u_switched.u_context_table.end_raise);
      context_start += longint'(granadilla_rab_tb.dut.u_switched.u_context_table.start_finish);
      pdu_state += longint'(granadilla_rab_tb.dut.u_switched.u_pdu_tracker.write_valid
                            || granadilla_rab_tb.dut.u_switched.u_pdu_tracker.start_valid);
      early_valid += longint'(granadilla_rab_tb.dut.u_switched.u_drain_gather.early_valid);
      beat_valid += longint'(granadilla_rab_tb.dut.u_switched.u_drain_gather.beat_valid);
      mark_valid += longint'(granadilla_rab_tb.dut.u_switched.u_pdu_tracker.mark_valid);
      pick_valid += longint'(granadilla_rab_tb.dut.u_switched.u_drain_sched.pick_valid);
      address_valid += longint'(granadilla_rab_tb.dut.u_switched.u_drain_sched.address_valid);
      response_push += longint'(granadilla_rab_tb.dut.u_config.response_push);
      head_entry += longint'(granadilla_rab_tb.dut.u_switched.u_drain_buffer.pop
                             || (granadilla_rab_tb.dut.u_switched.u_drain_buffer.empty
                                 && granadilla_rab_tb.dut.u_switched.u_drain_buffer.push));
      ingress_head += longint'(granadilla_rab_tb.dut.u_ingress.head_free);
      ingress_skid += longint'(granadilla_rab_tb.dut.u_ingress.capture);
      drain_port += longint'(granadilla_rab_tb.dut.u_drain.port_load);
      drain_skid += longint'(granadilla_rab_tb.dut.u_drain.accept);
      write_accept += longint'(granadilla_rab_tb.dut.u_switched.u_write_path.seg_accept);
      write_stage1 += longint'(granadilla_rab_tb.dut.u_switched.u_write_path.s1_advance);
      write_stage2 += longint'(granadilla_rab_tb.dut.u_switched.u_write_path.s2_advance);
    end
  end

  // Each rate is the share of cycles in which one register of the family loads.
  function automatic void report(string name, longint count, int registers);
    $display("RATE %-34s %8.4f", name, real'(count) / real'(cycles) / real'(registers));
  endfunction

  final begin
    $display("PORTS hash %016x", port_hash);
    $display("RATE cycles %0d", cycles);
    report("u_drain_buffer.entry", drain_entry, 9);
    report("u_drain_buffer.head_entry", head_entry, 1);
    report("u_bank_array.write_data", bank_write, 16);
    report("u_drain_gather.read_data", gather_read, 16);
    report("u_drain_gather.group, descriptor", early_valid, 1);
    report("u_drain_gather.beat", beat_valid, 1);
    report("u_drain_sched.address, drain_word", pick_valid, 1);
    report("u_drain_sched.gather", address_valid, 1);
    report("u_bypass.entries", bypass_push, 4);
    report("u_context_table.head", context_head, CONTEXTS);
    report("u_context_table.drain", context_drain, CONTEXTS);
    report("u_context_table.end_pointer", context_end, CONTEXTS);
    report("u_context_table.end_pointer raise", context_end_raise, CONTEXTS);
    report("u_context_table.ring_log2, digest", context_start, CONTEXTS);
    report("u_pdu_tracker.state", pdu_state, CONTEXTS);
    report("u_pdu_tracker.lookup", early_valid, 1);
    report("u_pdu_tracker.mark, out", beat_valid, 1);
    report("u_pdu_tracker.write", mark_valid, 1);
    report("u_config.responses", response_push, 2);
    report("u_ingress.head", ingress_head, 1);
    report("u_ingress.skid", ingress_skid, 1);
    report("u_drain.port", drain_port, 1);
    report("u_drain.skid", drain_skid, 1);
    report("u_write_path seg_accept", write_accept, 1);
    report("u_write_path s1_advance", write_stage1, 1);
    report("u_write_path s2_advance", write_stage2, 1);
  end
endmodule

bind granadilla_rab_tb enable_rates u_enable_rates ();
