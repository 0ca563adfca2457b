#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
if not re.search(rf"\b{re.escape(port)}\b", header):
    sys.exit(f"remove_output: {port} is not a port of {source}")
header = re.sub(rf",\s*{re.escape(port)}\b", "", header)
header = re.sub(rf"\b{re.escape(port)}\s*,\s*", "", header)
body = text[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, flags=re.M)
if count != 1:
    sys.exit(f"remove_output: no single output declaration of {port} in {source}")
open(target, "w").write(header + body)
