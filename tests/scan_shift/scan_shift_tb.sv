// Scan shift through every chain of the stitched netlist

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CYCLES = 4096;
  localparam time HALF_PERIOD = 5ns;

  logic         clk_core;
  logic         clk_pm;
  logic         rst_core_n;
  logic         rst_pm_n;
  logic         ingress_tvalid;
  logic         ingress_tready;
  logic [255:0] ingress_tdata;
  logic [31:0]  ingress_tkeep;
  logic         ingress_tlast;
  logic [39:0]  ingress_tuser;
  logic         drain_tvalid;
  logic         drain_tready;
  logic [255:0] drain_tdata;
  logic [31:0]  drain_tkeep;
  logic         drain_tlast;
  logic [46:0]  drain_tuser;
  logic         pm_sleep_req;
  logic         pm_sleep_ack;
  logic         scan_enable;
  logic         scan_mode;
  logic [19:0]  scan_in;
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
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chain_length [CHAINS];
  int chain_inversion [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  // Both clocks shift at 100 MHz, rising together
  always begin
    clk_core = 1'b0;
    clk_pm = 1'b0;
    #HALF_PERIOD;
    clk_core = 1'b1;
    clk_pm = 1'b1;
    #HALF_PERIOD;
  end

  initial begin
    int cycles;
    int max_length;
    int failed;

    `include "scan_chains.svh"

    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > max_length) max_length = chain_length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = max_length + PATTERN_BITS;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: chains of %0d flops exceed the testbench", max_length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end

    // Shift mode, resets released, functional inputs quiet
    rst_core_n = 1'b1;
    rst_pm_n = 1'b1;
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    pm_sleep_req = 1'b0;
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tuser = '0;
    drain_tready = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];

    // Bit k enters at rising edge k and leaves a chain of L flops after edge k + L - 1.
    // Outputs are read and the next bits driven at each falling edge.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = edge_index - chain_length[chain] + 1;
        if (bit_index >= 0) begin
          expected = sent[chain][bit_index] ^ 1'(chain_inversion[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("SCAN MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        if (edge_index + 1 < cycles) scan_in[chain] = sent[chain][edge_index + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d wrong", chain,
               chain_length[chain], chain_inversion[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
