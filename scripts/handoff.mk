# Hand-off to chip integration: the signed-off layouts of both levels, their views, and the checks
# of what sign-off does not judge (the top's abstract, and its timing models at the ports)

HANDOFF := build/handoff
TOP_VIEWS := $(TOP)/views
TOP_MODES := $(TOP)/modes
SLICE_MODES := $(SLICE)/modes
HANDOFF_MODES := func shift
# ASAP7 has one set of extraction rules, so the SS and FF parasitics are one extraction
HANDOFF_SPEF_CORNERS := SS FF
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-set handoff-cases model-ports

# The layout that the set's top comes from, and the stage that wrote its netlist and extraction
TOP_FINAL_LABEL ?= make final-top (flow/top/final.tcl)

# Top views

$(TOP)/views.stamp: $(TOP)/6_final.odb $(SLICE)/views/fre_slice.lef FORCE
	@$(stamp) $@ $(TOP)/6_final.odb $(TOP)/6_final.spef $(SLICE)/views/fre_slice.lef $(VIEW_CORNERS:%=$(SLICE)/views/fre_slice_%.lib) \
	  flow/top/views.tcl flow/top/abstract.py scripts/def_blockages.py flow/common/view_header.py constraints/fre_top_views.sdc constraints/fre_top.sdc $(SIGNOFF_SDC_HELPER)

$(TOP_VIEWS)/fre_top.lef: $(TOP)/views.stamp
	@mkdir -p $(TOP_VIEWS) && rm -f $@
	$(foreach corner,$(VIEW_CORNERS),$(call run_logged,CORNER=$(corner) BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views VIEWS=$(TOP_VIEWS) $(PNR) flow/top/views.tcl,$(TOP)/views_$(corner).log);)
	python3 flow/top/abstract.py $(TOP_VIEWS)/fre_top_writer.lef $@ --supply-layer M9 --def $(TOP)/6_final.def
	$(foreach view,fre_top.lef $(VIEW_CORNERS:%=fre_top_%.lib),python3 flow/common/view_header.py $(TOP_VIEWS)/$(view) "make handoff (flow/top/views.tcl) from the routed top";)

# Constraints of each sign-off mode, as read on the final layout

TOP_MODE_SDC_func := constraints/fre_top_func_case.sdc
TOP_MODE_SDC_shift := constraints/fre_top_shift.sdc
SLICE_MODE_SDC_func := constraints/fre_slice_func.sdc
SLICE_MODE_SDC_shift := constraints/fre_slice_shift.sdc

$(TOP)/modes.stamp: $(TOP)/6_final.odb $(SLICE)/views/fre_slice.lef FORCE
	@$(stamp) $@ $(TOP)/6_final.odb $(TOP)/6_final.spef $(SLICE)/views/fre_slice.lef $(SLICE)/views/fre_slice_SS.lib flow/common/mode_sdc.tcl \
	  flow/common/view_header.py $(TOP_MODE_SDC_func) $(TOP_MODE_SDC_shift) $(TOP_SDC) $(SIGNOFF_SDC_HELPER)

$(TOP_MODES)/fre_top_shift.sdc: $(TOP)/modes.stamp
	@mkdir -p $(TOP_MODES) && rm -f $@
	$(foreach mode,$(HANDOFF_MODES),$(call run_logged,SDC=$(TOP_MODE_SDC_$(mode)) SDC_OUT=$(TOP_MODES)/fre_top_$(mode).sdc BUILD=$(TOP) SLICE_VIEWS=$(SLICE)/views \
	  $(PNR) flow/common/mode_sdc.tcl,$(TOP)/modes_$(mode).log);)
	$(foreach mode,$(HANDOFF_MODES),python3 flow/common/view_header.py $(TOP_MODES)/fre_top_$(mode).sdc "make handoff (flow/common/mode_sdc.tcl) from $(TOP_MODE_SDC_$(mode)) on the routed top";)

$(SLICE)/modes.stamp: $(SLICE)/6_final.odb FORCE
	@$(stamp) $@ $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/common/mode_sdc.tcl flow/common/view_header.py \
	  $(SLICE_MODE_SDC_func) $(SLICE_MODE_SDC_shift) $(SLICE_SDC) $(SIGNOFF_SDC_HELPER)

$(SLICE_MODES)/fre_slice_shift.sdc: $(SLICE)/modes.stamp
	@mkdir -p $(SLICE_MODES) && rm -f $@
	$(foreach mode,$(HANDOFF_MODES),$(call run_logged,SDC=$(SLICE_MODE_SDC_$(mode)) SDC_OUT=$(SLICE_MODES)/fre_slice_$(mode).sdc BUILD=$(SLICE) SLICE_VIEWS= \
	  $(PNR) flow/common/mode_sdc.tcl,$(SLICE)/modes_$(mode).log);)
	$(foreach mode,$(HANDOFF_MODES),python3 flow/common/view_header.py $(SLICE_MODES)/fre_slice_$(mode).sdc "make handoff (flow/common/mode_sdc.tcl) from $(SLICE_MODE_SDC_$(mode)) on the routed slice";)

# Abstract check
# No sign-off judges the top's own abstract, so it is held against the final DEF here. M8 carries
# only the supply straps, which are no pins, so it is obstructed with the signal layers.
ABSTRACT_OBSTRUCT := M1 M2 M3 M4 M5 M6 M7 M8
check_abstract = python3 scripts/check_abstract.py $(1) $(TOP)/6_final.def --supply-layer M9 --obstruct $(ABSTRACT_OBSTRUCT)

# Timing models against flat timing at the ports
# Each port's setup and hold slack through the model as one cell and flat on the routed top with
# the slices' views, in both sign-off modes and in the flow's functional constraints (the only set
# that times test_mode), at every corner of the views. The model may read worse than flat timing,
# never better by more than the tolerance, unless the port's margin is listed for the chip.
MODEL_PORTS_TOLERANCE := 1
MODEL_PORTS_MARGINS := doc/model_margins.csv
MODEL_PORTS_CORNERS := $(VIEW_CORNERS)
MODEL_PORTS_MODES := func shift func_flow
MODEL_PORTS_SDC_func := $(TOP_MODE_SDC_func)
MODEL_PORTS_SDC_shift := $(TOP_MODE_SDC_shift)
MODEL_PORTS_SDC_func_flow := constraints/fre_top_func.sdc
MODEL_PORTS := $(TOP)/model_ports

# The hand-off's SPEF where it has one for the corner, else the one extraction it is copied from
model_ports_spef = $(if $(filter $(2),$(HANDOFF_SPEF_CORNERS)),$(1)/fre_top_$(2).spef,$(TOP)/6_final.spef)

# model_ports_side SIDE, VIEWS FOLDER, MODE, CORNER
model_ports_side = $(call run_logged,SIDE=$(1) MODE=$(3) CORNER=$(4) SDC=$(MODEL_PORTS_SDC_$(3)) \
  MODEL_LEF=$(2)/fre_top.lef MODEL_LIB=$(2)/fre_top_$(4).lib WRAPPER=$(MODEL_PORTS)/wrapper.v \
  SLICE_LEF=$(SLICE)/views/fre_slice.lef SLICE_LIB=$(SLICE)/views/fre_slice_$(4).lib TOP_DB=$(TOP)/6_final.odb \
  SPEF=$(call model_ports_spef,$(2),$(4)) REPORT=$(MODEL_PORTS)/$(1)_$(3)_$(4).txt $(PNR) scripts/model_ports.tcl,$(MODEL_PORTS)/$(1)_$(3)_$(4).log)

# model_ports VIEWS FOLDER: both sides in every mode and at every corner, from the views in the folder
model_ports = rm -rf $(MODEL_PORTS) && mkdir -p $(MODEL_PORTS) && \
  python3 scripts/model_wrapper.py $(TOP)/6_final.v fre_top fre_top_model $(MODEL_PORTS)/wrapper.v && \
  $(foreach mode,$(MODEL_PORTS_MODES),$(foreach corner,$(MODEL_PORTS_CORNERS),\
    $(call model_ports_side,model,$(1),$(mode),$(corner)) && $(call model_ports_side,flat,$(1),$(mode),$(corner)) && )) true
model_ports_summary = python3 scripts/model_ports.py --tolerance $(MODEL_PORTS_TOLERANCE) --margins $(MODEL_PORTS_MARGINS) --report $(1) $(2)
MODEL_PORTS_PAIRS = $(foreach mode,$(MODEL_PORTS_MODES),$(foreach corner,$(MODEL_PORTS_CORNERS),\
  $(mode):$(corner):$(MODEL_PORTS)/model_$(mode)_$(corner).txt:$(MODEL_PORTS)/flat_$(mode)_$(corner).txt))

# The same comparison on the views of the last build, without putting a hand-off together
model-ports: $(TOP_VIEWS)/fre_top.lef $(TOP)/6_final.odb $(SLICE)/views/fre_slice.lef
	@$(call model_ports,$(TOP_VIEWS))
	@$(call model_ports_summary,$(TOP)/model_ports.txt,$(MODEL_PORTS_PAIRS))

# Hand-off set
# The set is put together in a folder of its own and moved into place only once both checks
# pass, so a failed run leaves no hand-off behind.
HANDOFF_INPUTS := $(TOP)/6_final.gds $(TOP)/6_final.odb $(TOP_VIEWS)/fre_top.lef $(TOP_MODES)/fre_top_shift.sdc \
  $(SLICE)/6_final.gds $(SLICE)/6_final.odb $(SLICE)/views/fre_slice.lef $(SLICE_MODES)/fre_slice_shift.sdc
handoff_view = cp $(1) $(2) && python3 flow/common/view_header.py $(2) $(3)

# The slice's abstracts go out only as they are kept in views/fre_slice, the ones signed off
SLICE_KEPT := views/fre_slice
slice_kept = for view in $(SLICE_ABSTRACTS); do cmp -s $(1)/$$view $(SLICE_KEPT)/$$view \
  || { echo "handoff: FAIL: $(1)/$$view differs from $(SLICE_KEPT)/$$view"; exit 1; }; done

handoff: handoff-set

handoff-set: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) $(HANDOFF).new; mkdir -p $(HANDOFF).new/fre_top $(HANDOFF).new/fre_slice
	@echo "handoff: top"
	@cp $(TOP)/6_final.gds $(HANDOFF).new/fre_top/fre_top.gds
	@cp $(TOP_VIEWS)/fre_top.lef $(VIEW_CORNERS:%=$(TOP_VIEWS)/fre_top_%.lib) $(HANDOFF_MODES:%=$(TOP_MODES)/fre_top_%.sdc) $(HANDOFF).new/fre_top/
	@$(call handoff_view,$(TOP)/6_final.v,$(HANDOFF).new/fre_top/fre_top.v,"$(TOP_FINAL_LABEL)")
	@$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_view,$(TOP)/6_final.spef,$(HANDOFF).new/fre_top/fre_top_$(corner).spef,\
	  "$(TOP_FINAL_LABEL)$(comma) the kit's one set of extraction rules$(comma) for $(corner)") &&) true
	@echo "handoff: slice, with the abstracts that the top was built and signed off with"
	@cp $(SLICE)/6_final.gds $(HANDOFF).new/fre_slice/fre_slice.gds
	@cp $(SLICE)/views/fre_slice.lef $(VIEW_CORNERS:%=$(SLICE)/views/fre_slice_%.lib) $(HANDOFF_MODES:%=$(SLICE_MODES)/fre_slice_%.sdc) $(HANDOFF).new/fre_slice/
	@$(call slice_kept,$(HANDOFF).new/fre_slice)
	@$(call handoff_view,$(SLICE)/6_final.v,$(HANDOFF).new/fre_slice/fre_slice.v,"make final-slice (flow/slice/final.tcl)")
	@$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_view,$(SLICE)/6_final.spef,$(HANDOFF).new/fre_slice/fre_slice_$(corner).spef,\
	  "make final-slice (flow/slice/final.tcl)$(comma) the kit's one set of extraction rules$(comma) for $(corner)") &&) true
	@echo "handoff: abstract check"
	@$(call check_abstract,$(HANDOFF).new/fre_top/fre_top.lef) > $(TOP)/check_abstract.txt; status=$$?; cat $(TOP)/check_abstract.txt; exit $$status
	@echo "handoff: timing models against flat timing at the ports"
	@$(call model_ports,$(HANDOFF).new/fre_top)
	@$(call model_ports_summary,$(TOP)/model_ports.txt,$(MODEL_PORTS_PAIRS))
	@mv $(HANDOFF).new $(HANDOFF)
	@{ echo "# Generated by make handoff (scripts/handoff.mk) at commit $$(git describe --always --dirty); file, bytes, SHA-256"; \
	  cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | while read file; do \
	    printf '%-32s %11s  %s\n' "$${file#./}" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d' ' -f1)"; done; } > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# Bad cases
# Each broken copy of the top's abstract must fail the abstract check for its own reason, a slice
# abstract of another size must differ from the kept one, and the model comparison must fail on a
# port that reads better through the model than the tolerance or its listed margin allows, on a
# margin that matches no port, with the SS model read against flat timing at FF, and with a report
# cut short, while a model that reads worse must pass. They read the views and reports of the last
# make handoff.
ABSTRACT_CASES := build/cases/abstract
MODEL_PORTS_CASES := build/cases/model_ports
MODEL_PORTS_CASE_PAIR := func:SS

handoff-cases:
	@for file in $(HANDOFF)/fre_top/fre_top.lef $(foreach pair,$(MODEL_PORTS_PAIRS),$(word 3,$(subst :, ,$(pair))) $(word 4,$(subst :, ,$(pair)))); do \
	  [ -s $$file ] || { echo "handoff-cases: FAIL: $$file is missing, run make handoff"; exit 1; }; done
	@python3 tests/cases/bad_abstracts.py $(HANDOFF)/fre_top/fre_top.lef $(ABSTRACT_CASES) > /dev/null
	@$(call check_abstract,$(HANDOFF)/fre_top/fre_top.lef) > $(ABSTRACT_CASES)/good.log || { cat $(ABSTRACT_CASES)/good.log; echo "handoff-cases: the good abstract failed"; exit 1; }
	@for lef in $(ABSTRACT_CASES)/*.lef; do \
	  case=$$(basename $$lef .lef); log=$(ABSTRACT_CASES)/$$case.log; \
	  if $(call check_abstract,$$lef) > $$log; then echo "handoff-cases: abstract $$case passed"; exit 1; fi; \
	  grep -qF "$$(cat $(ABSTRACT_CASES)/$$case.reason)" $$log || { cat $$log; echo "handoff-cases: abstract $$case failed for another reason"; exit 1; }; \
	  echo "handoff-cases: abstract $$case refused: $$(grep -m1 -F "$$(cat $(ABSTRACT_CASES)/$$case.reason)" $$log | cut -c1-140)"; \
	done
	@mkdir -p $(MODEL_PORTS_CASES) build/cases/slice_kept
	@cp $(foreach view,$(SLICE_ABSTRACTS),$(HANDOFF)/fre_slice/$(view)) build/cases/slice_kept/
	@sed -i 's/^  SIZE .*/  SIZE 139.968 BY 209.52 ;/' build/cases/slice_kept/fre_slice.lef
	@if ( $(call slice_kept,build/cases/slice_kept) ) > build/cases/slice_kept.log; then echo "handoff-cases: a slice abstract unlike the kept one passed"; exit 1; fi; \
	  echo "handoff-cases: slice abstract unlike the kept one refused, $$(cat build/cases/slice_kept.log)"
	@rm -rf $(MODEL_PORTS_CASES) && python3 tests/cases/model_port_reports.py $(MODEL_PORTS)/model_func_SS.txt $(MODEL_PORTS)/flat_func_SS.txt \
	  $(MODEL_PORTS_MARGINS) $(MODEL_PORTS_TOLERANCE) $(MODEL_PORTS_CASES)
	@for folder in $(MODEL_PORTS_CASES)/*/; do \
	  case=$$(basename $$folder); read outcome line < $$folder/expect; \
	  python3 scripts/model_ports.py --tolerance $(MODEL_PORTS_TOLERANCE) --margins $$folder/margins.csv --report $$folder/report.txt \
	    $(MODEL_PORTS_CASE_PAIR):$$folder/model.txt:$$folder/flat.txt > /dev/null; status=$$?; \
	  if [ $$outcome = pass ] && [ $$status -ne 0 ]; then cat $$folder/report.txt; echo "handoff-cases: model case $$case failed"; exit 1; fi; \
	  if [ $$outcome = fail ] && [ $$status -eq 0 ]; then echo "handoff-cases: model case $$case passed"; exit 1; fi; \
	  grep -qF "$$line" $$folder/report.txt || { cat $$folder/report.txt; echo "handoff-cases: model case $$case lacks: $$line"; exit 1; }; \
	  echo "handoff-cases: model case $$case: $$outcome, $$(grep -m1 -F "$$line" $$folder/report.txt | cut -c1-150)"; \
	done
	@head -n -1 $(MODEL_PORTS)/flat_func_SS.txt > $(MODEL_PORTS_CASES)/flat_func_SS_cut.txt
	@if $(call model_ports_summary,$(MODEL_PORTS_CASES)/wrong_corner.txt,func:FF:$(MODEL_PORTS)/model_func_SS.txt:$(MODEL_PORTS)/flat_func_FF.txt) > /dev/null; then \
	  echo "handoff-cases: the SS model against flat FF passed"; exit 1; fi; \
	  grep -q '^FAIL: func FF: .* better than flat timing' $(MODEL_PORTS_CASES)/wrong_corner.txt || { cat $(MODEL_PORTS_CASES)/wrong_corner.txt; exit 1; }; \
	  echo "handoff-cases: SS model against flat FF refused, $$(grep -c '^FAIL: func FF: .* better than flat timing' $(MODEL_PORTS_CASES)/wrong_corner.txt) ports optimistic, $$(grep -m1 '^FAIL: func FF: .* better' $(MODEL_PORTS_CASES)/wrong_corner.txt)"
	@if $(call model_ports_summary,$(MODEL_PORTS_CASES)/cut.txt,func:SS:$(MODEL_PORTS)/model_func_SS.txt:$(MODEL_PORTS_CASES)/flat_func_SS_cut.txt) > /dev/null; then \
	  echo "handoff-cases: a report cut short passed"; exit 1; fi; \
	  grep -q '^FAIL: .*cut short' $(MODEL_PORTS_CASES)/cut.txt || { cat $(MODEL_PORTS_CASES)/cut.txt; exit 1; }; \
	  echo "handoff-cases: report cut short refused, $$(grep -m1 '^FAIL: .*cut short' $(MODEL_PORTS_CASES)/cut.txt)"
