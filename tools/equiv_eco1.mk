# Equivalence of ECO 1's routed top (release 1.2 only), included by scripts/eco1.mk

.PHONY: equiv-eco1 equiv-eco1-cases

# ECO 1's routed netlist against the patched RTL, with the patched copy's synthesis stages as hints
ECO1_TOP ?= build/fre_top_eco1
ECO1_CELLS ?= eco/eco1/cells.txt
ECO1_SYNTH ?= build/eco1/synth
ECO1_EQUIV_DB ?= $(ECO1_TOP)/6_final.odb
# The spare flops that ECO 1 took are compared under their registers' names
ECO1_REGISTERS = $(EQUIV_DIR)/eco1_registers.txt
eco1_equiv = $(equiv_env) DESIGN=fre_top BLACKBOX=fre_slice DB=$(1) STAGES=$(ECO1_SYNTH)/stages \
  REGISTERS=$(ECO1_REGISTERS) REFERENCE=$(ECO1_SYNTH)/synth.v \
  CLOCKS="clk hclk" CONTROL_RULE=off tools/equiv/run.sh $(ECO1_RTL)
eco1_registers = mkdir -p $(EQUIV_DIR) && awk '$$1 ~ /^spare_.*_flop_/ {print $$1, $$3}' $(ECO1_CELLS) > $(ECO1_REGISTERS)

equiv-eco1: $(ECO1_EQUIV_DB) $(ECO1_SYNTH)/synth.v
	@$(eco1_registers)
	LEVEL=top_eco1 $(call eco1_equiv,$(ECO1_EQUIV_DB))

# Release 1.1's routed top must differ from the patched RTL, and the ECO's netlist with a gate
# changed too
equiv-eco1-cases: $(ECO1_EQUIV_DB) $(ECO1_SYNTH)/synth.v
	@$(eco1_registers)
	LEVEL=top_eco1_start DIFFERENT=1 $(call eco1_equiv,$(TOP)/6_final.odb)
	LEVEL=top_eco1_broken BREAK=1 $(call eco1_equiv,$(ECO1_EQUIV_DB))
