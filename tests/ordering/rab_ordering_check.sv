// Drain reads against bank writes still in flight, bound into rab_switched
//
// A beat sets its valid bits when it leaves the window stage, two edges before
// its lines reach the banks, and the scanner may move the head over those
// bytes at once. We queue each bank line of the leaving beat with the bytes
// whose valid bits it turns on, and drop it when that bank's macro is written.
// Every drain read of a line then must find none of the bytes that its beat
// keeps still queued for that line. The keep is the one that the gather
// applies, so a partial line may be read while its other bytes are queued.
module rab_ordering_check (
  input logic                   clk,
  input logic                   reset,

  // beat leaving the window stage, as the write path holds it
  input logic                   commit,
  input logic [31:0]            commit_line,
  input logic [2:0]             commit_write_line,
  input logic [2:0][15:0]       commit_bank,
  input logic [2:0][7:0]        commit_word,
  input logic [47:0]            commit_written,

  // valid rows written at the same edge
  input logic [1:0]             row_write,
  input logic [1:0][2:0]        row_macro,
  input logic [1:0][6:0]        row_address,
  input logic [1:0][63:0]       row_mask,
  input logic [1:0]             row_parity,

  // drain reads at the bank ports, with the keep of their beat
  input logic [15:0]            drain_read,
  input logic [15:0][7:0]       drain_word,
  input logic [3:0]             drain_bank,
  input logic [31:0]            drain_keep
);

  localparam int DEPTH = 8;
  localparam int REPORT_LIMIT = 20;

  // macro pins and valid rows, read upward from the bound scope
  logic [15:0]       macro_enable;
  logic [15:0]       macro_write;
  logic [15:0][7:0]  macro_address;
  logic [7:0][1:0][63:0] stored_row;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    assign macro_enable[bank] = u_bank_array.g_bank[bank].u_sram.u_macro.ce_in;
    assign macro_write[bank] = u_bank_array.g_bank[bank].u_sram.u_macro.we_in;
    assign macro_address[bank] = u_bank_array.g_bank[bank].u_sram.u_macro.addr_in;
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign stored_row[macro][r] = u_valid_store.g_macro[macro].u_sram.u_macro.memory[row_address[r]];
    end
  end

  // lines queued for each bank, oldest first
  logic [7:0]  pending_word [16][DEPTH];
  logic [15:0] pending_bytes [16][DEPTH];
  int          pending_count [16];

  // counts
  longint reads_checked;
  longint reads_east;
  longint reads_used;
  longint reads_line_in_flight;
  longint reads_bytes_in_flight;
  longint commits_seen;
  longint bytes_queued;
  int     ordering_errors;
  int     ordering_port_lost;
  int     port_errors;
  int     model_errors;

  initial begin
    reads_checked = 0;
    reads_east = 0;
    reads_used = 0;
    reads_line_in_flight = 0;
    reads_bytes_in_flight = 0;
    commits_seen = 0;
    bytes_queued = 0;
    ordering_errors = 0;
    ordering_port_lost = 0;
    port_errors = 0;
    model_errors = 0;
    foreach (pending_count[bank]) pending_count[bank] = 0;
  end

  function automatic int bank_index(input logic [15:0] one_hot);
    for (int bank = 0; bank < 16; bank++) begin
      if (one_hot[bank]) return bank;
    end
    return -1;
  endfunction

  // A byte counts as newly valid unless its stored bit already equals the
  // row parity. A duplicate rewrites bytes that are valid already, and the
  // drain may read the earlier copy of them meanwhile, so those are not
  // queued. Unknown bits count as new, which can only queue more.
  function automatic logic [15:0] newly_valid(input logic [15:0] written, input logic [15:0] stored, input logic parity);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = written[i] && (stored[i] !== parity);
    end
    return result;
  endfunction

  task automatic model_error(input string text);
    model_errors++;
    if (model_errors <= REPORT_LIMIT) begin
      $error("ORDERING MODEL %0t: %s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      foreach (pending_count[bank]) pending_count[bank] = 0;
    end else begin
      // drain reads, against the lines queued before this edge
      for (int bank = 0; bank < 16; bank++) begin
        if (drain_read[bank] === 1'b1) begin
          logic [15:0] used;
          logic        same_line;
          logic [15:0] in_flight;
          logic        port_taken;

          if (4'(bank) == drain_bank) begin
            used = drain_keep[15:0];
          end else if (4'(bank) == 4'(drain_bank + 4'd1)) begin
            used = drain_keep[31:16];
          end else begin
            used = '1;
            model_error($sformatf("bank %0d read for a beat at bank %0d", bank, drain_bank));
          end

          same_line = 1'b0;
          in_flight = '0;
          for (int i = 0; i < pending_count[bank]; i++) begin
            if (pending_word[bank][i] == drain_word[bank]) begin
              same_line = 1'b1;
              in_flight = in_flight | pending_bytes[bank][i];
            end
          end

          port_taken = !(macro_enable[bank] === 1'b1 && macro_write[bank] === 1'b0 && macro_address[bank] === drain_word[bank]);

          reads_checked++;
          if (bank >= 12) reads_east++;
          if (used != '0) reads_used++;
          if (same_line) reads_line_in_flight++;
          if (in_flight != '0) reads_bytes_in_flight++;

          assert ((in_flight & used) == '0)
          else begin
            ordering_errors++;
            if (port_taken) ordering_port_lost++;
            if (ordering_errors <= REPORT_LIMIT) begin
              $error("ORDERING %0t: drain read of bank %0d word %0d uses bytes %04h whose bank write is still in flight (in flight %04h, used %04h)",
                     $time, bank, drain_word[bank], in_flight & used, in_flight, used);
            end
          end

          // The read must reach the macro, since a write at the same edge
          // would take the port and leave the drain with no data.
          assert (!port_taken)
          else begin
            port_errors++;
            if (port_errors <= REPORT_LIMIT) begin
              $error("ORDERING %0t: drain read of bank %0d word %0d does not reach the macro (enable %b, write %b, address %0d)",
                     $time, bank, drain_word[bank], macro_enable[bank], macro_write[bank], macro_address[bank]);
            end
          end
        end
      end

      // macro writes retire the oldest queued line of their bank
      for (int bank = 0; bank < 16; bank++) begin
        if (macro_enable[bank] === 1'b1 && macro_write[bank] === 1'b1) begin
          if (pending_count[bank] == 0) begin
            model_error($sformatf("bank %0d written at word %0d with no line queued", bank, macro_address[bank]));
          end else begin
            if (pending_word[bank][0] !== macro_address[bank]) begin
              model_error($sformatf("bank %0d written at word %0d, queued word %0d", bank, macro_address[bank], pending_word[bank][0]));
            end
            for (int i = 1; i < DEPTH; i++) begin
              pending_word[bank][i-1] = pending_word[bank][i];
              pending_bytes[bank][i-1] = pending_bytes[bank][i];
            end
            pending_count[bank]--;
          end
        end
      end

      // lines of the beat that writes its valid bits at this edge
      if (commit === 1'b1) begin
        logic [1:0][63:0] expected_rows;

        commits_seen++;
        expected_rows = '0;
        for (int l = 0; l < 3; l++) begin
          if (commit_write_line[l] === 1'b1) begin
            int          bank;
            int          position;
            int          r;
            logic [15:0] written;
            logic [15:0] fresh;

            bank = bank_index(commit_bank[l]);
            position = int'(commit_line[5:4]) + l;
            r = position / 4;
            written = commit_written[16*l +: 16];
            expected_rows[r][16*(position % 4) +: 16] = written;

            fresh = newly_valid(written, stored_row[row_macro[r]][r][16*(position % 4) +: 16], row_parity[r]);
            bytes_queued += $countones(fresh);

            if (bank < 0) begin
              model_error($sformatf("line %0d of the beat at %08h has no bank", l, commit_line));
            end else if (pending_count[bank] == DEPTH) begin
              model_error($sformatf("more than %0d lines queued for bank %0d", DEPTH, bank));
            end else begin
              pending_word[bank][pending_count[bank]] = commit_word[l];
              pending_bytes[bank][pending_count[bank]] = fresh;
              pending_count[bank]++;
            end
          end
        end

        // Every valid bit that the beat writes must belong to a queued line.
        for (int r = 0; r < 2; r++) begin
          if (row_write[r] !== (expected_rows[r] != '0) || (row_write[r] === 1'b1 && row_mask[r] !== expected_rows[r])) begin
            model_error($sformatf("valid row %0d of the beat at %08h does not match its bank lines", r, commit_line));
          end
        end
      end
    end
  end

  final begin
    $display("ORDERING: %0d drain line reads checked, %0d with a write to the same line in flight, %0d of those with newly valid bytes in flight",
             reads_checked, reads_line_in_flight, reads_bytes_in_flight);
    $display("ORDERING: %0d of the reads checked use at least one byte of their line, %0d are on banks 12 to 15", reads_used, reads_east);
    $display("ORDERING: %0d beats queued, %0d newly valid bytes, %0d model errors",
             commits_seen, bytes_queued, model_errors);
    $display("ORDERING: %0d reads before the write of bytes they use (%0d of them also lost the port to it), %0d reads that lost the port",
             ordering_errors, ordering_port_lost, port_errors);
    if (reads_checked == 0) begin
      $error("ORDERING: no drain read was checked");
    end
    if (reads_checked == 0 || ordering_errors != 0 || port_errors != 0 || model_errors != 0) begin
      $display("ORDERING FAIL");
    end else begin
      $display("ORDERING PASS");
    end
  end

endmodule

bind rab_switched rab_ordering_check u_ordering_check (
  .clk               (clk),
  .reset             (rst_sync || unit_reset[1] || unit_reset[4]),
  .commit            (u_write_path.s2_advance),
  .commit_line       (u_write_path.s2_line),
  .commit_write_line (u_write_path.s2_write_line),
  .commit_bank       (u_write_path.s2_bank),
  .commit_word       (u_write_path.s2_word),
  .commit_written    (u_write_path.s2_written),
  .row_write         (row_write),
  .row_macro         (row_macro),
  .row_address       (row_address),
  .row_mask          (row_mask),
  .row_parity        (row_parity),
  .drain_read        (drain_read),
  .drain_word        (drain_word),
  .drain_bank        (u_drain_sched.address_bank),
  .drain_keep        (u_drain_sched.address_keep)
);
