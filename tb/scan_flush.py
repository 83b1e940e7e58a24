#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a cpcal netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MEMORY_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", name + "_typ_1p20V_25C.lib")
               for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]

# The clock gate's Liberty holds a state table, which the cell reader skips.
# Its enable latch is open while CLK is low and takes GATE or SCE.
CLOCK_GATE = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def say(text):
    print("scan-sim: " + text, flush=True)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        say(f"FAIL: {command[0]} exited with {result.returncode}; the end of {log}:")
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist written from the layout database")
    parser.add_argument("chains", help="chain report of the stitch stage")
    parser.add_argument("work", help="folder for models, the build and logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Read the planned chain lengths
    lengths = {}
    for line in open(args.chains):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(9)):
        say(f"FAIL: {args.chains} lists chains {sorted(lengths)}, not 0 to 8")
        return 1
    say(f"{args.chains}: {sum(lengths.values())} flops in 9 chains")

    # Count the scan flops of the netlist, which the chains must hold between
    # them; the spare flops stay out of the chains
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", open(args.netlist).read(), re.M)
    spares = sum(1 for name in names if name.startswith("spare_"))
    flops = len(names) - spares
    if flops != sum(lengths.values()):
        say(f"FAIL: the netlist holds {flops} scan flops besides {spares} spares, the chains {sum(lengths.values())}")
        return 1
    say(f"{args.netlist}: {flops} scan flops, all in the chains, and {spares} spare flops")

    # Build the cell models from Liberty, the memories as empty boxes
    cells = os.path.join(args.work, "cells.v")
    memories = os.path.join(args.work, "memories.v")
    gate = os.path.join(args.work, "clock_gate_cell.sv")
    say("writing cell models from Liberty")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(args.work, "cells.log"))
    reads = "; ".join(f"read_liberty -lib {path}" for path in MEMORY_LIBS)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {memories}"],
        os.path.join(args.work, "memories.log"))
    with open(gate, "w") as out:
        out.write(CLOCK_GATE)

    # Compile the bench with the netlist
    say("compiling the netlist in Verilator")
    objects = os.path.join(args.work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_flush_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
         "--Mdir", objects, "-o", "scan_flush",
         os.path.join(ROOT, "tb", "scan_flush.sv"), args.netlist, cells, memories, gate],
        os.path.join(args.work, "compile.log"))

    # Shift and compare
    say("shifting")
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    command = [os.path.join(objects, "scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
               f"+seed={args.seed}"] + plusargs
    verdict = ""
    with open(os.path.join(args.work, "run.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            if line.startswith("BENCH ") and verdict != "BENCH FAIL":
                verdict = line.split(":")[0].strip()
        process.wait()
    passed = process.returncode == 0 and verdict == "BENCH PASS"
    say("PASS: every chain shifts whole" if passed else "FAIL: a chain does not shift whole")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
