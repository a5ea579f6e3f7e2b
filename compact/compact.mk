# release 3.0: release 2.0's function in the compact outline
# the stages whose numbers differ run scripts in compact/ that derive from release 1.2's; the others run 1.2's own
COMPACT := build/compact
COMPACT_THREADS := 8
COMPACT_DENSITY := 0.55
COMPACT_OPENROAD := openroad -exit -no_init -threads $(COMPACT_THREADS)
COMPACT_CHECKS := CHECK_OUT=$(COMPACT) CHECK_WORK=build/checks/compact CHECK_UTILIZATION=60

.PHONY: compact compact-synth compact-floorplan compact-global compact-place compact-report compact-clock compact-repair
.PHONY: compact-global-route compact-route compact-eco compact-slew compact-final compact-views compact-spares compact-check
.PHONY: compact-checks compact-signoff

compact: compact-final compact-views compact-spares

define compact_openroad
	OUT=$(COMPACT) $(COMPACT_OPENROAD) $(1) > $(COMPACT)/$(2).log 2>&1 || (tail -30 $(COMPACT)/$(2).log; exit 1)
endef

# release 2.0's synthesized netlist
compact-synth: $(COMPACT)/synth.v

$(COMPACT)/synth.key: $(ECO)/synth.v FORCE
	$(call key)

$(COMPACT)/synth.v: $(COMPACT)/synth.key
	cp $(ECO)/synth_stat.txt $(COMPACT)/synth_stat.txt
	cp $(ECO)/synth.v $@

# floorplan, macros and pins
compact-floorplan: $(COMPACT)/floorplan.odb

$(COMPACT)/floorplan.key: $(COMPACT)/synth.v compact/floorplan.tcl compact/derive.tcl flow/floorplan.tcl flow/tracks.tcl $(LIBS) $(SDC) $(KIT)/kit.done FORCE
	$(call key)

$(COMPACT)/floorplan.odb: $(COMPACT)/floorplan.key
	$(call compact_openroad,compact/floorplan.tcl,floorplan)
	@grep "^die" $(COMPACT)/floorplan.log

# taps, power grid and scan flops
$(COMPACT)/power.key: $(COMPACT)/floorplan.odb flow/power.tcl $(LIBS) FORCE
	$(call key)

$(COMPACT)/power.odb: $(COMPACT)/power.key
	$(call compact_openroad,flow/power.tcl,power)

$(COMPACT)/scan.key: $(COMPACT)/power.odb flow/scan.tcl $(LIBS) FORCE
	$(call key)

$(COMPACT)/scan.odb: $(COMPACT)/scan.key
	$(call compact_openroad,flow/scan.tcl,scan)

# global placement and stitching
compact-global: $(COMPACT)/stitch.odb

$(COMPACT)/global.key: $(COMPACT)/scan.odb flow/global.tcl $(LIBS) $(SDC) FORCE
	$(call key,PLACE_DENSITY=$(COMPACT_DENSITY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

$(COMPACT)/global.odb: $(COMPACT)/global.key
	PLACE_DENSITY=$(COMPACT_DENSITY) $(call compact_openroad,flow/global.tcl,global)

$(COMPACT)/stitch.key: $(COMPACT)/global.odb flow/stitch.tcl $(LIBS) $(SDC) FORCE
	$(call key)

$(COMPACT)/stitch.odb: $(COMPACT)/stitch.key
	$(call compact_openroad,flow/stitch.tcl,stitch)

# read data buffers, spare clusters, repair and legalization
compact-place: $(COMPACT)/place.odb

$(COMPACT)/place.key: $(COMPACT)/stitch.odb compact/place.tcl compact/derive.tcl flow/place.tcl $(LIBS) $(SDC) FORCE
	$(call key)

$(COMPACT)/place.odb: $(COMPACT)/place.key
	$(call compact_openroad,compact/place.tcl,place)

# reports, pictures and a global route at placement, before any tree is built
compact-report: $(COMPACT)/report.txt

$(COMPACT)/report.key: $(COMPACT)/place.odb flow/report.tcl flow/picture.py flow/drawing.py scripts/clock_estimate.py \
  compact/congestion.tcl compact/hot_gcells.tcl flow/heatmap.py $(LIBS) $(SDC) FORCE
	$(call key)

$(COMPACT)/report.txt: $(COMPACT)/report.key
	$(call compact_openroad,flow/report.tcl,report)
	python3 scripts/clock_estimate.py $(COMPACT)/clock_sinks.csv $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib >> $@
	$${PYTHON_EXE:-python3} flow/picture.py $(COMPACT)/instances.csv $(COMPACT)/placed.png
	$(call compact_openroad,compact/congestion.tcl,placed_congestion)
	python3 flow/heatmap.py $(COMPACT)/placed.guide $(COMPACT)/placed_congestion.png
	@grep "Total\|overflow" $(COMPACT)/placed_congestion.log | tail -3

# clock trunk, taps and the tree below them
compact-clock: $(COMPACT)/clock.odb

$(COMPACT)/clock.key: $(COMPACT)/place.odb compact/clock.tcl compact/derive.tcl flow/clock.tcl $(LIBS) $(SDC) FORCE
	$(call key)

$(COMPACT)/clock.odb: $(COMPACT)/clock.key
	$(call compact_openroad,compact/clock.tcl,clock)
	@grep "^trunk:\|insertion" $(COMPACT)/clock.log

# repair with the tree, global route and antennas
compact-repair: $(COMPACT)/repair.odb

$(COMPACT)/repair.key: $(COMPACT)/clock.odb flow/repair.tcl $(CORNERS) $(SDC) FORCE
	$(call key)

$(COMPACT)/repair.odb: $(COMPACT)/repair.key
	$(call compact_openroad,flow/repair.tcl,repair)

compact-global-route: $(COMPACT)/global_route.odb

$(COMPACT)/global_route.key: $(COMPACT)/repair.odb compact/global_route.tcl compact/derive.tcl flow/global_route.tcl flow/heatmap.py \
  $(CORNERS) $(SDC) FORCE
	$(call key)

$(COMPACT)/global_route.odb: $(COMPACT)/global_route.key
	$(call compact_openroad,compact/global_route.tcl,global_route)
	python3 flow/heatmap.py $(COMPACT)/route.guide $(COMPACT)/congestion.png

# detailed route, and the ECO on the extracted layout
compact-route: $(COMPACT)/route.odb

$(COMPACT)/route.key: $(COMPACT)/global_route.odb compact/route.tcl compact/clock_nets.tcl compact/trunk_guides.py compact/derive.tcl flow/route.tcl $(CORNERS) FORCE
	$(call key)

$(COMPACT)/route.odb: $(COMPACT)/route.key
	$(call compact_openroad,compact/route.tcl,route)

compact-eco: $(COMPACT)/eco.odb

$(COMPACT)/eco.key: $(COMPACT)/route.odb flow/extract.tcl compact/eco.tcl compact/clock_nets.tcl compact/trunk_guides.py compact/keep_guides.py compact/derive.tcl flow/eco.tcl \
  $(CORNERS) $(SDC) FORCE
	$(call key)

$(COMPACT)/eco.odb: $(COMPACT)/eco.key
	EXTRACT_ODB=$(COMPACT)/route.odb EXTRACT_PREFIX=$(COMPACT)/route $(call compact_openroad,flow/extract.tcl,extract_route)
	$(call compact_openroad,compact/eco.tcl,eco)

# the slowest signal nets routed again on the routed database, on met2 and met3, with every other net held as fixed
# metal in release 2.0's held route; with none over the thresholds the ECO's database goes on as it is
compact-slew: $(COMPACT)/slew/slew.odb

$(COMPACT)/slew.key: $(COMPACT)/eco.odb compact/slew_nets.tcl compact/held_route.tcl compact/slew_db.tcl compact/derive.tcl \
  eco/held_route.tcl eco/splice.py flow/extract.tcl $(CORNERS) $(LIBS) $(SDC) $(KIT)/kit.done FORCE
	$(call key)

$(COMPACT)/slew/slew.odb: $(COMPACT)/slew.key
	rm -rf $(@D)
	mkdir -p $(@D)
	EXTRACT_ODB=$(COMPACT)/eco.odb EXTRACT_PREFIX=$(COMPACT)/eco $(call compact_openroad,flow/extract.tcl,extract_eco)
	SLEW_DB=$(COMPACT)/eco.odb SLEW_SPEF=$(COMPACT)/eco_ss_100C_1v60.spef OUT=$(@D) $(COMPACT_OPENROAD) compact/slew_nets.tcl \
	  > $(@D)/slew_nets.log 2>&1 || (tail -30 $(@D)/slew_nets.log; exit 1)
	@grep "^slew_nets:" $(@D)/slew_nets.log
	if [ -s $(@D)/changed_nets.txt ]; then \
	  OUT=$(@D) $(COMPACT_OPENROAD) compact/held_route.tcl > $(@D)/held_route.log 2>&1 || (tail -30 $(@D)/held_route.log; exit 1); \
	  grep "^held_route:" $(@D)/held_route.log; \
	  python3 eco/splice.py $(@D)/patched.def $(@D)/routed.def $(@D)/changed_nets.txt $(@D)/spliced.def || exit 1; \
	  OUT=$(@D) $(COMPACT_OPENROAD) compact/slew_db.tcl > $(@D)/slew_db.log 2>&1 || (tail -30 $(@D)/slew_db.log; exit 1); \
	  grep "^slew_db:" $(@D)/slew_db.log; \
	else \
	  cp $(COMPACT)/eco.odb $@; \
	fi

# final database, netlist, GDS, parasitics, timing at each corner and the pictures
compact-final: $(COMPACT)/final.gds

$(COMPACT)/final.key: $(COMPACT)/slew/slew.odb compact/final.tcl compact/derive.tcl flow/final.tcl flow/gds.py flow/layout.py \
  flow/drawing.py flow/extract.tcl flow/final_report.tcl scripts/clock_map.tcl scripts/clock_map.py $(LIBS) $(SDC) FORCE
	$(call key)

$(COMPACT)/final.gds: $(COMPACT)/final.key
	$(call final_steps,$(COMPACT),$(COMPACT_OPENROAD),compact/final.tcl)

# spare list and picture
compact-spares: $(COMPACT)/spares.txt

$(COMPACT)/spares.key: $(COMPACT)/final.gds flow/spares.tcl flow/spare_map.py flow/drawing.py $(LIBS) FORCE
	$(call key)

$(COMPACT)/spares.txt: $(COMPACT)/spares.key
	$(call spare_steps,$(COMPACT),$(COMPACT_OPENROAD))

# hand-off views
compact-views: $(COMPACT)/views/views.done

$(COMPACT)/views.key: $(COMPACT)/final.gds flow/abstract.tcl flow/constraints.tcl flow/model.tcl $(SDC) FORCE
	$(call key)

$(COMPACT)/views/views.done: $(COMPACT)/views.key
	$(call release_views,$(COMPACT),$(COMPACT_OPENROAD))

# placement checks once the chains are stitched, and the early sign-off of the placed database
compact-check: $(COMPACT)/stitch.odb
	OUT=$(COMPACT) CHECK_STAGE=stitch $(COMPACT_OPENROAD) flow/check.tcl > $(COMPACT)/check.log 2>&1 \
	  || (grep "FAIL\|check:\|rror" $(COMPACT)/check.log; exit 1)
	@grep "check:" $(COMPACT)/check.log
	OUT=$(COMPACT) CHECK_STAGE=stitch CHECK_UTILIZATION=60 $(COMPACT_OPENROAD) scripts/check_targets.tcl > $(COMPACT)/targets.log 2>&1 \
	  || (grep "FAIL\|targets:\|rror" $(COMPACT)/targets.log; exit 1)
	@grep "targets:" $(COMPACT)/targets.log
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT)/stitch.odb --out build/signoff/$(TOP)_compact.early

# the project's own checks on the compact layout
compact-checks:
	$(MAKE) --no-print-directory -f flow/checks.mk checks $(COMPACT_CHECKS) CHECK_RTL="$(ECO_RTL)"

# sign-off of release 3.0 alone
compact-signoff: compact
	@status=0; \
	$(MAKE) compact-checks || status=1; \
	signoff run signoff/$(TOP)_compact.toml -j 12 --out build/signoff/$(TOP)_compact || status=1; \
	exit $$status
