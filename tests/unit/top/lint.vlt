`verilator_config
// Scan chains are stitched by the flow, so their ends are open in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/fre_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fre_top.sv" -match "*slice_scan_out*"
// The package is shared with the slice
lint_off -rule UNUSEDPARAM -file "*rtl/fre_pkg.sv"
// Stand-in models of the cell, the slice and the register block
lint_off -file "*tests/unit/top/*_model.sv"
