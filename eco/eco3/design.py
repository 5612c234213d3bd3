# ============================================================================
# design.py
# Design description of ECO 3's patched copy
# ============================================================================

# Run as: python3 eco/eco3/design.py design.json build/eco3 > build/eco3/design.json

import json
import sys

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))

# RTL and bench from the copy, with the bench's test of MBIST requests
design["files"] = ["%s/%s" % (copy, name) for name in design["files"]]
design["bench"]["files"] = ["%s/%s" % (copy, name) for name in design["bench"]["files"]]
design["bench"]["plusargs"].append("+test=mbist_requests")
design["flow"]["config"] = "%s/%s" % (copy, design["flow"]["config"])
design["flow"]["sdc"] = ["%s/%s" % (copy, name) for name in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
