rtl/peqt_pkg.sv
rtl/peqt_sync.sv
rtl/peqt_reset_sync.sv
rtl/peqt_clock_gate.sv
rtl/peqt_event_counter.sv
rtl/peqt_ahb.sv
rtl/peqt_core_regs.sv
tb/unit/sg13g2_slgcp_1.v
tb/unit/peqt_regs_tb.sv
