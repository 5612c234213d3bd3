# ============================================================================
# krill_ofe_eco2_power.toml
# Power of ECO 2 in the other load windows
# ============================================================================

# As for release 1.2, the sign-off configuration measures power in the
# finest level's second warp pass. This one measures ECO 2's final database
# in the other windows that the supply checks compare: the finest level's
# last four sweeps, and each MBIST group's run. Run it with --only power and
# -D window=NAME.
include  = ["signoff/krill_ofe.limits.toml", "signoff/krill_ofe_feeds.toml"]
name     = "krill_ofe_eco2_$window"
design   = "build/eco1/design.json"
patience = 2

[vars]
window   = "sweeps"
mode     = "func"
workload = "test=workload"
from     = "peak_from_ns"
to       = "peak_to_ns"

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode        = "$mode"
workload    = "$workload"
from_ns     = "$from"
to_ns       = "$to"
