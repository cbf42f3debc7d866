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
# The technology-file generator of the GDS step needs only Python's standard
# library; the machine's PYTHON_EXE serves when the environment sets it.
PYTHON_EXE ?= python3

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(PD)/%/placed.png: $(PD)/%/7_detail_place.stamp
	env PICTURE_LEVEL=$* PICTURE_RESULTS=$(PD)/$* $(PICTURE) flow/picture.tcl > $(PD)/$*/picture.log 2>&1

# The routed level is drawn by the same script from a folder beside the
# level's own, which holds a link to the final DEF under the name that the
# script reads.
$(PD)/%/routed.png: $(PD)/%/final.gds
	mkdir -p $(PD)/routed_$* && ln -sf ../$*/final.def $(PD)/routed_$*/placed.def
	env PICTURE_LEVEL=$* PICTURE_RESULTS=$(PD)/routed_$* $(PICTURE) flow/picture.tcl > $(PD)/$*/routed_picture.log 2>&1
	mv $(PD)/routed_$*/placed.png $@

.PHONY: pictures routed-pictures check-floorplan early-lane early-top ci-layout
pictures: $(PD)/psptx_lane/placed.png $(PD)/psptx/placed.png
routed-pictures: $(PD)/psptx_lane/routed.png $(PD)/psptx/routed.png

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout streams the final DEF and merges the cells' GDS. Its technology
# file names the LEFs relative to the DEF's folder, so each level gets its
# own copy there; streamed from elsewhere, the GDS would lose its vias. The
# SRAMs have no GDS in the kit and stay empty cells.
ASAP7     := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS  := $(foreach tag,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SRAM_LEFS := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x34.lef

GDS_LEFS_psptx_lane := $(CELL_LEFS)
GDS_LEFS_psptx      := $(CELL_LEFS) $(SRAM_LEFS) $(PD)/psptx_lane/psptx_lane.lef
GDS_IN_psptx_lane   := $(CELL_GDS)
GDS_IN_psptx        := $(CELL_GDS) $(PD)/psptx_lane/final.gds

$(PD)/%/final.gds: $(PD)/%/11_finish.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(PD)/$*/klayout.lyt --reference-dir $(PD)/$* --lef-files $(GDS_LEFS_$*)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(PD)/$*/final.def -rd in_files="$(GDS_IN_$*)" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(PD)/$*/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PD)/$*/gds.log 2>&1 || { tail -20 $(PD)/$*/gds.log; rm -f $@; exit 1; }

.PHONY: lane-gds top-gds
lane-gds: $(PD)/psptx_lane/final.gds
top-gds:  $(PD)/psptx/final.gds

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Each level's layout, abstract, timing views of each corner, netlist,
# parasitics and constraints, under the level's name. The constraints are
# the mode files resolved on the routed level for each corner, since the
# files in constraints/ need a helper of the sign-off command to count the
# port budgets.
HANDOFF := build/handoff

HANDOFF_VIEWS = $(PD)/$(1)/final.gds $(PD)/$(1)/final.v $(PD)/$(1)/final.spef \
                $(PD)/$(1)/$(1).lef $(foreach c,ss tt ff,$(PD)/$(1)/$(1)_$(c).lib) \
                $(foreach m,func shift,$(foreach c,ss tt ff,$(PD)/$(1)/handoff/$(1)_$(m)_$(c).sdc))

$(PD)/%/final.v $(PD)/%/final.spef: $(PD)/%/11_finish.stamp ;

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(PD)/$(1)/final.gds $(PD)/$(1)/abstract.stamp $(PD)/$(1)/handoff_sdc.stamp
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	for file in $$(call HANDOFF_VIEWS,$(1)); do \
	    name=$$$$(basename $$$$file); \
	    case $$$$name in final.*) name=$(1).$$$${name#final.};; esac; \
	    cp $$$$file $(HANDOFF)/$(1)/$$$$name || exit 1; \
	done
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef
$(eval $(call handoff_rules,psptx_lane))
$(eval $(call handoff_rules,psptx))

.PHONY: handoff
handoff: handoff-psptx_lane handoff-psptx

# The integration notes' tables of pins, supply pins, blockages and scan
# chains, read from the hand-off views of the run named by DATASHEET_RUN.
DATASHEET_RUN ?= T14
.PHONY: datasheet
datasheet: handoff
	$(PYTHON) scripts/datasheet.py --handoff $(HANDOFF) --pd $(PD) --run $(DATASHEET_RUN) doc/integration_tables.inc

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

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------

# Each level is built to GDS and signed off whole, the lane first, then the
# project's own checks run. A failed step does not stop the later ones, and
# any failure fails the target.
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) lane-gds lane-abstract || failed=1; \
	signoff run signoff/psptx_lane.toml || failed=1; \
	$(MAKE) top-gds || failed=1; \
	signoff run signoff/psptx.toml || failed=1; \
	$(MAKE) own-checks || failed=1; \
	exit $$failed
