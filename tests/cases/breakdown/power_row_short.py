# Power table with a row that lost its leakage and total
# expect: instances\.tsv line 1001: 4 columns instead of 6
# expect: ^breakdown: ERROR

import os
import sys

# Replace the link by a copy whose line 1001 ends after the switching power
path = os.path.join(sys.argv[1], "signoff", "power", "instances.tsv")
source = os.path.realpath(path)
os.unlink(path)
with open(source) as original, open(path, "w") as broken:
    for number, line in enumerate(original, 1):
        if number == 1001:
            line = "\t".join(line.rstrip("\n").split("\t")[:4]) + "\n"
        broken.write(line)
print(f"case: {path} line 1001 cut to 4 columns")
