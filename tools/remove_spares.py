#!/usr/bin/env python3
"""Copy a flat netlist without its spare cells (instances named spare_*).

A net that a spare cell drove is tied to a constant in the copy: a spare
flop's output still reaches the next scan data pin of its chain. With
--table, the spares that a metal fix uses stay, and each used spare flop takes
the name of its reference register from the table, so that a proof that pairs
registers by name finds it."""

import argparse
import re

OUTPUTS = {"Q": "1'b0", "Q_N": "1'b1", "Y": "1'b0", "X": "1'b0", "L_LO": "1'b0", "L_HI": "1'b1"}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--table", help="spare table of a metal fix")
args = parser.parse_args()

used = {}
if args.table:
    for line in open(args.table):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise SystemExit(f"remove_spares: a row of {args.table} has {len(fields)} fields")
        if fields[0] == "spare":
            used[fields[1]] = fields[3]

text = open(args.source).read()
instance = re.compile(r"^(\s*sg13g2_\w+\s+)(spare_\w+)(\s*\((.*?)\);\n)", re.M | re.S)
found = set()
ties = []


def replace(match):
    name = match.group(2)
    if name in used:
        found.add(name)
        reference = used[name]
        if reference == "-":
            return match.group(0)
        return f"{match.group(1)}\\{reference} {match.group(3)}"
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)):
        if pin in OUTPUTS and net.strip():
            ties.append(f" assign {net.strip()} = {OUTPUTS[pin]};\n")
    return ""


text, count = instance.subn(replace, text)
missing = sorted(set(used) - found)
if missing:
    raise SystemExit(f"remove_spares: {len(missing)} spares of the table are not in {args.source}: {missing[:5]}")
end = text.rindex("endmodule")
text = text[:end] + "".join(ties) + text[end:]
renamed = sum(1 for reference in used.values() if reference != "-")
print(f"remove_spares: {count - len(found)} spare cells left out of {args.source}, {len(ties)} of their nets tied, "
      f"{len(found)} used spares kept, {renamed} of them renamed to their registers")
open(args.target, "w").write(text)
