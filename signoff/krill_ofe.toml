# ============================================================================
# krill_ofe.toml
# Sign-off configuration of the flat block
# ============================================================================

include  = "signoff/krill_ofe.limits.toml"
design   = "design.json"
patience = 2

[files]
synth = "build/krill_ofe/synth.v"
odb   = "build/krill_ofe/final.odb"
gds   = "build/krill_ofe/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/krill_ofe_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/krill_ofe_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/krill_ofe_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's
# ----------------------------------------------------------------------------

# The specification budgets the streams and the register port in func and
# mbist only. In shift they keep the same budgets against the 40 ns clock.
[[timing.port]]
name      = "s_tile_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "m_flow_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# The scan ports get 10 ns each way against the 25 MHz shift clock, and the
# register port's 4.3 ns in the modes where the chains hold still.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester releases rst_n with the shift clock low"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n resets the TCK domain directly, as IEEE 1149.1 TRST does, and is released while tap_sel is low, so every TDR flop but the done synchronizer's first stage reloads its reset value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tdr.run$*"]
reason = "the MBIST run bit enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tdr.group*"]
reason = "the group select is held by the tester and used only on the rising edge of the synchronized run bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_memories.u_mbist.done$*"]
reason = "the MBIST done flag enters the TCK domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_memories.u_mbist.fail*", "u_memories.u_mbist.tested_group*",
          "u_memories.u_mbist.refused$*"]
reason = "the result is held from the end of a test until the next start and copied on the rising edge of the synchronized done"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The window is the finest level's last four sweeps, which the testbench
# prints. The chip's TopMetal2 straps feed the block at five TopMetal1 pins a
# rail near mid-height, and the sources are the centres of those pins as the
# floorplan places them. They must be read again whenever the grid moves.
[power]
mode        = "func"
workload    = "test=workload"
from_ns     = "peak_from_ns"
to_ns       = "peak_to_ns"
sources.VDD = [["TopMetal1",  251.12, 835.26], ["TopMetal1",  704.72, 835.26], ["TopMetal1", 1233.92, 835.26],
               ["TopMetal1", 1687.52, 835.26], ["TopMetal1", 2216.72, 835.26]]
sources.VSS = [["TopMetal1",  213.32, 805.26], ["TopMetal1",  742.52, 805.26], ["TopMetal1", 1196.12, 805.26],
               ["TopMetal1", 1725.32, 805.26], ["TopMetal1", 2178.92, 805.26]]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench:run/test=mbist"
