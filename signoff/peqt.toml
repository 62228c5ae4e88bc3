# ----------------------------------------------------------------------------
# peqt.toml    Sign-off configuration of the trainer
# ----------------------------------------------------------------------------

include = "signoff/peqt.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/peqt.v"
def   = "build/flow/final/peqt.def"
gds   = "build/flow/final/peqt.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/peqt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/peqt_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
