# ----------------------------------------------------------------------------
# peqt.toml    Sign-off configuration of the trainer
# ----------------------------------------------------------------------------

# One configuration for both revisions: the base, and the ECO made on the
# base's routed database. Each revision's own file gives its design, its
# files and what it adds (-D revision=eco).
name    = "peqt-$revision"
include = ["signoff/peqt.limits.toml", "signoff/trainer.toml", "signoff/peqt.sources.toml",
           "signoff/peqt.$revision.toml"]

# ============================================================================
# Power and static drop
# ============================================================================

# The feed points are generated from the routed layout into
# signoff/peqt.sources.toml (make power-sources). A whole run judges the
# drop at the slow corner. make signoff runs the power and drop checks again
# with -D ir_corner=fast_1p32V_m40C, and the current density takes the larger
# of the two corners' currents.

[vars]
revision  = "base"
ir_corner = "slow_1p08V_125C"

[power]
mode   = "func"
corner = "$ir_corner"
