# ============================================================================
# krill_ofe_eco3_power.toml
# Power of ECO 3 in the other load windows
# ============================================================================

# The sign-off configuration measures power, drop and current in the
# finest level's last four sweeps. This one measures ECO 3's final database
# in the other windows that the supply checks compare: the finest level's
# second warp pass, with --only power,ir, and each MBIST group's run, with
# --only power. Set the window with -D window=NAME.
include  = ["signoff/krill_ofe.limits.toml", "signoff/krill_ofe_feeds.toml"]
name     = "krill_ofe_eco3_$window"
design   = "build/eco3/design.json"
patience = 2

[vars]
window   = "warp"
mode     = "func"
workload = "test=workload"
from     = "warp_from_ns"
to       = "warp_to_ns"

[files]
synth = "build/eco3/build/krill_ofe/synth.v"
odb   = "build/eco3/build/krill_ofe/final.odb"
gds   = "build/eco3/build/krill_ofe/final.gds"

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
