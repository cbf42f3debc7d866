# ==============================================================================
# Makefile
# Build of the Phuket-PSPTX block
# ==============================================================================

PD ?= build/pd

-include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include formal/model.mk
-include ci.mk

PYTHON ?= python3

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(PD)/%/placed.png: $(PD)/%/7_detail_place.stamp
	env PICTURE_LEVEL=$* PICTURE_RESULTS=$(PD)/$* $(PICTURE) flow/picture.tcl > $(PD)/$*/picture.log 2>&1

.PHONY: pictures check-floorplan early-lane early-top ci-layout
pictures: $(PD)/psptx_lane/placed.png $(PD)/psptx/placed.png

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --build $(PD)

early-lane: $(PD)/psptx_lane/7_detail_place.stamp
	signoff run signoff/psptx_lane.toml --early $(PD)/psptx_lane/placed.def

early-top: $(PD)/psptx/7_detail_place.stamp
	signoff run signoff/psptx.toml --early $(PD)/psptx/placed.def

# ------------------------------------------------------------------------------
# Layout part of CI
# ------------------------------------------------------------------------------

# Both levels through detailed placement, the placed netlists proved equal
# to the RTL, the floorplan check and the early sign-off of each level.
ci-layout: equivalence-lane-placed equivalence-top-placed
	$(MAKE) check-floorplan
	$(MAKE) early-lane
	$(MAKE) early-top
