// Control outputs known after reset from an unknown start state
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HALF_PERIOD = 357;
  localparam int PM_HALF_PERIOD = 5000;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;

  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
  logic [39:0]  ingress_tuser = '0;

  logic         drain_tvalid;
  logic         drain_tready = 1'b0;
  logic [255:0] drain_tdata;
  logic [31:0]  drain_tkeep;
  logic         drain_tlast;
  logic [46:0]  drain_tuser;

  logic         pm_sleep_req = 1'b0;
  logic         pm_sleep_ack;
  logic [19:0]  scan_out;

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

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(PM_HALF_PERIOD) clk_pm = ~clk_pm;

  integer cycle = 0;
  integer errors = 0;
  integer samples = 0;
  logic checking = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("RESET_X FAIL: time-out at cycle %0d", cycle);
      $finish;
    end
  end

  // Control outputs
  wire [39:0] control = {ingress_tready, drain_tvalid, drain_tlast, drain_tkeep, drain_tuser[40:39], pm_sleep_ack,
                         scan_out};

  task automatic check_control(input string clock_name);
    begin
      samples = samples + 1;
      if ($isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display({"RESET_X FAIL at cycle %0d (%s): ingress_tready %b drain_tvalid %b drain_tlast %b ",
                    "drain_tkeep %h kind %b pm_sleep_ack %b scan_out %h"}, cycle, clock_name, ingress_tready, drain_tvalid, drain_tlast, drain_tkeep, drain_tuser[40:39],
                   pm_sleep_ack, scan_out);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_control("clk_core");
    end
  end

  always @(negedge clk_pm) begin
    if (checking) begin
      check_control("clk_pm");
    end
  end

  // Drain beats by kind, so that the run is seen to reach every source of the port
  integer beats [0:3] = '{0, 0, 0, 0};
  always @(posedge clk_core) begin
    if (checking && drain_tvalid === 1'b1 && drain_tready === 1'b1) begin
      beats[drain_tuser[40:39]] <= beats[drain_tuser[40:39]] + 1;
    end
  end

  // Ingress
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
      ingress_tlast = 1'b0;
    end
  endtask

  task automatic send_config(input logic [7:0] opcode, input logic [6:0] context_number, input logic [31:0] argument,
                             input logic [15:0] address, input logic [7:0] ring_log2);
    logic [255:0] data;
    begin
      data = '0;
      data[7:0] = opcode;
      data[63:32] = argument;
      data[79:64] = address;
      data[87:80] = ring_log2;
      send_beat(data, 32'h0000FFFF, 1'b1, {1'b1, context_number, 32'd0});
    end
  endtask

  task automatic send_segment(input logic [6:0] context_number, input logic [31:0] first, input integer length);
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
          data[8*lane +: 8] = 8'(first + offset + lane);
          keep[lane] = 1'b1;
        end
        send_beat(data, keep, offset + lanes == length, {1'b0, context_number, first});
        offset = offset + lanes;
      end
    end
  endtask

  // Drain backpressure
  // The host holds tready low for the first cycles after reset, so a port register that only a transfer would
  // clear is seen unknown, and then stalls every fourth cycle.
  logic backpressure = 1'b1;
  always @(negedge clk_core) begin
    drain_tready <= ~backpressure & (cycle % 4 != 0);
  end

  task automatic wait_ack(input logic level);
    integer waited;
    begin
      waited = 0;
      while (pm_sleep_ack !== level && waited < 5000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (pm_sleep_ack !== level) begin
        errors = errors + 1;
        $display("RESET_X FAIL: pm_sleep_ack stays %b", pm_sleep_ack);
      end
    end
  endtask

  // Both resets at their minimum lengths, then traffic, a sleep and a wake
  // Checks start at the third rising clk_core edge after rst_core_n is released, while rst_pm_n is still low.
  initial begin
    fork
      begin
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_core);
        checking = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_pm);
        @(negedge clk_pm);
        rst_pm_n = 1'b1;
      end
    join

    repeat (40) @(posedge clk_core);
    backpressure = 1'b0;
    repeat (100) @(posedge clk_core);
    send_config(8'd4, 7'd0, 32'd0, 16'h0000, 8'd0);
    send_config(8'd1, 7'd5, 32'h0000_0100, 16'd0, 8'd8);
    send_segment(7'd5, 32'h0000_0140, 40);
    send_segment(7'd5, 32'h0000_0100, 64);
    send_segment(7'd40, 32'h0000_0000, 20);
    repeat (60) @(posedge clk_core);

    @(negedge clk_pm);
    pm_sleep_req = 1'b1;
    wait_ack(1'b1);
    send_segment(7'd5, 32'h0000_0200, 33);
    repeat (40) @(posedge clk_core);
    @(negedge clk_pm);
    pm_sleep_req = 1'b0;
    wait_ack(1'b0);
    repeat (60) @(posedge clk_core);

    $display("RESET_X: %0d samples of the control outputs, %0d unknown", samples, errors);
    $display("RESET_X: drain beats %0d reassembled, %0d bypassed, %0d responses", beats[0], beats[1], beats[2]);
    if (beats[0] < 4 || beats[1] < 3 || beats[2] != 2) begin
      errors = errors + 1;
      $display("RESET_X FAIL: expected at least 4 reassembled and 3 bypassed beats and exactly 2 responses");
    end
    if (errors == 0 && samples > 500) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d unknown samples of %0d", errors, samples);
    end
    $finish;
  end

endmodule
