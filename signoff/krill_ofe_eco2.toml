# ============================================================================
# krill_ofe_eco2.toml
# Sign-off configuration of ECO 2 (release 1.3) on the flat block
# ============================================================================

# The same limits and feed points as release 1.2. ECO 2 changes no function,
# so the design description, RTL, bench and synthesized netlist are release
# 1.2's, from the patched copy of ECO 1, and equiv proves the layout with its
# spares against release 1.2's netlist.

include  = ["signoff/krill_ofe.limits.toml", "signoff/krill_ofe_feeds.toml"]
design   = "build/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/build/krill_ofe/synth.v"
odb   = "build/eco2/build/krill_ofe/final.odb"
gds   = "build/eco2/build/krill_ofe/final.gds"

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
# Frozen
# ----------------------------------------------------------------------------

# The ECO starts from release 1.2's final database as make rebuilds it. The
# spare clusters go in free sites with every start cell in place, and fill
# is not counted as a cell.
[frozen]
start  = "build/eco1/build/krill_ofe/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_*"]
reason = "release 1.2's ports, pin shapes and order, outline, placed cells, clock tree and netlist stay as released; the spare cells and their tie cells and nets (spare_*) are the ECO's only addition"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Ceilings derived in the ECO 2 specification, section 7.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 744

[[goal]]
figure = "nets_rerouted"
max    = 700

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
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address, the registers lie at multiples of 4 and bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 11 (ALPHA2 [11:0]), and bits 31 to 12 of a write are dropped"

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

# The window is the finest level's second warp pass, which drew 68.85 mW in
# run 25 against 61.26 mW for its last four sweeps. The requirements name the
# sweeps as the peak, and release 1.4 signs off there and judges both
# windows. The feed points are in krill_ofe_feeds.toml.
[power]
mode        = "func"
workload    = "test=workload"
from_ns     = "warp_from_ns"
to_ns       = "warp_to_ns"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The patch damages the checkout's RTL; the copy is made again from it.
[[fault]]
patch = "tests/faults/stuck_bit.patch"
build = "make eco1-src"
fails = "bench:run/test=mbist"
