#!/usr/bin/env python3
# usage: tests/cases/free_search/prove.py [build folder] [RTL folder], default build/free_search and rtl

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "free_search"
RTL = ROOT / (sys.argv[2] if len(sys.argv) > 2 else "rtl")


def extract(text, start, end):
    first = text.find(start)
    if first < 0 or text.find(start, first + 1) >= 0:
        sys.exit(f"scoreboard source: expected one match of {start!r}")
    last = text.index(end, first) + len(end)
    return text[first:last]


scoreboard = (RTL / "ntb_scoreboard.sv").read_text()
search = extract(scoreboard, "  function automatic free_search_t lowest_free", "endfunction")
record = extract(scoreboard, "  typedef struct packed {", "} free_search_t;")
sizes = {name: re.search(rf"localparam int {name} = (\d+);", (RTL / "ntb_pkg.sv").read_text()).group(1)
         for name in ("FLUSH_TAGS",)}

# the search of release 1.1, a loop from the highest index down
source = f"""
module search_check (input logic [{sizes['FLUSH_TAGS']}-1:0] taken, output logic ok);
  localparam int FLUSH_TAGS = {sizes['FLUSH_TAGS']};
  localparam int SLOT_BITS = $clog2(FLUSH_TAGS);
  localparam int MEMBERS = 8;
  localparam int GROUPS = (FLUSH_TAGS + MEMBERS - 1) / MEMBERS;
{record}
{search}
  free_search_t found;
  logic [SLOT_BITS:0] reference;
  logic [FLUSH_TAGS-1:0] onehot;
  always_comb begin
    reference = '0;
    for (int i = FLUSH_TAGS - 1; i >= 0; i--) begin
      if (!taken[i]) begin
        reference = {{1'b1, SLOT_BITS'(i)}};
      end
    end
    found = lowest_free(taken);
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      onehot[i] = found.group[i / MEMBERS] & found.member[i % MEMBERS];
    end
  end
  assign ok = ({{found.found, found.index}} == reference)
            && (onehot == (reference[SLOT_BITS] ? (FLUSH_TAGS'(1) << reference[SLOT_BITS-1:0]) : '0));
endmodule

// the replay mark of ntb_reorder written out by halves of the id, against the per-id compare
module mark_check (input logic [7:0] first, input logic [7:0] last, output logic ok);
  logic [255:0] per_id;
  logic [255:0] by_halves;
  logic [255:0] from_first;
  logic [255:0] to_last;
  logic [15:0] upper_from;
  logic [15:0] lower_from;
  logic [15:0] upper_to;
  logic [15:0] lower_to;
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      from_first[i] = (8'(i) >= first);
      to_last[i] = (8'(i) <= last);
    end
    per_id = (first <= last) ? (from_first & to_last) : (from_first | to_last);
    for (int n = 0; n < 16; n++) begin
      upper_from[n] = (4'(n) >= first[7:4]);
      lower_from[n] = (4'(n) >= first[3:0]);
      upper_to[n] = (4'(n) <= last[7:4]);
      lower_to[n] = (4'(n) <= last[3:0]);
    end
    for (int i = 0; i < 256; i++) begin
      logic at_or_above;
      logic at_or_below;
      at_or_above = ((i / 16 > 0) ? upper_from[(i / 16 + 15) % 16] : 1'b0) | (upper_from[i / 16] & lower_from[i % 16]);
      at_or_below = ((i / 16 < 15) ? upper_to[(i / 16 + 1) % 16] : 1'b0) | (upper_to[i / 16] & lower_to[i % 16]);
      by_halves[i] = (first > last) ? (at_or_above | at_or_below) : (at_or_above & at_or_below);
    end
  end
  assign ok = (per_id == by_halves);
endmodule
"""

BUILD.mkdir(parents=True, exist_ok=True)
(BUILD / "checks.sv").write_text(source)
status = 0
for top in ("search_check", "mark_check"):
    script = f"read_slang {BUILD / 'checks.sv'} --top {top}; proc; flatten; opt; sat -prove ok 1 -verify"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (BUILD / f"{top}.log").write_text(run.stdout + run.stderr)
    print(f"{top}: {'proved' if run.returncode == 0 else 'FAIL'}")
    status |= run.returncode != 0
sys.exit(status)
