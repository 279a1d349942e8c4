# ECO 1 (registered AHB response): the patched copy of the sources, its synthesis, and the
# metal-only change of release 1.1's routed top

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
