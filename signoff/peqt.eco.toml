# ----------------------------------------------------------------------------
# peqt.eco.toml    Sign-off files and targets of the ECO revision
# ----------------------------------------------------------------------------

# The ECO revision's sources are the base's with the patches of eco/, in a
# copy whose design file points into it
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth/peqt.v"
def   = "build/eco/flow/12_final.def"
gds   = "build/eco/flow/final/peqt.gds"

# ============================================================================
# Frozen against the base's routed layout
# ============================================================================

# The two flops of the wait counter join an existing clock leaf of the tap
# channel, which was built with two sinks to spare for them, and are the
# only sinks that the clock tree gains
[frozen]
start  = "build/flow/12_final.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_tapstore.u_arbiter.tap_wait[0]$_DFFE_PN0P_", "u_tapstore.u_arbiter.tap_wait[1]$_DFFE_PN0P_"]
reason = "the ECO is made on the base's routed database: the clock tree, the pins and their order and the outline stay; the wait counter's two flops join an existing leaf as added sinks"

# ============================================================================
# Targets of the change
# ============================================================================

# At most 200 cells added or moved in all
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 200
