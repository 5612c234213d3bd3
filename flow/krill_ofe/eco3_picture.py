# ============================================================================
# eco3_picture.py
# Picture of the ECO 3 cells on the routed layout
# ============================================================================

# Run as: $PYTHON_EXE flow/krill_ofe/eco3_picture.py FINAL.def OUT.png

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import eco1_picture  # noqa: E402

eco1_picture.ECO_CELL = re.compile(r"^(eco3_|u_memories\.u_mbist\.(abandoned|test_group))")

if __name__ == "__main__":
    eco1_picture.main()
