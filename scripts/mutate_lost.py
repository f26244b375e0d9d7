#!/usr/bin/env python3
"""Mutants of LOST, IRQ_EN bit 1 and the metal revision in ID, each run against the testbench."""

import argparse
import csv
import json
import shlex
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET = "rtl/axi_regs.sv"
RUN_SECONDS = 60

START_LOST = "assign start_lost = "
CLEAR_LOST = "assign clear_lost = "
LOST_NEXT = "lost_bit <= start_lost"
LOST_RESET = "lost_bit <= 1'b0;"
ENABLE_RESET = "irq_lost_enable <= 1'b0;"
ENABLE_WRITE = "irq_lost_enable <= w_head_data[1];"
IRQ_NEXT = "irq_bit <= (halted && irq_enable)"
STATUS_READ = "REG_STATUS: read_value = "
IRQ_EN_READ = "REG_IRQ_EN: read_value = "
ID_CONSTANT = "localparam logic [31:0] ID_VALUE = "
GENERATE = "if (METAL_REV != 0) begin : g_lost"
ID_TERMS = "32'h4347_0000 | (32'(METAL_REV) << 8) | 32'(ARRAY_ROWS)"

# name, line (a unique part of it), text on that line, replacement, which occurrence on the line
MUTANTS = [
    ("start_lost.reg_write.inverted", START_LOST, "reg_write", "!reg_write", 0),
    ("start_lost.reg_write.stuck1", START_LOST, "reg_write", "1'b1", 0),
    ("start_lost.word.inverted", START_LOST, "word == REG_CTRL", "word != REG_CTRL", 0),
    ("start_lost.word.stuck1", START_LOST, "word == REG_CTRL", "1'b1", 0),
    ("start_lost.strobe.inverted", START_LOST, "w_head_strb[0]", "!w_head_strb[0]", 0),
    ("start_lost.strobe.stuck1", START_LOST, "w_head_strb[0]", "1'b1", 0),
    ("start_lost.start.inverted", START_LOST, "w_head_data[0]", "!w_head_data[0]", 0),
    ("start_lost.start.stuck1", START_LOST, "w_head_data[0]", "1'b1", 0),
    ("start_lost.busy.inverted", START_LOST, "&& busy;", "&& !busy;", 0),
    ("start_lost.busy.stuck1", START_LOST, "&& busy;", "&& 1'b1;", 0),
    ("start_lost.stuck0", START_LOST, "reg_write &&", "1'b0 &&", 0),
    ("start_lost.and1.or", START_LOST, "&&", "||", 0),
    ("start_lost.and2.or", START_LOST, "&&", "||", 1),
    ("start_lost.and3.or", START_LOST, "&&", "||", 2),
    ("start_lost.and4.or", START_LOST, "&&", "||", 3),
    ("clear_lost.status_write.inverted", CLEAR_LOST, "status_write", "!status_write", 0),
    ("clear_lost.status_write.stuck1", CLEAR_LOST, "status_write", "1'b1", 0),
    ("clear_lost.bit4.inverted", CLEAR_LOST, "w_head_data[4]", "!w_head_data[4]", 0),
    ("clear_lost.bit4.stuck1", CLEAR_LOST, "w_head_data[4]", "1'b1", 0),
    ("clear_lost.stuck0", CLEAR_LOST, "status_write &&", "1'b0 &&", 0),
    ("clear_lost.and.or", CLEAR_LOST, "&&", "||", 0),
    ("lost_next.set.inverted", LOST_NEXT, "<= start_lost", "<= !start_lost", 0),
    ("lost_next.hold.stuck0", LOST_NEXT, "(lost_bit &&", "(1'b0 &&", 0),
    ("lost_next.hold.stuck1", LOST_NEXT, "(lost_bit &&", "(1'b1 &&", 0),
    ("lost_next.clear.inverted", LOST_NEXT, "!clear_lost", "clear_lost", 0),
    ("lost_next.clear.stuck0", LOST_NEXT, "!clear_lost", "1'b1", 0),
    ("lost_next.or.and", LOST_NEXT, "||", "&&", 0),
    ("lost_next.and.or", LOST_NEXT, "&&", "||", 0),
    ("lost_next.stuck1", LOST_NEXT, "<= start_lost", "<= 1'b1", 0),
    ("lost.reset.lost", LOST_RESET, "lost_bit <= 1'b0;", "", 0),
    ("lost.reset.inverted", LOST_RESET, "1'b0", "1'b1", 0),
    ("irq_lost_enable.reset.lost", ENABLE_RESET, "irq_lost_enable <= 1'b0;", "", 0),
    ("irq_lost_enable.reset.inverted", ENABLE_RESET, "1'b0", "1'b1", 0),
    ("irq_lost_enable.data.inverted", ENABLE_WRITE, "w_head_data[1]", "!w_head_data[1]", 0),
    ("irq_lost_enable.data.stuck0", ENABLE_WRITE, "w_head_data[1]", "1'b0", 0),
    ("irq_lost_enable.data.stuck1", ENABLE_WRITE, "w_head_data[1]", "1'b1", 0),
    ("irq_lost_enable.data.bit0", ENABLE_WRITE, "w_head_data[1]", "w_head_data[0]", 0),
    ("irq_bit.lost.start.inverted", IRQ_NEXT, "(start_lost &&", "(!start_lost &&", 0),
    ("irq_bit.lost.start.stuck1", IRQ_NEXT, "(start_lost &&", "(1'b1 &&", 0),
    ("irq_bit.lost.enable.inverted", IRQ_NEXT, "&& irq_lost_enable)", "&& !irq_lost_enable)", 0),
    ("irq_bit.lost.enable.stuck1", IRQ_NEXT, "&& irq_lost_enable)", "&& 1'b1)", 0),
    ("irq_bit.lost.stuck0", IRQ_NEXT, "(start_lost && irq_lost_enable)", "1'b0", 0),
    ("irq_bit.lost.and.or", IRQ_NEXT, "start_lost && irq_lost_enable", "start_lost || irq_lost_enable", 0),
    ("status.lost.stuck0", STATUS_READ, "lost_bit,", "1'b0,", 0),
    ("status.lost.stuck1", STATUS_READ, "lost_bit,", "1'b1,", 0),
    ("status.lost.inverted", STATUS_READ, "lost_bit,", "!lost_bit,", 0),
    ("irq_en.bit1.stuck0", IRQ_EN_READ, "irq_lost_enable,", "1'b0,", 0),
    ("irq_en.bit1.stuck1", IRQ_EN_READ, "irq_lost_enable,", "1'b1,", 0),
    ("irq_en.bit1.inverted", IRQ_EN_READ, "irq_lost_enable,", "!irq_lost_enable,", 0),
    ("id.shift.right", ID_CONSTANT, "<< 8", ">> 8", 0),
    ("id.or.and", ID_CONSTANT, "| (32'(METAL_REV)", "& (32'(METAL_REV)", 0),
    ("lost.generate.inverted", GENERATE, "METAL_REV != 0", "METAL_REV == 0", 0),
] + [
    (f"id.bit{bit}.flipped", ID_CONSTANT, ID_TERMS, f"({ID_TERMS}) ^ 32'h{1 << bit:08x}", 0) for bit in range(8, 16)
]

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]

# The kit's clock gate, which the RTL instantiates; the enable latch is open while CLK is low.
ICG_MODEL = """\
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    sys.exit(f"mutate_lost: {message}")


def mutate(text, mutant):
    name, anchor, old, new, nth = mutant
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if anchor in line]
    if len(hits) != 1:
        fail(f"{name}: '{anchor}' is on {len(hits)} lines of {TARGET}, not 1")
    line = lines[hits[0]]
    start = -1
    for _ in range(nth + 1):
        start = line.find(old, start + 1)
        if start < 0:
            fail(f"{name}: '{old}' is not on the line of '{anchor}' {nth + 1} times")
    lines[hits[0]] = line[:start] + new + line[start + len(old):]
    return "\n".join(lines)


def design_inputs(design_path, config_path):
    design = json.loads((ROOT / design_path).read_text())
    config = tomllib.loads((ROOT / config_path).read_text())
    bench = design["bench"]
    defines = {**(design.get("defines") or {}), **(bench.get("defines") or {})}
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    return {
        "rtl": design["files"],
        "inc": design.get("inc") or [],
        "bench": bench["files"],
        "bench_inc": bench.get("inc") or [],
        "top": bench["top"],
        "defines": [f"-D{key}={value}" for key, value in defines.items()],
        "models": models,
        "plusargs": bench["plusargs"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def build(folder, inputs, text, threads, verilate):
    """Copy of the RTL with axi_regs.sv as given, and the bench built against it."""
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for path in inputs["rtl"]:
        shutil.copy(ROOT / path, rtl / Path(path).name)
    (rtl / Path(TARGET).name).write_text(text)
    (folder / "icg.sv").write_text(ICG_MODEL)

    command = [*shlex.split(verilate), *VERILATOR_OPTIONS, *inputs["defines"], "--Mdir", str(folder / "obj"),
               "--top-module", inputs["top"], f"-I{rtl}", f"-I{ROOT}"]
    command += [f"-I{ROOT / path}" for path in inputs["inc"] + inputs["bench_inc"]]
    command += [str(folder / "icg.sv")] + [str(ROOT / path) for path in inputs["models"]]
    command += [str(rtl / Path(path).name) for path in inputs["rtl"]]
    command += [str(ROOT / path) for path in inputs["bench"]]
    log = folder / "build.log"
    with log.open("w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        if done.returncode == 0:
            done = subprocess.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", f"-j{threads}",
                                   "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], stdout=out, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run_passes(folder, inputs, plusargs, index):
    """Whether one run ends with BENCH PASS and nothing failed on its way."""
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={inputs['period_ns']}"]
    log = folder / f"run{index}.log"
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False
    text = done.stdout + done.stderr
    log.write_text(text)
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failed = "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text
    return done.returncode == 0 and not failed and "BENCH PASS" in lines[-1:]


def judge(work, inputs, runs, name, text, threads, verilate):
    """The first run that fails, or None when every run passes."""
    folder = work / name
    if not build(folder, inputs, text, threads, verilate):
        return "build failed"
    for index, plusargs in enumerate(runs):
        if not run_passes(folder, inputs, plusargs, index):
            return plusargs
    shutil.rmtree(folder / "obj")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design_mfix.json")
    parser.add_argument("--config", default="signoff/cgra_tile_mfix.toml", help="for the macros' models")
    parser.add_argument("--runs", help="file of plusargs, one run a line (default: the design's runs)")
    parser.add_argument("--work", default="build/mutants_lost")
    parser.add_argument("--verilate", default="verilator", help="command that builds the bench from Verilator's options")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once")
    parser.add_argument("--threads", type=int, default=2, help="compile threads of each build")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    args = parser.parse_args()

    inputs = design_inputs(args.design, args.config)
    runs = inputs["plusargs"]
    if args.runs:
        runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
    if not runs:
        fail("no runs")
    original = (ROOT / TARGET).read_text()
    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    texts = {m[0]: mutate(original, m) for m in mutants}
    for name, text in texts.items():
        if text == original:
            fail(f"{name} changes nothing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the bench must pass on the RTL as it is
    first_failure = judge(work, inputs, runs, "original", original, args.jobs * args.threads, args.verilate)
    if first_failure:
        fail(f"the unmutated RTL fails ({first_failure}), see {work / 'original'}")
    print(f"unmutated RTL: {len(runs)} runs pass")

    with ThreadPoolExecutor(args.jobs) as pool:
        verdicts = dict(zip(texts, pool.map(lambda name: judge(work, inputs, runs, name, texts[name], args.threads, args.verilate),
                                            texts)))

    rows = []
    for name, _, old, new, _ in mutants:
        caught_by = verdicts[name]
        rows.append([name, old, new, "caught" if caught_by else "survived", caught_by or ""])
        print(f"{name:34} {'caught' if caught_by else 'SURVIVED':9} {caught_by or ''}")
    with (work / "mutants.csv").open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mutant", "text", "replacement", "verdict", "first failing run"])
        writer.writerows(rows)

    survivors = [row[0] for row in rows if row[3] == "survived"]
    print(f"{len(rows) - len(survivors)} of {len(rows)} mutants caught; table in {work / 'mutants.csv'}")
    if survivors:
        fail(f"{len(survivors)} mutants survived: {' '.join(survivors)}")


if __name__ == "__main__":
    main()
