# ----------------------------------------------------------------------------
# peqt2.eco-m1.toml    Sign-off files and targets of the eco-m1 revision
# ----------------------------------------------------------------------------

# The metal-only revision of the derivative's ECO, made on the ECO's routed
# database. The fix (previous_accept gated by the arbiter's clear grant) is
# wired from spare cells in metal alone. Its sources are the patched copy
# that eco/m1.mk builds, whose design file points into it.
design = "build/peqt2/m1/eco/design.json"

[files]
synth = "build/peqt2/m1/eco/flow/synth/peqt2.v"
def   = "build/peqt2/m1/eco/flow/12_final.def"
gds   = "build/peqt2/m1/eco/flow/final/peqt2.gds"

# ============================================================================
# Frozen against the start revision's routed layout
# ============================================================================

# Every cell of the start stays where and what it was, fill and diodes
# included, so the base layers are the start's and only metal and via
# masks change
[frozen]
start  = "build/peqt2/eco/flow/12_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
reason = "eco-m1 is made on the derivative's ECO routed database with its spare cells: no cell is added, removed, moved or resized, and only the touched nets are routed again"

# ============================================================================
# Targets of the change
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The acceptance and any copy of it that repair made, the clear grant, the
# fix's two new nets and the spare cluster's tie nets (three)
[[goal]]
figure = "nets_rerouted"
max    = 8
