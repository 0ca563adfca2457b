#!/usr/bin/env python3
"""Copy a flat netlist without its spare cells (instances named spare_*).

A net that a spare cell drove is tied to a constant in the copy: a spare
flop's output still reaches the next scan data pin of its chain."""

import re
import sys

OUTPUTS = {"Q": "1'b0", "Q_N": "1'b1", "Y": "1'b0", "X": "1'b0", "L_LO": "1'b0", "L_HI": "1'b1"}

source, target = sys.argv[1:3]
text = open(source).read()
instance = re.compile(r"^\s*sg13g2_\w+\s+spare_\w+\s*\((.*?)\);\n", re.M | re.S)
ties = []
for match in instance.finditer(text):
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)):
        if pin in OUTPUTS and net.strip():
            ties.append(f" assign {net.strip()} = {OUTPUTS[pin]};\n")
text, count = instance.subn("", text)
end = text.rindex("endmodule")
text = text[:end] + "".join(ties) + text[end:]
print(f"remove_spares: {count} spare cells left out of {source}, {len(ties)} of their nets tied")
open(target, "w").write(text)
