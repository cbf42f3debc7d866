# ==============================================================================
# checks.mk
# Command lines of the project's own target checks
# ==============================================================================

CHECK_DIR   ?= build/checks
CHECK_TOOL  := $(LAYPNR)
CHECK_SIM   := poppy sim
CORNERS     := ss tt ff
MODES       := func shift

.PHONY: own-checks check-unknown check-slvt check-clock-tree check-hold check-flat check-scan-shift report-leakage

own-checks: check-unknown check-slvt check-clock-tree check-hold check-flat check-scan-shift report-leakage

# ------------------------------------------------------------------------------
# Unknown control outputs after reset (RTL, four states)
# ------------------------------------------------------------------------------

check-unknown: $(SRAM_MODELS)
	$(CHECK_SIM) -f checks/xcheck_psptx.f $(KIT_CELLS) $(SRAM_MODELS) --top xcheck_psptx_tb --seed 1
	$(CHECK_SIM) -f checks/xcheck_lane.f $(KIT_CELLS) --top xcheck_lane_tb --seed 1

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt:
	$(PYTHON) checks/slvt_share.py psptx_lane $(PD)/psptx_lane/final.def
	$(PYTHON) checks/slvt_share.py psptx $(PD)/psptx/final.def

# ------------------------------------------------------------------------------
# Clock trees, hold buffers and flat timing on the final layouts
# ------------------------------------------------------------------------------

LANE_CHECK = CHECK_LEVEL=psptx_lane CHECK_DB=$(PD)/psptx_lane/final.def CHECK_SPEF=$(PD)/psptx_lane/final.spef
TOP_CHECK  = CHECK_LEVEL=psptx CHECK_DB=$(PD)/psptx/final.def CHECK_LEFS=$(PD)/psptx_lane/psptx_lane.lef \
             CHECK_SPEF=$(PD)/psptx/final.spef

check-clock-tree:
	@failed=0; for c in $(CORNERS); do for m in $(MODES); do \
	  env $(LANE_CHECK) CHECK_CORNER=$$c CHECK_SDC=constraints/psptx_lane_$$m.sdc $(CHECK_TOOL) checks/clock_tree.tcl || failed=1; \
	  env $(TOP_CHECK) CHECK_LIBS=$(PD)/psptx_lane/psptx_lane_$$c.lib CHECK_CORNER=$$c CHECK_SDC=constraints/psptx_$$m.sdc \
	      $(CHECK_TOOL) checks/clock_tree.tcl || failed=1; \
	done; done; exit $$failed

# Leakage of each level at each corner, for the integration notes; the top's
# sessions read the lane's views, which carry no power.
report-leakage:
	@failed=0; for c in $(CORNERS); do \
	  env $(LANE_CHECK) CHECK_CORNER=$$c CHECK_SDC=constraints/psptx_lane_func.sdc $(CHECK_TOOL) checks/leakage.tcl || failed=1; \
	  env $(TOP_CHECK) CHECK_LIBS=$(PD)/psptx_lane/psptx_lane_$$c.lib CHECK_CORNER=$$c CHECK_SDC=constraints/psptx_func.sdc \
	      $(CHECK_TOOL) checks/leakage.tcl || failed=1; \
	done; exit $$failed

# A buffer that only shift mode needs is looked up in the shift mode that
# the flow repairs against and named shift_mode.
LANE_OTHER_SDC := shift:constraints/psptx_lane_shift_flow.sdc
TOP_OTHER_SDC  := shift:constraints/psptx_shift.sdc

check-hold:
	env $(LANE_CHECK) CHECK_CORNER=ff CHECK_SDC=constraints/psptx_lane_func.sdc CHECK_OTHER_SDC=$(LANE_OTHER_SDC) \
	    $(CHECK_TOOL) checks/hold_buffers.tcl
	env $(TOP_CHECK) CHECK_LIBS=$(PD)/psptx_lane/psptx_lane_ff.lib CHECK_CORNER=ff CHECK_SDC=constraints/psptx_func.sdc \
	    CHECK_OTHER_SDC=$(TOP_OTHER_SDC) $(CHECK_TOOL) checks/hold_buffers.tcl

# Hold buffers counted as surplus in the functional mode at FF, traced
# through the flow's repair scenes (both modes at SS and FF, with the SDC
# files that the flow repairs against), one session each, on demand. Each
# session looks up the other mode at its corner.
HOLD_SCENES := $(CHECK_DIR)/hold_scenes
LANE_SCENE_SDC := func:constraints/psptx_lane_flow.sdc shift:constraints/psptx_lane_shift_flow.sdc
TOP_SCENE_SDC  := func:constraints/psptx_func.sdc shift:constraints/psptx_shift.sdc

.PHONY: hold-scenes
hold-scenes:
	@mkdir -p $(HOLD_SCENES)
	@for c in ff ss; do for pair in $(LANE_SCENE_SDC); do m=$${pair%%:*}; sdc=$${pair#*:}; \
	  other=$$(for p in $(LANE_SCENE_SDC); do [ $${p%%:*} = $$m ] || echo $$p; done); \
	  env $(LANE_CHECK) CHECK_CORNER=$$c CHECK_SDC=$$sdc CHECK_OTHER_SDC="$$other" \
	      CHECK_HOLD_LIST=$(HOLD_SCENES)/psptx_lane_$${m}_$$c.txt \
	      $(CHECK_TOOL) checks/hold_buffers.tcl > $(HOLD_SCENES)/psptx_lane_$${m}_$$c.log 2>&1 || exit 1; \
	done; for pair in $(TOP_SCENE_SDC); do m=$${pair%%:*}; sdc=$${pair#*:}; \
	  other=$$(for p in $(TOP_SCENE_SDC); do [ $${p%%:*} = $$m ] || echo $$p; done); \
	  env $(TOP_CHECK) CHECK_LIBS=$(PD)/psptx_lane/psptx_lane_$$c.lib CHECK_CORNER=$$c CHECK_SDC=$$sdc \
	      CHECK_OTHER_SDC="$$other" CHECK_HOLD_LIST=$(HOLD_SCENES)/psptx_$${m}_$$c.txt $(CHECK_TOOL) checks/hold_buffers.tcl \
	      > $(HOLD_SCENES)/psptx_$${m}_$$c.log 2>&1 || exit 1; \
	done; done
	$(PYTHON) scripts/hold_scenes.py psptx_lane $(foreach s,func_ff func_ss shift_ff shift_ss,$(HOLD_SCENES)/psptx_lane_$(s).txt)
	$(PYTHON) scripts/hold_scenes.py psptx $(foreach s,func_ff func_ss shift_ff shift_ss,$(HOLD_SCENES)/psptx_$(s).txt)

# Flat functional timing adds the lanes' own cclk to pclk bound; shift mode
# has sclk alone.
FLAT_SDC_func  := constraints/psptx_flat_func.sdc
FLAT_SDC_shift := constraints/psptx_shift.sdc

FLAT_CHECK = CHECK_TOP_NETLIST=$(PD)/psptx/final.v CHECK_LANE_NETLIST=$(PD)/psptx_lane/final.v \
             CHECK_TOP_SPEF=$(PD)/psptx/final.spef CHECK_LANE_SPEF=$(PD)/psptx_lane/final.spef

check-flat:
	@failed=0; for c in $(CORNERS); do for m in $(MODES); do \
	  env $(FLAT_CHECK) CHECK_CORNER=$$c CHECK_SDC=$$(if [ $$m = func ]; then echo $(FLAT_SDC_func); else echo $(FLAT_SDC_shift); fi) \
	      $(CHECK_TOOL) checks/flat_timing.tcl || failed=1; \
	done; done; exit $$failed

# ------------------------------------------------------------------------------
# Scan shift through every chain of the final netlists
# ------------------------------------------------------------------------------

check-scan-shift:
	$(PYTHON) checks/cell_models.py $(CHECK_DIR)/models
	$(CHECK_SIM) -f $(CHECK_DIR)/models/cells.f $(PD)/psptx_lane/final.v checks/scan_shift_tb.sv -DSCAN_LANE \
	    --top scan_shift_tb -G MAX_LENGTH=5000 $$($(PYTHON) checks/scan_lengths.py $(PD)/psptx_lane/scan_chains.txt) --seed 1
	$(CHECK_SIM) -f $(CHECK_DIR)/models/cells.f $(PD)/psptx_lane/final.v $(PD)/psptx/final.v $(SRAM_MODELS) \
	    checks/scan_shift_tb.sv --top scan_shift_tb -G CHAINS=18 -G MAX_LENGTH=5000 \
	    $$($(PYTHON) checks/scan_lengths.py $(PD)/psptx/scan_chains.txt $(PD)/psptx_lane/scan_chains.txt) --seed 1
