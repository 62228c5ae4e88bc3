// ----------------------------------------------------------------------------
// store_lint.vlt    Lint waivers for the shared package and kit models
// ----------------------------------------------------------------------------

`verilator_config

// The package serves every block, so most of its constants are unused here
lint_off -rule UNUSEDPARAM -file "*rtl/peqt_pkg.sv"

// Kit SRAM models are read from the PDK as they are
lint_off -file "*sg13g2_sram/verilog/*"
