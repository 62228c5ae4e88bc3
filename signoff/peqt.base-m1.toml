# ----------------------------------------------------------------------------
# peqt.base-m1.toml    Sign-off files and targets of the base-m1 revision
# ----------------------------------------------------------------------------

# The metal-only revision of the base, made on the base's routed database.
# The fix (previous_accept gated by the arbiter's clear grant) is wired from
# spare cells in metal alone. Its sources are the patched copy that
# eco/m1.mk builds, whose design file points into it.
design = "build/m1/base/design.json"

[files]
synth = "build/m1/base/flow/synth/peqt.v"
def   = "build/m1/base/flow/12_final.def"
gds   = "build/m1/base/flow/final/peqt.gds"

# ============================================================================
# Frozen against the start revision's routed layout
# ============================================================================

# Every cell of the start stays where and what it was, fill and diodes
# included, so the base layers are the start's and only metal and via
# masks change
[frozen]
start  = "build/flow/12_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
reason = "base-m1 is made on the base's routed database with its spare cells: no cell is added, removed, moved or resized, and only the touched nets are routed again"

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
