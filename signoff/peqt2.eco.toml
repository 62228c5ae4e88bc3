# ----------------------------------------------------------------------------
# peqt2.eco.toml    Sign-off files and targets of the derivative's ECO revision
# ----------------------------------------------------------------------------

# The same change as the one-lane ECO revision, on the derivative's routed
# database. Its sources are the derivative's with the patches of eco/, in a
# copy whose design file points into it.
design = "build/peqt2/eco/design.json"

[files]
synth = "build/peqt2/eco/flow/synth/peqt2.v"
def   = "build/peqt2/eco/flow/12_final.def"
gds   = "build/peqt2/eco/flow/final/peqt2.gds"

# ============================================================================
# Frozen against the base's routed layout
# ============================================================================

# The two flops of the wait counter join an existing clock leaf of the tap
# channel, which was built with two sinks to spare for them, and are the
# only sinks that the clock tree gains
[frozen]
start  = "build/peqt2/flow/12_final.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_tapstore.u_arbiter.tap_wait[0]$_DFFE_PN0P_", "u_tapstore.u_arbiter.tap_wait[1]$_DFFE_PN0P_"]
reason = "the ECO is made on the derivative's routed database: the clock tree, the pins and their order and the outline stay; the wait counter's two flops join an existing leaf as added sinks"

# ============================================================================
# Targets of the change
# ============================================================================

# At most 200 cells added or moved in all
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 200
