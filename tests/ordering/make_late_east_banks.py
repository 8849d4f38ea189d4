#!/usr/bin/env python3
# Deliberate bad input for the ordering check: banks 12 to 15 written at the macro one edge late, or more

import argparse
import sys

LATE_STAGE = """
    // Late write stages of the east banks. The forward path still reads the
    // write register.
    logic         port_write;
    logic [7:0]   port_word;
    logic [127:0] port_data;

    if (bank >= 12) begin : g_late
      localparam int STAGES = LATE_STAGES;
      logic [STAGES-1:0]        late_write;
      logic [STAGES-1:0][7:0]   late_word;
      logic [STAGES-1:0][127:0] late_data;

      always_ff @(posedge clk) begin
        if (rst_sync) begin
          late_write <= '0;
        end else begin
          late_write <= STAGES'({late_write, write_valid});
        end
        late_word <= (8 * STAGES)'({late_word, write_word});
        late_data <= (128 * STAGES)'({late_data, write_data});
      end

      assign port_write = late_write[STAGES-1];
      assign port_word = late_word[STAGES-1];
      assign port_data = late_data[STAGES-1];
    end else begin : g_now
      assign port_write = write_valid;
      assign port_word = write_word;
      assign port_data = write_data;
    end

    // merge read of this bank"""

EDITS = [
    ("\n    // merge read of this bank", LATE_STAGE),
    ("assign port_enable = write_valid ||", "assign port_enable = port_write ||"),
    ("if (write_valid) begin\n        port_address = write_word;",
     "if (port_write) begin\n        port_address = port_word;"),
    (".write_enable (write_valid),", ".write_enable (port_write),"),
    (".write_data   (write_data),", ".write_data   (port_data),"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rab_bank_array.sv as it stands")
    parser.add_argument("output")
    parser.add_argument("--stages", type=int, default=1, help="edges of delay on the east banks' macro writes")
    args = parser.parse_args()
    if args.stages < 1:
        sys.exit("make_late_east_banks: --stages must be 1 or more")

    with open(args.source) as handle:
        text = handle.read()

    for old, new in EDITS:
        new = new.replace("LATE_STAGES", str(args.stages))
        count = text.count(old)
        if count != 1:
            sys.exit(f"make_late_east_banks: '{old.strip()}' found {count} times, expected once")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: banks 12 to 15 write their macros {args.stages} edge(s) late")


if __name__ == "__main__":
    main()
