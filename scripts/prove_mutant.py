#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "proof"
ABC_SECONDS = 600


class ProofError(Exception):
    pass


# UNITS
PRUNE_FILES = ["rtl/amc_prune.sv", "rtl/amc_prune_mult.sv", "rtl/amc_clock_gate.sv"]
BUFFER_FILES = ["rtl/amc_buffer.sv", "rtl/amc_sram_buf.sv", "rtl/amc_clock_gate.sv"]

# The sequencer enters FETCH (3) from the last division at step 37 and keeps that step until FINISH.
FETCH_LEMMA = "reference.state != 3'd3 || reference.step == 6'd37"

# What the neighbours of amc_buffer guarantee: the scoring control reads the oldest bank only once it is full,
# and the parser ends a block on its 2,048th symbol and starts one only when bank_free is high.
READ_RULE = "!rd_en || reference.full[reference.read_bank]"
END_RULE = "!(reference.filling && sym_valid && blk_end) || reference.sym_count == 11'd2047"
START_RULE = "!blk_start || reference_bank_free"

ISSUE_LINE = "assign issue_step = (state == CUMULANT) ? step + 6'd1 : step;"
PING_WRITE_LINE = "assign write = word_write && (fill_bank == 1'b0) && (write_sram == 2'(i));"
PING3_WRITE = ("assign write = word_write && (fill_bank == 1'b0) && "
               "({write_sram[1], write_sram[0] | (i == 3)} == 2'(i));")

# MUTATIONS
# Each entry copies the unit, applies one edit to the copy and proves the copy equal to the original at the
# unit's ports, from a start of zeros. Lemmas are proved first and then assumed, and rules are assumed
# throughout. A control is a mutation that must be found to differ, which shows that the miter can fail.
MUTATIONS = {
    "prune_fetch_step": {
        "about": "u_prune.state[1] stuck at 0 in 'state == CUMULANT' (issue_step), steps 37 and 38 decode alike",
        "unit": "amc_prune",
        "files": PRUNE_FILES,
        "edit": ("rtl/amc_prune.sv", ISSUE_LINE,
                 "assign issue_step = ({state[2], 1'b0, state[0]} == CUMULANT) ? step + 6'd1 : step;"),
        "lemmas": [FETCH_LEMMA],
        "expect": "equal",
    },
    "buffer_ping3_write": {
        "about": "u_buf.sym_count[1] stuck at 1 in 'write_sram == 2'(i)' (ping[3].u_sram.write), a write to a row "
                 "that is written again before any read",
        "unit": "amc_buffer",
        "files": BUFFER_FILES,
        "edit": ("rtl/amc_buffer.sv", PING_WRITE_LINE, PING3_WRITE),
        "rules": [READ_RULE, END_RULE, START_RULE],
        "expect": "equal",
    },
    "prune_cumulant_step": {
        "about": "control: u_prune.state[1] stuck at 1 in 'state == CUMULANT', every product issued a step late",
        "unit": "amc_prune",
        "files": PRUNE_FILES,
        "edit": ("rtl/amc_prune.sv", ISSUE_LINE,
                 "assign issue_step = ({state[2], 1'b1, state[0]} == CUMULANT) ? step + 6'd1 : step;"),
        "lemmas": [FETCH_LEMMA],
        "expect": "differ",
    },
    "buffer_bank_free": {
        "about": "control: u_buf.filling stuck at 0 in 'bank_free'",
        "unit": "amc_buffer",
        "files": BUFFER_FILES,
        "edit": ("rtl/amc_buffer.sv", "assign bank_free = !filling && !full[fill_bank];",
                 "assign bank_free = !full[fill_bank];"),
        "rules": [READ_RULE, END_RULE, START_RULE],
        "expect": "differ",
    },
    # Without the rule on the block end a bank fills after two symbols, which keeps these counterexamples short.
    "buffer_write_data": {
        "about": "control: write_data[0] stuck at 0, seen only on a read of the tracked row",
        "unit": "amc_buffer",
        "files": BUFFER_FILES,
        "edit": ("rtl/amc_buffer.sv", "assign write_data = {sym_q, sym_i, hold};",
                 "assign write_data = {sym_q, sym_i, hold[23:1], 1'b0};"),
        "rules": [READ_RULE, START_RULE],
        "expect": "differ",
    },
    "buffer_ping3_early_end": {
        "about": "control: the ping[3] write mutant with blocks that may end early, so a bank is read before the "
                 "row is written again",
        "unit": "amc_buffer",
        "files": BUFFER_FILES,
        "edit": ("rtl/amc_buffer.sv", PING_WRITE_LINE, PING3_WRITE),
        "rules": [READ_RULE, START_RULE],
        "expect": "differ",
    },
}

# PROOF MODELS
# The kit's gating cell is read as a black box, a latch that is open while CLK is low. Each flop behind it becomes
# a flop on CLK that loads only when GATE or SCE was high before the edge, which is what the latch lets through.
GATE_MODEL = """\
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
endmodule
"""

# The block buffer macro as in the kit's model, but holding only the row proof_miter.tracked_row. Other rows read
# as zero in both copies. No control signal of amc_buffer depends on read data, so a difference in any row shows
# in the run whose tracked row is that row, and tracked_row is left free.
BUFFER_MACRO_MODEL = """\
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [47:0] din;
  logic [47:0] mask;
  logic [47:0] row_data;
  logic [47:0] written;
  logic        tracked;

  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

`ifdef PROOF_MITER
  assign tracked = (addr == proof_miter.tracked_row);
`else
  assign tracked = 1'b0;
`endif
  assign written = (row_data & ~mask) | (din & mask);

  // The BIST clock is tied low with A_BIST_EN, so A_CLK is the only clock.
  always_ff @(posedge A_CLK) begin
    if (men && wen) begin
      if (tracked) row_data <= written;
      if (ren) A_DOUT <= tracked ? written : '0;
    end else if (men && ren) begin
      A_DOUT <= tracked ? row_data : '0;
    end
  end

endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ProofError(f"{command[0]} failed, see {log}")


# UNIT COPIES
def mutant_copy(work, spec):
    path, old, new = spec["edit"]
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise ProofError(f"{path}: the line to mutate was found {text.count(old)} times")
    text = text.replace(old, new)
    pattern = re.compile(r"^module\s+" + spec["unit"] + r"\b", re.M)
    if len(pattern.findall(text)) != 1:
        raise ProofError(f"{path}: module {spec['unit']} not found")
    text = pattern.sub(f"module {spec['unit']}_mutant", text)
    target = work / f"{spec['unit']}_mutant.sv"
    target.write_text(text)
    return target


def models(work, spec):
    files = [work / "gate_model.sv"]
    files[0].write_text(GATE_MODEL)
    if spec["unit"] == "amc_buffer":
        files.append(work / "macro_model.sv")
        files[1].write_text(BUFFER_MACRO_MODEL)
    return files


def unit_ports(work, spec, sources):
    json_path = work / "ports.json"
    files = " ".join(str(path) for path in sources)
    script = f"read_slang --empty-blackboxes {files} --top {spec['unit']}; write_json {json_path}"
    run(["yosys", "-q", "-p", script], work / "ports.log", work)
    ports = json.loads(json_path.read_text())["modules"][spec["unit"]]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    if not outputs or any(port["direction"] == "inout" for port in ports.values()):
        raise ProofError(f"{spec['unit']}: unexpected port list")
    return inputs, outputs


# MITER
def miter(spec, inputs, outputs, checks):
    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["module proof_miter ("]
    lines.append(",\n".join(f"  input logic {width(bits)}{name}" for name, bits in inputs))
    lines.append(");")
    lines.append("")
    if spec["unit"] == "amc_buffer":
        lines.append("  (* anyconst *) logic [7:0] tracked_row;")
    for name, bits in outputs:
        lines.append(f"  logic {width(bits)}reference_{name};")
        lines.append(f"  logic {width(bits)}mutant_{name};")
    lines.append("  logic same;")
    lines.append("")
    for module, label in ((spec["unit"], "reference"), (f"{spec['unit']}_mutant", "mutant")):
        connections = [f".{name}({name})" for name, _ in inputs] + [f".{name}({label}_{name})" for name, _ in outputs]
        lines.append(f"  {module} {label} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")
        lines.append("")
    compared = "\n    && ".join(f"reference_{name} == mutant_{name}" for name, _ in outputs)
    lines.append(f"  assign same = {compared};")
    lines.append("")
    lines.append("  always_comb begin")
    for kind, expression in checks:
        lines.append(f"    {kind} ({expression});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# CLOCK GATES TO ENABLES
def bits_key(bits):
    return tuple(str(bit) for bit in bits)


def gates_to_enables(design, log):
    top = design["modules"]["proof_miter"]
    cells = top["cells"]
    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"}
    latches = [name for name, cell in cells.items() if cell["type"].startswith(("$dlatch", "$adlatch"))]
    if latches:
        raise ProofError(f"latch {latches[0]} outside a clock gate")
    by_output = {bits_key(cell["connections"]["GCLK"]): cell for cell in gates.values()}

    converted = 0
    for name, cell in list(cells.items()):
        if name in gates:
            continue
        for port, bits in cell["connections"].items():
            key = bits_key(bits)
            if key not in by_output:
                continue
            polarity = int(str(cell["parameters"].get("CLK_POLARITY", "0")), 2)
            if cell["type"] != "$dff" or port != "CLK" or polarity != 1:
                raise ProofError(f"gated clock reaches {cell['type']} {name} at {port}, which is not converted")
            gate = by_output[key]
            width = len(cell["connections"]["D"])
            enable = [next_bit]
            loaded = list(range(next_bit + 1, next_bit + 1 + width))
            next_bit += 1 + width
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": gate["connections"]["GATE"], "B": gate["connections"]["SCE"], "Y": enable},
            }
            cells[f"{name}$load"] = {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": enable,
                                "Y": loaded},
            }
            cell["connections"]["D"] = loaded
            cell["connections"]["CLK"] = gate["connections"]["CLK"]
            converted += 1

    for name in gates:
        del cells[name]
    with open(log, "w") as handle:
        handle.write(f"{len(gates)} clock gates removed, {converted} flops given an enable\n")
    return converted


# PROOF RUN
def build_aiger(work, spec, sources, checks, stem, inputs, outputs):
    miter_path = work / f"{stem}_miter.sv"
    miter_path.write_text(miter(spec, inputs, outputs, checks))
    flat = work / f"{stem}_flat.json"
    enabled = work / f"{stem}_enabled.json"
    aiger = work / f"{stem}.aig"
    files = " ".join(str(path) for path in sources + [miter_path])
    run(["yosys", "-q", "-p", f"read_slang -DPROOF_MITER --empty-blackboxes {files} --top proof_miter; "
         f"prep -top proof_miter; flatten; opt_clean; write_json {flat}"], work / f"{stem}_read.log", work)
    design = json.loads(flat.read_text())
    gates_to_enables(design, work / f"{stem}_gates.log")
    enabled.write_text(json.dumps(design))
    run(["yosys", "-q", "-p", f"read_json {enabled}; hierarchy -top proof_miter; chformal -lower; "
         "opt -fast; memory_map -formal; opt -fast; techmap; opt -fast; setundef -zero -init; "
         "setundef -undriven -anyseq; dffunmap; formalff -clk2ff; aigmap; opt_clean; stat; "
         f"write_aiger -zinit {aiger}"], work / f"{stem}_aiger.log", work)
    return aiger


def abc_verdict(work, aiger, stem):
    status = work / f"{stem}.status"
    status.unlink(missing_ok=True)
    script = (f"read_aiger {aiger}; print_stats; scorr -c -F 1; print_stats; fold; print_stats; "
              f"dprove -v; write_status {status}")
    log = work / f"{stem}_abc.log"
    with open(log, "w") as handle:
        try:
            subprocess.run(["yosys-abc", "-c", script], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=ABC_SECONDS)
        except subprocess.TimeoutExpired:
            return "undecided", f"time-out after {ABC_SECONDS} s"
    text = log.read_text()
    word = status.read_text().split()[0] if status.exists() else ""
    if word == "snl_UNSAT" or "Networks are equivalent" in text:
        return "equal", ""
    if word == "snl_SAT" or "NOT EQUIVALENT" in text:
        frame = re.search(r"asserted in frame (\d+)", text)
        return "differ", f"counterexample in frame {frame.group(1)}" if frame else "counterexample"
    return "undecided", f"see {log.relative_to(ROOT)}"


def prove(name, spec):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / path for path in spec["files"]] + models(work, spec)
    inputs, outputs = unit_ports(work, spec, sources)
    sources.append(mutant_copy(work, spec))
    rules = [("assume", rule) for rule in spec.get("rules", [])]

    for index, lemma in enumerate(spec.get("lemmas", [])):
        aiger = build_aiger(work, spec, sources, rules + [("assert", lemma)], f"lemma{index}", inputs, outputs)
        verdict, detail = abc_verdict(work, aiger, f"lemma{index}")
        if verdict != "equal":
            return "undecided", f"lemma '{lemma}' not proved ({verdict}, {detail})"

    lemmas = [("assume", lemma) for lemma in spec.get("lemmas", [])]
    aiger = build_aiger(work, spec, sources, rules + lemmas + [("assert", "same")], "miter", inputs, outputs)
    return abc_verdict(work, aiger, "miter")


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal to their unit, and controls different.")
    parser.add_argument("names", nargs="*", help="mutations to run, default all")
    args = parser.parse_args()
    names = args.names or list(MUTATIONS)
    unknown = [name for name in names if name not in MUTATIONS]
    if unknown:
        parser.error(f"unknown mutation {' '.join(unknown)}, known: {' '.join(MUTATIONS)}")

    failed = 0
    for name in names:
        spec = MUTATIONS[name]
        start = time.monotonic()
        try:
            verdict, detail = prove(name, spec)
        except ProofError as error:
            verdict, detail = "error", str(error)
        seconds = time.monotonic() - start
        passed = verdict == spec["expect"]
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {verdict}, expected {spec['expect']}, {seconds:.0f} s"
              f"{', ' + detail if detail else ''}")
        print(f"     {spec['about']}")
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
