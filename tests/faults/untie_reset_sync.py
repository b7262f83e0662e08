#!/usr/bin/env python3
# deliberate test bug: the first stage of the APB reset synchronizer samples its own reset port instead of a
# constant high, so the netlist has one reset synchronizer fewer than the design and check-reset-arcs must fail
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"\\u_clkctl\.u_apb_rst\.stage1_q\S*\s*\(", text)
if not flop:
    sys.exit(f"{source} has no first stage of u_clkctl.u_apb_rst")
data = re.compile(r"\.D\(([^()]*)\)").search(text, flop.end())
if not data or text.find(";", flop.end()) < data.start():
    sys.exit(f"{source}: the first stage of u_clkctl.u_apb_rst has no D connection")
open(target, "w").write(text[:data.start()] + ".D(rst_apb_n)" + text[data.end():])
print(f"{target}: first stage of u_clkctl.u_apb_rst untied at offset {data.start()}")
