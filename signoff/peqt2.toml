# ----------------------------------------------------------------------------
# peqt2.toml    Sign-off configuration of the two-lane trainer
# ----------------------------------------------------------------------------

# The two-lane derivative is built from its own design file, with the top
# cell peqt2, and keeps the one-lane block's instance names. Its revision
# file gives the design and the files.
name    = "peqt2-$revision"
include = ["signoff/peqt2.limits.toml", "signoff/trainer.toml", "signoff/peqt2.sources.toml",
           "signoff/peqt2.$revision.toml"]

# ============================================================================
# Power and static drop
# ============================================================================

# The feed points are generated from the routed layout into
# signoff/peqt2.sources.toml (make DESIGN=peqt2 power-sources). The drop is
# judged at both corners, the fast one in a run of its own, as for the
# one-lane block.

[vars]
revision  = "base"
ir_corner = "slow_1p08V_125C"

[power]
mode   = "func"
corner = "$ir_corner"
