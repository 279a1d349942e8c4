# Equivalence of the last netlist of each level with its RTL

# The checker takes no path through a symbolic link, so the folder is resolved first
EQUIV_DIR ?= $(shell realpath -m build)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 540

SLICE_EQUIV_DB ?= $(SLICE)/3_place.odb
TOP_EQUIV_DB ?= $(TOP)/3_place.odb
SLICE_STAGES ?= $(SLICE)/stages
TOP_STAGES ?= $(TOP)/stages

equiv_env = EQUIV_DIR=$(EQUIV_DIR) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
  PNR="$(PNR)" SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) PLATFORM_DIR=$(PLATFORM_DIR)

slice_equiv = $(equiv_env) DESIGN=fre_slice DB=$(SLICE_EQUIV_DB) STAGES=$(SLICE_STAGES) \
  CLOCKS=clk CONTROL_RULE=on tools/equiv/run.sh $(SLICE_RTL)

# Two asynchronous clocks, so glitches and crossings are left to the CDC check
top_equiv = $(equiv_env) DESIGN=fre_top BLACKBOX=fre_slice DB=$(TOP_EQUIV_DB) STAGES=$(TOP_STAGES) \
  CLOCKS="clk hclk" CONTROL_RULE=off tools/equiv/run.sh $(TOP_RTL)

.PHONY: equiv equiv-slice equiv-top equiv-cases mutant-proofs mutant-proofs-cases

equiv: equiv-slice equiv-top

equiv-slice: $(SLICE_EQUIV_DB)
	LEVEL=slice $(slice_equiv)

equiv-top: $(TOP_EQUIV_DB)
	LEVEL=top $(top_equiv)

# A copy with one gate changed must come out different at each level
equiv-cases: $(SLICE_EQUIV_DB) $(TOP_EQUIV_DB)
	LEVEL=slice_broken BREAK=1 $(slice_equiv)
	LEVEL=top_broken BREAK=1 $(top_equiv)

# Mutants of the main testbench's mutation check that no test can show, each proved
# equal to the RTL from a reset, then those proved through properties of their unit
# (mutant-properties); and the bad cases of both, which must be found different.
# The proofs take minutes each, so they stay out of CI. Every list runs even when
# an earlier one fails.
MUTANT_PROOFS ?= tests/cases/mutant_proofs.txt
MUTANT_BUDGET ?= 5400

# A list with no mutant left has nothing to prove by equivalence; the property proofs still run
mutant-proofs:
	@status=0; \
	if grep -qv '^[[:space:]]*\(#\|$$\)' $(MUTANT_PROOFS); then \
	  $(PIN) env $(equiv_env) MUTANT_BUDGET=$(MUTANT_BUDGET) tools/equiv/mutant_proof.sh $(MUTANT_PROOFS) same || status=1; \
	else echo "mutant-proofs: $(MUTANT_PROOFS) lists no mutant to prove by equivalence"; fi; \
	$(MAKE) --no-print-directory mutant-properties || status=1; \
	exit $$status

mutant-proofs-cases:
	@status=0; \
	$(PIN) env $(equiv_env) MUTANT_BUDGET=$(MUTANT_BUDGET) tools/equiv/mutant_proof.sh tests/cases/mutant_proofs_bad.txt different || status=1; \
	$(MAKE) --no-print-directory mutant-properties-cases || status=1; \
	exit $$status
