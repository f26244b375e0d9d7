"""Reference and netlist of an eqcheck job that pairs registers by name, made from those of equiv_final_inputs."""

import argparse
import re
import sys

ZERO = "1'b0"


def fail(message):
    sys.exit(f"equiv_pairs: {message}")


def flop_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def escaped(name):
    return name if re.match(r"[A-Za-z_][\w$]*$", name) else f"\\{name} "


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
parser.add_argument("--clock", required=True)
parser.add_argument("--ladder", required=True, help="register ladder of the netlist's synthesis")
parser.add_argument("--list", required=True, help="compare point, register and side of each register bit")
args = parser.parse_args()

# registers that the netlist's synthesis removed because nothing reads them
unread = set()
for line in open(args.ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[1] == "removed" and fields[5] == "unused":
        unread.add(fields[0])

# flops of the netlist
# Under --same-polarity a flop that drives only QN shows the register at QN, so
# it stores the complement, and eqcheck compares stored values.
netlist = open(args.netlist).read()
flops = {}
masters = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\)\s*;", netlist, re.M):
    master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    connected = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
    if "CLK" not in connected or "D" not in connected:
        continue
    if bool(connected.get("Q")) == bool(connected.get("QN")):
        fail(f"flop {name} ({master}) must drive exactly one of Q and QN")
    key = flop_key(name)
    if key in flops:
        fail(f"two flops store {key}")
    flops[key] = bool(connected.get("QN"))
    masters.setdefault(master, ([pin for pin in connected if pin not in ("Q", "QN")], "QN" if flops[key] else "Q"))
if not flops:
    fail(f"no flops in {args.netlist}")

# registers of the reference
reference = open(args.reference).read()
widths = {}
for match in re.finditer(r"^\s*(?:wire|input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", reference, re.M):
    high, low, name = match.groups()
    if low not in (None, "0"):
        fail(f"wire {name} does not start at bit 0")
    widths[name.lstrip("\\")] = int(high) + 1 if high else 0
sequential = set(re.findall(r"\\\$(\w*(?:dff|latch|mem|sr)\w*)\b", reference))
if sequential - {"dff"}:
    fail("cells that cannot be paired here: " + " ".join(sorted(sequential - {"dff"})))

# The job names a register by its cell, and gatesyn ref numbers its cells, so
# each $dff takes the name of the wire at its Q. Bits that the netlist stores
# inverted are stored inverted here too, between two XORs with a mask.
declarations, assigns = [], []
points = {}


def pair(match):
    cell = match.group(0)
    width = int(re.search(r"\.WIDTH\((?:32'd)?(\d+)\)", cell).group(1))
    data = re.search(r"\.D\((.*?)\),?\s*\n", cell, re.S).group(1).strip()
    output = re.search(r"\.Q\((.*?)\)\s*\n", cell, re.S).group(1).strip()
    wire = output.lstrip("\\").strip()
    if wire not in widths or max(widths[wire], 1) != width:
        fail(f"register {match.group(1)}: its Q is not one whole wire ({output})")
    bits = [f"{wire}[{index}]" for index in range(width)] if widths[wire] else [wire]
    points.update({bit: f"{wire}[{index}]" for index, bit in enumerate(bits)})
    mask = sum(1 << index for index, bit in enumerate(bits) if flops.get(bit, False))
    cell = cell.replace(f" {match.group(1)} (", f" {escaped(wire)} (", 1)
    if mask:
        number = len(declarations)
        declarations.append(f"  wire [{width - 1}:0] _pair_d{number}_;\n  wire [{width - 1}:0] _pair_q{number}_;\n")
        assigns.append(f"  assign _pair_d{number}_ = {data} ^ {width}'h{mask:x};\n"
                       f"  assign {output} = _pair_q{number}_ ^ {width}'h{mask:x};\n")
        cell = re.sub(r"\.D\(.*?\),(\s*\n)", rf".D(_pair_d{number}_),\1", cell, count=1, flags=re.S)
        cell = re.sub(r"\.Q\(.*?\)(\s*\n)", rf".Q(_pair_q{number}_)\1", cell, count=1, flags=re.S)
    return cell


reference = re.sub(r"\\\$dff\s*#\(.*?\)\s*(\S+)\s*\(.*?\);", pair, reference, flags=re.S)
header = reference.index(";", reference.index("module")) + 1
end = reference.rindex("endmodule")
reference = (reference[:header] + "\n" + "".join(declarations) + reference[header:end] + "".join(assigns)
             + reference[end:])

# stand-ins for new registers
# A register of the reference alone has no partner, and the job refuses to
# compare what rests on it. The netlist gets a flop of that name which nothing
# reads, its inputs at 0, so that the netlist keeps its function. A register of
# the netlist alone gets none, because the job drops an unread one from the
# reference, and the job ends undecided.
new = sorted(set(points) - set(flops) - unread)
removed = sorted(set(flops) - set(points))
master, (inputs, output) = next(iter(masters.items()))
connections = ", ".join(f".{pin}({args.clock if pin == 'CLK' else ZERO})" for pin in inputs)
stand_ins = []
for number, name in enumerate(new):
    stand_ins.append(f"  wire _stand_in{number}_;\n"
                     f"  {master} {escaped(name)} ({connections}, .{output}(_stand_in{number}_));\n")
end = netlist.rindex("endmodule")
netlist = netlist[:end] + "".join(stand_ins) + netlist[end:]

open(args.reference, "w").write(reference)
open(args.netlist, "w").write(netlist)
sides = {name: "both" for name in set(points) & set(flops)} | {name: "unread" for name in set(points) & unread}
sides |= {name: "new" for name in new} | {name: "removed" for name in removed}
with open(args.list, "w") as handle:
    for name, side in sorted(sides.items()):
        handle.write(f"{points.get(name, name + '[0]')}\t{name}\t{side}\n")
print(f"pairs: {len(points)} register bits in the reference, {len(flops)} flops in the netlist "
      f"({sum(flops.values())} store the complement), {len(set(points) & unread)} unread; "
      f"stand-ins for {len(new)} new registers, {len(removed)} registers of the netlist alone")
