#!/usr/bin/env python3
# deliberate test bug: one scan flop of the netlist loses its scan enable, which check-scan must find
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the 100th scan flop takes its functional input while the chain shifts
enables = list(re.finditer(r"\.SCE\(([^()]*)\)", text))
if len(enables) < 100:
    sys.exit(f"{source} has only {len(enables)} scan flops")
cut = enables[99]
open(target, "w").write(text[:cut.start()] + ".SCE(1'b0)" + text[cut.end():])
print(f"{target}: scan enable cut at offset {cut.start()}")
