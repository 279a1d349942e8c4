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

.PHONY: handoff handoff-cases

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
# Each port's setup and hold slack, in sign-off's functional mode at SS and FF, through the model
# as one cell and flat on the routed top with the slices' views. The tolerance is 10 ps either
# way: the model offers each input as one lumped capacitance, wire included, so the driver's delay
# into it runs a few picoseconds longer than into the routed net (7 ps on p3_desc_data[26] at SS).
# 10 ps is under half the 22 ps setup uncertainty that covers such errors at integration.
MODEL_PORTS_TOLERANCE := 10
MODEL_PORTS_CORNERS := SS FF
MODEL_PORTS_SDC := constraints/fre_top_func_case.sdc
MODEL_PORTS := $(TOP)/model_ports

# model_ports VIEWS FOLDER: both sides at every corner, from the views in the folder
model_ports = mkdir -p $(MODEL_PORTS); \
  python3 scripts/model_wrapper.py $(TOP)/6_final.v fre_top fre_top_model $(MODEL_PORTS)/wrapper.v && \
  $(foreach corner,$(MODEL_PORTS_CORNERS),\
    $(call run_logged,SIDE=model CORNER=$(corner) MODEL_LEF=$(1)/fre_top.lef MODEL_LIB=$(1)/fre_top_$(corner).lib WRAPPER=$(MODEL_PORTS)/wrapper.v \
      SDC=$(MODEL_PORTS_SDC) REPORT=$(MODEL_PORTS)/model_$(corner).txt $(PNR) scripts/model_ports.tcl,$(MODEL_PORTS)/model_$(corner).log) && \
    $(call run_logged,SIDE=flat CORNER=$(corner) SLICE_LEF=$(SLICE)/views/fre_slice.lef SLICE_LIB=$(SLICE)/views/fre_slice_$(corner).lib \
      TOP_DB=$(TOP)/6_final.odb SPEF=$(1)/fre_top_$(corner).spef SDC=$(MODEL_PORTS_SDC) REPORT=$(MODEL_PORTS)/flat_$(corner).txt \
      $(PNR) scripts/model_ports.tcl,$(MODEL_PORTS)/flat_$(corner).log) && ) true
model_ports_summary = python3 scripts/model_ports.py --tolerance $(MODEL_PORTS_TOLERANCE) --report $(1) $(2)
MODEL_PORTS_PAIRS = $(foreach corner,$(MODEL_PORTS_CORNERS),$(corner):$(MODEL_PORTS)/model_$(corner).txt:$(MODEL_PORTS)/flat_$(corner).txt)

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

handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) $(HANDOFF).new; mkdir -p $(HANDOFF).new/fre_top $(HANDOFF).new/fre_slice
	@echo "handoff: top"
	@cp $(TOP)/6_final.gds $(HANDOFF).new/fre_top/fre_top.gds
	@cp $(TOP_VIEWS)/fre_top.lef $(VIEW_CORNERS:%=$(TOP_VIEWS)/fre_top_%.lib) $(HANDOFF_MODES:%=$(TOP_MODES)/fre_top_%.sdc) $(HANDOFF).new/fre_top/
	@$(call handoff_view,$(TOP)/6_final.v,$(HANDOFF).new/fre_top/fre_top.v,"make final-top (flow/top/final.tcl)")
	@$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_view,$(TOP)/6_final.spef,$(HANDOFF).new/fre_top/fre_top_$(corner).spef,\
	  "make final-top (flow/top/final.tcl)$(comma) the kit's one set of extraction rules$(comma) for $(corner)") &&) true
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
# abstract of another size must differ from the kept one, and the model comparison must fail with
# the SS model read against flat timing at FF, and with a report cut short.
# They read the views and reports of the last make handoff.
ABSTRACT_CASES := build/cases/abstract
MODEL_PORTS_CASES := build/cases/model_ports

handoff-cases:
	@for file in $(HANDOFF)/fre_top/fre_top.lef $(foreach corner,$(MODEL_PORTS_CORNERS),$(MODEL_PORTS)/model_$(corner).txt $(MODEL_PORTS)/flat_$(corner).txt); do \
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
	@if ( $(call slice_kept,build/cases/slice_kept) ) > build/cases/slice_kept.log; then echo "handoff-cases: a slice abstract unlike the kept one passed"; exit 1; fi; 	  echo "handoff-cases: slice abstract unlike the kept one refused, $$(cat build/cases/slice_kept.log)"
	@head -n -1 $(MODEL_PORTS)/flat_SS.txt > $(MODEL_PORTS_CASES)/flat_SS_cut.txt
	@if $(call model_ports_summary,$(MODEL_PORTS_CASES)/wrong_corner.txt,FF:$(MODEL_PORTS)/model_SS.txt:$(MODEL_PORTS)/flat_FF.txt) > /dev/null; then \
	  echo "handoff-cases: the SS model against flat FF passed"; exit 1; fi; \
	  grep -q '^FAIL: FF: .* differs by' $(MODEL_PORTS_CASES)/wrong_corner.txt || { cat $(MODEL_PORTS_CASES)/wrong_corner.txt; exit 1; }; \
	  echo "handoff-cases: SS model against flat FF refused, $$(grep -c '^FAIL: FF: .* differs by' $(MODEL_PORTS_CASES)/wrong_corner.txt) groups over, $$(grep -m1 '^FAIL: FF: .* differs by' $(MODEL_PORTS_CASES)/wrong_corner.txt)"
	@if $(call model_ports_summary,$(MODEL_PORTS_CASES)/cut.txt,SS:$(MODEL_PORTS)/model_SS.txt:$(MODEL_PORTS_CASES)/flat_SS_cut.txt) > /dev/null; then \
	  echo "handoff-cases: a report cut short passed"; exit 1; fi; \
	  grep -q '^FAIL: .*cut short' $(MODEL_PORTS_CASES)/cut.txt || { cat $(MODEL_PORTS_CASES)/cut.txt; exit 1; }; \
	  echo "handoff-cases: report cut short refused, $$(grep -m1 '^FAIL: .*cut short' $(MODEL_PORTS_CASES)/cut.txt)"
