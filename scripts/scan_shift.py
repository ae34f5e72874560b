#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TESTBENCH = REPO / "tb" / "amc_scan_tb.sv"
CHAINS = 12
THREADS = 4

# The Liberty clock gate has no function, so read_liberty leaves it out. The latch is written with a
# blocking update so that the gated edge comes in the same delta cycle as the clock edge, ahead of
# every flop update, which avoids a zero-delay race between gated and ungated flops.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
"""

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"scan_shift: ERROR: {message}", file=sys.stderr)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log_path, timeout, cwd):
    print("scan_shift: " + " ".join(str(part) for part in command), flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        # A session of its own lets a timeout stop the compiler jobs that make starts as well.
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    print(f"scan_shift: {Path(command[0]).name} took {time.monotonic() - start:.1f} s", flush=True)
    return status


def read_chain_report(path):
    pattern = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        expected_clock = "eq_clk" if index == 0 else "core_clk"
        if index in lengths:
            fail(f"{path}:{number}: chain {index} given twice")
        if clock != expected_clock:
            fail(f"{path}:{number}: chain {index} is on {clock}, expected {expected_clock}")
        lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(lengths)} found, expected 0 to {CHAINS - 1}")
    return lengths


def cell_types(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    types = set()
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                types.add(match.group(1))
    return types


def macro_stub(name, kit_model):
    # Ports are taken from the declarations ahead of the kit's behavioral body. Outputs are tied low,
    # because no macro is part of a chain.
    declarations = []
    outputs = []
    for line in kit_model.read_text().splitlines():
        if line.strip().startswith("`ifdef"):
            break
        match = re.match(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", line)
        if match:
            declarations.append(line.strip())
            if match.group(1) == "output":
                outputs.append(match.group(3))
    if not declarations or not outputs:
        fail(f"no port declarations found in {kit_model}")
    ports = [re.match(r"^\s*\w+\s*(\[[^\]]+\])?\s*(\w+)", line).group(2) for line in declarations]
    body = [f"module {name} ({', '.join(ports)});"]
    body += [f"  {line}" for line in declarations]
    body += [f"  assign {port} = '0;" for port in outputs]
    body.append("endmodule")
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every amc chain")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chain_report", type=Path)
    parser.add_argument("--work", type=Path, default=REPO / "build" / "scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    # INPUTS
    netlist = args.netlist.resolve()
    for path in (netlist, args.chain_report, TESTBENCH):
        if not path.is_file():
            fail(f"missing file {path}")
    tools = ["yosys"] + (["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    if not liberty.is_file():
        fail(f"missing file {liberty}")

    lengths = read_chain_report(args.chain_report)
    header = netlist.read_text()[:200000]
    for port in (f"input [{CHAINS - 1}:0] scan_in;", f"output [{CHAINS - 1}:0] scan_out;"):
        if port not in header:
            fail(f"{netlist} does not declare {port}")
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    models = work / "models"
    models.mkdir(parents=True)

    # CELL MODELS
    cells = models / "sg13g2_stdcell.v"
    status = run(["yosys", "-q", "-l", str(work / "models.log"), "-p",
                  f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                 work / "yosys.log", 300, work)
    if status != 0 or not cells.is_file():
        fail(f"yosys could not write cell models, see {work / 'yosys.log'}")
    (models / "sg13g2_slgcp_1.sv").write_text(CLOCK_GATE_MODEL)

    modeled = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M)) | {"sg13g2_slgcp_1"}
    stubs = []
    for name in sorted(cell_types(netlist) - modeled):
        kit_model = sram_models / f"{name}.v"
        if not name.startswith("RM_IHPSG13_") or not kit_model.is_file():
            fail(f"no model for cell {name} used in {netlist}")
        stubs.append(macro_stub(name, kit_model))
    (models / "sram_stubs.v").write_text("\n".join(stubs))
    print(f"scan_shift: {len(stubs)} macro stubs, chains {' '.join(str(lengths[i]) for i in range(CHAINS))}")

    sources = [cells, models / "sg13g2_slgcp_1.sv", models / "sram_stubs.v", netlist, TESTBENCH]
    plusargs = [f"+chain{index}_length={lengths[index]}" for index in range(CHAINS)]

    # BUILD
    if args.simulator == "verilator":
        binary = work / "obj" / "amc_scan_tb"
        status = run(["verilator", "--binary", "--timing", "-j", str(THREADS),
                      "--top-module", "amc_scan_tb", "--timescale", "1ns/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
                      "--x-assign", "unique", "--x-initial", "unique",
                      "-Mdir", str(work / "obj"), "-o", "amc_scan_tb"] + [str(path) for path in sources],
                     work / "build.log", args.build_timeout, work)
        # Verilator is two-state, so flops start from random values instead of X.
        command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs
    else:
        binary = work / "amc_scan_tb.vvp"
        status = run(["iverilog", "-g2012", "-s", "amc_scan_tb", "-o", str(binary)] + [str(path) for path in sources],
                     work / "build.log", args.build_timeout, work)
        command = ["vvp", "-n", str(binary)] + plusargs
    if status != 0 or not binary.is_file():
        fail(f"{args.simulator} build failed, see {work / 'build.log'}")

    # RUN
    status = run(command, work / "sim.log", args.run_timeout, work)
    log = (work / "sim.log").read_text()
    print(log, end="")
    passed = any(line.startswith("SCAN SHIFT PASS") for line in log.splitlines())
    if status != 0 or not passed:
        fail(f"simulation exit status {status}, no PASS line, see {work / 'sim.log'}")


if __name__ == "__main__":
    main()
