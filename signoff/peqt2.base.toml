# ----------------------------------------------------------------------------
# peqt2.base.toml    Sign-off files of the two-lane derivative
# ----------------------------------------------------------------------------

design = "peqt2/design.json"

[files]
synth = "build/peqt2/flow/synth/peqt2.v"
def   = "build/peqt2/flow/12_final.def"
gds   = "build/peqt2/flow/final/peqt2.gds"
