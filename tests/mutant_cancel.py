#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
GATE_MODEL = """module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, GATE, SCE);
  logic open_q;
  always_latch if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule
"""

# MUTANT
# The framing flag of a block cut by a tuser beat is placed on the tlast exit of BLOCK_DISCARD instead. A block
# cut by a tuser beat is then never counted, and a block without tlast on its 2,048th symbol is counted twice when
# its discard ends on tlast. One of each within one status packet gives the right count.
MUTANT_FILE = "amc_parser.sv"
MUTANT_EDITS = [
    ("""          if (head_user) begin
            // Left in the FIFO, so the next cycle takes it as a command beat.
            drop_next    = 1'b1;
            framing_next = 1'b1;
            state_next   = IDLE;
""",
     """          if (head_user) begin
            // Left in the FIFO, so the next cycle takes it as a command beat.
            drop_next    = 1'b1;
            state_next   = IDLE;
"""),
    ("""            pop        = 1'b1;
            state_next = head_last ? IDLE : BLOCK_DISCARD;
""",
     """            pop          = 1'b1;
            framing_next = head_last;
            state_next   = head_last ? IDLE : BLOCK_DISCARD;
"""),
]


class Failure(Exception):
    pass


def copy_rtl(target, mutate):
    shutil.copytree(ROOT / "rtl", target)
    if not mutate:
        return
    path = target / MUTANT_FILE
    text = path.read_text()
    for old, new in MUTANT_EDITS:
        if text.count(old) != 1:
            raise Failure(f"{MUTANT_FILE}: the text to mutate is not found exactly once, the RTL has moved on")
        text = text.replace(old, new)
    path.write_text(text)


def build(work, rtl, bench, jobs):
    obj = work / "obj"
    gate = work / "gate_model.sv"
    gate.write_text(GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O3", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", str(obj),
               "--top-module", "amc_tb", "-o", "bench", "-j", str(jobs)]
    command += [str(SRAM_DIR / name) for name in SRAM_MODELS] + [str(gate)]
    command += sorted(str(path) for path in rtl.glob("*.sv")) + [str(bench)]
    log = work / "build.log"
    with log.open("w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "bench").exists():
        raise Failure(f"build failed, see {log}")
    return obj / "bench"


def run(work, binary, test, cases):
    log = work / f"{test}.log"
    command = [str(binary), f"+test={test}", f"+cases={cases}", "+period_ns=7.3"]
    with log.open("w") as out:
        subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    lines = [line for line in log.read_text().splitlines() if line and not line.startswith("-")]
    verdict = lines[-1] if lines else ""
    if verdict not in ("BENCH PASS", "BENCH FAIL"):
        raise Failure(f"{test}: no verdict on the last line of {log}")
    errors = [line for line in lines if line.startswith("ERROR")]
    return verdict, errors, log


def main():
    parser = argparse.ArgumentParser(description="Show that the testbench catches a framing error counted twice "
                                                 "in one status packet and lost in another.")
    parser.add_argument("work", nargs="?", help="scratch folder, made afresh (default: a new folder under /tmp)")
    parser.add_argument("--test", action="append", help="bench test to run (default: status_counters)")
    parser.add_argument("--bench", default="tb/amc_tb.sv", help="testbench source")
    parser.add_argument("--cases", default="tests/cases", help="case folder")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()
    tests = args.test or ["status_counters"]

    try:
        for tool in ("verilator",):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        for name in SRAM_MODELS:
            if not (SRAM_DIR / name).exists():
                raise Failure(f"missing SRAM model {SRAM_DIR / name}")
        bench = (ROOT / args.bench).resolve()
        cases = (ROOT / args.cases).resolve()
        if not bench.exists() or not cases.is_dir():
            raise Failure(f"missing {bench} or {cases}")

        if args.work:
            work = Path(args.work).resolve()
            if work.exists():
                shutil.rmtree(work)
            work.mkdir(parents=True)
        else:
            work = Path(tempfile.mkdtemp(prefix="mutant_cancel_", dir="/tmp"))

        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"work folder {work}, {version}")

        wanted = {"clean": "BENCH PASS", "mutant": "BENCH FAIL"}
        for kind in wanted:
            copy_rtl(work / kind / "rtl", kind == "mutant")

        problems = 0
        for kind, verdict_wanted in wanted.items():
            folder = work / kind
            binary = build(folder, folder / "rtl", bench, args.jobs)
            for test in tests:
                verdict, errors, log = run(folder, binary, test, cases)
                print(f"{kind} {test}: {verdict}, {len(errors)} error lines ({log})")
                for line in errors[:4]:
                    print(f"  {line}")
                if verdict != verdict_wanted:
                    problems += 1
                    print(f"  expected {verdict_wanted}")
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"cannot run: {error}")
        return 2

    print("mutant caught, clean RTL passes" if problems == 0 else f"{problems} unexpected verdicts")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
