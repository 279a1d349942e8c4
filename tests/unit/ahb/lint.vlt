`verilator_config
// Senders whose load or idle output has no user here
lint_off -rule PINCONNECTEMPTY -file "*fre_ahb_regs.sv" -match "*idle*"
lint_off -rule PINCONNECTEMPTY -file "*fre_ahb_core.sv" -match "*load*"
lint_off -rule PINCONNECTEMPTY -file "*fre_ahb_core.sv" -match "*idle*"

// SEQ and NONSEQ are treated alike, and no register field reaches hwdata[31:25]
lint_off -rule UNUSEDSIGNAL -file "*fre_ahb_regs.sv" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*fre_ahb_regs.sv" -match "*hwdata*"

// The package serves the whole design
lint_off -rule UNUSEDPARAM -file "*fre_pkg.sv"
