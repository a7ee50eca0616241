#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
mutant, count = re.subn(r"\bsg13g2_nand2_1 (\S+) \(\.Y\(", r"sg13g2_or2_1 \1 (.X(", text, count=1)
if count != 1:
    sys.exit("mutate_netlist.py: no NAND2 with its output first in " + sys.argv[1])
open(sys.argv[2], "w").write(mutant)
