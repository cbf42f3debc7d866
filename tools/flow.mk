# ==============================================================================
# flow.mk
# Synthesis, layout and equivalence commands by level
# ==============================================================================

PD      ?= build/pd
THREADS ?= 8

GATESYN := gatesyn
LAYPNR  := env FLOW_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck

LANE := psptx_lane
TOP  := psptx

SDC_$(LANE) := constraints/psptx_lane_func.sdc
SDC_$(TOP)  := constraints/psptx_func.sdc
SDC_FILES_$(LANE) := $(wildcard constraints/psptx_lane_*.sdc)
SDC_FILES_$(TOP)  := $(filter-out $(SDC_FILES_$(LANE)),$(wildcard constraints/*.sdc))

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE   := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

RTL_$(LANE) = $(RTL_COMMON) $(RTL_LANE)
RTL_$(TOP)  = $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
BLACKBOX_$(LANE) :=
BLACKBOX_$(TOP)  := $(LANE)
SYNTH_SETTINGS   := flow/settings_synth.tcl

FLOW_COMMON := flow/common.tcl flow/scenes.tcl tools/layout_hooks.tcl

STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
          8_clock_tree 9_global_route 10_detail_route 11_finish
SCRIPT_1_floorplan     := flow/floorplan.tcl
SCRIPT_2_pins          := flow/pins.tcl
SCRIPT_3_power         := flow/power.tcl
SCRIPT_4_scan_swap     := flow/scan_swap.tcl
SCRIPT_5_global_place  := flow/global_place.tcl
SCRIPT_6_scan_stitch   := flow/scan_stitch.tcl
SCRIPT_7_detail_place  := flow/detail_place.tcl
SCRIPT_8_clock_tree    := flow/cts.tcl
SCRIPT_9_global_route  := flow/route.tcl
SCRIPT_10_detail_route := flow/route.tcl
SCRIPT_11_finish       := flow/finish.tcl

# ------------------------------------------------------------------------------
# Content-keyed stages
# ------------------------------------------------------------------------------

# A stage runs only when the hash of its inputs' contents differs from the
# one in its stamp, or its result is missing. A stage's stamp is an input of
# the next, so a change reruns the flow from the stage that it touches.
content_hash = cat $(1) | sha256sum | cut -c1-32

# A stage also fails when its log holds a line that matches FAULTS. The log
# is searched only once the command has ended, because a search inside the
# command would read the file that it writes.
# $(call run_stage,STAMP,INPUTS,RESULT,COMMAND,LOG[,FAULTS])
define run_stage
	@mkdir -p $(dir $(1))
	@hash=$$($(call content_hash,$(2))); \
	if [ -f $(1) ] && [ -f $(3) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	    echo "$(notdir $(1:.stamp=)): inputs unchanged"; \
	else \
	    echo "$(notdir $(1:.stamp=)): running, log in $(5)"; \
	    rm -f $(1); \
	    if $(4) > $(5) 2>&1 $(if $(6),&& ! grep -E '$(6)' $(5)); then echo $$hash > $(1); \
	    else echo "$(notdir $(1:.stamp=)): failed, see $(5)"; tail -20 $(5); exit 1; fi; \
	fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# gatesyn writes SDC-002 for a constraint that it cannot run; any such
# warning fails the step.
define synth_rules
$(PD)/$(1)/synth.stamp: FORCE
	@mkdir -p $(PD)/$(1)/synth
	@printf '%s\n' $$(RTL_$(1)) > $(PD)/$(1)/synth/files.txt
	$$(call run_stage,$$@,tools/synth.tcl $$(SYNTH_SETTINGS) $$(SDC_FILES_$(1)) $$(RTL_$(1)) $(PD)/$(1)/synth/files.txt,$(PD)/$(1)/synth/$(1).v,\
	    $(GATESYN) tools/synth.tcl $(1) $$(SDC_$(1)) $(PD)/$(1)/synth $(PD)/$(1)/synth/files.txt,$(PD)/$(1)/synth/log.txt,SDC-002)
endef
$(eval $(call synth_rules,$(LANE)))
$(eval $(call synth_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline reads both synthesized areas, so both syntheses come first:
# with the top's not yet run, the outline took the top's area from an
# estimate, and a later make run, with the top synthesized, gave a new
# outline file and laid the top out again.
$(PD)/outline.stamp: $(PD)/$(LANE)/synth.stamp $(PD)/$(TOP)/synth.stamp FORCE
	$(call run_stage,$@,flow/outline.tcl $(PD)/$(LANE)/synth/area.txt $(PD)/$(TOP)/synth/area.txt,\
	    $(PD)/outline.tcl,tclsh flow/outline.tcl $(PD)/$(LANE)/synth $(PD)/$(TOP)/synth $(PD)/outline.tcl,$(PD)/outline.log)
	@grep -E "^set (lane_width|lane_height|lane_margin) " $(PD)/outline.tcl > $(PD)/outline_lane.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The lane's stages read only its own part of the outline, so a new top
# area leaves the lane alone.
OUTLINE_$(LANE) := $(PD)/outline_lane.txt
OUTLINE_$(TOP)  := $(PD)/outline.tcl
ABSTRACT_$(LANE) :=
ABSTRACT_$(TOP)  := $(PD)/$(LANE)/abstract.stamp

# Scripts that one stage sources besides its own, at both levels or at one.
STAGE_INPUTS_8_clock_tree := flow/scan_order.tcl
STAGE_INPUTS_$(TOP)_8_clock_tree := flow/spines.tcl

# A constraint that names nothing is only a warning of the timer (STA-0349
# instance, STA-0351 clock, STA-0354 library cell, STA-0361 net, STA-0363
# pin, STA-0366 port not found), so any such line fails the stage.
define stage_rules
$(PD)/$(1)/$(2).stamp: $(3) $(PD)/outline.stamp $$(ABSTRACT_$(1)) FORCE
	$$(call run_stage,$$@,$(FLOW_COMMON) flow/settings_$(1).tcl $$(SCRIPT_$(2)) $$(STAGE_INPUTS_$(2)) $$(STAGE_INPUTS_$(1)_$(2)) $$(SDC_FILES_$(1)) $$(OUTLINE_$(1)) $(3) $$(wildcard $$(ABSTRACT_$(1))),\
	    $(PD)/$(1)/$(2).odb,env FLOW_LEVEL=$(1) FLOW_RESULTS=$(PD)/$(1) FLOW_STAGE=$(2) $(LAYPNR) $$(SCRIPT_$(2)),\
	    $(PD)/$(1)/$(2).log,STA-03(49|51|54|61|63|66))
endef

define level_rules
$(eval $(call stage_rules,$(1),1_floorplan,$(PD)/$(1)/synth.stamp))
$(eval $(call stage_rules,$(1),2_pins,$(PD)/$(1)/1_floorplan.stamp))
$(eval $(call stage_rules,$(1),3_power,$(PD)/$(1)/2_pins.stamp))
$(eval $(call stage_rules,$(1),4_scan_swap,$(PD)/$(1)/3_power.stamp))
$(eval $(call stage_rules,$(1),5_global_place,$(PD)/$(1)/4_scan_swap.stamp))
$(eval $(call stage_rules,$(1),6_scan_stitch,$(PD)/$(1)/5_global_place.stamp))
$(eval $(call stage_rules,$(1),7_detail_place,$(PD)/$(1)/6_scan_stitch.stamp))
$(eval $(call stage_rules,$(1),8_clock_tree,$(PD)/$(1)/7_detail_place.stamp))
$(eval $(call stage_rules,$(1),9_global_route,$(PD)/$(1)/8_clock_tree.stamp))
$(eval $(call stage_rules,$(1),10_detail_route,$(PD)/$(1)/9_global_route.stamp))
$(eval $(call stage_rules,$(1),11_finish,$(PD)/$(1)/10_detail_route.stamp))
endef
$(eval $(call level_rules,$(LANE)))
$(eval $(call level_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

# Run on demand, after the finish stage: repairs what misses the settings'
# margins on the extracted final database and writes its results under
# eco/ beside the level's own, which it leaves as they are. ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN (ps) set other targets for a trial; they are written
# to eco_targets.txt, so that a change of target runs the stage again.
define eco_rules
$(PD)/$(1)/12_eco.stamp: $(PD)/$(1)/11_finish.stamp FORCE
	$$(file >$(PD)/$(1)/eco_targets.txt,setup $$(ECO_SETUP_MARGIN) hold $$(ECO_HOLD_MARGIN))
	$$(call run_stage,$$@,$(FLOW_COMMON) tools/eco_hooks.tcl flow/settings_$(1).tcl flow/eco.tcl $$(SDC_FILES_$(1)) $$(OUTLINE_$(1)) $(PD)/$(1)/11_finish.stamp $(PD)/$(1)/eco_targets.txt $$(wildcard $$(ABSTRACT_$(1))),\
	    $(PD)/$(1)/eco/final.def,env FLOW_LEVEL=$(1) FLOW_RESULTS=$(PD)/$(1) FLOW_STAGE=12_eco ECO_HOOKS=tools/eco_hooks.tcl \
	        ECO_SETUP_MARGIN='$$(ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$$(ECO_HOLD_MARGIN)' $(LAYPNR) flow/eco.tcl,\
	    $(PD)/$(1)/12_eco.log,STA-03(49|51|54|61|63|66))
endef
$(eval $(call eco_rules,$(LANE)))
$(eval $(call eco_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Lane abstract and timing views
# ------------------------------------------------------------------------------

# One session for each corner: with several loaded, the fast view would get
# the slow corner's clock to output.
$(PD)/$(LANE)/abstract.stamp: $(PD)/$(LANE)/11_finish.stamp FORCE
	$(call run_stage,$@,$(FLOW_COMMON) flow/settings_$(LANE).tcl flow/abstract.tcl $(SDC_FILES_$(LANE)) $(PD)/$(LANE)/11_finish.stamp,\
	    $(PD)/$(LANE)/psptx_lane_ff.lib,\
	    sh -c 'for corner in ss tt ff; do env FLOW_LEVEL=$(LANE) FLOW_RESULTS=$(PD)/$(LANE) FLOW_CORNER=$$corner $(LAYPNR) flow/abstract.tcl || exit 1; done',\
	    $(PD)/$(LANE)/abstract.log)

# The top's views are for hand-off only.
$(PD)/$(TOP)/abstract.stamp: $(PD)/$(TOP)/11_finish.stamp FORCE
	$(call run_stage,$@,$(FLOW_COMMON) flow/settings_$(TOP).tcl flow/abstract.tcl $(SDC_FILES_$(TOP)) $(PD)/$(TOP)/11_finish.stamp,\
	    $(PD)/$(TOP)/psptx_ff.lib,\
	    sh -c 'for corner in ss tt ff; do env FLOW_LEVEL=$(TOP) FLOW_RESULTS=$(PD)/$(TOP) FLOW_CORNER=$$corner $(LAYPNR) flow/abstract.tcl || exit 1; done',\
	    $(PD)/$(TOP)/abstract.log)

# Constraints of each mode and corner, resolved on the routed level, for
# hand-off: the mode files count port budgets from the mean clock arrival by
# a helper that the receiver does not have. The top's sessions read the
# lane's views of their corner.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
define handoff_sdc_rules
$(PD)/$(1)/handoff_sdc.stamp: $(PD)/$(1)/11_finish.stamp $$(ABSTRACT_$(1)) FORCE
	$$(call run_stage,$$@,$(FLOW_COMMON) flow/settings_$(1).tcl flow/handoff_sdc.tcl $$(SDC_FILES_$(1)) $(PD)/$(1)/11_finish.stamp $$(wildcard $$(ABSTRACT_$(1))),\
	    $(PD)/$(1)/handoff/$(1)_shift_ff.sdc,\
	    sh -c 'for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	        env FLOW_LEVEL=$(1) FLOW_RESULTS=$(PD)/$(1) FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner $(LAYPNR) flow/handoff_sdc.tcl || exit 1; done; done',\
	    $(PD)/$(1)/handoff_sdc.log,STA-03(49|51|54|61|63|66))
endef
$(eval $(call handoff_sdc_rules,$(LANE)))
$(eval $(call handoff_sdc_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlists
# ------------------------------------------------------------------------------

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
           $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x34.lib
comma := ,
EQ_CLOCKS_$(LANE) := 'cclk', 'pclk'
EQ_CLOCKS_$(TOP)  := 'cclk', 'pclk', 'sclk'

# Several clocks: the guard against pulses on clocks and crossings is off,
# so glitches and crossings are left to the crossing check. The placed
# netlist holds scan: scan_en is held at 0 and the scan outputs are left out
# of both sides.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(EQ_CLOCKS_$(1))]
control_rule: off
hints: ['in/stages']
$(if $(filter placed,$(2)),constants: {scan_en: 0})
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
endef

EQ_NET_synth   = synth/$(1).v
EQ_NET_placed  = placed_functional.v
EQ_REF_synth   :=
EQ_REF_placed  := --remove-port scan_out
EQ_FROM_synth   = $(PD)/$(1)/synth.stamp
EQ_FROM_placed  = $(PD)/$(1)/placed_netlist.stamp

# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one folder below.
define equivalence_rules
$(PD)/$(1)/equivalence_$(2).stamp: $$(call EQ_FROM_$(2),$(1)) FORCE
	$$(shell mkdir -p $(PD)/$(1)/equivalence_$(2)/in)
	$$(file >$(PD)/$(1)/equivalence_$(2)/job.yaml,$$(call equivalence_job,$(1),$(2)))
	$$(call run_stage,$$@,$$(call EQ_FROM_$(2),$(1)) $(PD)/$(1)/synth.stamp $(PD)/$(1)/equivalence_$(2)/job.yaml,$(PD)/$(1)/equivalence_$(2)/report.json,\
	    sh -c 'cd $$$$(realpath $(PD)/$(1)/equivalence_$(2)) && \
	    $(GATESYN) ref --top $(1) --ignore-assertions $$(if $$(BLACKBOX_$(1)),--blackbox $$(BLACKBOX_$(1))) $$(EQ_REF_$(2)) \
	        $$(foreach lib,$$(EQ_LIBS),--lib $$(lib)) --findings in/ref.findings -o in/ref.v $$(abspath $$(RTL_$(1))) && \
	    cp $$(abspath $(PD)/$(1)/$$(call EQ_NET_$(2),$(1))) in/net.v && \
	    rm -rf in/stages && cp -r $$(abspath $(PD)/$(1)/synth/stages) in/stages && \
	    $(EQCHECK) --config job.yaml',$(PD)/$(1)/equivalence_$(2)/log.txt)
endef

define placed_netlist_rules
$(PD)/$(1)/placed_netlist.stamp: $(PD)/$(1)/7_detail_place.stamp FORCE
	$$(call run_stage,$$@,$(FLOW_COMMON) flow/netlist.tcl $(PD)/$(1)/7_detail_place.stamp,$(PD)/$(1)/placed_functional.v,\
	    env FLOW_LEVEL=$(1) FLOW_RESULTS=$(PD)/$(1) $(LAYPNR) flow/netlist.tcl,$(PD)/$(1)/netlist.log)
endef

$(foreach level,$(LANE) $(TOP),$(eval $(call placed_netlist_rules,$(level))))
$(foreach level,$(LANE) $(TOP),$(foreach kind,synth placed,$(eval $(call equivalence_rules,$(level),$(kind)))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth-lane synth-top outline lane-place top-place lane-abstract top-abstract \
        lane-cts lane-route lane-finish top-cts top-route top-finish lane-eco top-eco \
        equivalence-lane equivalence-top equivalence-lane-placed equivalence-top-placed
synth-lane:       $(PD)/$(LANE)/synth.stamp
synth-top:        $(PD)/$(TOP)/synth.stamp
outline:          $(PD)/outline.stamp
lane-place:       $(PD)/$(LANE)/7_detail_place.stamp
lane-cts:         $(PD)/$(LANE)/8_clock_tree.stamp
lane-route:       $(PD)/$(LANE)/10_detail_route.stamp
lane-finish:      $(PD)/$(LANE)/11_finish.stamp
top-cts:          $(PD)/$(TOP)/8_clock_tree.stamp
top-route:        $(PD)/$(TOP)/10_detail_route.stamp
top-finish:       $(PD)/$(TOP)/11_finish.stamp
lane-abstract:    $(PD)/$(LANE)/abstract.stamp
top-abstract:     $(PD)/$(TOP)/abstract.stamp
top-place:        $(PD)/$(TOP)/7_detail_place.stamp
lane-eco:         $(PD)/$(LANE)/12_eco.stamp
top-eco:          $(PD)/$(TOP)/12_eco.stamp
equivalence-lane:        $(PD)/$(LANE)/equivalence_synth.stamp
equivalence-top:         $(PD)/$(TOP)/equivalence_synth.stamp
equivalence-lane-placed: $(PD)/$(LANE)/equivalence_placed.stamp
equivalence-top-placed:  $(PD)/$(TOP)/equivalence_placed.stamp
