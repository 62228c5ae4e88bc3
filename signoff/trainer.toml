# ----------------------------------------------------------------------------
# trainer.toml    Sign-off settings shared by the trainer's designs
# ----------------------------------------------------------------------------

# Modes, macros, structure, crossings and scan, which the one-lane block and
# the two-lane derivative have in common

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

# The kit's own views, whose output pin capacitance limits are in the right unit

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ============================================================================
# Structure
# ============================================================================

# The slave answers single word transfers and needs neither the burst type
# nor the protection attributes. A transfer is active when HTRANS[1] is
# high, and IDLE and BUSY get the same zero-wait OKAY, so HTRANS[0] is
# never needed (interface document, section 2.1).
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst type, protection attributes and the SEQ/BUSY bit of HTRANS are ignored by the slave"

# ============================================================================
# Crossings
# ============================================================================

# Specification section 7: each reset asserts asynchronously and is
# released through a two-flop synchronizer of its own domain. Test mode
# bypasses them, so the entry holds in the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
to     = ["u_core_reset_sync.stage", "u_core_reset_sync.synced", "u_fabric_reset_sync.stage", "u_fabric_reset_sync.synced"]
modes  = ["func"]
reason = "asynchronous assertion, release through the domain's own two-flop synchronizer"

# The access handshake's request and acknowledge toggles, each domain's
# synchronized reset applied to the other as a synchronous clear, and the
# event flags into the fabric domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.access_request", "u_core_regs.access_acknowledge", "u_core_reset_sync.synced",
          "u_fabric_reset_sync.synced", "u_core_regs.event_flags"]
reason = "toggle handshake, reset clear and event flags, each through a two-flop synchronizer"

# Held words of the handshake, stable from the request toggle until the
# acknowledge returns, and taken when the synchronized toggle changes
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_address", "u_ahb.access_write", "u_ahb.access_write_data"]
reason = "address, direction and write data held by the fabric side, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.access_read_data", "u_core_regs.access_error"]
reason = "read data and response held by the core, taken on the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
