# Sign-off output without its per-instance power table
# expect: power table \S+/power/instances\.tsv is missing
# expect: ^breakdown: ERROR

import os
import sys

# Remove the link to the table
path = os.path.join(sys.argv[1], "signoff", "power", "instances.tsv")
os.unlink(path)
print(f"case: {path} removed")
