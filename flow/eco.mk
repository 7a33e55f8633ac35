# ECO LEVEL
# ECO n stands on ECO n-1: the patches of ECO 1 to ECO n in eco/ are applied in that order to a copy of the RTL
# and the testbench in build/ECOn, the patched RTL is synthesized by the release's script, and the changed cone
# is built into the routed database of the level before, build/KIT for ECO 1 and build/KIT_ECOn-1 after it.
# Fill, GDS and views then follow as for the release. 6_route.odb here is the patched and routed start database.
ECO_NUMBER := $(patsubst eco%,%,$(ECO))
ifeq ($(filter-out 1 2 3 4 5 6 7 8 9,$(ECO_NUMBER)),)
else
$(error ECO must be eco1 to eco9, not $(ECO))
endif
ECO_CHAIN := $(addprefix eco,$(shell seq 1 $(ECO_NUMBER)))
ECO_SOURCE := build/$(ECO)
ECO_START := build/$(KIT)$(if $(filter-out 1,$(ECO_NUMBER)),_eco$(shell expr $(ECO_NUMBER) - 1))
ECO_PATCHES := $(foreach eco,$(ECO_CHAIN),$(sort $(wildcard eco/$(eco)_*.patch)))
ECO_LIBERTY = $(shell echo 'source flow/$(KIT).tcl; puts $$synth_libs' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_DONT_USE = $(shell echo 'source flow/$(KIT).tcl; puts $$dont_use' | FLOW_HOME=$(FLOW_HOME) tclsh)

# ECO 1 was built from the whole patched cone, and keeps that. A later ECO first tries to keep the released
# logic of each changed endpoint and join one product term to it, which touches far fewer cells.
ECO_CONE_OPTIONS = $(if $(filter-out 1,$(ECO_NUMBER)),--rectify --dont-use "$(ECO_DONT_USE)" --work $(BUILD))

.PHONY: eco-sources eco-picture
eco-sources: $(ECO_SOURCE)/patched

# PATCHED SOURCES
$(ECO_SOURCE)/sources.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)),)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/sources.stamp
	test -n "$(wildcard eco/$(ECO)_rtl.patch)"
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(BUILD)/1_synth.stamp: $(ECO_SOURCE)/patched

# CHANGED CONE
$(BUILD)/eco_cone.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(ECO_START)/1_synth.v $(ECO_START)/final.def flow/eco_cones.py,$(ECO) $(ECO_CONE_OPTIONS))

$(BUILD)/eco_cone.tcl: $(BUILD)/eco_cone.stamp
	python3 flow/eco_cones.py $(ECO_START)/1_synth.v $(BUILD)/1_synth.v --def $(ECO_START)/final.def \
	  --liberty "$(ECO_LIBERTY)" --prefix $(ECO) --tcl $@ --report $(BUILD)/eco_cone.rpt $(ECO_CONE_OPTIONS)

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
