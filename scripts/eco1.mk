# ECO 1 (registered AHB response): the patched copy of the sources, its synthesis, and the
# metal-only change of release 1.1's routed top
#
# Release 1.2 only. The Makefile of commit 63e5572 includes this file; later sources hold the
# change themselves and both levels are laid out from them, so nothing includes it now.

ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_DESIGN := $(ECO1)/fre_top_eco1.json

.PHONY: eco1-src eco1-synth

# The copy is remade whenever the released sources or a patch change, and never edited in place
eco1-src: $(ECO1_DESIGN)

$(ECO1)/src.stamp: FORCE
	@mkdir -p $(ECO1)
	@$(stamp) $@ $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(ECO1_PATCHES) designs/fre_top.json

$(ECO1_DESIGN): $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -s -p1 -d $(ECO1_SRC) < $(patch) &&) true
	python3 scripts/eco_design.py designs/fre_top.json $(ECO1_SRC) $@

# Synthesis of the patched copy, once, with the frozen script: the reference of the equivalence
# checks. The layout is never made from it.
ECO1_SYNTH ?= $(ECO1)/synth
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

eco1-synth: $(ECO1_SYNTH)/synth.v

$(ECO1_SYNTH)/synth.stamp: $(ECO1_DESIGN) FORCE
	@$(stamp) $@ $(ECO1_RTL) $(SYNTH_SCRIPT) $(TOP_SDC)

$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/synth.stamp
	$(call run_logged,SYNTH_BLACKBOX=fre_slice $(SYNTH) fre_top $(ECO1_SYNTH) constraints/fre_top_func.sdc $(ECO1_RTL),$(ECO1_SYNTH)/synth.log)

# The metal-only change, on release 1.1's routed top as the frozen flow rebuilds it
ECO1_TOP ?= build/fre_top_eco1
ECO1_CELLS ?= eco/eco1/cells.txt
ECO1_START := eco/eco1/start.txt
eco1_env = BUILD=$(ECO1_TOP) SLICE_VIEWS=$(SLICE)/views

.PHONY: eco1 eco1-start eco1-patch eco1-route eco1-final

eco1: $(ECO1_TOP)/6_final.gds
eco1-start: $(ECO1_TOP)/start.txt
eco1-patch: $(ECO1_TOP)/1_patch.def
eco1-route: $(ECO1_TOP)/2_route.def
eco1-final: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.gds

# The checks and the hand-off read the ECO's layout as the top in a make of their own, which
# must not see these stages as the top's
ifneq ($(TOP),$(ECO1_TOP))

# The start must be release 1.1's own layout: its stream and netlist carry the hashes of that
# release's hand-off manifest
$(ECO1_TOP)/start.txt: $(TOP)/6_final.gds $(TOP)/6_final.v $(ECO1_START) scripts/eco_start.py
	@mkdir -p $(ECO1_TOP)
	python3 scripts/eco_start.py $(ECO1_START) $(TOP) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

$(ECO1_TOP)/patch.stamp: $(ECO1_TOP)/start.txt FORCE
	@$(stamp) $@ $(ECO1_TOP)/start.txt $(TOP)/6_final.def $(SLICE)/views/fre_slice.lef $(ECO1_CELLS) flow/eco1/patch.tcl flow/common/libraries.tcl

$(ECO1_TOP)/1_patch.def: $(ECO1_TOP)/patch.stamp
	$(call run_logged,$(eco1_env) START_DEF=$(TOP)/6_final.def ECO_CELLS=$(ECO1_CELLS) $(PNR) flow/eco1/patch.tcl,$(ECO1_TOP)/patch.log)

$(ECO1_TOP)/route.stamp: $(ECO1_TOP)/1_patch.def FORCE
	@$(stamp) $@ $(ECO1_TOP)/1_patch.def $(ECO1_TOP)/1_patch_nets.txt flow/eco1/route.tcl flow/common/libraries.tcl

$(ECO1_TOP)/2_route.def: $(ECO1_TOP)/route.stamp
	$(call run_logged,$(eco1_env) $(PNR) flow/eco1/route.tcl,$(ECO1_TOP)/route.log)

$(ECO1_TOP)/splice.stamp: $(ECO1_TOP)/2_route.def FORCE
	@$(stamp) $@ $(ECO1_TOP)/1_patch.def $(ECO1_TOP)/2_route.def flow/eco1/splice.py flow/eco1/database.tcl

$(ECO1_TOP)/3_splice.odb: $(ECO1_TOP)/splice.stamp
	$(call run_logged,python3 flow/eco1/splice.py $(ECO1_TOP)/1_patch.def $(ECO1_TOP)/2_route.def $(ECO1_TOP)/1_patch_nets.txt $(ECO1_TOP)/3_splice.def,$(ECO1_TOP)/splice.log)
	$(call run_logged,$(eco1_env) $(PNR) flow/eco1/database.tcl,$(ECO1_TOP)/database.log)

$(ECO1_TOP)/final.stamp: $(ECO1_TOP)/3_splice.odb FORCE
	@$(stamp) $@ $(ECO1_TOP)/3_splice.def flow/eco1/final.tcl flow/top/setup.tcl $(SLICE)/views/fre_slice_SS.lib $(SLICE)/views/fre_slice_FF.lib $(COMMON_FLOW) $(TOP_SDC)

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/final.stamp
	$(call run_logged,$(eco1_env) $(PNR) flow/eco1/final.tcl,$(ECO1_TOP)/final.log)

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/6_final.odb $(SLICE)/6_final.gds $(SLICE)/views/fre_slice.lef flow/common/gds.py
	$(call run_logged,$(PYTHON_EXE) flow/common/gds.py $(ECO1_TOP)/6_final.def $@ $(KIT_GDS_ARGS) --lef $(SLICE)/views/fre_slice.lef --gds $(SLICE)/6_final.gds,$(ECO1_TOP)/gds.log)

endif

# The project's own checks on ECO 1's layout, as on release 1.1's: each reads the ECO's top and
# sign-off's figures for it in place of the base top's, and runs even when an earlier one fails.
# The ECO's stages are never remade from here.
ECO1_CHECKS ?= build/checks_eco1
ECO1_SIGNOFF = $(SIGNOFF_OUT)/fre_top_eco1
ECO1_OWN_CHECKS := scan-sim fourstate flat-timing slvt-share ir-sum port-budgets check-route
eco1_checks = $(MAKE) --no-print-directory TOP=$(ECO1_TOP) CHECKS=$(ECO1_CHECKS) CHECK_TOP_DB=$(ECO1_TOP)/6_final.odb \
  FOURSTATE_DESIGN=$(ECO1_DESIGN) FLAT_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(ECO1_SIGNOFF)/parasitics/CORNER.spef FLAT_OPTIONS=--no-bus-response \
  FLAT_LABEL="sign-off extraction of the slice and of ECO 1's top" IR_TOP_REPORT=$(ECO1_SIGNOFF)/report.json \
  -o $(ECO1_TOP)/6_final.odb -o $(ECO1_TOP)/6_final.gds

.PHONY: checks-eco1 flat-timing-eco1-cases

checks-eco1:
	@failed=0; \
	for check in $(ECO1_OWN_CHECKS); do $(eco1_checks) $$check || { echo "checks-eco1: $$check failed"; failed=1; }; done; \
	$(MAKE) --no-print-directory check-spares-eco1 || { echo "checks-eco1: check-spares-eco1 failed"; failed=1; }; \
	exit $$failed

# Release 1.1's flat timing must fail the ECO's bar on AHB input to response paths
flat-timing-eco1-cases:
	@$(call flat_inputs,$(call flat_logs,$(FLAT_DIR)/flat))
	! $(call flat_summary,release 1.1 against the response bar,--no-bus-response $(call flat_logs,$(FLAT_DIR)/flat))

# The masks that ECO 1 changes, from a layer-by-layer comparison of release 1.1's and ECO 1's
# merged GDS; RUN names the run whose layouts are compared
.PHONY: eco1-masks
eco1-masks:
	@test -n "$(RUN)" || { echo "eco1-masks: RUN must name the run of the layouts"; exit 1; }
	$(PYTHON_EXE) scripts/gds_layers.py $(TOP)/6_final.gds $(ECO1_TOP)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --rst doc/eco1_masks.rst --run "$(RUN)"

# Why the hclk ports' reference register moved: every hclk register's clock arrival at SS on
# release 1.1's top and on ECO 1, the reference that the constraints pick, and the hclk clock nets
# whose extracted load changed
.PHONY: eco1-arrivals
eco1-arrivals:
	BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views CLOCK=hclk OUT=$(ECO1_TOP)/arrivals_base.txt \
	  $(PNR) scripts/clock_arrivals.tcl > $(ECO1_TOP)/arrivals_base.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/arrivals_base.log; exit 1; }
	BUILD=$(ECO1_TOP) SLICE_VIEWS=$(SLICE)/views CLOCK=hclk OUT=$(ECO1_TOP)/arrivals_eco1.txt \
	  $(PNR) scripts/clock_arrivals.tcl > $(ECO1_TOP)/arrivals_eco1.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/arrivals_eco1.log; exit 1; }
	python3 scripts/compare_arrivals.py $(ECO1_TOP)/arrivals_base.txt $(ECO1_TOP)/arrivals_eco1.txt \
	  $(TOP)/6_final.spef $(ECO1_TOP)/6_final.spef --clock hclk

# ECO 1's window of the top: the spares it took, in bright red, and the wiring it added (M2 blue,
# M3 green, M4 yellow) between the AHB groups and the AHB pins at the south edge
.PHONY: eco1-image
eco1-image: $(ECO1_TOP)/6_final.odb
	python3 scripts/eco_picture.py $(ECO1_TOP)/6_final.def $(ECO1_TOP)/2_route.def $(ECO1_TOP)/1_patch_nets.txt $(ECO1_CELLS) \
	  $(ECO1_TOP)/eco1_window.png --window 34 0 70 56 --scale 14 $(SPARE_TOP_LEF)

# The start check must refuse a build whose top is not release 1.1's (ECO 1's own), and the
# splice must refuse a scratch route with wire on a held layer
ECO1_CASES := build/cases/eco1
.PHONY: eco1-cases
eco1-cases: $(ECO1_TOP)/6_final.gds
	@mkdir -p $(ECO1_CASES)
	@if python3 scripts/eco_start.py $(ECO1_START) $(ECO1_TOP) > $(ECO1_CASES)/start.log; then cat $(ECO1_CASES)/start.log; \
	  echo "eco1-cases: ECO 1's own top passed as release 1.1's"; exit 1; fi; \
	  echo "eco1-cases: wrong start refused: $$(grep -m1 FAIL $(ECO1_CASES)/start.log | cut -c1-120)"
	@awk '/^    - eco1_hresp /{net=1} net && /^      NEW M3 /{sub(/NEW M3/, "NEW M5"); net=0} {print}' $(ECO1_TOP)/2_route.def > $(ECO1_CASES)/route_m5.def
	@! cmp -s $(ECO1_TOP)/2_route.def $(ECO1_CASES)/route_m5.def || { echo "eco1-cases: no M3 wire to move"; exit 1; }
	@if python3 flow/eco1/splice.py $(ECO1_TOP)/1_patch.def $(ECO1_CASES)/route_m5.def $(ECO1_TOP)/1_patch_nets.txt \
	  $(ECO1_CASES)/splice_m5.def > $(ECO1_CASES)/splice.log 2>&1; then echo "eco1-cases: wire on M5 was spliced"; exit 1; fi; \
	  grep -q "outside M1 M2 M3 M4" $(ECO1_CASES)/splice.log || { cat $(ECO1_CASES)/splice.log; exit 1; }; \
	  echo "eco1-cases: held layer refused: $$(cat $(ECO1_CASES)/splice.log)"

-include tools/equiv_eco1.mk

# ECO 1's layout: the spares in its cell list are checked as used, every other one as a spare
ECO1_SPARE_CASES := build/cases/spares_eco1
spare_eco1 = $(SPARE_CHECK) final top $(TOP)/spares.txt $(TOP)/3_place.def $(ECO1_TOP)/6_final.def --cells $(SPARE_CELLS) $(SPARE_TOP_LEF)

.PHONY: check-spares-eco1 check-spares-eco1-cases

check-spares-eco1:
	$(spare_eco1) --used $(ECO1_CELLS)

# Without the list, with one pin's net changed in it, and with a reset-kind spare taken, the
# check must fail, each for its own reason
# eco1_spare_case CASE, REASON, COMMAND
eco1_spare_case = log=$(ECO1_SPARE_CASES)/$(1).log; \
  if $(3) > $$log; then cat $$log; echo "check-spares-eco1-cases: $(1) passed"; exit 1; fi; \
  grep -qF "$(2)" $$log || { tail -20 $$log; echo "check-spares-eco1-cases: $(1) failed for another reason"; exit 1; }; \
  echo "check-spares-eco1-cases: $(1) refused: $$(grep -m1 -F "$(2)" $$log)"

check-spares-eco1-cases:
	@mkdir -p $(ECO1_SPARE_CASES)
	@sed 's/^\(spare_g00_select .*A2=\)eco1_control_illegal/\1eco1_shift_upper_ok/' $(ECO1_CELLS) > $(ECO1_SPARE_CASES)/wrong_net.txt
	@! cmp -s $(ECO1_CELLS) $(ECO1_SPARE_CASES)/wrong_net.txt || { echo "check-spares-eco1-cases: wrong_net changed nothing"; exit 1; }
	@{ cat $(ECO1_CELLS); echo "spare_g01_reset_h  g01  spare  D=eco1_control_wait_d"; } > $(ECO1_SPARE_CASES)/reset_used.txt
	@$(call eco1_spare_case,unlisted,not by its group's low tie,$(spare_eco1))
	@$(call eco1_spare_case,wrong_net,the ECO's cell list gives eco1_shift_upper_ok,$(spare_eco1) --used $(ECO1_SPARE_CASES)/wrong_net.txt)
	@$(call eco1_spare_case,reset_used,only gates and scan flops may be,$(spare_eco1) --used $(ECO1_SPARE_CASES)/reset_used.txt)
