ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_INPUTS := design.json $(shell find rtl model tb tests -type f ! -name '*.pyc' | LC_ALL=C sort)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))

.PHONY: eco-source eco-synth

# patched copy of the frozen sources
# the sign-off command reads every path of a design.json from the project root, so the copy sits at a fixed place
# that the patched design.json and the ECO's sign-off configuration both name
eco-source: $(ECO)/source.done

$(ECO)/source.key: $(ECO_INPUTS) $(ECO_PATCHES) eco/source.mk FORCE
	$(call key)

$(ECO)/source.done: $(ECO)/source.key
	rm -rf $@ $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r design.json rtl model tb tests $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	(for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done) > $(ECO)/patch.log 2>&1 || (cat $(ECO)/patch.log; exit 1)
	python3 $(ECO_SOURCE)/model/gen_cases.py > $(ECO)/cases.log 2>&1 || (tail -20 $(ECO)/cases.log; exit 1)
	@grep "^workload:" $(ECO)/cases.log
	touch $@

$(ECO_RTL): $(ECO)/source.done ;

# synthesis of the patched RTL with the frozen script
eco-synth: $(ECO)/synth.v

$(ECO)/synth.key: $(ECO_RTL) flow/synth.tcl flow/cells/sld_clock_gate.v $(KIT)/kit.done FORCE
	$(call key,POLY_DEGREE=$(POLY_DEGREE))

$(ECO)/synth.v: $(ECO)/synth.key
	OUT=$(ECO) RTL="$(ECO_RTL)" yosys -c flow/synth.tcl > $(ECO)/synth.log 2>&1 || (tail -20 $(ECO)/synth.log; exit 1)
	@grep "cells$$" $(ECO)/synth_stat.txt
