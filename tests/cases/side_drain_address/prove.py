#!/usr/bin/env python3
# usage: tests/cases/side_drain_address/prove.py [build folder], default build/side_drain_address/proof

import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "side_drain_address" / "proof"
SECONDS = 3600

# Port lists only: the kit cells and macros lie outside the proved modules. The store's macro keeps its model's
# rule that the address counts only with the enable and the data only with a write, so its pins are compared as the
# macro sees them.
STUBS = """
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
  wire         pin_enable = ce_in;
  wire         pin_write = ce_in & we_in;
  wire [7:0]   pin_address = ce_in ? addr_in : 8'd0;
  wire [127:0] pin_data = ce_in & we_in ? wd_in : 128'd0;
  store_macro_pins u_pins (
    .enable  (pin_enable),
    .write   (pin_write),
    .address (pin_address),
    .data    (pin_data),
    .read    (rd_out)
  );
endmodule
module store_macro_pins (input enable, input write, input [7:0] address, input [127:0] data, output [127:0] read);
endmodule
module INVx1_ASAP7_75t_L (output Y, input A);
endmodule
module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
"""
BLACKBOXES = ["INVx1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "store_macro_pins",
              "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]


def variants(source):
    # the damaged copy, as the case's patch gives it
    original = BUILD / "ntb_store_gold.sv"
    original.write_text(source)
    patched = subprocess.run(["patch", "-o", "-", str(original), str(CASE / "side_drain_address.patch")],
                             capture_output=True, text=True)
    if patched.returncode != 0:
        sys.exit(f"side_drain_address.patch does not apply: {patched.stderr}")
    return {"gold": source, "mutant": patched.stdout}


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=BUILD, stdout=out, stderr=subprocess.STDOUT).returncode


def extract(name, store_file, design):
    # the splitter, the flush unit and the store as one module, with the store's four macros cut at their pins
    files = [str(ROOT / f) for f in design["files"] if not f.endswith("/ntb_store.sv")]
    models = [p for p in (ROOT / "sim" / "models").glob("*.v") if p.name != "fakeram_256x128.v"]
    files += [str(store_file), "stubs.v"] + sorted(str(p) for p in models)
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in BLACKBOXES)
    script = f"""read_slang --std 1800-2017 --keep-hierarchy {blackboxes} {' '.join(files)} --top pascoite_ntb
hierarchy -top pascoite_ntb
chformal -remove
proc
select -set group c:u_splitter c:u_flush c:u_store
submod -name group @group
select -clear
hierarchy -top group
flatten
memory_map
opt_clean
select -set macro_in t:store_macro_pins %ci1:+[enable,write,address,data] t:store_macro_pins %d
select -set macro_out t:store_macro_pins %co1:+[read] t:store_macro_pins %d
expose @macro_in
delete t:store_macro_pins
expose -input @macro_out
opt_clean
rename group {name}
delete =A:blackbox
write_rtlil group_{name}.il
"""
    (BUILD / f"group_{name}.ys").write_text(script)
    if run(["yosys", "-q", "-l", f"group_{name}.log", "-s", f"group_{name}.ys"], BUILD / f"group_{name}.out") != 0:
        sys.exit(f"extraction of {name} failed, see {BUILD}/group_{name}.log")

    # every macro pin must have become an output, or the proof would not compare it
    outputs = re.findall(r"^\s*wire .*\boutput \d+ \\(\S+)$", (BUILD / f"group_{name}.il").read_text(), re.M)
    pins = [wire for wire in outputs if re.fullmatch(r"u_store\.u_(even|odd)_(low|high)\.u_macro\.pin_(address|data|write)", wire)]
    if len(pins) != 12 or "u_store.memory_enable_q" not in outputs:
        sys.exit(f"extraction of {name}: {len(pins)} of 12 macro pins and the enables are outputs, see {BUILD}/group_{name}.il")


def prove(name):
    (BUILD / f"miter_{name}.ys").write_text(f"""read_rtlil group_gold.il
read_rtlil group_{name}.il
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
    start = time.monotonic()
    try:
        code = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=BUILD, stdout=open(BUILD / f"{name}.out", "w"),
                              stderr=subprocess.STDOUT, timeout=SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "unfinished", time.monotonic() - start
    return {0: "equal", 2: "different"}.get(code, f"error {code}"), time.monotonic() - start


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "stubs.v").write_text(STUBS)
    design = json.loads((ROOT / "design.json").read_text())
    source = (ROOT / "rtl" / "ntb_store.sv").read_text()
    for name, text in variants(source).items():
        store_file = BUILD / f"ntb_store_{name}.sv"
        store_file.write_text(text)
        extract(name, store_file, design)

    result, seconds = prove("mutant")
    step = re.search(r"failed assertion .* at\s+step (\d+)", (BUILD / "mutant.out").read_text())
    where = f" at step {step.group(1)}" if step else ""
    print(f"mutant: {result}{where} in {seconds:.0f} s (expected different), log in {BUILD}/mutant.out")
    sys.exit(0 if result == "different" else 1)


if __name__ == "__main__":
    main()
