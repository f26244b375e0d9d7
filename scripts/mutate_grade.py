#!/usr/bin/env python3
"""Mutants of the 1 GHz grade's new logic, each run against the differential testbench and the testbench."""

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
RUN_SECONDS = 300

CTX = "rtl/ctx_mem.sv"
SEQ = "rtl/seq.sv"
TILE = "rtl/cgra_tile.sv"
TOP = "rtl/fu_top.sv"
BOOTH = "rtl/mul16_booth.sv"

# ctx_mem's word register
READ_ADDR = "read_addr  <= rd_addr;"
LATE_WRITE = "late_write <= write;"
LATE_ADDR = "late_addr  <= bt_addr;"
LATE_DATA = "late_data  <= bt_wdata;"
WORD_ADDR = "if (!stall)\n        word_addr <= read_addr;"
FORWARD = "if (late_write && late_addr == word_addr)\n        q <= late_data;"
LOAD = "else if (!stall)\n        q <= rdata;"
WORD = "assign word = q;"
CTX_GRADE = "if (EARLY_CTX) begin : g_early\n    logic [7:0]  read_addr;"

# seq's early read address
EN_RESET = "if (rst)\n        early_ctx_en = 1'b0;"
EN_ARR = "else if (do_arr)\n        early_ctx_en = step_valid;"
EN_START = "else if (e_arr && !stall)\n        early_ctx_en = 1'b1;"
EN_LAST = "else if (step_valid && !stall && last_step)\n        early_ctx_en = 1'b0;"
EN_ELSE = "else\n        early_ctx_en = step_valid;"
ADDR_START = "if (e_arr && !stall)\n        early_ctx_addr = arr_ra[7:0];"
ADDR_STEP = "else if (step_valid && !stall)\n        early_ctx_addr = loop_back ? lstart : step_addr + 8'd1;"
ADDR_ELSE = "else\n        early_ctx_addr = step_addr;"

# cgra_tile's choice of read addresses
EARLY_READ = ("if (SPEED_GRADE != 0) begin : g_early_read\n    assign top_read_en   = early_ctx_en;\n"
              "    assign top_read_addr = early_ctx_addr;\n    assign row_read_en   = {ARRAY_ROWS{top_ctx_en}};\n"
              "    assign row_read_addr = {ARRAY_ROWS{top_ctx_addr}};")

# cgra_tile's block-transfer read select
IMEM_READ = "imem_read <= !bt_mem_sel;"
PAIR_READ = "pair_read[p] <= bt_mem_sel && bt_mem_addr[10:8] == 3'(p);"
READ_ENABLE = "if (bt_mem_req) begin\n        imem_read"
READ_DATA = "bt_mem_rdata = bt_mem_rdata | ({64{pair_read[p]}} & {ctx_rdata[2*p+1], ctx_rdata[2*p]});"

# fu_top's collision check and its multiplier
BUNDLE_ALU = "assign bundle_alu  = bundle_op == OP_ALU || bundle_op[5];"
BUNDLE_MUL = "assign bundle_mul  = bundle_alu && bundle_func >= FUNC_MULLL && bundle_func <= FUNC_MULHH;"
BUNDLE_WRITE = "assign bundle_write = (bundle_alu && !bundle_mul) || bundle_op == OP_MOVHI || bundle_op == OP_MOVI;"
BUNDLE_COLLIDE = ("assign d_collide = d_valid && !d_array && ((bundle_write && (e_mul || m_load)) "
                  "|| (bundle_mul && x_load));")
BOOTH_ENABLE = "mul16_booth u_mul_booth (\n      .clk (clk),\n      .en  (e_mul && !stall),"

# the Booth multiplier
MAJORITY = "return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};"
PAIRS_LINE = "assign b_pairs[h] = {b[16*h +: 16], 1'b0};"
ONE = "assign b_one[h][i]      = b_pairs[h][2*i+1] ^ b_pairs[h][2*i];"
TWO = ("assign b_two[h][i]      = (b_pairs[h][2*i+2] & ~b_pairs[h][2*i+1] & ~b_pairs[h][2*i])\n"
       "                              | (~b_pairs[h][2*i+2] & b_pairs[h][2*i+1] & b_pairs[h][2*i]);")
FLIP = "assign b_flip[h][i]     = b_pairs[h][2*i+2];"
NEGATIVE = "assign b_negative[h][i] = b_pairs[h][2*i+2] & ~(b_pairs[h][2*i+1] & b_pairs[h][2*i]);"
X_SELECT = "assign x        = sel[1] ? a[31:16] : a[15:0];"
ONE_SELECT = "assign one      = b_one[sel[0]];"
TWO_SELECT = "assign two      = b_two[sel[0]];"
FLIP_SELECT = "assign flip     = b_flip[sel[0]];"
NEGATIVE_SELECT = "assign negative = b_negative[sel[0]];"
X_FLIPPED = "assign x_flipped = {x[15], x} ^ {17{flip[i]}};"
PARTIAL = "assign partial   = ({17{one[i]}} & x_flipped) | ({17{two[i]}} & {x_flipped[15:0], flip[i]});"
ROW_FIRST = "assign rows[0] = {13'd0, ~partial[16], partial[16], partial[16], partial[15:0]};"
ROW_NEXT = "assign rows[i] = 32'({1'b1, ~partial[16], partial[15:0], 1'b0, negative[i-1]}) << (2*i - 2);"
ROW_LAST = "assign rows[8] = 32'(negative[7]) << 14;"
TREE_1A = "assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);"
TREE_1C = "assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);"
TREE_2A = "assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);"
TREE_3 = "assign level3[2]              = level2[3];"
TREE_LAST = "assign {carry, sum} = compress(level3[0], level3[1], level3[2]);"
LOW_ADD = "assign low_next = {1'b0, sum[LOW-1:0]} + {1'b0, carry[LOW-1:0]};"
STAGE = "if (en) begin\n      low_product <= low_next[LOW-1:0];"
LOW_CARRY = "low_carry   <= low_next[LOW];"
HIGH_SUM = "high_sum    <= sum[31:LOW];"
HIGH_ADD = "assign p[31:LOW]  = (32-LOW)'(({high_sum, 1'b1} + {high_carry, low_carry}) >> 1);"
LOW_OUT = "assign p[LOW-1:0] = low_product;"

# file, name, text that occurs once in the file (it may span lines), text in it, replacement, which occurrence
MUTANTS = [
    (CTX, "ctx.late_write.stuck0", LATE_WRITE, "<= write;", "<= 1'b0;", 0),
    (CTX, "ctx.late_write.any_access", LATE_WRITE, "<= write;", "<= bt_req;", 0),
    (CTX, "ctx.late_addr.read_address", LATE_ADDR, "<= bt_addr;", "<= rd_addr;", 0),
    (CTX, "ctx.late_data.macro", LATE_DATA, "<= bt_wdata;", "<= rdata;", 0),
    (CTX, "ctx.read_addr.macro_address", READ_ADDR, "<= rd_addr;", "<= addr;", 0),
    (CTX, "ctx.word_addr.stall.stuck0", WORD_ADDR, "if (!stall)", "if (1'b1)", 0),
    (CTX, "ctx.word_addr.stall.inverted", WORD_ADDR, "if (!stall)", "if (stall)", 0),
    (CTX, "ctx.word_addr.source", WORD_ADDR, "<= read_addr", "<= rd_addr", 0),
    (CTX, "ctx.forward.address.dropped", FORWARD, "late_write && late_addr == word_addr", "late_write", 0),
    (CTX, "ctx.forward.write.dropped", FORWARD, "late_write && late_addr == word_addr", "late_addr == word_addr", 0),
    (CTX, "ctx.forward.compare.inverted", FORWARD, "late_addr == word_addr", "late_addr != word_addr", 0),
    (CTX, "ctx.forward.compare.read_addr", FORWARD, "late_addr == word_addr", "late_addr == read_addr", 0),
    (CTX, "ctx.forward.and.or", FORWARD, "&&", "||", 0),
    (CTX, "ctx.forward.unstalled_only", FORWARD, "== word_addr)", "== word_addr && !stall)", 0),
    (CTX, "ctx.forward.data", FORWARD, "q <= late_data", "q <= rdata", 0),
    (CTX, "ctx.load.stall.stuck0", LOAD, "else if (!stall)", "else if (1'b1)", 0),
    (CTX, "ctx.load.stall.inverted", LOAD, "else if (!stall)", "else if (stall)", 0),
    (CTX, "ctx.load.never", LOAD, "else if (!stall)", "else if (1'b0)", 0),
    (CTX, "ctx.word.macro", WORD, "= q;", "= rdata;", 0),
    (CTX, "ctx.grade.inverted", CTX_GRADE, "if (EARLY_CTX)", "if (!EARLY_CTX)", 0),
    (SEQ, "seq.en.reset.stuck1", EN_RESET, "= 1'b0;", "= 1'b1;", 0),
    (SEQ, "seq.en.reset.dropped", EN_RESET, "if (rst)", "if (1'b0)", 0),
    (SEQ, "seq.en.arr.stuck1", EN_ARR, "= step_valid;", "= 1'b1;", 0),
    (SEQ, "seq.en.arr.dropped", EN_ARR, "else if (do_arr)", "else if (1'b0)", 0),
    (SEQ, "seq.en.start.stall.dropped", EN_START, "e_arr && !stall", "e_arr", 0),
    (SEQ, "seq.en.start.stuck0", EN_START, "= 1'b1;", "= 1'b0;", 0),
    (SEQ, "seq.en.start.dropped", EN_START, "else if (e_arr && !stall)", "else if (1'b0)", 0),
    (SEQ, "seq.en.last.stall.dropped", EN_LAST, "!stall && last_step", "last_step", 0),
    (SEQ, "seq.en.last.stuck1", EN_LAST, "= 1'b0;", "= 1'b1;", 0),
    (SEQ, "seq.en.last.dropped", EN_LAST, "else if (step_valid && !stall && last_step)", "else if (1'b0)", 0),
    (SEQ, "seq.en.else.stuck0", EN_ELSE, "= step_valid;", "= 1'b0;", 0),
    (SEQ, "seq.en.else.stuck1", EN_ELSE, "= step_valid;", "= 1'b1;", 0),
    (SEQ, "seq.addr.start.stall.dropped", ADDR_START, "e_arr && !stall", "e_arr", 0),
    (SEQ, "seq.addr.start.dropped", ADDR_START, "if (e_arr && !stall)", "if (1'b0)", 0),
    (SEQ, "seq.addr.start.end", ADDR_START, "arr_ra[7:0]", "arr_ra[15:8]", 0),
    (SEQ, "seq.addr.step.stall.dropped", ADDR_STEP, "step_valid && !stall", "step_valid", 0),
    (SEQ, "seq.addr.step.valid.dropped", ADDR_STEP, "step_valid && !stall", "!stall", 0),
    (SEQ, "seq.addr.step.dropped", ADDR_STEP, "else if (step_valid && !stall)", "else if (1'b0)", 0),
    (SEQ, "seq.addr.step.loop.stuck0", ADDR_STEP, "loop_back ?", "1'b0 ?", 0),
    (SEQ, "seq.addr.step.loop.stuck1", ADDR_STEP, "loop_back ?", "1'b1 ?", 0),
    (SEQ, "seq.addr.step.increment", ADDR_STEP, "step_addr + 8'd1", "step_addr", 0),
    (SEQ, "seq.addr.step.lend", ADDR_STEP, "? lstart", "? lend", 0),
    (SEQ, "seq.addr.else.next", ADDR_ELSE, "= step_addr;", "= step_addr + 8'd1;", 0),
    (TILE, "tile.top_en.late", EARLY_READ, "= early_ctx_en;", "= top_ctx_en;", 0),
    (TILE, "tile.top_addr.late", EARLY_READ, "= early_ctx_addr;", "= top_ctx_addr;", 0),
    (TILE, "tile.row_en.late", EARLY_READ, "{ARRAY_ROWS{top_ctx_en}}", "row_ctx_en", 0),
    (TILE, "tile.row_addr.late", EARLY_READ, "{ARRAY_ROWS{top_ctx_addr}}", "row_ctx_addr", 0),
    (TILE, "tile.grade.inverted", EARLY_READ, "SPEED_GRADE != 0", "SPEED_GRADE == 0", 0),
    (TILE, "tile.bt_read.imem.inverted", IMEM_READ, "<= !bt_mem_sel;", "<= bt_mem_sel;", 0),
    (TILE, "tile.bt_read.pair.sel_dropped", PAIR_READ, "bt_mem_sel && ", "", 0),
    (TILE, "tile.bt_read.pair.next", PAIR_READ, "== 3'(p)", "== 3'(p + 1)", 0),
    (TILE, "tile.bt_read.enable.stuck1", READ_ENABLE, "if (bt_mem_req)", "if (1'b1)", 0),
    (TILE, "tile.bt_read.halves_swapped", READ_DATA, "{ctx_rdata[2*p+1], ctx_rdata[2*p]}",
     "{ctx_rdata[2*p], ctx_rdata[2*p+1]}", 0),
    (TOP, "top.collide.alui_dropped", BUNDLE_ALU, " || bundle_op[5]", "", 0),
    (TOP, "top.collide.mul_range", BUNDLE_MUL, "<= FUNC_MULHH", "< FUNC_MULHH", 0),
    (TOP, "top.collide.movhi_dropped", BUNDLE_WRITE, " || bundle_op == OP_MOVHI", "", 0),
    (TOP, "top.collide.movi_dropped", BUNDLE_WRITE, " || bundle_op == OP_MOVI", "", 0),
    (TOP, "top.collide.write_dropped", BUNDLE_COLLIDE, "(bundle_write && (e_mul || m_load))", "1'b0", 0),
    (TOP, "top.collide.load_dropped", BUNDLE_COLLIDE, "(e_mul || m_load)", "e_mul", 0),
    (TOP, "top.collide.mul_dropped", BUNDLE_COLLIDE, "(bundle_mul && x_load)", "1'b0", 0),
    (TOP, "top.collide.array_dropped", BUNDLE_COLLIDE, " && !d_array", "", 0),
    (TOP, "top.booth.enable.stall_dropped", BOOTH_ENABLE, "e_mul && !stall", "e_mul", 0),
    (BOOTH, "booth.carry.term_dropped", MAJORITY, " | (second & third)", "", 0),
    (BOOTH, "booth.carry.unshifted", MAJORITY, "<< 1,", "<< 0,", 0),
    (BOOTH, "booth.sum.or", MAJORITY, "first ^ second ^ third", "first ^ second | third", 0),
    (BOOTH, "booth.pairs.low_one", PAIRS_LINE, "1'b0}", "1'b1}", 0),
    (BOOTH, "booth.one.or", ONE, "^", "|", 0),
    (BOOTH, "booth.two.first_term", TWO, "(b_pairs[h][2*i+2] & ~b_pairs[h][2*i+1] & ~b_pairs[h][2*i])", "1'b0", 0),
    (BOOTH, "booth.two.second_term", TWO, "(~b_pairs[h][2*i+2] & b_pairs[h][2*i+1] & b_pairs[h][2*i])", "1'b0", 0),
    (BOOTH, "booth.flip.middle_bit", FLIP, "[2*i+2]", "[2*i+1]", 0),
    (BOOTH, "booth.negative.minus_zero", NEGATIVE, " & ~(b_pairs[h][2*i+1] & b_pairs[h][2*i])", "", 0),
    (BOOTH, "booth.x.select.inverted", X_SELECT, "sel[1] ?", "!sel[1] ?", 0),
    (BOOTH, "booth.one.select.inverted", ONE_SELECT, "[sel[0]]", "[!sel[0]]", 0),
    (BOOTH, "booth.two.select.inverted", TWO_SELECT, "[sel[0]]", "[!sel[0]]", 0),
    (BOOTH, "booth.flip.select.inverted", FLIP_SELECT, "[sel[0]]", "[!sel[0]]", 0),
    (BOOTH, "booth.negative.select.inverted", NEGATIVE_SELECT, "[sel[0]]", "[!sel[0]]", 0),
    (BOOTH, "booth.x.unsigned", X_FLIPPED, "{x[15], x}", "{1'b0, x}", 0),
    (BOOTH, "booth.x.not_flipped", X_FLIPPED, " ^ {17{flip[i]}}", "", 0),
    (BOOTH, "booth.partial.one_dropped", PARTIAL, "({17{one[i]}} & x_flipped) | ", "", 0),
    (BOOTH, "booth.partial.two_dropped", PARTIAL, " | ({17{two[i]}} & {x_flipped[15:0], flip[i]})", "", 0),
    (BOOTH, "booth.partial.two_fill", PARTIAL, "flip[i]}", "1'b0}", 0),
    (BOOTH, "booth.partial.or_and", PARTIAL, ") | (", ") & (", 0),
    (BOOTH, "booth.row0.sign.inverted", ROW_FIRST, "~partial[16], partial[16], partial[16]",
     "partial[16], partial[16], partial[16]", 0),
    (BOOTH, "booth.row0.constant.dropped", ROW_FIRST, "~partial[16], partial[16], partial[16]", "3'd0", 0),
    (BOOTH, "booth.row.one.dropped", ROW_NEXT, "{1'b1,", "{1'b0,", 0),
    (BOOTH, "booth.row.sign.inverted", ROW_NEXT, "~partial[16]", "partial[16]", 0),
    (BOOTH, "booth.row.negative.dropped", ROW_NEXT, "negative[i-1]", "1'b0", 0),
    (BOOTH, "booth.row.negative.own", ROW_NEXT, "negative[i-1]", "negative[i]", 0),
    (BOOTH, "booth.row.shift", ROW_NEXT, "<< (2*i - 2)", "<< (2*i - 1)", 0),
    (BOOTH, "booth.row8.dropped", ROW_LAST, "32'(negative[7])", "32'(1'b0)", 0),
    (BOOTH, "booth.row8.shift", ROW_LAST, "<< 14", "<< 16", 0),
    (BOOTH, "booth.tree.row2_lost", TREE_1A, "rows[2]", "32'd0", 0),
    (BOOTH, "booth.tree.row8_lost", TREE_1C, "rows[8]", "32'd0", 0),
    (BOOTH, "booth.tree.level1_twice", TREE_2A, "level1[2]", "level1[1]", 0),
    (BOOTH, "booth.tree.level3_source", TREE_3, "level2[3]", "level2[2]", 0),
    (BOOTH, "booth.tree.last_order", TREE_LAST, "{carry, sum}", "{sum, carry}", 0),
    (BOOTH, "booth.low.add.xor", LOW_ADD, "} + {", "} ^ {", 0),
    (BOOTH, "booth.stage.enable.stuck1", STAGE, "if (en)", "if (1'b1)", 0),
    (BOOTH, "booth.stage.enable.stuck0", STAGE, "if (en)", "if (1'b0)", 0),
    (BOOTH, "booth.low_carry.dropped", LOW_CARRY, "<= low_next[LOW];", "<= 1'b0;", 0),
    (BOOTH, "booth.high_sum.carry", HIGH_SUM, "<= sum[31:LOW];", "<= carry[31:LOW];", 0),
    (BOOTH, "booth.high.add.one_dropped", HIGH_ADD, "{high_sum, 1'b1}", "{high_sum, 1'b0}", 0),
    (BOOTH, "booth.high.add.unshifted", HIGH_ADD, ">> 1)", ">> 0)", 0),
    (BOOTH, "booth.high.add.minus", HIGH_ADD, "} + {", "} - {", 0),
    (BOOTH, "booth.low.out.sum", LOW_OUT, "= low_product;", "= ~low_product;", 0),
]

# Mutants that no input can tell from the design, with the reason. They are run like the others; the script
# fails if one of them is caught, since its reason would then be wrong.
EQUIVALENT = {
    "booth.tree.last_order":
        "the last sum and carry words are only ever added to each other, in the low byte in E and above it in E2, "
        "so swapping them changes no product",
    "tile.bt_read.enable.stuck1":
        "the read data are taken in the cycle after the beat, when the select registers hold the beat's choice "
        "whether they load in every cycle or with the beat alone",
    "top.collide.array_dropped":
        "the sequencer holds only outside array mode (hold is !arr_active && |d_collide), and d_array is "
        "arr_active",
    "ctx.read_addr.macro_address":
        "read_addr differs only in the cycle after a block-transfer access to the unit's macro; while the tile "
        "is busy that cycle is a stall, in which word_addr does not take it, and while it is idle the word "
        "register is loaded again before an array step uses it",
    "seq.en.reset.stuck1":
        "a read in the core reset changes only the macro's output and the word register, and both are read "
        "again before the first array step after the reset",
    "seq.en.reset.dropped":
        "as seq.en.reset.stuck1: the enable in the core reset only decides whether the macro is read then",
    "seq.en.arr.stuck1":
        "the extra read in ARR's D cycle reaches the word register a cycle before step 0's word replaces it, "
        "and no top-row D stage is valid in between",
    "seq.en.arr.dropped":
        "step_valid is 0 whenever ARR leaves D, so the branch gives what the last branch gives",
    "seq.en.start.stall.dropped":
        "the extra read in a stall of ARR's E cycle is of step_addr, and its word is replaced by step 0's "
        "before the first top-row D stage",
    "seq.en.last.stuck1":
        "the extra read after the last step fills the word register for a D stage that is not valid, and the "
        "array rows take their reads from top_ctx_en",
    "seq.en.last.dropped":
        "as seq.en.last.stuck1: the branch only drops the read after the last step",
    "seq.en.else.stuck1":
        "the branch differs only where step_valid is 0 (outside array runs, in a stall of ARR's E cycle and "
        "after the last step), and the extra reads there fill a word register that no unit uses before the "
        "next early read of a step loads it again",
    "seq.addr.start.stall.dropped":
        "in a stall of ARR's E cycle the enable is step_valid, which is 0, so the address is not read",
    "seq.addr.step.valid.dropped":
        "without step_valid the enable is 0 (ARR's E cycle has the first branch), so the address is not read",
}

# the short, targeted runs first, so that most mutants stop within seconds
DIFF_RUNS = [
    "+test=sweep +offset=1",
    "+test=sweep +offset=2",
    "+test=mul +phase=1",
    "+test=random +seed=1 +phase=0",
    "+test=modes +phase=1",
    "+test=sweep +phase=0",
    "+test=random +seed=2 +phase=1",
    "+test=random +seed=3 +phase=0",
]

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique",
]

BUILD_FAILED = "build failed"

DIFF_BENCH = "tb/cgra_tile_diff_tb.sv"
DIFF_CELLS = "tb/cgra_tile_diff_cells.sv"


def fail(message):
    sys.exit(f"mutate_grade: {message}")


def mutate(text, mutant):
    path, name, anchor, old, new, nth = mutant
    if text.count(anchor) != 1:
        fail(f"{name}: the text '{anchor}' is in {path} {text.count(anchor)} times, not once")
    where = text.index(anchor)
    start = -1
    for _ in range(nth + 1):
        start = anchor.find(old, start + 1)
        if start < 0:
            fail(f"{name}: '{old}' is not in '{anchor}' {nth + 1} times")
    changed = anchor[:start] + new + anchor[start + len(old):]
    return text[:where] + changed + text[where + len(anchor):]


def design_inputs(design_path, config_path):
    design = json.loads((ROOT / design_path).read_text())
    config = tomllib.loads((ROOT / config_path).read_text())
    bench = design["bench"]
    defines = {**(design.get("defines") or {}), **(bench.get("defines") or {})}
    return {
        "rtl": design["files"],
        "bench": bench["files"],
        "bench_inc": bench.get("inc") or [],
        "top": bench["top"],
        "defines": [f"-D{key}={value}" for key, value in defines.items()],
        "models": [model for macro in config.get("macro", []) for model in macro.get("model", [])],
        "plusargs": bench["plusargs"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def build(folder, inputs, texts, which, threads, verilate):
    """The RTL as read at the start with the given files' texts, and one of the two benches built against it."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for path in inputs["rtl"]:
        (rtl / Path(path).name).write_text(texts.get(path, inputs["texts"][path]))
    obj = folder / f"obj_{which}"
    if obj.exists():
        shutil.rmtree(obj)

    command = [*shlex.split(verilate), *VERILATOR_OPTIONS, "--Mdir", str(obj), f"-I{ROOT / 'tb'}"]
    if which == "diff":
        command += ["-DCGRA_METAL_REV=1", "--top-module", "cgra_tile_diff_tb", str(ROOT / DIFF_CELLS)]
        command += [str(ROOT / path) for path in inputs["models"]]
        command += [str(rtl / Path(path).name) for path in inputs["rtl"]] + [str(ROOT / DIFF_BENCH)]
    else:
        command += [*inputs["defines"], "--top-module", inputs["top"], str(ROOT / DIFF_CELLS)]
        command += [f"-I{ROOT / path}" for path in inputs["bench_inc"]]
        command += [str(ROOT / path) for path in inputs["models"]]
        command += [str(rtl / Path(path).name) for path in inputs["rtl"]]
        command += [str(ROOT / path) for path in inputs["bench"]]
    with (folder / f"build_{which}.log").open("w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        if done.returncode == 0:
            done = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{threads}"], stdout=out,
                                  stderr=subprocess.STDOUT)
    return done.returncode == 0


def run_passes(folder, which, plusargs, index, inputs):
    """Whether one run ends with its pass line and nothing failed on its way."""
    if which == "diff":
        command = [str(folder / "obj_diff" / "bench"), "+verilator+rand+reset+0", *plusargs.split()]
    else:
        command = [str(folder / "obj_bench" / "bench"), "+verilator+seed+1", *plusargs.split(),
                   f"+period_ns={inputs['period_ns']}"]
    log = folder / f"{which}{index}.log"
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False
    text = done.stdout + done.stderr
    log.write_text(text)
    if which == "diff":
        return done.returncode == 0 and "DIFF FAIL" not in text and "\nDIFF PASS" in "\n" + text
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failed = "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text
    return done.returncode == 0 and not failed and "BENCH PASS" in lines[-1:]


def judge(work, inputs, benches, name, texts, threads, verilate):
    """The first run that fails, or None when every run passes."""
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    for which in benches:
        if not build(folder, inputs, texts, which, threads, verilate):
            return BUILD_FAILED
        runs = DIFF_RUNS if which == "diff" else inputs["plusargs"]
        for index, plusargs in enumerate(runs):
            if not run_passes(folder, which, plusargs, index, inputs):
                return f"{which}: {plusargs}"
        shutil.rmtree(folder / f"obj_{which}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design_1ghz.json")
    parser.add_argument("--config", default="signoff/cgra_tile_1ghz.toml", help="for the macros' models")
    parser.add_argument("--work", default="build/mutants_grade")
    parser.add_argument("--verilate", default="verilator", help="command that builds a bench from Verilator's options")
    parser.add_argument("--benches", default="diff,bench", help="diff (the differential bench), bench, or both")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once, one thread each")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    args = parser.parse_args()

    inputs = design_inputs(args.design, args.config)

    # The RTL is read once, so that every mutant is built from the same state of the other files.
    inputs["texts"] = {path: (ROOT / path).read_text() for path in inputs["rtl"]}
    benches = [bench for bench in args.benches.split(",") if bench]
    if not benches or any(bench not in ("diff", "bench") for bench in benches):
        fail(f"unknown benches '{args.benches}'")

    targets = sorted({mutant[0] for mutant in MUTANTS})
    for path in targets:
        if path not in inputs["rtl"]:
            fail(f"{path} is not among the files of {args.design}")

    originals = {path: inputs["texts"][path] for path in targets}
    mutants = [m for m in MUTANTS if not args.only or m[1] in args.only]
    if args.only and len(mutants) != len(args.only):
        fail("--only names a mutant that is not in the list")
    texts = {m[1]: {m[0]: mutate(originals[m[0]], m)} for m in mutants}
    for mutant in mutants:
        if texts[mutant[1]][mutant[0]] == originals[mutant[0]]:
            fail(f"{mutant[1]} changes nothing")
    for name in EQUIVALENT:
        if name not in [m[1] for m in MUTANTS]:
            fail(f"the equivalent mutant {name} is not in the list")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # the benches must pass on the RTL as it is
    first_failure = judge(work, inputs, benches, "original", {}, args.jobs, args.verilate)
    if first_failure == BUILD_FAILED:
        fail(f"the unmutated RTL does not build, see {work / 'original'}")
    if first_failure:
        fail(f"the unmutated RTL fails ({first_failure}), see {work / 'original'}")
    print(f"unmutated RTL: every run of {', '.join(benches)} passes")

    with ThreadPoolExecutor(args.jobs) as pool:
        verdicts = dict(zip(texts, pool.map(
            lambda name: judge(work, inputs, benches, name, texts[name], 1, args.verilate), texts)))

    rows = []
    for path, name, _, old, new, _ in mutants:
        caught_by = verdicts[name]
        if caught_by == BUILD_FAILED:
            verdict = BUILD_FAILED
        elif caught_by:
            verdict = "caught"
        else:
            verdict = "equivalent" if name in EQUIVALENT else "survived"
        rows.append([name, path, old, new, verdict, caught_by or "", EQUIVALENT.get(name, "")])
        print(f"{name:34} {verdict:10} {caught_by or EQUIVALENT.get(name, '')}")
    with (work / "mutants.csv").open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mutant", "file", "text", "replacement", "verdict", "first failing run", "why equivalent"])
        writer.writerows(rows)

    broken = [row[0] for row in rows if row[4] == BUILD_FAILED]
    survivors = [row[0] for row in rows if row[4] == "survived"]
    wrong = [row[0] for row in rows if row[4] == "caught" and row[0] in EQUIVALENT]
    equivalent = [row[0] for row in rows if row[4] == "equivalent"]
    caught = len(rows) - len(survivors) - len(equivalent) - len(broken)
    print(f"{caught} of {len(rows)} mutants caught, {len(equivalent)} equivalent; table in {work / 'mutants.csv'}")
    if broken:
        fail(f"{len(broken)} mutants do not build: {' '.join(broken)}")
    if wrong:
        fail(f"{len(wrong)} mutants listed as equivalent were caught: {' '.join(wrong)}")
    if survivors:
        fail(f"{len(survivors)} mutants survived: {' '.join(survivors)}")


if __name__ == "__main__":
    main()
