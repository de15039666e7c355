#!/usr/bin/env python3
# usage: tests/cases/window_mutants/prove.py [build folder] [design.json], default build/mutant_proofs and the
# repository's design.json

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "mutant_proofs"
DESIGN = ROOT / sys.argv[2] if len(sys.argv) > 2 else ROOT / "design.json"
SECONDS = 1800

# port lists only: the kit cells and macros lie outside the proved module
STUBS = """
module INVx1_ASAP7_75t_L (output Y, input A);
endmodule
module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
"""
BLACKBOXES = ["INVx1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "fakeram_256x128",
              "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutant source: expected one match of {old!r}")
    return text.replace(old, new)


def variants(source):
    # 108: the release state returns to idle without waiting for the request to fall
    m108 = replace_once(source, """        default: begin
          if (!tbl_req) begin
            table_state_q <= TABLE_IDLE;
          end
        end""", """        default: begin
          table_state_q <= TABLE_IDLE;
        end""")

    # 96: the access state alone loses the core reset and takes its next state during reset too
    m96 = replace_once(source, """      table_state_q <= TABLE_IDLE;
      table_read_q <= 1'b0;""", """      table_read_q <= 1'b0;""")
    m96 = replace_once(m96, """            table_state_q <= TABLE_ACCESS;
            table_read_q <= !tbl_write;""", """            table_read_q <= !tbl_write;""")
    m96 = replace_once(m96, """        TABLE_ACCESS: begin
          table_state_q <= TABLE_RELEASE;
          tbl_done <= 1'b1;
        end
        default: begin
          if (!tbl_req) begin
            table_state_q <= TABLE_IDLE;
          end
        end
      endcase
    end
  end""", """        TABLE_ACCESS: begin
          tbl_done <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (table_state_q)
      TABLE_IDLE: begin
        if (table_fire) begin
          table_state_q <= TABLE_ACCESS;
        end
      end
      TABLE_ACCESS: begin
        table_state_q <= TABLE_RELEASE;
      end
      default: begin
        if (!tbl_req) begin
          table_state_q <= TABLE_IDLE;
        end
      end
    endcase
  end""")

    # An access that skips the release state starts again while the request is still high. This copy must
    # come out different, so that the flow is seen to find a difference.
    control = replace_once(source, """        TABLE_ACCESS: begin
          table_state_q <= TABLE_RELEASE;""", """        TABLE_ACCESS: begin
          table_state_q <= TABLE_IDLE;""")

    return {"gold": source, "mutant96": m96, "mutant108": m108, "control": control}


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=BUILD, stdout=out, stderr=subprocess.STDOUT).returncode


def extract(name, window_file, design):
    # the register file and the window unit as one module, with the table macro cut at its pins
    files = [str(ROOT / f) for f in design["files"] if not f.endswith("/ntb_window.sv")]
    files += [str(window_file), "stubs.v"] + sorted(str(p) for p in (ROOT / "sim" / "models").glob("*.v"))
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in BLACKBOXES)
    script = f"""read_slang --std 1800-2017 --keep-hierarchy {blackboxes} {' '.join(files)} --top pascoite_ntb
hierarchy -top pascoite_ntb
chformal -remove
proc
select -set pair c:u_regs c:u_window
submod -name pair @pair
select -clear
hierarchy -top pair
flatten
memory_map
opt_clean
select -set macro_in t:fakeram7_128x64 %ci1:+[ce_in,we_in,addr_in,wd_in] t:fakeram7_128x64 %d
select -set macro_out t:fakeram7_128x64 %co1:+[rd_out] t:fakeram7_128x64 %d
expose @macro_in
delete t:fakeram7_128x64
expose -input @macro_out
opt_clean
rename pair {name}
delete =A:blackbox
write_rtlil pair_{name}.il
"""
    (BUILD / f"pair_{name}.ys").write_text(script)
    if run(["yosys", "-q", "-l", f"pair_{name}.log", "-s", f"pair_{name}.ys"], BUILD / f"pair_{name}.out") != 0:
        sys.exit(f"extraction of {name} failed, see {BUILD}/pair_{name}.log")


def prove(name):
    (BUILD / f"miter_{name}.ys").write_text(f"""read_rtlil pair_gold.il
read_rtlil pair_{name}.il
miter -equiv -flatten -make_assert gold {name} miter
hierarchy -top miter
setundef -zero -init
write_rtlil miter_{name}.il
""")
    if run(["yosys", "-q", "-l", f"miter_{name}.log", "-s", f"miter_{name}.ys"], BUILD / f"miter_{name}.out") != 0:
        sys.exit(f"miter of {name} failed, see {BUILD}/miter_{name}.log")
    (BUILD / f"{name}.sby").write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter_{name}.il
prep -top miter

[files]
miter_{name}.il
""")
    try:
        code = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=BUILD, stdout=open(BUILD / f"{name}.out", "w"),
                              stderr=subprocess.STDOUT, timeout=SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "unfinished"
    return {0: "equal", 2: "different"}.get(code, f"error {code}")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "stubs.v").write_text(STUBS)
    design = json.loads(DESIGN.read_text())
    windows = [name for name in design["files"] if name.endswith("/ntb_window.sv")]
    if len(windows) != 1:
        sys.exit(f"{DESIGN} lists {len(windows)} files ntb_window.sv, not one")
    source = (ROOT / windows[0]).read_text()
    for name, text in variants(source).items():
        window_file = BUILD / f"ntb_window_{name}.sv"
        window_file.write_text(text)
        extract(name, window_file, design)

    expected = {"mutant96": "equal", "mutant108": "equal", "control": "different"}
    failed = False
    for name, want in expected.items():
        result = prove(name)
        print(f"{name}: {result} (expected {want}), log in {BUILD}/{name}.out")
        failed |= result != want
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
