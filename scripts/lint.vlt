`verilator_config
// ===========================================================================
// lint.vlt : lint waivers for files the project does not own
// ===========================================================================

// Kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
