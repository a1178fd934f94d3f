#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
ENGINES = 4
ENGINE_CHAINS = 4


def say(text):
    print("scan_check: " + text, flush=True)


def run(command, log):
    say("running " + os.path.basename(command[0]) + ", log in " + log)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        sys.exit("scan_check: " + os.path.basename(command[0]) + " failed")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            bit, clock, length = line.split()[:3]
            chains[int(bit)] = (clock, int(length))
    return chains


def cells_used(netlists):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", re.M)
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "always", "if", "else"}
    used = set()
    for path in netlists:
        with open(path) as handle:
            used |= set(pattern.findall(handle.read())) - keywords
    return used


def modules_defined(paths):
    defined = set()
    for path in paths:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", handle.read(), re.M))
    return defined


def engine_model(path, lengths):
    """Write a stand-in for the hardened engine that shifts its four chains."""
    with open(os.path.join(ROOT, "rtl", "engine", "idwt_engine.v")) as handle:
        header = handle.read().split(");")[0]
    ports = re.findall(r"(input|output)\s*(\[\d+:\d+\])?\s*(\w+)", header)
    lines = ["module idwt_engine (%s);" % ", ".join(name for direction, width, name in ports)]
    for direction, width, name in ports:
        lines.append("  %s %s %s;" % (direction, width, name))
    for bit, length in enumerate(lengths):
        lines.append("  reg [%d:0] chain%d;" % (max(length, 2) - 1, bit))
        lines.append("  always @(posedge core_clk) begin")
        lines.append("    if (scan_en) begin")
        if length == 1:
            lines.append("      chain%d[0] <= ~scan_in[%d];" % (bit, bit))
        else:
            lines.append("      chain%d <= ~{chain%d[%d:0], scan_in[%d]};" % (bit, bit, length - 2, bit))
        lines.append("    end")
        lines.append("  end")
        lines.append("  assign scan_out[%d] = chain%d[%d];" % (bit, bit, length - 1))
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append("  assign %s = 0;" % name)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="idwt_engine or ijiraq_idwt")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list that stitching wrote")
    parser.add_argument("--engine-chains", help="engine chain list, for the top")
    parser.add_argument("--out", help="work folder (default build/scan_check/TOP)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_check", args.top))
    os.makedirs(out, exist_ok=True)

    # Expected lengths
    # Chains 0 to 15 of the top pass through the engines unchanged, so chain
    # 4k+i of the top is chain i of engine k. The engines are checked on
    # their own netlist, and stand at the top as shift registers of their
    # chains' lengths, each stage inverting.
    chains = read_chains(args.chains)
    netlists = [os.path.abspath(args.netlist)]
    if args.top == "ijiraq_idwt":
        if not args.engine_chains:
            sys.exit("scan_check: the top needs --engine-chains")
        engine = read_chains(args.engine_chains)
        for index in range(ENGINES):
            for bit in range(ENGINE_CHAINS):
                chains[ENGINE_CHAINS * index + bit] = engine[bit]
        model = os.path.join(out, "idwt_engine_chains.v")
        engine_model(model, [engine[bit][1] for bit in range(ENGINE_CHAINS)])
        netlists.append(model)

    with open(netlists[0]) as handle:
        text = handle.read()
    width = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", text)
    if not width:
        sys.exit("scan_check: no scan_in bus in " + netlists[0])
    count = int(width.group(1)) + 1
    missing = [bit for bit in range(count) if bit not in chains]
    if missing:
        sys.exit("scan_check: no expected length for chains " + str(missing))
    for bit in range(count):
        clock, length = chains[bit]
        say("chain %d on %s, %d flops expected" % (bit, clock, length))
    lengths = os.path.join(out, "lengths.hex")
    with open(lengths, "w") as handle:
        for bit in range(count):
            handle.write("%x\n" % chains[bit][1])

    # Cell models from the Liberty functions
    models = os.path.join(out, "asap7_cells.v")
    if not os.path.exists(models):
        say("writing cell models from Liberty")
        libraries = sorted(glob.glob(os.path.join(NLDM, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
        libraries = [path for path in libraries if "_SRAM_" not in path]
        script = os.path.join(out, "cells.ys")
        with open(script, "w") as handle:
            for path in libraries:
                handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path)
            handle.write("write_verilog -noattr %s\n" % models)
        run(["yosys", "-q", "-s", script], os.path.join(out, "cells.log"))

    # Clock gates, macros and cells without a function
    # Liberty gives the clock gates no function, so each one used becomes a
    # wrapper of the team's own model. Tap and end cells have no pins.
    macro_models = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
    sources = [models, os.path.join(ROOT, "tests", "scan", "scan_icg.v")] + macro_models
    defined = modules_defined(sources + netlists)
    used = cells_used(netlists)
    extra = os.path.join(out, "extra_cells.v")
    with open(extra, "w") as handle:
        for cell in sorted(used - defined):
            if cell.startswith("ICG"):
                handle.write("module %s (input CLK, input ENA, input SE, output GCLK);\n" % cell)
                handle.write("  scan_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
                handle.write("endmodule\n")
            elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                handle.write("module %s ();\nendmodule\n" % cell)
            else:
                sys.exit("scan_check: no model for cell " + cell)
    sources.append(extra)

    # Build and run
    bench = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.v")
    longest = max(length for clock, length in chains.values())
    defines = {
        "SCAN_TOP": args.top,
        "SCAN_CHAINS": str(count),
        "SCAN_HISTORY": str(longest + 512),
        "SCAN_LENGTHS": '"%s"' % lengths,
    }
    if args.top == "ijiraq_idwt":
        defines["SCAN_EGRESS"] = "1"
    log = os.path.join(out, "simulation.log")
    if args.simulator == "verilator":
        objects = os.path.join(out, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
                   "--Mdir", objects, "-j", str(args.jobs), "-o", "scan_shift_tb",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        command += ["-D%s=%s" % item for item in defines.items()]
        run(command + [bench] + sources + netlists, os.path.join(out, "build.log"))
        simulate = [os.path.join(objects, "scan_shift_tb")]
    else:
        image = os.path.join(out, "scan_shift_tb.vvp")
        command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", image]
        command += ["-D%s=%s" % item for item in defines.items()]
        run(command + [bench] + sources + netlists, os.path.join(out, "build.log"))
        simulate = ["vvp", "-n", image]

    say("simulating, log in " + log)
    with open(log, "w") as handle:
        process = subprocess.Popen(simulate, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:") or line.startswith("SCAN"):
                print(line.rstrip(), flush=True)
            if line.startswith("SCAN PASS"):
                verdict = True
            if line.startswith("SCAN FAIL"):
                verdict = False
        process.wait()
    if verdict is not True:
        sys.exit("scan_check: FAIL on " + args.top)
    say("PASS on " + args.top)


if __name__ == "__main__":
    main()
