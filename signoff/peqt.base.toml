# ----------------------------------------------------------------------------
# peqt.base.toml    Sign-off files of the base revision
# ----------------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/flow/synth/peqt.v"
def   = "build/flow/12_final.def"
gds   = "build/flow/final/peqt.gds"
