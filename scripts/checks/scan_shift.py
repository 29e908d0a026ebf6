#!/usr/bin/env python3
"""Write a shift-mode testbench for every scan chain of a stitched netlist.

Chain files are those that the flow writes beside its database: a line 'chain N scan_in[N]
scan_out[N] COUNT' and then the members from scan_in on. A member 'INSTANCE/scan_out[K]' of a
top chain stands for chain K of that block, whose length comes from the block's own chain file.
Every ASAP7 scan flop passes on QN, so a bit comes out inverted once per flop.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stages import CheckError  # noqa: E402

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+)$")
BLOCK_LINK = re.compile(r"^(.+)/scan_out\[(\d+)\]$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = HEADER.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise CheckError("%s:%d: chain %d listed twice" % (path, number, current))
            chains[current] = {"in": match.group(2), "out": match.group(3),
                               "count": int(match.group(4)), "members": []}
        elif current is None:
            raise CheckError("%s:%d: member before any chain line" % (path, number))
        else:
            chains[current]["members"].append(line.strip())
    if not chains:
        raise CheckError("%s lists no chain" % path)
    if sorted(chains) != list(range(len(chains))):
        raise CheckError("%s: chains are not numbered 0 to %d" % (path, len(chains) - 1))
    for index, chain in chains.items():
        if len(chain["members"]) != chain["count"]:
            raise CheckError("%s: chain %d declares %d members and lists %d"
                             % (path, index, chain["count"], len(chain["members"])))
    return chains


def chain_lengths(chains, block_chains):
    """Flops between scan_in and scan_out of each chain, block chains included."""
    lengths = []
    for index in sorted(chains):
        flops = 0
        for member in chains[index]["members"]:
            link = BLOCK_LINK.match(member)
            if link:
                if block_chains is None:
                    raise CheckError("chain %d passes through %s, and no block chain file was given"
                                     % (index, link.group(1)))
                flops += block_chains[int(link.group(2))]["count"]
            else:
                flops += 1
        lengths.append(flops)
    return lengths


BENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int EXTRA = {extra};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  {top} dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // each chain gets its own pattern from a 32-bit shift register
  function automatic logic pattern(input int chain, input int bit_index);
    logic [31:0] state = 32'h1234_5679 ^ (32'(chain) * 32'h9E37_79B9) ^ (32'(bit_index) * 32'h85EB_CA6B);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  int cycle = 0;
  int good [CHAINS];
  int flipped [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      good[chain] = 0;
      flipped[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end
  end

  // bit k enters at edge k and leaves after LENGTH edges, inverted once per flop
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered = cycle - LENGTH[chain];
      if (entered >= 0 && entered < EXTRA) begin
        logic expected = pattern(chain, entered) ^ LENGTH[chain][0];
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = entered;
        end else if (scan_out[chain] !== expected) begin
          flipped[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = entered;
        end else begin
          good[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] <= pattern(chain, cycle);
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == LONGEST + EXTRA + 2) begin
      int bad = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d of %0d bits out after %0d cycles, %0d flipped, %0d unknown%s",
                 chain, LENGTH[chain], good[chain], EXTRA, LENGTH[chain], flipped[chain], unknown[chain],
                 first_bad[chain] < 0 ? "" : $sformatf(", first bad bit %0d", first_bad[chain]));
        if (good[chain] != EXTRA) bad++;
      end
      if (bad == 0) $display("SCAN PASS");
      else $display("SCAN FAIL: %0d of %0d chains lose or flip bits", bad, CHAINS);
      $finish;
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--block-chains", help="chain file of the blocks that the chains pass through")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked at each scan output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        chains = read_chains(args.chains)
        block = read_chains(args.block_chains) if args.block_chains else None
        lengths = chain_lengths(chains, block)
    except (CheckError, OSError) as error:
        print("FAIL  scan_shift: %s" % error)
        return 1
    Path(args.out).write_text(BENCH.format(chains=len(lengths), extra=args.bits, longest=max(lengths),
                                           lengths=", ".join(str(n) for n in lengths), top=args.top))
    for index, length in enumerate(lengths):
        print("scan_shift: chain %d of %s, %d flops" % (index, args.top, length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
