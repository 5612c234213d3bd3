# ============================================================================
# design.py
# Design description of the patched copy, from the released one
# ============================================================================

# Run as: python3 eco/eco1/design.py design.json build/eco1 > build/eco1/design.json

import json
import sys

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))

# RTL and bench from the copy; cases, model and specification stay shared.
design["files"] = ["%s/%s" % (copy, name) for name in design["files"]]
design["bench"]["files"] = ["%s/%s" % (copy, name) for name in design["bench"]["files"]]
design["flow"]["config"] = "%s/%s" % (copy, design["flow"]["config"])
design["flow"]["sdc"] = ["%s/%s" % (copy, name) for name in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
