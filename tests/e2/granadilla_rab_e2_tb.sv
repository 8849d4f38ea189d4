// Gate-level power cycle: switched nets unknown while asleep, bypass traffic, reassembly after power-up
`timescale 1ns/1ps

module tb;

  localparam int CONTEXT = 3;
  localparam int FOREIGN_CONTEXT = 20;
  localparam int MAX_BYPASS_BEATS = 64;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int MAX_REPORTS = 12;
  localparam logic [31:0] ID_VALUE = 32'h5241_4202;

  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;

  logic         ingress_tvalid = 1'b0;
  wire          ingress_tready;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
  logic [39:0]  ingress_tuser = '0;

  wire          drain_tvalid;
  logic         drain_tready = 1'b1;
  wire  [255:0] drain_tdata;
  wire  [31:0]  drain_tkeep;
  wire          drain_tlast;
  wire  [46:0]  drain_tuser;

  logic         pm_sleep_req = 1'b0;
  wire          pm_sleep_ack;
  wire  [19:0]  scan_out;

  granadilla_rab dut (
    .clk_core(clk_core),
    .clk_pm(clk_pm),
    .rst_core_n(rst_core_n),
    .rst_pm_n(rst_pm_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .ingress_tuser(ingress_tuser),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tkeep(drain_tkeep),
    .drain_tlast(drain_tlast),
    .drain_tuser(drain_tuser),
    .pm_sleep_req(pm_sleep_req),
    .pm_sleep_ack(pm_sleep_ack),
    .scan_enable(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // The two clocks run at an odd ratio so that the handshake crossings see every phase.
  always #5 clk_core = ~clk_core;
  always #17.3 clk_pm = ~clk_pm;

  // Generated lists
  integer word;
  `include "switched_power.vh"
  `include "ao_flops.vh"

  // Status, with errors counted by phase: 0 before sleep, 1 asleep, 2 after power-up
  integer errors = 0;
  integer phase_errors [0:2] = '{0, 0, 0};
  integer phase = 0;
  integer cycle = 0;
  logic checking = 1'b0;
  logic asleep = 1'b0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      phase_errors[phase] = phase_errors[phase] + 1;
      if (phase_errors[phase] <= MAX_REPORTS) begin
        $display("E2 FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic summary;
    begin
      $display("E2: errors %0d before sleep, %0d asleep, %0d after power-up", phase_errors[0], phase_errors[1],
               phase_errors[2]);
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      summary();
      $display("E2 FAIL: time-out at cycle %0d", cycle);
      $finish;
    end
  end

  // Payload bytes follow from the sequence number and the epoch, so any byte can be checked alone
  function automatic logic [7:0] payload(input logic [31:0] sequence_number, input integer epoch);
    payload = sequence_number[7:0] ^ sequence_number[15:8] ^ (sequence_number[23:16] * 8'd5) ^ 8'(epoch * 37 + 11);
  endfunction

  // Unknown checks
  // The handshake outputs must be known at every sampled cycle after reset. Registers without a reset (the drain
  // port's data register, and every always-on flop of that kind, which may also end a scan chain) may be unknown
  // until first written, so each of their bits is checked from the first cycle at which it is known.
  localparam int DATA_BITS = 357;
  logic [AO_FLOP_COUNT-1:0] ao_known = '0;
  logic [DATA_BITS-1:0] data_known = '0;
  wire  [DATA_BITS-1:0] data_outputs = {drain_tdata, drain_tkeep, drain_tlast, drain_tuser, scan_out};
  integer asleep_samples = 0;
  integer ao_known_cycle = -1;
  integer data_known_cycle = -1;

  function automatic string output_bit(input integer index);
    if (index < 20) begin
      output_bit = $sformatf("scan_out[%0d]", index);
    end else if (index < 67) begin
      output_bit = $sformatf("drain_tuser[%0d]", index - 20);
    end else if (index == 67) begin
      output_bit = "drain_tlast";
    end else if (index < 100) begin
      output_bit = $sformatf("drain_tkeep[%0d]", index - 68);
    end else begin
      output_bit = $sformatf("drain_tdata[%0d]", index - 100);
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if (^{ingress_tready, drain_tvalid, pm_sleep_ack} === 1'bx) begin
        fail($sformatf("handshake output unknown: ingress_tready %b drain_tvalid %b pm_sleep_ack %b", ingress_tready,
                       drain_tvalid, pm_sleep_ack));
      end
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
        if (data_outputs[bit_index] === 1'b0 || data_outputs[bit_index] === 1'b1) begin
          data_known[bit_index] = 1'b1;
        end else if (data_known[bit_index]) begin
          fail($sformatf("%s unknown after it was known", output_bit(bit_index)));
          data_known[bit_index] = 1'b0;
        end
      end
      if (asleep) begin
        asleep_samples = asleep_samples + 1;
        for (int net = 0; net < SWITCHED_PROBE_COUNT; net++) begin
          if (switched_probe[net] !== 1'bx) begin
            fail($sformatf("switched net %0d of the probe list is %b while asleep", net, switched_probe[net]));
          end
        end
      end
      for (int flop = 0; flop < AO_FLOP_COUNT; flop++) begin
        if (ao_flop_state[flop] === 1'b0 || ao_flop_state[flop] === 1'b1) begin
          ao_known[flop] = 1'b1;
        end else if (ao_known[flop]) begin
          fail($sformatf("always-on flop %0d unknown after it was known (line %0d of ao_flops.txt)", flop, flop + 1));
          ao_known[flop] = 1'b0;
        end
      end
      if (ao_known_cycle < 0 && &ao_known) begin
        ao_known_cycle = cycle;
      end
      if (data_known_cycle < 0 && &data_known) begin
        data_known_cycle = cycle;
      end
    end
  end

  // Drain sink
  // A beat is classified by its kind and checked against what the stimulus expects of that kind.
  logic [31:0] reassembled_next [0:127];
  integer      reassembled_epoch [0:127];
  integer      reassembled_bytes = 0;
  integer      bypass_sent = 0;
  integer      bypass_received = 0;
  logic [255:0] bypass_data [0:MAX_BYPASS_BEATS-1];
  logic [31:0]  bypass_keep [0:MAX_BYPASS_BEATS-1];
  logic         bypass_last [0:MAX_BYPASS_BEATS-1];
  logic [38:0]  bypass_user [0:MAX_BYPASS_BEATS-1];
  logic         response_seen = 1'b0;
  logic [63:0]  response = '0;
  logic [6:0]   response_context = '0;

  always @(posedge clk_core) begin
    if (checking && drain_tvalid === 1'b1 && drain_tready) begin
      $display("drain: cycle %0d kind %0d context %0d seq %h keep %h last %b", cycle, drain_tuser[40:39],
               drain_tuser[38:32], drain_tuser[31:0], drain_tkeep, drain_tlast);
      case (drain_tuser[40:39])
        2'd0: check_reassembled();
        2'd1: check_bypassed();
        2'd2: begin
          if (drain_tkeep !== 32'h000000FF || drain_tlast !== 1'b1) begin
            fail($sformatf("response with keep %h last %b", drain_tkeep, drain_tlast));
          end
          response <= drain_tdata[63:0];
          response_context <= drain_tuser[38:32];
          response_seen <= 1'b1;
        end
        default: fail($sformatf("drain beat of kind %b", drain_tuser[40:39]));
      endcase
    end
  end

  task automatic check_reassembled;
    logic [6:0] context_number;
    logic [31:0] sequence_number;
    begin
      context_number = drain_tuser[38:32];
      if (asleep) begin
        fail("reassembled beat while the switched rail is off");
      end
      for (int lane = 0; lane < 32; lane++) begin
        sequence_number = drain_tuser[31:0] + lane;
        if (drain_tkeep[lane] === 1'b1) begin
          if (sequence_number !== reassembled_next[context_number]) begin
            fail($sformatf("context %0d: reassembled byte %h where %h was next", context_number, sequence_number,
                           reassembled_next[context_number]));
          end else if (drain_tdata[8*lane +: 8] !== payload(sequence_number, reassembled_epoch[context_number])) begin
            fail($sformatf("context %0d: byte %h is %h, sent %h", context_number, sequence_number,
                           drain_tdata[8*lane +: 8], payload(sequence_number, reassembled_epoch[context_number])));
          end
          reassembled_next[context_number] = sequence_number + 1;
          reassembled_bytes = reassembled_bytes + 1;
        end else if (drain_tkeep[lane] !== 1'b0) begin
          fail($sformatf("reassembled keep lane %0d is %b", lane, drain_tkeep[lane]));
        end else if (drain_tdata[8*lane +: 8] !== 8'd0) begin
          fail($sformatf("reassembled null lane %0d is %h, not zero", lane, drain_tdata[8*lane +: 8]));
        end
      end
    end
  endtask

  task automatic check_bypassed;
    begin
      if (bypass_received >= bypass_sent) begin
        fail("bypassed beat that was never sent to the bypass");
      end else begin
        if (drain_tdata !== bypass_data[bypass_received] || drain_tkeep !== bypass_keep[bypass_received]
            || drain_tlast !== bypass_last[bypass_received] || drain_tuser[38:0] !== bypass_user[bypass_received]
            || drain_tuser[46:41] !== 6'd0) begin
          fail($sformatf("bypassed beat %0d differs: keep %h last %b tuser %h, sent keep %h last %b tuser %h",
                         bypass_received, drain_tkeep, drain_tlast, drain_tuser, bypass_keep[bypass_received],
                         bypass_last[bypass_received], bypass_user[bypass_received]));
        end
      end
      bypass_received = bypass_received + 1;
    end
  endtask

  // Ingress driver
  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                           input logic [39:0] user);
    begin
      @(negedge clk_core);
      ingress_tvalid = 1'b1;
      ingress_tdata = data;
      ingress_tkeep = keep;
      ingress_tlast = last;
      ingress_tuser = user;
      @(posedge clk_core);
      while (ingress_tready !== 1'b1) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
      ingress_tvalid = 1'b0;
      ingress_tdata = '0;
      ingress_tkeep = '0;
      ingress_tlast = 1'b0;
      ingress_tuser = '0;
    end
  endtask

  // Sends a data segment. A bypassed one is entered in the list of beats that the drain must show.
  task automatic send_segment(input integer context_number, input logic [31:0] first, input integer length,
                              input integer epoch, input logic expect_bypass);
    logic [255:0] data;
    logic [31:0] keep;
    integer offset;
    integer lanes;
    begin
      offset = 0;
      while (offset < length) begin
        lanes = (length - offset > 32) ? 32 : length - offset;
        data = '0;
        keep = '0;
        for (int lane = 0; lane < lanes; lane++) begin
          data[8*lane +: 8] = payload(first + offset + lane, epoch);
          keep[lane] = 1'b1;
        end
        if (expect_bypass) begin
          if (bypass_sent >= MAX_BYPASS_BEATS) begin
            fail("bypass list full");
          end else begin
            bypass_data[bypass_sent] = data;
            bypass_keep[bypass_sent] = keep;
            bypass_last[bypass_sent] = (offset + lanes == length);
            bypass_user[bypass_sent] = {7'(context_number), first};
            bypass_sent = bypass_sent + 1;
          end
        end
        send_beat(data, keep, offset + lanes == length, {1'b0, 7'(context_number), first});
        offset = offset + lanes;
      end
    end
  endtask

  // Sends a configuration packet and returns its response's status and data
  task automatic configure(input logic [7:0] opcode, input integer context_number, input logic [31:0] argument,
                           input logic [15:0] address, input logic [7:0] ring_log2, input logic [15:0] tag,
                           output logic [7:0] status, output logic [31:0] read_data);
    logic [255:0] data;
    integer waited;
    begin
      data = '0;
      data[7:0] = opcode;
      data[31:16] = tag;
      data[63:32] = argument;
      data[79:64] = address;
      data[87:80] = ring_log2;
      response_seen = 1'b0;
      send_beat(data, 32'h0000FFFF, 1'b1, {1'b1, 7'(context_number), 32'd0});
      waited = 0;
      while (!response_seen && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      #1;
      if (!response_seen) begin
        fail($sformatf("no response to opcode %0d", opcode));
        status = 8'hFF;
        read_data = 'x;
      end else begin
        if (response[7:0] !== opcode || response[31:16] !== tag || response_context !== 7'(context_number)) begin
          fail($sformatf("response %h does not match opcode %0d tag %h context %0d", response, opcode, tag,
                         context_number));
        end
        status = response[15:8];
        read_data = response[63:32];
      end
    end
  endtask

  // Value of the last POWER read that wait_power_state made
  logic [31:0] power_value = 'x;

  task automatic wait_power_state(input logic [1:0] wanted, input string what);
    logic [7:0] status;
    logic [31:0] value;
    integer tries;
    begin
      tries = 0;
      value = 'x;
      while (value[1:0] !== wanted && tries < 100) begin
        configure(8'd4, 0, 32'd0, 16'h0008, 8'd0, 16'h0100 + tries, status, value);
        tries = tries + 1;
        repeat (10) @(posedge clk_core);
      end
      if (value[1:0] !== wanted) begin
        fail($sformatf("%s: power state %b, expected %0d", what, value[1:0], wanted));
      end
      power_value = value;
    end
  endtask

  // One read of a global register, every bit compared
  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [15:0] tag,
                                input string what);
    logic [7:0] status;
    logic [31:0] value;
    begin
      configure(8'd4, 0, 32'd0, address, 8'd0, tag, status, value);
      $display("E2: %s: register %h reads %h, status %0d", what, address, value, status);
      if (status !== 8'd0 || value !== expected) begin
        fail($sformatf("%s: register %h reads %h with status %0d, expected %h with status 0", what, address, value,
                       status, expected));
      end
    end
  endtask

  task automatic start_context(input integer context_number, input logic [31:0] first, input logic [7:0] ring_log2,
                               input integer epoch);
    logic [7:0] status;
    logic [31:0] value;
    begin
      configure(8'd1, context_number, first, 16'd0, ring_log2, 16'h0A00 + epoch, status, value);
      if (status !== 8'd0) begin
        fail($sformatf("start of context %0d gave status %0d", context_number, status));
      end
      reassembled_next[context_number] = first;
      reassembled_epoch[context_number] = epoch;
    end
  endtask

  task automatic wait_drained(input integer context_number, input logic [31:0] end_sequence, input string what);
    integer waited;
    begin
      waited = 0;
      while ((reassembled_next[context_number] !== end_sequence || bypass_received != bypass_sent)
             && waited < 5000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (reassembled_next[context_number] !== end_sequence) begin
        fail($sformatf("%s: context %0d drained up to %h, expected %h", what, context_number,
                       reassembled_next[context_number], end_sequence));
      end
      if (bypass_received != bypass_sent) begin
        fail($sformatf("%s: %0d of %0d bypassed beats arrived", what, bypass_received, bypass_sent));
      end
    end
  endtask

  // Three segments out of order, so that the head moves only when the first arrives
  task automatic reassembly_traffic(input logic [31:0] first, input integer epoch, input string what);
    begin
      send_segment(CONTEXT, first + 70, 90, epoch, 1'b0);
      send_segment(CONTEXT, first + 160, 45, epoch, 1'b0);
      send_segment(CONTEXT, first, 70, epoch, 1'b0);
      wait_drained(CONTEXT, first + 205, what);
    end
  endtask

  task automatic wait_ack(input logic level, input string what);
    integer waited;
    begin
      waited = 0;
      while (pm_sleep_ack !== level && waited < 20000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (pm_sleep_ack !== level) begin
        fail($sformatf("%s: pm_sleep_ack stays %b", what, pm_sleep_ack));
      end
    end
  endtask

  // Sequence
  logic [31:0] first_sequence;
  logic [31:0] second_sequence;
  integer bypass_before;

  initial begin
    for (int index = 0; index < 128; index++) begin
      reassembled_next[index] = 'x;
      reassembled_epoch[index] = 0;
    end

    // Reset from the unknown start state, with the rail requested on
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_pm);
    rst_pm_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    $display("E2: reset released at cycle %0d", cycle);

    // Power-up after reset, then one context
    wait_power_state(2'd0, "power-up after reset");
    $display("E2: POWER reads %h at the power-up after reset", power_value);
    if (power_value !== 32'h0000_0004) begin
      fail($sformatf("power-up after reset: first POWER read in state 0 is %h, expected 00000004", power_value));
    end
    check_register(16'h0008, 32'h0000_0000, 16'h0300, "second POWER read after reset");
    check_register(16'h0000, ID_VALUE, 16'h0301, "ID");
    first_sequence = 32'hFFFF_FF30;
    start_context(CONTEXT, first_sequence, 8'd10, 1);
    $display("E2: context %0d started at cycle %0d", CONTEXT, cycle);
    reassembly_traffic(first_sequence, 1, "before sleep");
    send_segment(FOREIGN_CONTEXT, 32'h0000_1234, 40, 2, 1'b1);
    wait_drained(CONTEXT, first_sequence + 205, "bypass before sleep");
    $display("E2: %0d reassembled bytes and %0d bypassed beats before sleep", reassembled_bytes, bypass_received);

    // Sleep: four-phase handshake, switched nets unknown while the acknowledge is high
    @(negedge clk_pm);
    pm_sleep_req = 1'b1;
    wait_ack(1'b1, "sleep request");
    @(negedge clk_core);
    power_loss();
    asleep = 1'b1;
    phase = 1;
    $display("E2: asleep at cycle %0d, switched nets forced unknown", cycle);

    bypass_before = bypass_sent;
    send_segment(CONTEXT, first_sequence + 205, 64, 3, 1'b1);
    send_segment(FOREIGN_CONTEXT, 32'h0000_5678, 77, 4, 1'b1);
    send_segment(0, 32'h8000_0001, 5, 5, 1'b1);
    send_segment(CONTEXT, 32'h0000_0000, 96, 6, 1'b1);
    wait_power_state(2'd2, "asleep");
    if (power_value !== 32'h0000_0002) begin
      fail($sformatf("asleep: POWER is %h, expected 00000002", power_value));
    end
    wait_drained(CONTEXT, first_sequence + 205, "bypass while asleep");
    $display("E2: %0d bypassed beats while asleep", bypass_received - bypass_before);
    if (bypass_sent - bypass_before != 9) begin
      fail($sformatf("%0d beats sent to the bypass while asleep, expected 9", bypass_sent - bypass_before));
    end

    // Supply back, then the request falls
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    asleep = 1'b0;
    phase = 2;
    power_restore();
    @(negedge clk_pm);
    pm_sleep_req = 1'b0;
    wait_ack(1'b0, "wake request");
    check_register(16'h0008, 32'h0000_0004, 16'h0302, "first POWER read after sleep");
    check_register(16'h0008, 32'h0000_0000, 16'h0303, "second POWER read after sleep");
    wait_power_state(2'd0, "power-up after sleep");
    $display("E2: awake at cycle %0d", cycle);

    // A restarted context reassembles again
    second_sequence = 32'h1234_5603;
    start_context(CONTEXT, second_sequence, 8'd9, 7);
    reassembly_traffic(second_sequence, 7, "after power-up");
    send_segment(FOREIGN_CONTEXT, 32'h0000_9ABC, 33, 8, 1'b1);
    wait_drained(CONTEXT, second_sequence + 205, "after power-up");
    repeat (20) @(posedge clk_core);

    $display("E2: %0d reassembled bytes, %0d bypassed beats, %0d cycles", reassembled_bytes, bypass_received, cycle);
    $display("E2: %0d switched nets forced, %0d of them sampled unknown in %0d cycles asleep", SWITCHED_NET_COUNT,
             SWITCHED_PROBE_COUNT, asleep_samples);
    $display("E2: %0d of %0d always-on flop outputs known and watched, all known from cycle %0d",
             $countones(ao_known), AO_FLOP_COUNT, ao_known_cycle);
    $display("E2: %0d of %0d drain data, tag and scan output bits known and watched, all known from cycle %0d",
             $countones(data_known), DATA_BITS, data_known_cycle);
    if (asleep_samples < 20) begin
      fail("too few cycles asleep");
    end
    summary();
    if (errors == 0 && reassembled_bytes == 410 && bypass_received == 13) begin
      $display("E2 PASS");
    end else begin
      $display("E2 FAIL: %0d errors, %0d reassembled bytes (410 expected), %0d bypassed beats (13 expected)",
               errors, reassembled_bytes, bypass_received);
    end
    $finish;
  end

endmodule
