# ============================================================================
# eco2_picture.py
# Picture of the ECO 2 spare clusters on the routed layout
# ============================================================================

# Run as: $PYTHON_EXE flow/krill_ofe/eco2_picture.py FINAL.def OUT.png

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import eco1_picture  # noqa: E402

eco1_picture.ECO_CELL = re.compile(r"^spare_")

if __name__ == "__main__":
    eco1_picture.main()
