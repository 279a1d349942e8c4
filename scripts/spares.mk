# Spare cells: a spare of every kind near each register, and every spare in place, fixed and tied at the end

SPARE_CELLS ?= flow/common/spare_cells.txt
SPARE_DISTANCE_MAX := 25
SPARE_CASES ?= build/cases/spares
SPARE_CHECK = python3 scripts/check_spares.py
SPARE_TOP_LEF = --lef $(SLICE)/views/fre_slice.lef

.PHONY: check-spares check-spares-placed check-spares-cases

# The distance check alone, on the placed levels, for continuous integration
check-spares-placed: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(SPARE_CHECK) distance slice $(SLICE)/3_place.def --max $(SPARE_DISTANCE_MAX) --cells $(SPARE_CELLS)
	$(SPARE_CHECK) distance top $(TOP)/3_place.def --max $(SPARE_DISTANCE_MAX) --cells $(SPARE_CELLS) $(SPARE_TOP_LEF)

# The layouts are read, never made: a flow product as a prerequisite would let make rerun its stages.
# All four checks run, so that one failure does not hide the others.
check-spares:
	@failed=0; \
	$(SPARE_CHECK) distance slice $(SLICE)/3_place.def --max $(SPARE_DISTANCE_MAX) --cells $(SPARE_CELLS) || failed=1; \
	$(SPARE_CHECK) distance top $(TOP)/3_place.def --max $(SPARE_DISTANCE_MAX) --cells $(SPARE_CELLS) $(SPARE_TOP_LEF) || failed=1; \
	$(SPARE_CHECK) final slice $(SLICE)/spares.txt $(SLICE)/3_place.def $(SLICE)/6_final.def --cells $(SPARE_CELLS) || failed=1; \
	$(SPARE_CHECK) final top $(TOP)/spares.txt $(TOP)/3_place.def $(TOP)/6_final.def --cells $(SPARE_CELLS) $(SPARE_TOP_LEF) || failed=1; \
	exit $$failed

# Bad copies of the top, which has both clocks and the fences. Each must fail with its own reason.
SPARE_DISTANCE_BAD := far none untraced
SPARE_FINAL_BAD := wrong_clock supply moved missing gated cut

# spare_case CASE, COMMAND
spare_case = log=$(SPARE_CASES)/$(1).log; \
  if $(2) > $$log; then cat $$log; echo "check-spares-cases: $(1) passed"; exit 1; fi; \
  grep -qF "$$(cat $(SPARE_CASES)/$(1)/reason)" $$log || { tail -20 $$log; echo "check-spares-cases: $(1) failed for another reason"; exit 1; }; \
  echo "check-spares-cases: $(1) refused: $$(grep -m1 -F "$$(cat $(SPARE_CASES)/$(1)/reason)" $$log)"

spare_distance = $(SPARE_CHECK) distance top $(1) --max $(SPARE_DISTANCE_MAX) --cells $(SPARE_CELLS) $(SPARE_TOP_LEF)
spare_final = $(SPARE_CHECK) final top $(1) --cells $(SPARE_CELLS) $(SPARE_TOP_LEF)
spare_files = $(1)/spares.txt $(1)/placed.def $(1)/final.def

check-spares-cases:
	@mkdir -p $(SPARE_CASES)
	@python3 tests/cases/bad_spares.py top $(SPARE_CELLS) $(TOP)/spares.txt $(TOP)/3_place.def $(TOP)/6_final.def $(SPARE_CASES) \
	  --max $(SPARE_DISTANCE_MAX) $(SPARE_TOP_LEF) > $(SPARE_CASES)/cases.log || { cat $(SPARE_CASES)/cases.log; exit 1; }
	@$(call spare_distance,$(TOP)/3_place.def) > $(SPARE_CASES)/good_distance.log \
	  || { cat $(SPARE_CASES)/good_distance.log; echo "check-spares-cases: the good top failed the distance check"; exit 1; }
	@$(call spare_final,$(TOP)/spares.txt $(TOP)/3_place.def $(TOP)/6_final.def) > $(SPARE_CASES)/good_final.log \
	  || { cat $(SPARE_CASES)/good_final.log; echo "check-spares-cases: the good top failed the final check"; exit 1; }
	@echo "check-spares-cases: the good top passed both checks"
	@for case in $(SPARE_DISTANCE_BAD); do $(call spare_case,$$case,$(call spare_distance,$(SPARE_CASES)/$$case/placed.def)); done
	@for case in $(SPARE_FINAL_BAD); do $(call spare_case,$$case,$(call spare_final,$(call spare_files,$(SPARE_CASES)/$$case))); done
