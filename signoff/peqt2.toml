# ----------------------------------------------------------------------------
# peqt2.toml    Sign-off configuration of the two-lane trainer
# ----------------------------------------------------------------------------

# The two-lane derivative is built from its own design file, with the top
# cell peqt2, and keeps the one-lane block's instance names. Its revision
# file gives the design and the files.
name    = "peqt2-$revision"
include = ["signoff/peqt2.limits.toml", "signoff/trainer.toml", "signoff/peqt2.$revision.toml"]

[vars]
revision = "base"
