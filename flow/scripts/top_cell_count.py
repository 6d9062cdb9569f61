#!/usr/bin/env python3
# ==========================================================================
# top_cell_count.py -- top's own cells from the synthesis report
# ==========================================================================

import re
import sys

PARTITION = "rrs_chan"
PLANNED = 17000

text = open(sys.argv[1]).read()

# Totals of the whole hierarchy follow the last "including submodules" header
totals = text.rsplit("Count including submodules", 1)[1]
cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells$", totals, re.M).group(1))
partitions = re.search(rf"^\s*(\d+)\s+\S+\s+{PARTITION}$", totals, re.M)
if partitions is None:
    sys.exit(f"no {PARTITION} instances in {sys.argv[1]}")
partitions = int(partitions.group(1))

# Named units of the hierarchy, each counted without its submodules
hierarchy = text.split("=== design hierarchy ===", 1)[1].split("Count including submodules", 1)[1]
hierarchy = hierarchy.split("\n\n", 1)[0]
units = {}
for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+\S+\$rrs_top\.(\S+)$", hierarchy, re.M):
    name = re.sub(r"\[\d+\]", "[*]", name)
    units[name] = units.get(name, 0) + int(count)

print(f"{'unit, own level':<44} {'cells':>8}")
for name, count in units.items():
    print(f"{name:<44} {count:>8}")
print(f"{'top own cells':<44} {cells - partitions:>8}")
print(f"{'planned':<44} {PLANNED:>8}")
print(f"{PARTITION + ' instances':<44} {partitions:>8}")
