# Routed checkpoint cut short in its components
# expect: 5_route\.def: the COMPONENTS section has no END COMPONENTS, so the file was cut short
# expect: ^breakdown: ERROR

import os
import sys

# Replace the link by a copy that ends 100 lines into COMPONENTS
path = os.path.join(sys.argv[1], "backend", "5_route.def")
source = os.path.realpath(path)
os.unlink(path)
with open(source) as original, open(path, "w") as cut:
    left = None
    for line in original:
        cut.write(line)
        if line.startswith("COMPONENTS "):
            left = 100
        elif left is not None:
            left -= 1
            if left == 0:
                break
print(f"case: {path} cut 100 lines into COMPONENTS")
