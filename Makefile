# Sardonyx-FRE: synthesis and layout of the slice and the top, stage by stage.
# Each stage keeps a stamp of its inputs' content and reruns only when that changes.
include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)
PYTHON_EXE ?= python3
export PLATFORM_DIR THREADS

# Layouts of the kit's cells for streaming; the SRAM has none and stays a black box
KIT_GDS_ARGS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --empty 'fakeram_256x64'

RTL_PACKAGES := rtl/fre_pkg.sv $(filter-out rtl/fre_pkg.sv,$(shell grep -l '^package' rtl/*.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
# The slice reads only its own sources, so work on the top's RTL leaves its stages alone
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fre_slice.json"))["files"]))')
TOP_RTL ?= $(RTL_FILES)

SLICE ?= build/fre_slice
TOP ?= build/fre_top

# Equivalence targets, where the tool layer has them; they read SLICE and TOP at once
-include tools/equiv.mk

COMMON_FLOW := flow/common/libraries.tcl flow/common/scan.tcl flow/common/report.tcl flow/common/clocks.tcl
SPARE_FLOW := flow/common/spares.tcl flow/common/spare_cells.txt
SLICE_SDC := constraints/fre_slice_func.sdc constraints/fre_slice.sdc constraints/fre_slice_drive.sdc
TOP_SDC := constraints/fre_top_func.sdc constraints/fre_top.sdc constraints/fre_top_drive.sdc
VIEW_CORNERS := SS FF TT

comma := ,
stamp = STAMP_SETTINGS="$(TOOL_VERSIONS) threads=$(THREADS)" scripts/stamp.sh
run_logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

.PHONY: all slice top synth-slice floorplan-slice place-slice clock-slice grt-slice route-slice \
        final-slice gds-slice views-slice slice-abstracts \
        synth-top floorplan-top place-top clock-top grt-top route-top eco-top final-top gds-top check-floorplan check-floorplan-cases \
        early-slice early-top check-slack check-slack-cases \
        ci ci-steps ci-bench ci-unit ci-flow ci-checks unit-mutants unit-mutants-cases \
        mutant-properties mutant-properties-cases \
        images route-images spare-images pin-table port-clocks port-budgets port-budget-table port-budgets-cases signoff signoff-slice signoff-top check-route check-route-cases clean-slice clean-top FORCE

all: slice top
slice: gds-slice views-slice
top: gds-top

# Slice

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
clock-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
# A final stage target also remakes the stream, so that sign-off never reads a GDS older than the DEF
final-slice: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
gds-slice: $(SLICE)/6_final.gds
views-slice: $(SLICE)/views/fre_slice.lef

$(SLICE)/synth.stamp: FORCE
	@$(stamp) $@ $(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run_logged,$(SYNTH) fre_slice $(SLICE) constraints/fre_slice_func.sdc $(SLICE_RTL),$(SLICE)/synth.log)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	@$(stamp) $@ $(SLICE)/synth.v flow/slice/setup.tcl flow/slice/floorplan.tcl flow/slice/power.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/place.stamp: $(SLICE)/2_floorplan.odb FORCE
	@$(stamp) $@ $(SLICE)/2_floorplan.odb flow/slice/setup.tcl flow/slice/place.tcl $(COMMON_FLOW) $(SPARE_FLOW) $(SLICE_SDC)

$(SLICE)/3_place.odb: $(SLICE)/place.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/place.tcl,$(SLICE)/place.log)

$(SLICE)/clock.stamp: $(SLICE)/3_place.odb FORCE
	@$(stamp) $@ $(SLICE)/3_place.odb flow/slice/setup.tcl flow/slice/clock.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/4_cts.odb: $(SLICE)/clock.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/clock.tcl,$(SLICE)/clock.log)

$(SLICE)/grt.stamp: $(SLICE)/4_cts.odb FORCE
	@$(stamp) $@ $(SLICE)/4_cts.odb flow/slice/setup.tcl flow/slice/grt.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/5_1_grt.odb: $(SLICE)/grt.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/grt.tcl,$(SLICE)/grt.log)

$(SLICE)/route.stamp: $(SLICE)/5_1_grt.odb FORCE
	@$(stamp) $@ $(SLICE)/5_1_grt.odb flow/slice/setup.tcl flow/slice/route.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/5_2_route.odb: $(SLICE)/route.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/route.tcl,$(SLICE)/route.log)

$(SLICE)/final.stamp: $(SLICE)/5_2_route.odb FORCE
	@$(stamp) $@ $(SLICE)/5_2_route.odb flow/slice/setup.tcl flow/slice/final.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/6_final.odb: $(SLICE)/final.stamp
	$(call run_logged,BUILD=$(SLICE) $(PNR) flow/slice/final.tcl,$(SLICE)/final.log)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/common/gds.py
	$(call run_logged,$(PYTHON_EXE) flow/common/gds.py $(SLICE)/6_final.def $@ $(KIT_GDS_ARGS),$(SLICE)/gds.log)

# The top reads one abstract and a timing view for each corner, each view from a session of its own
$(SLICE)/views.stamp: $(SLICE)/6_final.odb FORCE
	@$(stamp) $@ $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/slice/views.tcl flow/common/view_header.py constraints/fre_slice_views.sdc constraints/fre_slice.sdc

$(SLICE)/views/fre_slice.lef: $(SLICE)/views.stamp
	@mkdir -p $(SLICE)/views
	$(foreach corner,$(VIEW_CORNERS),$(call run_logged,CORNER=$(corner) BUILD=$(SLICE) $(PNR) flow/slice/views.tcl,$(SLICE)/views_$(corner).log);)
	$(foreach view,fre_slice.lef $(VIEW_CORNERS:%=fre_slice_%.lib),python3 flow/common/view_header.py $(SLICE)/views/$(view) "make views-slice (flow/slice/views.tcl) from the routed slice";)

# The slice's abstracts as signed off, kept in views/fre_slice for sign-off to compare with each build
SLICE_ABSTRACTS := fre_slice.lef $(VIEW_CORNERS:%=fre_slice_%.lib)
slice-abstracts: $(SLICE)/views/fre_slice.lef
	$(foreach view,$(SLICE_ABSTRACTS),cp $(SLICE)/views/$(view) views/fre_slice/$(view);)

# Top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
clock-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds
gds-top: $(TOP)/6_final.gds

$(TOP)/synth.stamp: FORCE
	@$(stamp) $@ $(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_logged,SYNTH_BLACKBOX=fre_slice $(SYNTH) fre_top $(TOP) constraints/fre_top_func.sdc $(TOP_RTL),$(TOP)/synth.log)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE)/views/fre_slice.lef FORCE
	@$(stamp) $@ $(TOP)/synth.v $(SLICE)/views/fre_slice.lef $(SLICE)/views/fre_slice_SS.lib flow/top/setup.tcl flow/top/floorplan.tcl flow/top/power.tcl $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views $(PNR) flow/top/floorplan.tcl,$(TOP)/floorplan.log)

# The slice's views with its port budgets, which the top's stages before the final one read:
# the late view at SS for setup, the early views at both corners for hold
SLICE_BUDGET_VIEWS := $(SLICE)/views/fre_slice_SS_late.lib $(SLICE)/views/fre_slice_SS_early.lib \
  $(SLICE)/views/fre_slice_FF_early.lib
budget_view = python3 flow/common/budget_view.py $(1) $(SLICE)/views/fre_slice_$(2).lib \
  constraints/fre_slice_func.sdc constraints/fre_slice.sdc $(SLICE)/views/fre_slice_$(2)_$(1).lib

$(SLICE_BUDGET_VIEWS) &: $(SLICE)/views/fre_slice.lef flow/common/budget_view.py constraints/fre_slice_func.sdc constraints/fre_slice.sdc
	$(call budget_view,late,SS)
	$(call budget_view,early,SS)
	$(call budget_view,early,FF)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(SLICE_BUDGET_VIEWS) FORCE
	@$(stamp) $@ $(TOP)/2_floorplan.odb $(SLICE_BUDGET_VIEWS) flow/top/setup.tcl flow/top/place.tcl $(COMMON_FLOW) $(SPARE_FLOW) $(TOP_SDC)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views $(PNR) flow/top/place.tcl,$(TOP)/place.log)

$(TOP)/clock.stamp: $(TOP)/3_place.odb FORCE
	@$(stamp) $@ $(TOP)/3_place.odb $(SLICE)/views/fre_slice_SS.lib $(SLICE)/views/fre_slice_FF.lib $(SLICE_BUDGET_VIEWS) flow/top/setup.tcl flow/top/clock.tcl $(ESTIMATES) $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/4_cts.odb: $(TOP)/clock.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views ESTIMATES=$(ESTIMATES) $(PNR) flow/top/clock.tcl,$(TOP)/clock.log)

$(TOP)/grt.stamp: $(TOP)/4_cts.odb FORCE
	@$(stamp) $@ $(TOP)/4_cts.odb flow/top/setup.tcl flow/top/grt.tcl $(ESTIMATES) $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views ESTIMATES=$(ESTIMATES) $(PNR) flow/top/grt.tcl,$(TOP)/grt.log)

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb FORCE
	@$(stamp) $@ $(TOP)/5_1_grt.odb flow/top/setup.tcl flow/top/route.tcl $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/5_2_route.odb: $(TOP)/route.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views $(PNR) flow/top/route.tcl,$(TOP)/route.log)

$(TOP)/eco.stamp: $(TOP)/5_2_route.odb FORCE
	@$(stamp) $@ $(TOP)/5_2_route.odb flow/top/setup.tcl flow/top/eco.tcl $(ROUTED_REPAIR) $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/5_3_eco.odb: $(TOP)/eco.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views ROUTED_REPAIR=$(ROUTED_REPAIR) $(PNR) flow/top/eco.tcl,$(TOP)/eco.log)

$(TOP)/final.stamp: $(TOP)/5_3_eco.odb FORCE
	@$(stamp) $@ $(TOP)/5_3_eco.odb flow/top/setup.tcl flow/top/final.tcl $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/6_final.odb: $(TOP)/final.stamp
	$(call run_logged,BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views $(PNR) flow/top/final.tcl,$(TOP)/final.log)

# The slices' own layout replaces their abstracts in the top's stream
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds $(SLICE)/views/fre_slice.lef flow/common/gds.py
	$(call run_logged,$(PYTHON_EXE) flow/common/gds.py $(TOP)/6_final.def $@ $(KIT_GDS_ARGS) --lef $(SLICE)/views/fre_slice.lef --gds $(SLICE)/6_final.gds,$(TOP)/gds.log)

# Checks

check-floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py slice $(SLICE)/3_place.def
	python3 scripts/check_floorplan.py top $(TOP)/3_place.def --lef $(SLICE)/views/fre_slice.lef

# Each generated bad floorplan must make the check fail
check-floorplan-cases: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 tests/cases/bad_floorplans.py $(SLICE)/3_place.def $(TOP)/3_place.def build/cases
	! python3 scripts/check_floorplan.py slice build/cases/slice_rotated_sram.def
	! python3 scripts/check_floorplan.py slice build/cases/slice_pin_off_edge.def
	! python3 scripts/check_floorplan.py slice build/cases/slice_wide_outline.def
	! python3 scripts/check_floorplan.py top build/cases/top_cell_in_keepout.def --lef $(SLICE)/views/fre_slice.lef

# Placed slack of each level against the placement target (5% of the period, ideal clocks),
# and the misses that signoff/pending lists
PLACE_SLACK_FLOOR := -37
check-slack: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_slack.py fre_slice $(SLICE)/3_place_report.txt --floor $(PLACE_SLACK_FLOOR)
	python3 scripts/check_slack.py fre_top $(TOP)/3_place_report.txt --floor $(PLACE_SLACK_FLOOR)

# A miss must fail the slack check unless a row lists it
check-slack-cases:
	@mkdir -p build/cases
	printf 'worst slack max -50.0\ntns max -400.0\nworst slack min 12.0\n' > build/cases/missed_report.txt
	: > build/cases/pending_empty
	printf 'fre_top:slack:setup/func/SS  test row, 50 ps\n' > build/cases/pending_listed
	! python3 scripts/check_slack.py fre_top build/cases/missed_report.txt --pending build/cases/pending_empty
	! python3 scripts/check_slack.py fre_top build/cases/missed_report.txt --pending build/cases/pending_empty --floor $(PLACE_SLACK_FLOOR)
	! python3 scripts/check_slack.py fre_top build/cases/no_report.txt --pending build/cases/pending_listed
	python3 scripts/check_slack.py fre_top build/cases/missed_report.txt --pending build/cases/pending_listed

# A verdict of FAIL or ERROR fails the target, whatever the exit code says
signoff_run = signoff run $(1) --out $(2) > $(2).log 2>&1; status=$$?; tail -1 $(2).log; \
  [ $$status -eq 0 ] && ! tail -1 $(2).log | grep -q '^SIGNOFF \(FAIL\|ERROR\)'

early-slice: $(SLICE)/3_place.odb
	@mkdir -p build/signoff
	$(call signoff_run,signoff/fre_slice.toml --early $(SLICE)/3_place.def,build/signoff/early_slice)

early-top: $(TOP)/3_place.odb
	@mkdir -p build/signoff
	$(call signoff_run,signoff/fre_top.toml --early $(TOP)/3_place.def,build/signoff/early_top)

# Pictures of the placed levels, drawn by the open tools, about 600 pixels high
images: $(SLICE)/3_place.png $(TOP)/3_place.png

$(SLICE)/3_place.png: IMAGE_RESOLUTION = 0.35
$(TOP)/3_place.png: IMAGE_RESOLUTION = 0.6
%/3_place.png: %/3_place.odb
	IMAGE_DEF=$*/3_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) EXTRA_LEF="$(wildcard $(SLICE)/views/fre_slice.lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl > $*/image.log 2>&1

# Pictures of the placed levels with their registers and spare cell groups
spare-images: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/spare_picture.py $(SLICE)/3_place.def $(SLICE)/spares.png --scale 3
	python3 scripts/spare_picture.py $(TOP)/3_place.def $(TOP)/spares.png --scale 1.6 --lef $(SLICE)/views/fre_slice.lef

# The slice's pin order for integration, generated from its abstract
pin-table: $(SLICE)/views/fre_slice.lef
	python3 scripts/pin_table.py $< doc/slice_pins.rst

# Pictures of the routed levels, wires and grid included
route-images: $(SLICE)/6_final.png $(TOP)/6_final.png

$(SLICE)/6_final.png: IMAGE_RESOLUTION = 0.35
$(TOP)/6_final.png: IMAGE_RESOLUTION = 0.6
%/6_final.png: %/6_final.odb
	IMAGE_DEF=$*/6_final.def IMAGE_PNG=$@ IMAGE_WIRES=1 IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) EXTRA_LEF="$(wildcard $(SLICE)/views/fre_slice.lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl > $*/route_image.log 2>&1

# Routed levels: no router DRC marker, nothing of the top in the keep-out, and final slack against signoff/pending
check-route: $(SLICE)/6_final.odb $(TOP)/6_final.odb $(TOP)/6_final.gds
	python3 scripts/check_route.py $(SLICE)
	$(PYTHON_EXE) scripts/check_route.py $(TOP) --eco --keepout
	python3 scripts/check_slack.py fre_slice $(SLICE)/6_final_report.txt
	python3 scripts/check_slack.py fre_top $(TOP)/6_final_report.txt

# The routing check must fail on each bad case, and pass the clean one
check-route-cases:
	rm -rf build/cases/route && $(PYTHON_EXE) tests/cases/bad_routes.py build/cases/route
	$(PYTHON_EXE) scripts/check_route.py build/cases/route/clean --eco --keepout
	for case in marker eco_marker open_net unreadable keepout_net keepout_via keepout_fill keepout_gds no_gds unreadable_gds empty_gds no_blockage; do \
	  if $(PYTHON_EXE) scripts/check_route.py build/cases/route/$$case --eco --keepout; then echo "check-route-cases: $$case passed"; exit 1; fi; done

# Clock arrival and skew at the port registers, one corner a session
port-clocks: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	$(foreach corner,SS FF,CORNER=$(corner) BUILD=$(SLICE) DESIGN=fre_slice $(PNR) scripts/port_clocks.tcl > $(SLICE)/port_clocks_$(corner).log 2>&1;)
	$(foreach corner,SS FF,CORNER=$(corner) BUILD=$(TOP) DESIGN=fre_top SLICE_VIEWS=$(SLICE)/views $(PNR) scripts/port_clocks.tcl > $(TOP)/port_clocks_$(corner).log 2>&1;)
	cat $(SLICE)/port_clocks_SS.txt $(SLICE)/port_clocks_FF.txt $(TOP)/port_clocks_SS.txt $(TOP)/port_clocks_FF.txt

# Slice port budgets against the top's side of every slice pin, one corner and mode a session.
# The test pins (scan_in, scan_out, test_mode) carry data only in the scan shift, so the shift
# session judges them against the shift period, and the functional session every other pin.
# test_mode reads nothing in the slice and the shift constraints hold it at 1, so its pin has no
# clocked arrival.
PORT_BUDGET_CORNERS := SS FF
PORT_BUDGET_MODES := func shift
PORT_BUDGET_STATIC := test_mode
PORT_BUDGET_CASES := build/cases/port_budgets

# port_budget_report MODE, CORNER, REPORT, budget settings
port_budget_report = rm -f $(3); $(4) PORT_BUDGET_MODE=$(1) CORNER=$(2) BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views \
  REPORT=$(3) $(PNR) scripts/port_budgets.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
# port_budget_reports PREFIX, budget settings: every mode at every corner, as PREFIX_MODE_CORNER.txt
port_budget_reports = $(foreach mode,$(PORT_BUDGET_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),\
  $(call port_budget_report,$(mode),$(corner),$(1)_$(mode)_$(corner).txt,$(2));))
port_budget_files = $(foreach mode,$(PORT_BUDGET_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),$(1)_$(mode)_$(corner).txt))
# port_budget_summary REPORTS: exits 1 on a budget miss and 2 on reports that do not read whole
port_budget_summary = python3 scripts/port_budgets.py $(SLICE)/views/fre_slice.lef $(1) \
  --corners "$(PORT_BUDGET_CORNERS)" --modes "$(PORT_BUDGET_MODES)" --static "$(PORT_BUDGET_STATIC)"
PORT_BUDGET_REPORTS = $(call port_budget_files,$(TOP)/port_budgets)

port-budgets: $(TOP)/6_final.odb $(SLICE)/views/fre_slice.lef
	@$(call port_budget_reports,$(TOP)/port_budgets)
	@$(call port_budget_summary,$(PORT_BUDGET_REPORTS)) > $(TOP)/port_budgets.txt; status=$$?; \
	  cat $(TOP)/port_budgets.txt; exit $$status

# The tables in Floorplan and clocking, Port budgets, from the last reports, misses included;
# RUN names the commit and build that made them
port-budget-table:
	@test -n "$(RUN)" || { echo "port-budget-table: RUN must name the commit and build of the reports"; exit 1; }
	@$(call port_budget_summary,$(PORT_BUDGET_REPORTS)) --doc doc/floorplan.rst --run "$(RUN)" > /dev/null; \
	  [ $$? -le 1 ] || { echo "port-budget-table: the reports do not read whole, run make port-budgets"; exit 1; }

# Each generated bad report must fail for its own reason, and so must the layout against an input
# budget of 50 ps
PORT_BUDGET_BAD := hold_miss unparsed missing_corner missing_shift missing_slice pin_count unclocked \
  no_timing cut_short judged_twice

port-budgets-cases: $(TOP)/6_final.odb $(SLICE)/views/fre_slice.lef
	@python3 tests/cases/port_budget_reports.py $(PORT_BUDGET_CASES)
	@python3 scripts/port_budgets.py $(PORT_BUDGET_CASES)/fre_slice.lef $(PORT_BUDGET_CASES)/good/*.txt \
	  > $(PORT_BUDGET_CASES)/good.log || { cat $(PORT_BUDGET_CASES)/good.log; echo "port-budgets-cases: the good reports failed"; exit 1; }
	@for case in $(PORT_BUDGET_BAD); do \
	  log=$(PORT_BUDGET_CASES)/$$case.log; \
	  if python3 scripts/port_budgets.py $(PORT_BUDGET_CASES)/fre_slice.lef $(PORT_BUDGET_CASES)/$$case/*.txt > $$log; then \
	    echo "port-budgets-cases: $$case passed"; exit 1; fi; \
	  grep -qF "$$(cat $(PORT_BUDGET_CASES)/$$case/reason)" $$log || { cat $$log; echo "port-budgets-cases: $$case failed for another reason"; exit 1; }; \
	  echo "port-budgets-cases: $$case refused: $$(grep -m1 -F "$$(cat $(PORT_BUDGET_CASES)/$$case/reason)" $$log)"; \
	done
	@$(call port_budget_reports,$(PORT_BUDGET_CASES)/cut,PORT_BUDGET_INPUT_MAX=50)
	@$(call port_budget_summary,$(call port_budget_files,$(PORT_BUDGET_CASES)/cut)) \
	  > $(PORT_BUDGET_CASES)/cut.log; status=$$?; misses=$$(grep -c '^FAIL: FF .* input setup margin' $(PORT_BUDGET_CASES)/cut.log); \
	  [ $$status -eq 1 ] && [ $$misses -gt 0 ] \
	  || { tail -5 $(PORT_BUDGET_CASES)/cut.log; echo "port-budgets-cases: an input budget of 50 ps was not refused"; exit 1; }; \
	  echo "port-budgets-cases: input budget of 50 ps refused with $$misses input setup misses at FF, $$(grep -m1 '^FAIL: FF .* input setup margin' $(PORT_BUDGET_CASES)/cut.log)"

# Whole sign-off from a clean build, one level at a time, then the project's own checks
include scripts/checks.mk
include scripts/handoff.mk
include scripts/spares.mk
OWN_CHECKS := scan-sim fourstate flat-timing slvt-share ir-sum port-budgets check-spares check-reset-timing

# make checks runs every check of the project's own on a build, and checks-cases their bad cases
checks: check-floorplan check-slack check-route port-clocks port-budgets check-spares
checks-cases: check-floorplan-cases check-slack-cases check-route-cases port-budgets-cases check-spares-cases

# A whole sign-off of one level, after make has brought every file that it reads up to date.
# RECORD names the levels whose run writes its figures to runs/signoff.csv instead of comparing
# them, after a change that moves them on purpose. RELEASE=1 adds the release bars, under which
# nothing may be open and the slow faults run too.
RECORD ?=
signoff_flags = $(if $(filter $(1),$(RECORD)), --record)$(if $(RELEASE), --release)

signoff-slice: slice
	@mkdir -p build/signoff
	$(call signoff_run,signoff/fre_slice.toml$(call signoff_flags,fre_slice),build/signoff/fre_slice)

signoff-top: slice top
	@mkdir -p build/signoff
	$(call signoff_run,signoff/fre_top.toml$(call signoff_flags,fre_top),build/signoff/fre_top)

# Both levels from a clean build, then the project's own checks
signoff:
	rm -rf $(SLICE) $(TOP)
	$(MAKE) --no-print-directory all
	failed=0; \
	$(MAKE) --no-print-directory signoff-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	exit $$failed

# Continuous integration

CI_OUT := build/ci
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))
UNIT_MAKEFILES := $(sort $(wildcard tests/unit/*/Makefile))
CI_EQUIV := $(if $(wildcard tools/equiv.mk),equiv-slice equiv-top mutant-proofs-cases)

# Line and branch coverage and the mutants run with the testbench at both levels
ci-bench:
	@mkdir -p $(CI_OUT)
	$(call signoff_run,signoff/fre_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI_OUT)/top_bench)
	$(call signoff_run,signoff/fre_slice.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI_OUT)/slice_bench)

ci-unit:
	tests/model/run.sh
	set -e; for test in $(UNIT_TESTS); do echo "== $$test"; bash $$test; done
	set -e; for makefile in $(UNIT_MAKEFILES); do echo "== $$makefile"; $(MAKE) -C $$(dirname $$makefile); done

# Mutants that the unit tests must kill, and the harness refusing a bad list
UNIT_MUTANTS ?= tests/cases/unit_mutants.txt

unit-mutants:
	$(PIN) scripts/unit_mutants.sh $(UNIT_MUTANTS)

unit-mutants-cases:
	@$(PIN) env UNIT_MUTANTS_DIR=build/unit_mutants_cases scripts/unit_mutants.sh tests/cases/unit_mutants_bad.txt \
	  > build/unit_mutants_cases.log 2>&1 && { echo "unit-mutants-cases: the bad list passed"; exit 1; }; \
	  grep -q '^no_edit  *no change' build/unit_mutants_cases.log \
	  && grep -q '^never_built  *survived' build/unit_mutants_cases.log \
	  || { cat build/unit_mutants_cases.log; echo "unit-mutants-cases: not refused for the expected reasons"; exit 1; }; \
	  echo "unit-mutants-cases: bad list refused"

# Mutants proved through properties of their unit rather than by equivalence, and edits
# that those proofs must refute with a counterexample
MUTANT_PROPERTIES ?= tests/cases/mutant_properties.txt

mutant-properties:
	$(PIN) scripts/mutant_property.sh $(MUTANT_PROPERTIES) proved

mutant-properties-cases:
	$(PIN) env MUTANT_PROPERTY_DIR=$(abspath build/mutant_properties_cases) \
	  scripts/mutant_property.sh tests/cases/mutant_properties_bad.txt failed

ci-flow: route-slice views-slice route-top check-route

ci-checks: early-slice early-top check-floorplan check-floorplan-cases check-slack check-slack-cases check-route-cases port-budgets port-budgets-cases check-spares-placed \
  check-reset-timing check-reset-timing-cases

ci-steps: ci-bench ci-unit unit-mutants unit-mutants-cases ci-flow ci-checks $(CI_EQUIV)

ci:
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory ci-steps || status=$$?; \
	  echo "ci: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)
