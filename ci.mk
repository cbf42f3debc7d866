# ==============================================================================
# ci.mk
# Checks run on every landing
# ==============================================================================

CI_OUT ?= build/signoff

.PHONY: ci ci-model ci-function ci-four-state ci-unknown ci-lane-flow ci-equivalence ci-early ci-floorplan

ci: ci-model ci-function ci-four-state ci-unknown ci-lane-flow ci-equivalence ci-early ci-floorplan

# ------------------------------------------------------------------------------
# Reference model against published vectors
# ------------------------------------------------------------------------------

ci-model:
	$(PYTHON) model/test_model.py

# ------------------------------------------------------------------------------
# Lock, design, benches and mutants at both levels
# ------------------------------------------------------------------------------

ci-function:
	signoff run signoff/psptx_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_lane_function
	signoff run signoff/psptx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_function

# ------------------------------------------------------------------------------
# Every bench run again in four states, where an undriven net stays unknown
# ------------------------------------------------------------------------------

ci-four-state: bench-four-state

# ------------------------------------------------------------------------------
# No control output unknown after reset
# ------------------------------------------------------------------------------

ci-unknown: check-unknown

# ------------------------------------------------------------------------------
# Lane flow through placement and its equivalence with the RTL
# ------------------------------------------------------------------------------

ci-lane-flow: lane-place

ci-equivalence: equivalence-lane-placed

# ------------------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------------------

ci-early: lane-place synth-top
	signoff run signoff/psptx_lane.toml --early $(PD)/psptx_lane/placed.def
	signoff run signoff/psptx.toml --early $(PD)/psptx/synth/psptx.v

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

ci-floorplan: lane-place
	$(PYTHON) scripts/check_floorplan.py --build $(PD) --level psptx_lane
