KIT ?= asap7
# An ECO level builds from the release's routed database, with the RTL patched in a copy (flow/eco.mk).
ECO ?=
# A variant is a new implementation of the latest ECO's RTL, built by the whole flow with the settings of
# flow/KIT_VARIANT.tcl on top of the kit's.
VARIANT ?=
LATEST_ECO := $(lastword $(sort $(patsubst eco/%_rtl.patch,%,$(wildcard eco/eco*_rtl.patch))))
BUILD ?= build/$(KIT)$(if $(ECO),_$(ECO))$(if $(VARIANT),_$(VARIANT))
RTL_SOURCE := $(if $(ECO),build/$(ECO)/,$(if $(VARIANT),build/$(LATEST_ECO)/))
RTL ?= $(addprefix $(RTL_SOURCE),$(sort $(wildcard rtl/*.sv)))
EQ_TAPS ?= 11
THREADS ?= 4
SETUP_REPAIR ?= 1
FLOW_HOME ?= /opt/orfs/flow

export KIT ECO VARIANT BUILD RTL EQ_TAPS THREADS FLOW_HOME SETUP_REPAIR
# ABC hangs with an unset TERM and a long TMPDIR.
export TMPDIR = /tmp
export TERM ?= dumb

# CONSTRAINTS
# A variant with constraints of its own (constraints/KIT_VARIANT_MODE.sdc) times that mode by them.
FUNC_SDC := $(firstword $(wildcard constraints/$(KIT)_$(VARIANT)_func.sdc) constraints/$(KIT)_func.sdc)
SHIFT_SDC := $(firstword $(wildcard constraints/$(KIT)_$(VARIANT)_shift.sdc) constraints/$(KIT)_shift.sdc)
export FUNC_SDC SHIFT_SDC

# A variant's settings (flow/KIT_VARIANT.tcl and its power grid flow/KIT_VARIANT_pdn.tcl, if it has one) are read
# after the kit's by every stage, so they enter every stamp from the floorplan on.
VARIANT_FILES := $(if $(VARIANT),$(wildcard flow/$(KIT)_$(VARIANT).tcl flow/$(KIT)_$(VARIANT)_pdn.tcl))
KIT_FILES := flow/$(KIT).tcl flow/open.tcl $(FUNC_SDC) $(wildcard flow/$(KIT)_rc.tcl) $(VARIANT_FILES)
OPENROAD := timeout 7200 openroad -no_init -exit

.PHONY: synth floorplan pdn place check image picture variant-picture clean ci signoff feed-points unit-timing-loop-eco1
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# Each stage is redone when the content of its inputs changes: its stamp holds their hashes and settings,
# and is rewritten only when that list differs.
# The list goes to a file of the process's own, since the two kits' ECO levels may check the shared patched sources
# at the same time.
define stamp
	@mkdir -p $(BUILD)
	@{ sha256sum $(1); echo "$(2)"; } > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FORCE:

# SYNTHESIS
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) flow/1_synth.tcl flow/$(KIT).tcl flow/$(KIT)_cells.v,EQ_TAPS=$(EQ_TAPS) $(shell yosys -V))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	timeout 3600 yosys -q -l $(BUILD)/1_synth.log -c flow/1_synth.tcl

# A variant's RTL is the latest ECO's patched copy.
ifneq ($(VARIANT),)
ifeq ($(ECO),)
$(BUILD)/1_synth.stamp: $(RTL_SOURCE)patched

$(RTL_SOURCE)patched: FORCE
	$(MAKE) eco-sources ECO=$(LATEST_ECO) VARIANT=
endif
endif

# FLOORPLAN
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/2_floorplan.tcl flow/scan_replace.tcl flow/pins.tcl $(KIT_FILES),THREADS=$(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/2_floorplan.tcl

# POWER GRID
$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/3_pdn.tcl flow/$(KIT)_pdn.tcl $(KIT_FILES),THREADS=$(THREADS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/3_pdn.tcl

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/4_1_global.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/4_1_global.tcl flow/scan_stitch.tcl $(KIT_FILES) $(VARIANT_FILES),THREADS=$(THREADS))

$(BUILD)/4_1_global.odb: $(BUILD)/4_1_global.stamp
	$(OPENROAD) -log $(BUILD)/4_1_global.log flow/4_1_global.tcl

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/4_place.stamp: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,$< flow/4_place.tcl flow/fanout_tree.tcl $(KIT_FILES),THREADS=$(THREADS) SETUP_REPAIR=$(SETUP_REPAIR))

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(OPENROAD) -log $(BUILD)/4_place.log flow/4_place.tcl

# CLOCK TREE, ROUTING, FILL, GDS AND HAND-OFF VIEWS
include flow/backend.mk

# CHECKS AND PICTURE
check: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

image: $(BUILD)/4_place.png

$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# README picture: placed cells coloured by unit
picture: $(BUILD)/4_place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/4_place.odb PICTURE_CELLS=$(BUILD)/4_place_cells.txt $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(BUILD)/4_place_cells.txt runs/$(KIT)-place.png

# A variant's layout picture, from its final database
variant-picture: $(BUILD)/final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/final.odb PICTURE_CELLS=$(BUILD)/final_cells.txt $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(BUILD)/final_cells.txt runs/$(KIT)-$(VARIANT).png

clean:
	rm -rf $(BUILD)

# FEED POINTS
# Sign-off's power sources, generated from the power grid (plan, Power grid) and committed.
# A variant with a power grid of its own has a file of its own.
POWER_SOURCES := signoff/prml_$(KIT)$(if $(wildcard flow/$(KIT)_$(VARIANT)_pdn.tcl),_$(VARIANT)).power.toml
feed-points: $(BUILD)/3_pdn.odb
	KIT=$(KIT) DESIGN=$< OUT=$(POWER_SOURCES) $(OPENROAD) scripts/feed_points.tcl

# SIGN-OFF
# Both levels to GDS and views, the project's own checks on the final databases, and a whole signoff run.
signoff:
	scripts/signoff.sh

# LANDING TEST
ci:
	scripts/ci.sh

# TIMING LOOP OF RELEASE 1.1
# The units of ECO 1's patched RTL against the reference model of release 1.1, cycle by cycle
unit-timing-loop-eco1:
	tests/unit/run_timing_loop.sh 1.1
