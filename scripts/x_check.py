#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "amc_xcheck_tb.sv"
BENCH_TOP = "amc_xcheck_tb"
Q_DELAY_NS = 0.1


class CheckError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ICARUS REWRITES
# Icarus 13 rejects three constructs that the RTL uses. Each is rewritten in the run-time copy into
# an equivalent form, and every rewrite is printed with its file and line.
def rewrite_patterns(text, notes, name):
    pattern = re.compile(r"(?P<target>[\w.]+)\s*=\s*'\{(?P<items>[^{}]*)\};")

    def member_assignments(match):
        items = [item.split(":", 1) for item in match.group("items").split(",")]
        if any(len(item) != 2 or item[0].strip() == "default" for item in items):
            raise CheckError(f"{name}:{line_of(text, match.start())}: assignment pattern not rewritable")
        notes.append(f"{name}:{line_of(text, match.start())}: named assignment pattern")
        target = match.group("target")
        assignments = " ".join(f"{target}.{key.strip()} = {value.strip()};" for key, value in items)
        return assignments + "\n" * match.group(0).count("\n")

    return pattern.sub(member_assignments, text)


def enum_literals(text):
    literals = {}
    plain = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"typedef\s+enum\b[^{]*\{(.*?)\}\s*(\w+)\s*;", plain, re.S):
        for item in match.group(1).split(","):
            literal = item.split("=")[0].strip()
            if literal:
                literals[literal] = match.group(2)
    return literals


def rewrite_enum_ternaries(text, notes, name):
    literals = enum_literals(text)
    pattern = re.compile(r"^(?P<head>\s*(?:assign\s+)?[\w.\[\]]+\s*<?=\s*)"
                         r"(?P<expr>[^;\n]*\?\s*(?P<first>\w+)\s*:\s*(?P<second>\w+))\s*;", re.M)

    def cast(match):
        first, second = literals.get(match.group("first")), literals.get(match.group("second"))
        kind = first or second
        if kind is None or (first and second and first != second) or re.match(r"\w+'\(", match.group("expr")):
            return match.group(0)
        notes.append(f"{name}:{line_of(text, match.start())}: enum-valued conditional without cast")
        return f"{match.group('head')}{kind}'({match.group('expr')});"

    return pattern.sub(cast, text)


def rewrite_packed_bit_writes(text, notes, name):
    widths = {m.group(2): int(m.group(1)) + 1
              for m in re.finditer(r"logic\s*\[\d+:0\]\s*\[(\d+):0\]\s*(\w+)\s*;", text)}
    if not widths:
        return text
    pattern = re.compile(r"^(?P<indent>\s*)(?P<array>" + "|".join(widths) +
                         r")\[(?P<row>[A-Za-z_]\w*)\]\[(?P<bit>[^\]:]+)\]\s*=\s*(?P<value>[^;]+);", re.M)

    def masked(match):
        array, row, bit, value = match.group("array", "row", "bit", "value")
        width = widths[array]
        notes.append(f"{name}:{line_of(text, match.start())}: bit write with variable index into a packed 2-D array")
        return (f"{match.group('indent')}{array}[{row}] = ({array}[{row}] & ~({width}'(1) << ({bit}))) | "
                f"({width}'(1'({value})) << ({bit}));")

    return pattern.sub(masked, text)


def prepare_rtl(files, rtl_dir, work):
    source = work / "rtl"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    notes = []
    copies = []
    for file in files:
        original = rtl_dir / Path(file).name
        if not original.is_file():
            raise CheckError(f"missing RTL file {original}")
        text = original.read_text()
        for rewrite in (rewrite_enum_ternaries, rewrite_packed_bit_writes, rewrite_patterns):
            text = rewrite(text, notes, original.name)
        copy = source / original.name
        copy.write_text(text)
        copies.append(copy)
    return copies, notes


# CELL MODELS
# The kit models give every cell zero delay. In a gate-level run a flop behind clock buffers or a
# clock gate then sees its clock a few delta cycles late and can sample data that changed at the
# same edge, so the run-time copy gives every cell output named Q or Q_N a small delay.
def delayed_cell_models(kit_file, work):
    text = kit_file.read_text()
    sequential = 0
    delayed = 0

    def add_delay(match):
        nonlocal sequential, delayed
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", body):
            return body
        if not re.search(r"\boutput\s+Q\b", body):
            return body
        sequential += 1
        body, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", rf"\1buf #({Q_DELAY_NS}) (\2,", body, flags=re.M)
        if count:
            delayed += 1
        return body

    text = re.sub(r"^module\s.*?^endmodule", add_delay, text, flags=re.S | re.M)
    if sequential == 0 or delayed != sequential:
        raise CheckError(f"{kit_file}: Q delay added to {delayed} of {sequential} sequential cells")
    copy = work / "models" / kit_file.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy, delayed


# TOOL RUNS
def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def check_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.", version)
    if not match:
        raise CheckError("cannot read the Icarus version")
    if int(match.group(1)) < 13:
        raise CheckError(f"Icarus {match.group(1)} found at {shutil.which('iverilog')}, version 13 or later is needed")
    return f"Icarus {match.group(1)} at {shutil.which('iverilog')}"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of amc in Icarus Verilog")
    parser.add_argument("netlist", nargs="?", type=Path, help="gate netlist of amc (default: the RTL)")
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl", help="folder with the RTL files")
    parser.add_argument("--out", type=Path, help="work folder (default build/xcheck/<run>)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each of compile and run")
    parser.add_argument("--no-block", action="store_true", help="skip the symbol block")
    args = parser.parse_args()

    if args.netlist and not args.netlist.is_file():
        raise CheckError(f"missing netlist {args.netlist.resolve()}")
    run_name = args.netlist.stem if args.netlist else "rtl"
    work = (args.out or ROOT / "build" / "xcheck" / run_name).resolve()
    work.mkdir(parents=True, exist_ok=True)

    print(check_tools())
    design = json.loads((ROOT / "design.json").read_text())
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell_model = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    sram_dir = kit / "sg13g2_sram" / "verilog"
    sram_models = [sram_dir / f"{macro}.v" for macro in design["macros"]]
    sram_models.append(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for required in [BENCH, cell_model, primitives, *sram_models]:
        if not required.is_file():
            raise CheckError(f"missing file {required}")

    # design sources
    if args.netlist:
        netlist = args.netlist.resolve()
        if not re.search(rf"^\s*module\s+{design['top']}\s*\(", netlist.read_text(), re.M):
            raise CheckError(f"{netlist} has no module {design['top']}")
        sources = [netlist]
        cell_model, delayed = delayed_cell_models(cell_model, work)
        print(f"netlist {netlist}")
        print(f"cell models with a {Q_DELAY_NS} ns Q delay on {delayed} sequential cells: {cell_model}")
    else:
        sources, notes = prepare_rtl(design["files"], args.rtl_dir.resolve(), work)
        print(f"RTL from {args.rtl_dir.resolve()}, {len(sources)} files")
        for note in notes:
            print(f"rewritten for Icarus: {note}")

    # compile
    image = work / "amc_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image),
               str(BENCH), *map(str, sources), str(cell_model), str(primitives), *map(str, sram_models)]
    code, output = run(command, work / "compile.log", args.timeout)
    errors = [line for line in output.splitlines() if re.search(r"\berror\b|syntax error|Unknown module", line, re.I)]
    if code != 0 or errors or not image.is_file():
        for line in (errors or output.splitlines()[-10:])[:12]:
            print(line)
        raise CheckError(f"compile failed (exit {code}, {len(errors)} error lines), log in {work / 'compile.log'}")
    print(f"compiled, {len(output.splitlines())} warning lines in {work / 'compile.log'}")

    # simulate
    command = ["vvp", "-n", str(image)]
    if args.no_block:
        command.append("+no_block")
    code, output = run(command, work / "sim.log", args.timeout)
    for line in output.splitlines():
        if re.match(r"(ERROR|PASS|FAIL|FATAL)\b", line):
            print(line)
    passed = re.search(r"^PASS amc_xcheck:", output, re.M)
    failed = re.search(r"^(FAIL|ERROR|FATAL)\b", output, re.M)
    if code != 0 or failed or not passed:
        reasons = [f"exit {code}"]
        if failed:
            reasons.append("errors reported")
        if not passed:
            reasons.append("no PASS line")
        raise CheckError(f"simulation failed ({', '.join(reasons)}), log in {work / 'sim.log'}")
    print(f"x_check PASS ({run_name})")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"x_check FAIL: {error}")
        sys.exit(1)
