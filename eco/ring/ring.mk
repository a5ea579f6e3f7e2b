# releases 2.1 and 3.1: the ring reset change, in metal on spare cells of releases 2.0 and 3.0
RING := build/ring
RING_SOURCE := $(RING)/source
RING_PATCHES := eco/ring/design.patch eco/ring/rtl.patch eco/ring/bench.patch
RING_RTL = $(addprefix $(RING_SOURCE)/,$(RTL))
# the router repeats its result only at the same thread count
RING_THREADS := 4
RING_OPENROAD := openroad -exit -no_init -threads $(RING_THREADS)

.PHONY: ring-source ring-synth ring-layout ring-compact ring-views ring-compact-views ring-compact-spares ring-checks

# release 2.0's patched copy with the ring change on top
ring-source: $(RING)/source.done

$(RING)/source.key: $(ECO)/source.key $(ECO)/source.done $(RING_PATCHES) eco/ring/ring.mk FORCE
	$(call key)

$(RING)/source.done: $(RING)/source.key
	rm -rf $@ $(RING_SOURCE)
	mkdir -p $(RING_SOURCE)
	cp -r $(ECO_SOURCE)/. $(RING_SOURCE)/
	(for patch in $(RING_PATCHES); do \
	  patch -d $(RING_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done) > $(RING)/patch.log 2>&1 || (cat $(RING)/patch.log; exit 1)
	touch $@

$(RING_RTL): $(RING)/source.done ;

# synthesis of the changed RTL with the frozen script, for the equivalence check
ring-synth: $(RING)/synth.v

$(RING)/synth.key: $(RING_RTL) flow/synth.tcl flow/cells/sld_clock_gate.v $(KIT)/kit.done FORCE
	$(call key,POLY_DEGREE=$(POLY_DEGREE))

$(RING)/synth.v: $(RING)/synth.key
	OUT=$(RING) RTL="$(RING_RTL)" yosys -c flow/synth.tcl > $(RING)/synth.log 2>&1 || (tail -20 $(RING)/synth.log; exit 1)
	@grep "cells$$" $(RING)/synth_stat.txt

# the change on the final layout in $(1), written to $(2): the netlist edit, the changed nets routed with every other
# wire held and spliced back, the database, GDS and mask comparison, parasitics and timing; $(3), where given, is a
# held-route script derived from eco/held_route.tcl, run by eco/ring/held_sessions.sh, that writes the nets it routed
# to routed_nets.txt for the splice
define ring_layout
$(2)/metal.key: $(1)/final.gds eco/ring/metal.tcl flow/libs.tcl $(KIT)/kit.done FORCE
	$$(call key,THREADS=$(RING_THREADS))

$(2)/patched.def: $(2)/metal.key
	OUT=$(2) ECO_BASE=$(1) $(RING_OPENROAD) eco/ring/metal.tcl > $(2)/metal.log 2>&1 || (tail -30 $(2)/metal.log; exit 1)
	@grep "^metal:" $(2)/metal.log

$(2)/held_route.key: $(2)/patched.def $(or $(3),eco/held_route.tcl) \
  $(if $(3),eco/held_route.tcl compact/derive.tcl eco/ring/held_sessions.sh) $(KIT)/kit.done FORCE
	$$(call key)

$(2)/routed.def: $(2)/held_route.key
	$(if $(3),bash eco/ring/held_sessions.sh $(2) $(3) $(RING_OPENROAD),OUT=$(2) $(RING_OPENROAD) eco/held_route.tcl \
	  > $(2)/held_route.log 2>&1 || (tail -30 $(2)/held_route.log; exit 1))
	@grep "^held_route:" $(2)/held_route.log

$(2)/splice.key: $(2)/routed.def eco/splice.py FORCE
	$$(call key)

$(2)/spliced.def: $(2)/splice.key
	python3 eco/splice.py $(2)/patched.def $(2)/routed.def $(2)/$(if $(3),routed_nets.txt,changed_nets.txt) $$@

$(2)/database.key: $(2)/spliced.def eco/database.tcl $(KIT)/kit.done FORCE
	$$(call key)

$(2)/final.odb: $(2)/database.key
	OUT=$(2) $(RING_OPENROAD) eco/database.tcl > $(2)/database.log 2>&1 || (tail -30 $(2)/database.log; exit 1)
	@grep "ANT-000" $(2)/database.log

$(2)/gds.key: $(2)/final.odb flow/gds.py FORCE
	$$(call key)

$(2)/final.gds: $(2)/gds.key
	$$$${PYTHON_EXE:-python3} flow/gds.py $(2)/final.def $$@ > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)
	@tail -1 $(2)/gds.log

$(2)/masks.key: $(2)/final.gds $(1)/final.gds eco/masks.py FORCE
	$$(call key)

$(2)/masks.txt: $(2)/masks.key
	$$$${PYTHON_EXE:-python3} eco/masks.py $(1)/final.gds $(2)/final.gds > $$@.new || (cat $$@.new; exit 1)
	mv $$@.new $$@
	@tail -1 $$@

$(2)/extract.key: $(2)/final.odb flow/extract.tcl $(CORNERS) FORCE
	$$(call key)

$(2)/final_ss_100C_1v60.spef: $(2)/extract.key
	OUT=$(2) EXTRACT_ODB=$(2)/final.odb EXTRACT_PREFIX=$(2)/final $(RING_OPENROAD) flow/extract.tcl > $(2)/extract.log 2>&1 \
	  || (tail -30 $(2)/extract.log; exit 1)

$(2)/timing.key: $(2)/final_ss_100C_1v60.spef eco/ring/timing.tcl eco/ring/race.tcl flow/final_report.tcl $(SDC) FORCE
	$$(call key)

$(2)/timing.txt: $(2)/timing.key
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner OUT=$(2) $(RING_OPENROAD) flow/final_report.tcl \
	      > $(2)/final_$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
	    echo "$$$$mode $$$$corner: $$$$(head -3 $(2)/final_$$$${mode}_$$$$corner.txt | tr '\n' ' ')"; \
	  done; \
	done
	OUT=$(2) $(RING_OPENROAD) eco/ring/timing.tcl > $(2)/timing.log 2>&1 || (tail -30 $(2)/timing.log; exit 1)
	OUT=$(2) $(RING_OPENROAD) eco/ring/race.tcl > $(2)/race.log 2>&1 || (tail -30 $(2)/race.log; exit 1)
	@head -4 $$@
	@cat $(2)/race.txt

$(2)/views.key: $(2)/timing.txt flow/abstract.tcl flow/constraints.tcl flow/model.tcl $(SDC) FORCE
	$$(call key)

$(2)/views/views.done: $(2)/views.key
	$$(call release_views,$(2),$(RING_OPENROAD))
endef

# release 2.1 on release 2.0, release 3.1 on release 3.0, whose held route routes again a held net that the router
# cannot lay a changed net beside (eco/ring/held_route.tcl)
RING_LAYOUT := $(RING)/layout
RING_COMPACT := $(RING)/compact
$(eval $(call ring_layout,$(ECO_LAYOUT),$(RING_LAYOUT)))
$(eval $(call ring_layout,$(COMPACT),$(RING_COMPACT),eco/ring/held_route.tcl))

ring-layout: $(RING_LAYOUT)/masks.txt $(RING_LAYOUT)/timing.txt
ring-compact: $(RING_COMPACT)/masks.txt $(RING_COMPACT)/timing.txt

# hand-off views, and for release 2.1 the copy with the free spares marked, as release 2.0's
ring-views: $(RING_LAYOUT)/views/views.done $(RING_LAYOUT)/final_marked.odb
ring-compact-views: $(RING_COMPACT)/views/views.done

$(RING_LAYOUT)/final_marked.odb: $(RING_LAYOUT)/views/views.done eco/mark_spares.tcl
	OUT=$(RING_LAYOUT) MARK_COPY=$@ $(RING_OPENROAD) eco/mark_spares.tcl > $(RING_LAYOUT)/mark_spares.log 2>&1 \
	  || (tail -20 $(RING_LAYOUT)/mark_spares.log; exit 1)
	@grep "^mark_spares:" $(RING_LAYOUT)/mark_spares.log

# spare list and picture of release 3.1
ring-compact-spares: $(RING_COMPACT)/spares.txt

$(RING_COMPACT)/spares.key: $(RING_COMPACT)/final.gds flow/spares.tcl flow/spare_map.py flow/drawing.py $(LIBS) FORCE
	$(call key)

$(RING_COMPACT)/spares.txt: $(RING_COMPACT)/spares.key
	$(call spare_steps,$(RING_COMPACT),$(RING_OPENROAD))

# the project's own checks: scan shift on release 2.1's netlist, and on release 3.1 the checks of release 3.0 with its
# floorplan and chains
RING_COMPACT_CHECKS := CHECK_OUT=$(RING_COMPACT) CHECK_WORK=build/checks/ring_compact CHECK_UTILIZATION=60 \
  FLOORPLAN_DB=$(COMPACT)/floorplan.odb SCAN_CHAINS=$(COMPACT)/scan_chains.txt

ring-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f flow/checks.mk scan-shift SCAN_NETLIST=$(RING_LAYOUT)/final.v \
	  SCAN_CHAINS=$(BUILD)/scan_chains.txt CHECK_WORK=build/checks/ring || status=1; \
	$(MAKE) --no-print-directory -f flow/checks.mk model-compare CHECK_OUT=$(RING_LAYOUT) CHECK_WORK=build/checks/ring || status=1; \
	$(MAKE) --no-print-directory -f flow/checks.mk checks $(RING_COMPACT_CHECKS) CHECK_RTL="$(RING_RTL)" || status=1; \
	exit $$status
