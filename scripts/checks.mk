# The project's own checks beside sign-off: scan shift, four-state reset, flat timing, SLVT share, IR sum,
# reset timing at the top's ports

CHECKS ?= build/checks
CHECK_THREADS ?= 4
STDCELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# The last database of each level, whatever stage the flow has reached. They are read, never made:
# a flow product as a prerequisite here would let make rerun the flow's stages.
CHECK_SLICE_DB ?= $(lastword $(sort $(wildcard $(SLICE)/[3-9]_*.odb)))
CHECK_TOP_DB ?= $(lastword $(sort $(wildcard $(TOP)/[3-9]_*.odb)))

.PHONY: checks check-netlists scan-sim scan-sim-slice scan-sim-top scan-sim-cases

checks: scan-sim fourstate flat-timing slvt-share ir-sum check-reset-timing

# Netlists, written afresh from each level's last database on every run (under a second each)

# write_netlist LEVEL, DATABASE
write_netlist = test -n "$(2)" || { echo "checks: no placed or routed database of $(1)"; exit 1; }; \
  mkdir -p $(CHECKS)/netlist; \
  NETLIST_DB=$(2) NETLIST_OUT=$(CHECKS)/netlist/$(1).v $(PNR) scripts/scan_sim/write_netlist.tcl \
    > $(CHECKS)/netlist/$(1).log 2>&1 || { cat $(CHECKS)/netlist/$(1).log; exit 1; }; \
  echo "$(2)" > $(CHECKS)/netlist/$(1).source

check-netlists:
	@$(call write_netlist,fre_slice,$(CHECK_SLICE_DB))
	@$(call write_netlist,fre_top,$(CHECK_TOP_DB))
	@echo "checks: netlists from $(CHECK_SLICE_DB) and $(CHECK_TOP_DB)"

# Scan shift

SCAN_DIR := $(CHECKS)/scan
SCAN_BENCH := scripts/scan_sim/scan_shift.sv
SCAN_SEED ?= 1

$(SCAN_DIR)/cells.v: scripts/scan_sim/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/scan_sim/cell_models.py $(STDCELL_MODELS) $@

# scan_shift NAME, BENCH TOP, NETLISTS
scan_shift = $(SIM_RUN) --top $(2) +seed=$(SCAN_SEED) $(SCAN_DIR)/cells.v tb/models/fakeram_256x64.v \
  $(3) $(SCAN_BENCH) scripts/scan_sim/$(1)_tb.sv > $(SCAN_DIR)/$(1).log 2>&1

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: check-netlists $(SCAN_DIR)/cells.v
	@echo "scan-sim: slice from $(CHECK_SLICE_DB)"
	$(call scan_shift,slice,slice_scan_tb,$(CHECKS)/netlist/fre_slice.v) || { tail -20 $(SCAN_DIR)/slice.log; exit 1; }
	python3 scripts/scan_sim/check_chains.py slice $(SCAN_DIR)/slice.log $(CHECKS)/netlist/fre_slice.v

scan-sim-top: check-netlists $(SCAN_DIR)/cells.v
	@echo "scan-sim: top from $(CHECK_TOP_DB), slices from $(CHECK_SLICE_DB)"
	$(call scan_shift,top,top_scan_tb,$(CHECKS)/netlist/fre_slice.v $(CHECKS)/netlist/fre_top.v) || { tail -20 $(SCAN_DIR)/top.log; exit 1; }
	python3 scripts/scan_sim/check_chains.py top $(SCAN_DIR)/top.log $(CHECKS)/netlist/fre_top.v \
	  --slice-netlist $(CHECKS)/netlist/fre_slice.v

# A slice with one flop cut out, one with two chains crossed, and a shift cut short must each fail
SCAN_CASES := $(CHECKS)/cases/scan

scan-sim-cases: check-netlists $(SCAN_DIR)/cells.v
	python3 tests/cases/scan_break.py $(CHECKS)/netlist/fre_slice.v $(SCAN_CASES)
	set -e; for case in skip cross; do \
	  $(SIM_RUN) --top slice_scan_tb +seed=$(SCAN_SEED) $(SCAN_DIR)/cells.v tb/models/fakeram_256x64.v \
	    $(SCAN_CASES)/scan_$$case.v $(SCAN_BENCH) scripts/scan_sim/slice_tb.sv > $(SCAN_CASES)/scan_$$case.log 2>&1; \
	  ! python3 scripts/scan_sim/check_chains.py slice $(SCAN_CASES)/scan_$$case.log $(SCAN_CASES)/scan_$$case.v; \
	done
	grep -v '^SCAN SHIFT DONE' $(SCAN_CASES)/scan_skip.log > $(SCAN_CASES)/scan_short.log
	! python3 scripts/scan_sim/check_chains.py slice $(SCAN_CASES)/scan_short.log $(CHECKS)/netlist/fre_slice.v

# Four-state reset

FOURSTATE_DIR := $(CHECKS)/fourstate
FOURSTATE_CASES := $(CHECKS)/cases/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_DESIGN ?= designs/fre_top.json

.PHONY: fourstate fourstate-cases

# fourstate_run FILE LIST, LOG
fourstate_run = timeout 600 $(SIM_RUN) --top fourstate_tb +seed=$(FOURSTATE_SEED) $(SCAN_DIR)/cells.v \
  tb/models/fakeram_256x64.v -f $(1) scripts/fourstate/fourstate_tb.sv > $(2) 2>&1

fourstate: $(SCAN_DIR)/cells.v
	@mkdir -p $(FOURSTATE_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(FOURSTATE_DESIGN)"))["files"]))' > $(FOURSTATE_DIR)/rtl.f
	$(call fourstate_run,$(FOURSTATE_DIR)/rtl.f,$(FOURSTATE_DIR)/fourstate.log) || { tail -30 $(FOURSTATE_DIR)/fourstate.log; exit 1; }
	tail -1 $(FOURSTATE_DIR)/fourstate.log | grep -qx 'FOURSTATE PASS' || { tail -30 $(FOURSTATE_DIR)/fourstate.log; exit 1; }
	grep '^FOURSTATE' $(FOURSTATE_DIR)/fourstate.log

# A bin gate shut in reset and an unreset initialization row must each fail
fourstate-cases: $(SCAN_DIR)/cells.v
	python3 tests/cases/fourstate_break.py designs/fre_top.json $(FOURSTATE_CASES)
	set -e; for case in gate_closed_in_reset init_row_not_reset; do \
	  if $(call fourstate_run,$(FOURSTATE_CASES)/$$case/rtl.f,$(FOURSTATE_CASES)/$$case.log) && \
	     tail -1 $(FOURSTATE_CASES)/$$case.log | grep -qx 'FOURSTATE PASS'; then \
	    echo "fourstate-cases: $$case passed"; exit 1; fi; \
	  grep '^FOURSTATE\|FOURSTATE FAIL' $(FOURSTATE_CASES)/$$case.log | head -4; \
	done

# Flat timing

FLAT_DIR := $(CHECKS)/flat
FLAT_CORNERS := SS FF
SIGNOFF_OUT ?= build/signoff
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/fre_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/fre_top/layout/final.v
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/fre_slice/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/fre_top/parasitics/CORNER.spef
FLAT_LABEL ?= sign-off extraction of both levels
FLAT_OPTIONS ?=

# Sign-off's two modes, and the flow's functional constraints with test_mode free. Only the last
# times the paths from test_mode itself, which the other two hold constant.
FLAT_MODES := func shift func_flow
FLAT_SDC_func := constraints/fre_top_func_case.sdc
FLAT_SDC_shift := constraints/fre_top_shift.sdc
FLAT_SDC_func_flow := constraints/fre_top_func.sdc

.PHONY: flat-timing flat-timing-estimate flat-timing-cases

# flat_run MODE, CORNER, CLOCKS, SLICE NETLIST, TOP NETLIST, SLICE SPEF, TOP SPEF, LOG
flat_run = MODE=$(1) SDC=$(FLAT_SDC_$(1)) CORNER=$(2) CLOCKS=$(3) THREADS=$(CHECK_THREADS) SLICE_NETLIST=$(4) \
  TOP_NETLIST=$(5) SLICE_SPEF=$(6) TOP_SPEF=$(7) timeout 600 $(PNR) scripts/flat_timing/flat_timing.tcl > $(8) 2>&1 \
  || echo "[ERROR FLAT] session ended with exit status $$?" >> $(8)

# flat_logs PREFIX: one log a mode and corner
flat_logs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)_$(mode)_$(corner).log))

# flat_summary LABEL, LOGS AND OPTIONS
flat_summary = python3 scripts/flat_timing/summary.py "$(1)" $(2) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# flat_inputs FILES: fails, naming them, while any is missing or empty
flat_inputs = missing=""; for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "flat-timing: FAIL: no routed and extracted input yet:$$missing"; exit 1; fi

# Sign-off's netlists and extractions of both levels, clocks propagated, every mode at both corners
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_inputs,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF))))
	rm -f $(FLAT_DIR)/flat_*.log
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),propagated,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_NETLIST),$(subst CORNER,$(corner),$(FLAT_SLICE_SPEF)),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF)),$(FLAT_DIR)/flat_$(mode)_$(corner).log);))
	$(call flat_summary,$(FLAT_LABEL),$(FLAT_OPTIONS) $(call flat_logs,$(FLAT_DIR)/flat))

# Before sign-off has extracted the top: each level's last database with placement estimates of its
# wires. A top without its tree is timed with ideal clocks. Its figures are estimates.
FLAT_ESTIMATE_CLOCKS ?= $(if $(findstring 3_place,$(CHECK_TOP_DB)),ideal,propagated)

flat-timing-estimate: check-netlists
	@mkdir -p $(FLAT_DIR)
	@test -f $(SLICE)/views/fre_slice.lef || { echo "flat-timing-estimate: FAIL: $(SLICE)/views/fre_slice.lef is missing"; exit 1; }
	rm -f $(FLAT_DIR)/estimate_*.log
	$(foreach corner,$(FLAT_CORNERS),\
	  CORNER=$(corner) THREADS=$(CHECK_THREADS) SLICE_LEF= SLICE_LIB= LEVEL_DB=$(CHECK_SLICE_DB) SPEF_OUT=$(FLAT_DIR)/fre_slice_estimate_$(corner).spef \
	    $(PNR) scripts/flat_timing/estimate_spef.tcl > $(FLAT_DIR)/estimate_slice_$(corner).log 2>&1 || { tail $(FLAT_DIR)/estimate_slice_$(corner).log; exit 1; }; \
	  CORNER=$(corner) THREADS=$(CHECK_THREADS) SLICE_LEF=$(SLICE)/views/fre_slice.lef SLICE_LIB=$(SLICE)/views/fre_slice_$(corner).lib \
	    LEVEL_DB=$(CHECK_TOP_DB) SPEF_OUT=$(FLAT_DIR)/fre_top_estimate_$(corner).spef \
	    $(PNR) scripts/flat_timing/estimate_spef.tcl > $(FLAT_DIR)/estimate_top_$(corner).log 2>&1 || { tail $(FLAT_DIR)/estimate_top_$(corner).log; exit 1; }; \
	  $(foreach mode,$(FLAT_MODES),$(call flat_run,$(mode),$(corner),$(FLAT_ESTIMATE_CLOCKS),$(CHECKS)/netlist/fre_slice.v,$(CHECKS)/netlist/fre_top.v,$(FLAT_DIR)/fre_slice_estimate_$(corner).spef,$(FLAT_DIR)/fre_top_estimate_$(corner).spef,$(FLAT_DIR)/estimate_$(mode)_$(corner).log);))
	$(call flat_summary,ESTIMATE: placement wire estimates$(comma) $(FLAT_ESTIMATE_CLOCKS) clocks$(comma) from $(CHECK_SLICE_DB) and $(CHECK_TOP_DB),--allow-unannotated $(call flat_logs,$(FLAT_DIR)/estimate))

# One port's worst paths side by side, as flat timing and as the top's sign-off read them, with
# the reference register that each side's port delays count from (PORT, TRACE_MODE, TRACE_CORNER)
PORT ?= p0_desc_valid
TRACE_MODE ?= func
TRACE_CORNER ?= SS
TRACE_DIR = $(CHECKS)/trace/$(PORT)_$(TRACE_MODE)_$(TRACE_CORNER)
SLICE_VIEWS_KEPT := views/fre_slice
TRACE_REFERENCES ?=

# trace_side SIDE
trace_side = SIDE=$(1) PORT='$(PORT)' SDC=$(FLAT_SDC_$(TRACE_MODE)) CORNER=$(TRACE_CORNER) THREADS=$(CHECK_THREADS) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_LEF=$(SLICE_VIEWS_KEPT)/fre_slice.lef \
  SLICE_LIB=$(SLICE_VIEWS_KEPT)/fre_slice_$(TRACE_CORNER).lib SLICE_SPEF=$(subst CORNER,$(TRACE_CORNER),$(FLAT_SLICE_SPEF)) \
  TOP_SPEF=$(subst CORNER,$(TRACE_CORNER),$(FLAT_TOP_SPEF)) OTHER_REFERENCES='$(TRACE_REFERENCES)' REPORT='$(TRACE_DIR)/$(1).txt' \
  timeout 600 $(PNR) scripts/port_trace.tcl > '$(TRACE_DIR)/$(1).log' 2>&1 || { tail -20 '$(TRACE_DIR)/$(1).log'; exit 1; }

.PHONY: port-trace
port-trace:
	@$(call flat_inputs,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
	  $(subst CORNER,$(TRACE_CORNER),$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF)))
	@rm -rf '$(TRACE_DIR)' && mkdir -p '$(TRACE_DIR)'
	@$(call trace_side,top)
	@$(call trace_side,flat)
	@python3 scripts/port_trace.py '$(TRACE_DIR)/top.txt' '$(TRACE_DIR)/flat.txt' --output '$(TRACE_DIR)/trace.txt'

# A missing extraction, a session cut short, an unparsed figure, a net without parasitics, a hold
# miss, a setup miss in the shift mode and a mode left out must each fail
FLAT_CASES := $(CHECKS)/cases/flat

FLAT_GOOD_LOGS = $(call flat_logs,$(FLAT_CASES)/good)

flat-timing-cases:
	python3 tests/cases/flat_timing_logs.py $(FLAT_CASES) $(FLAT_MODES)
	! ( $(call flat_inputs,$(FLAT_SLICE_NETLIST) $(FLAT_CASES)/none_SS.spef) )
	! $(call flat_summary,cut short,$(subst good_func_SS,cut_func_SS,$(FLAT_GOOD_LOGS)))
	! $(call flat_summary,unparsed figure,$(subst good_func_FF,unparsed_func_FF,$(FLAT_GOOD_LOGS)))
	! $(call flat_summary,loaded net without parasitics,$(subst good_func_flow_SS,no_rc_func_flow_SS,$(FLAT_GOOD_LOGS)))
	! $(call flat_summary,hold miss,$(subst good_func_FF,hold_func_FF,$(FLAT_GOOD_LOGS)))
	! $(call flat_summary,setup miss in shift,$(subst good_shift_SS,setup_shift_SS,$(FLAT_GOOD_LOGS)))
	! $(call flat_summary,shift left out,$(filter-out %_shift_SS.log %_shift_FF.log,$(FLAT_GOOD_LOGS)))
	$(call flat_summary,good,$(FLAT_GOOD_LOGS))

# SLVT share

.PHONY: slvt-share slvt-share-cases

slvt-share: check-netlists
	python3 scripts/slvt_share.py $(CHECKS)/netlist/fre_slice.v $(CHECKS)/netlist/fre_top.v

# A slice with 40% of its cells in SLVT must fail
slvt-share-cases: check-netlists
	python3 tests/cases/slvt_heavy.py $(CHECKS)/netlist/fre_slice.v $(CHECKS)/cases/slvt/fre_slice.v
	! python3 scripts/slvt_share.py $(CHECKS)/cases/slvt/fre_slice.v $(CHECKS)/netlist/fre_top.v

# IR sum

.PHONY: ir-sum ir-sum-cases

IR_TOP_REPORT ?= $(SIGNOFF_OUT)/fre_top/report.json

ir-sum:
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/fre_slice/report.json $(IR_TOP_REPORT)

# A sum over 3%, a report without the figure and a missing report must each fail
ir-sum-cases:
	python3 tests/cases/ir_reports.py $(CHECKS)/cases/ir
	! python3 scripts/ir_sum.py $(CHECKS)/cases/ir/slice_1.2.json $(CHECKS)/cases/ir/top_1.9.json
	! python3 scripts/ir_sum.py $(CHECKS)/cases/ir/slice_no_ir.json $(CHECKS)/cases/ir/top_1.9.json
	! python3 scripts/ir_sum.py $(CHECKS)/cases/ir/slice_0.4.json $(CHECKS)/cases/ir/none.json
	python3 scripts/ir_sum.py $(CHECKS)/cases/ir/slice_0.4.json $(CHECKS)/cases/ir/top_1.9.json

# Reset timing at the top's ports

RESET_TIMING_NETLIST ?= $(TOP)/synth.v
RESET_TIMING_SDC := constraints/fre_top_func_case.sdc
RESET_TIMING_PORTS := p*_dec_valid p*_dec_drop p*_dec_tag[*] p*_desc_ready hrdata[*] hreadyout hresp
RESET_TIMING_SKIP := scan_out[*]
RESET_TIMING_VIEWS := SLICE_LEF=$(SLICE_VIEWS_KEPT)/fre_slice.lef SLICE_LIB=$(SLICE_VIEWS_KEPT)/fre_slice_SS.lib
RESET_TIMING_CASES := build/cases/reset_timing

.PHONY: check-reset-timing check-reset-timing-cases

# reset_timing NETLIST, DESIGN, SDC, PORTS, SKIP, HELD LOW, SLICE VIEWS, LOG
reset_timing = NETLIST=$(1) DESIGN=$(2) SDC=$(3) PORTS='$(4)' SKIP='$(5)' HELD_LOW='$(6)' $(7) \
  timeout 600 $(PNR) scripts/reset_timing.tcl > $(8) 2>&1

# Every register behind a functional output of the synthesized top, in the functional mode
check-reset-timing:
	@mkdir -p $(TOP)
	@$(call reset_timing,$(RESET_TIMING_NETLIST),fre_top,$(RESET_TIMING_SDC),$(RESET_TIMING_PORTS),$(RESET_TIMING_SKIP),scan_en,$(RESET_TIMING_VIEWS),$(TOP)/reset_timing.log); \
	  status=$$?; grep '^FAIL' $(TOP)/reset_timing.log | head -20; \
	  if [ $$status -eq 0 ] && tail -1 $(TOP)/reset_timing.log | grep -q '^RESET TIMING PASS'; then tail -1 $(TOP)/reset_timing.log; \
	  else tail -3 $(TOP)/reset_timing.log; echo "check-reset-timing: the paths are in $(TOP)/reset_timing.log"; exit 1; fi

# reset_timing_case NAME, PORTS, SKIP, NETLIST, SDC: a session on the case netlist's own constraints
reset_timing_case = $(call reset_timing,$(4),reset_timing_case,$(or $(5),tests/cases/reset_timing_case.sdc),$(2),$(3),,,$(RESET_TIMING_CASES)/$(1).log)

# reset_timing_refused NAME, REASON, PORTS, SKIP, NETLIST, SDC
reset_timing_refused = if $(call reset_timing_case,$(1),$(3),$(4),$(5),$(6)); then echo "check-reset-timing-cases: $(1) passed"; exit 1; fi; \
  grep -qF '$(2)' $(RESET_TIMING_CASES)/$(1).log \
  || { tail -5 $(RESET_TIMING_CASES)/$(1).log; echo "check-reset-timing-cases: $(1) failed for another reason"; exit 1; }; \
  echo "check-reset-timing-cases: $(1) refused: $$(grep -m1 -F '$(2)' $(RESET_TIMING_CASES)/$(1).log)"

# The case's register on the synchronizer's own output must fail and its register behind a
# registered copy must pass. The first must still fail with its path declared false, and an
# output left out, no port and no netlist must each fail too.
RESET_TIMING_CASE_NETLIST := tests/cases/reset_timing_case.v

check-reset-timing-cases:
	@rm -rf $(RESET_TIMING_CASES) && mkdir -p $(RESET_TIMING_CASES)
	@$(call reset_timing_refused,synchronizer,FAIL register direct_reg on clk behind direct_out,direct_out copied_out,,$(RESET_TIMING_CASE_NETLIST))
	@! grep '^FAIL register copied_reg' $(RESET_TIMING_CASES)/synchronizer.log \
	  || { echo "check-reset-timing-cases: the register behind the registered copy was refused"; exit 1; }
	@$(call reset_timing_case,copy,copied_out,direct_out,$(RESET_TIMING_CASE_NETLIST)) && tail -1 $(RESET_TIMING_CASES)/copy.log | grep '^RESET TIMING PASS' \
	  || { tail -5 $(RESET_TIMING_CASES)/copy.log; echo "check-reset-timing-cases: the register behind the registered copy failed"; exit 1; }
	@$(call reset_timing_refused,hidden,FAIL register direct_reg takes data from sync_held,direct_out copied_out,,$(RESET_TIMING_CASE_NETLIST),tests/cases/reset_timing_case_hidden.sdc)
	@$(call reset_timing_refused,left_out,FAIL output port direct_out is neither judged nor left out,copied_out,,$(RESET_TIMING_CASE_NETLIST))
	@$(call reset_timing_refused,no_ports,no port to judge,,,$(RESET_TIMING_CASE_NETLIST))
	@$(call reset_timing_refused,no_netlist,is missing or empty,copied_out,direct_out,$(RESET_TIMING_CASES)/none.v)

.PHONY: checks-cases
checks-cases: scan-sim-cases fourstate-cases flat-timing-cases slvt-share-cases ir-sum-cases check-reset-timing-cases
