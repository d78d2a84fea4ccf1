# Log message table without the clock tree builder's buffer count
# expect: messages\.json has no message 'clock_buffers' in 'counted'
# expect: ^breakdown: ERROR

import json
import os
import sys

# Replace the link by a copy that lacks the entry
path = os.path.join(sys.argv[1], "messages.json")
with open(os.path.realpath(path)) as original:
    table = json.load(original)
del table["counted"]["clock_buffers"]
os.unlink(path)
with open(path, "w") as broken:
    json.dump(table, broken, indent=2)
print(f"case: {path} without the message clock_buffers")
