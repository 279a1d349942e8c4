# Lane unit tests: make recip, make lane, make window, make probes, make boundary, make gaps (or make, for all)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/unit
RTL := $(ROOT)/rtl
MODELS := $(CURDIR)/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tb/models/fakeram_256x64.v
THREADS ?= 4
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 -j $(THREADS)

LANE_RTL := $(RTL)/fre_pkg.sv $(RTL)/fre_lane_pkg.sv $(RTL)/fre_clock_gate.sv \
  $(RTL)/fre_lane_stage.sv $(RTL)/fre_recip.sv $(RTL)/fre_lfsr.sv $(RTL)/fre_ager.sv \
  $(RTL)/fre_inflight.sv $(RTL)/fre_lane_issue.sv $(RTL)/fre_sram_256x64.sv \
  $(RTL)/fre_sram_channel.sv $(RTL)/fre_rate_update.sv $(RTL)/fre_drop_test.sv \
  $(RTL)/fre_lane.sv

.PHONY: all recip lane window probes boundary gaps lint

all: recip lane window probes boundary gaps

recip: $(BUILD)/recip/Vrecip_tb
	$< $(ARGS)

$(BUILD)/recip/Vrecip_tb: recip_tb.sv $(LANE_RTL)
	mkdir -p $(BUILD)/recip
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/recip --top-module recip_tb \
	  $(RTL)/fre_clock_gate.sv $(RTL)/fre_lane_stage.sv $(RTL)/fre_recip.sv $(MODELS) recip_tb.sv

SEEDS ?= 1 2 3 4

lane: $(BUILD)/lane/Vlane_tb
	for seed in $(SEEDS); do $< +seed=$$seed $(ARGS) || exit 1; done

window: $(BUILD)/lane/Vlane_tb
	$< +window $(ARGS)

probes: $(BUILD)/lane/Vlane_tb
	$< +probes $(ARGS)

boundary: $(BUILD)/lane/Vlane_tb
	$< +boundary +cycles=24000 $(ARGS)

gaps: $(BUILD)/lane/Vlane_tb
	$< +gaps $(ARGS)

$(BUILD)/lane/Vlane_tb: lane_tb.sv $(LANE_RTL) $(ROOT)/model/fre_model_pkg.sv
	mkdir -p $(BUILD)/lane
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/lane --top-module lane_tb \
	  $(LANE_RTL) $(ROOT)/model/fre_model_pkg.sv $(MODELS) lane_tb.sv

# The shared package holds parameters that only other units read
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module fre_lane $(LANE_RTL) $(MODELS)
