# ==============================================================================
# tools/sim.mk
# Bench runs in Verilator and Poppy
# ==============================================================================

SIM_DIR   ?= build/tb
SIM_JOBS  ?= 4
VERILATOR ?= verilator
POPPY     ?= poppy
PYTHON    ?= python3

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TOP_RTL  := $(call design_files,designs/psptx.json)
LANE_RTL := $(call design_files,designs/psptx_lane.json)

ifeq ($(strip $(TOP_RTL)),)
TOP_RTL  := $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
endif
ifeq ($(strip $(LANE_RTL)),)
LANE_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
endif

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_SEQ     := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELLS   := $(KIT_SEQ) \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# The kit's table model of DFFASRHQNx1 changes its output in the same step as
# the clock edge, so in Verilator a two-flop reset synchronizer built from it
# loses a stage and mid-run resets go unseen. The runs use a copy of the cell
# file with a plain model of that one cell.
SIM_CELLS   := $(SIM_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(filter-out $(KIT_SEQ),$(KIT_CELLS))

# The kit's SRAM models OR a write into the old word; the runs use copies that overwrite
SRAM_MODELS := $(SIM_DIR)/fakeram_256x128.v $(SIM_DIR)/fakeram7_256x34.v

TOP_TB    := tb/psptx_ref_pkg.sv tb/psptx_tb_packet_pkg.sv tb/psptx_tb_axil_master.sv tb/psptx_tb.sv
LANE_TB   := tb/psptx_ref_pkg.sv $(sort $(wildcard tb/psptx_lane_tb_*.sv)) tb/psptx_lane_tb.sv

TOP_FILES  := $(SIM_CELLS) $(SRAM_MODELS) $(filter-out $(KIT_CELLS),$(TOP_RTL)) $(TOP_TB)
LANE_FILES := $(SIM_CELLS) $(filter-out $(KIT_CELLS),$(LANE_RTL)) $(LANE_TB)

# Runs: the plusargs of each run, joined by commas, as the design files list them
design_runs = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) 2>/dev/null)

TOP_RUNS  ?= $(call design_runs,designs/psptx.json)
LANE_RUNS ?= $(call design_runs,designs/psptx_lane.json)

ifeq ($(strip $(TOP_RUNS)),)
TOP_RUNS  := +test=frames +test=regs +test=workload +test=backpressure +test=resets \
             +test=reset_min,+seed=1 +test=reset_min,+seed=2 +test=reset_phase \
             +test=keys +test=lanes +test=malformed +test=iv
endif
ifeq ($(strip $(LANE_RUNS)),)
LANE_RUNS := +test=frames +test=keys +test=malformed +test=link_stop +test=credits +test=resets \
             +test=reset_min +test=workload
endif

# ------------------------------------------------------------------------------
# Corrected SRAM models
# ------------------------------------------------------------------------------

$(SIM_DIR)/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(SIM_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v: $(KIT_SEQ)
	mkdir -p $(SIM_DIR)
	sed '/^module DFFASRHQNx1_ASAP7_75t_R /,/^endmodule/d' $< > $@
	printf '%s\n' \
	  'module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);' \
	  '  output reg QN;' \
	  '  input D, RESETN, SETN, CLK;' \
	  '  always @(posedge CLK or negedge RESETN or negedge SETN)' \
	  '    if (!RESETN) QN <= 1'"'"'b1;' \
	  '    else if (!SETN) QN <= 1'"'"'b0;' \
	  '    else QN <= !D;' \
	  'endmodule' >> $@
	test $$(grep -c '^module DFFASRHQNx1_ASAP7_75t_R ' $@) -eq 1

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   --x-assign unique --x-initial unique -j $(SIM_JOBS)

$(SIM_DIR)/top/Vpsptx_tb: $(TOP_FILES)
	mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top psptx_tb -Mdir $(SIM_DIR)/top -o Vpsptx_tb $(TOP_FILES) > $(SIM_DIR)/top.build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/top.build.log; exit 1)

$(SIM_DIR)/lane/Vpsptx_lane_tb: $(LANE_FILES)
	mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top psptx_lane_tb -Mdir $(SIM_DIR)/lane -o Vpsptx_lane_tb $(LANE_FILES) > $(SIM_DIR)/lane.build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/lane.build.log; exit 1)

# Register contents at time 0: 0 zeros, 1 ones, 2 random. The runs named in
# RANDOM_RUNS always start from random contents drawn from their seed. A run
# passes when its last line, ahead of the simulator's own report, is BENCH PASS.
SIM_INIT    ?= 0
RANDOM_RUNS ?= reset_min

define run_bench
	@failed=0; \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | sed -n 's/.*+test=\([^,]*\).*/\1/p'); \
	  seed=$$(echo $$run | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  log=$(SIM_DIR)/$(3).$$(echo $$run | tr -d '+' | tr ',=' '._').log; \
	  start=$$(date +%s.%N); \
	  init=$(SIM_INIT); case " $(RANDOM_RUNS) " in *" $$name "*) init=2;; esac; \
	  timeout 300 $(1) $$args +verilator+rand+reset+$$init +verilator+seed+$$seed > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-6s %-36s %6.1f s  %s\n' $$verdict "$$args" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

.PHONY: bench-top bench-lane bench-top-poppy bench-lane-poppy

bench-top: $(SIM_DIR)/top/Vpsptx_tb
	$(call run_bench,$(SIM_DIR)/top/Vpsptx_tb,$(TOP_RUNS),top)

bench-lane: $(SIM_DIR)/lane/Vpsptx_lane_tb
	$(call run_bench,$(SIM_DIR)/lane/Vpsptx_lane_tb,$(LANE_RUNS),lane)

# ------------------------------------------------------------------------------
# Poppy
# ------------------------------------------------------------------------------

$(SIM_DIR)/top.f: $(TOP_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(TOP_FILES) > $@

$(SIM_DIR)/lane.f: $(LANE_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(LANE_FILES) > $@

define run_poppy
	@failed=0; \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | sed -n 's/.*+test=\([^,]*\).*/\1/p'); \
	  seed=$$(echo $$run | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  log=$(SIM_DIR)/$(3).poppy.$$(echo $$run | tr -d '+' | tr ',=' '._').log; \
	  random=; case " $(RANDOM_RUNS) " in *" $$name "*) random="--two-state=random:$$seed --two-state-module $(4)";; esac; \
	  timeout 900 $(POPPY) sim -f $(SIM_DIR)/$(3).f --top $(1) --seed $$seed $$random $$args > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-6s %-36s %s\n' $$verdict "$$args" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

bench-top-poppy: $(SIM_DIR)/top.f
	$(call run_poppy,psptx_tb,$(TOP_RUNS),top,psptx)

bench-lane-poppy: $(SIM_DIR)/lane.f
	$(call run_poppy,psptx_lane_tb,$(LANE_RUNS),lane,psptx_lane)

# Every run of both benches in the four-state simulator, where a net without a
# driver or a register without a value stays unknown instead of reading 0 as
# in the two-state runs of the sign-off command. The reset_min runs keep their
# random two-state start of the design.
.PHONY: bench-four-state
bench-four-state: bench-top-poppy bench-lane-poppy
