# ECO LEVEL
# The patches in eco/ are applied to a copy of the RTL and the testbench in build/ECO, the patched RTL is
# synthesized by the release's script, and the changed cone is built into the release's routed database
# build/KIT/final.odb. Fill, GDS and views then follow as for the release. 6_route.odb here is the patched and
# routed start database.
ECO_SOURCE := build/$(ECO)
ECO_START := build/$(KIT)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_LIBERTY = $(shell echo 'source flow/$(KIT).tcl; puts $$synth_libs' | FLOW_HOME=$(FLOW_HOME) tclsh)

.PHONY: eco-sources eco-picture
eco-sources: $(ECO_SOURCE)/patched

# PATCHED SOURCES
$(ECO_SOURCE)/sources.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)),)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/sources.stamp
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(BUILD)/1_synth.stamp: $(ECO_SOURCE)/patched

# CHANGED CONE
$(BUILD)/eco_cone.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(ECO_START)/1_synth.v $(ECO_START)/final.def flow/eco_cones.py,$(ECO))

$(BUILD)/eco_cone.tcl: $(BUILD)/eco_cone.stamp
	python3 flow/eco_cones.py $(ECO_START)/1_synth.v $(BUILD)/1_synth.v --def $(ECO_START)/final.def \
	  --liberty "$(ECO_LIBERTY)" --prefix $(ECO) --tcl $@ --report $(BUILD)/eco_cone.rpt

# PATCH AND ROUTE
$(BUILD)/6_route.stamp: $(BUILD)/eco_cone.tcl FORCE
	$(call stamp,$< $(ECO_START)/final.odb flow/eco_patch.tcl flow/eco_fanout.tcl $(BACKEND_FILES),THREADS=$(ROUTE_THREADS))

$(BUILD)/6_route.odb: $(BUILD)/6_route.stamp
	ECO_START=$(ECO_START)/final.odb THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(BUILD)/eco_patch.log flow/eco_patch.tcl

# REPAIR ON EXTRACTED PARASITICS
# A repair is judged on the extraction of its own routed result, and taken back when that reads worse.
$(BUILD)/6_eco.stamp: $(BUILD)/6_route.odb FORCE
	$(call stamp,$< flow/eco_repair.tcl flow/eco_judge.tcl flow/eco_timing.tcl flow/eco_fanout.tcl flow/extract.tcl $(BACKEND_FILES),THREADS=$(THREADS))

$(BUILD)/6_eco.odb: $(BUILD)/6_eco.stamp
	rm -f $(BUILD)/6_eco_repaired.odb $@
	CHECKPOINT=$(BUILD)/6_route.odb SPEF_NAME=6_eco_before $(OPENROAD) -log $(BUILD)/6_eco_extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/6_eco.log flow/eco_repair.tcl
	if [ -f $(BUILD)/6_eco_repaired.odb ]; then \
	  CHECKPOINT=$(BUILD)/6_eco_repaired.odb SPEF_NAME=6_eco_after $(OPENROAD) -log $(BUILD)/6_eco_extract_after.log \
	    flow/extract.tcl && $(OPENROAD) -log $(BUILD)/6_eco_judge.log flow/eco_judge.tcl; fi
	test -s $@

# PICTURE
# The ECO's cells, white, over the placed cells of the level
eco-picture: $(BUILD)/final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/final.odb PICTURE_CELLS=$(BUILD)/final_cells.txt $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(BUILD)/final_cells.txt runs/$(KIT)-$(ECO).png $(ECO)
