# ----------------------------------------------------------------------------
# settings_eco.tcl    Settings of the ECO stage
# ----------------------------------------------------------------------------

# ============================================================================
# ECO
# ============================================================================

# The arbiter as synthesis keeps it, and the prefix of every cell and net
# that the ECO adds under its path
set eco_arbiter_module   peqt_tap_arbiter
set eco_arbiter_path     u_tapstore.u_arbiter
set eco_prefix           eco_

# The arbiter's clock and reset ports in the ECO RTL
set eco_clock_port       clk
set eco_reset_port       rst_n

# The wait counter: its register in the ECO RTL and the tap store flop
# whose reset it shares. Without the ECO synthesis at hand the flops take
# the name that synthesis gives such a register.
set eco_wait_register    tap_wait
set eco_wait_bits        2
set eco_wait_suffix      {$_DFFE_PN0P_}
set eco_reset_flop       {u_tapstore.tap_taken$*}

# Added and moved cells together, and the loads a net may take from the
# clock leaf, the reset and the scan enable, the library's fan-out limit
set eco_cell_limit       200
set eco_fanout_limit     8

# Every ECO cell is placed within this distance of its target, in um
set eco_displacement     40

# Row blockages of the ECO region come back around the new cells where
# the gap is at least this wide, in um; narrower gaps are filled
set eco_block_least      5.0

# ============================================================================
# Proofs
# ============================================================================

# Kept modules whose cells each revision's proof replaces by gates of its
# RTL in the base's stitched netlist, as path and module. The tap store
# holds the arbiter, so the metal revisions take the ECO's arbiter with it.
set eco_kept_modules          {{u_tapstore.u_arbiter peqt_tap_arbiter}}
set m1_kept_modules           {{u_tapstore peqt_tapstore}}

# Modules in which each metal revision's sources may differ from the base's
set m1_source_modules_base_m1 {peqt_tapstore}
set m1_source_modules_eco_m1  {peqt_tapstore peqt_tap_arbiter}
