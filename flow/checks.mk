# =============================================================================
# checks.mk : flat hop timing, clock tree and block geometry
# =============================================================================

BLOCK_CHECKS := $(BUILD)/block_checks

# -----------------------------------------------------------------------------
# Flat block inputs
# -----------------------------------------------------------------------------
# FLAT_STAGE=routed reads each level's routed netlist and extracted SPEF.
# FLAT_STAGE=placed or cts estimates both from the databases of that stage
# instead, for use until the routed levels exist. Placed clocks are ideal,
# since neither level has its tree yet.
FLAT_STAGE ?= routed
FLAT_DIR   := $(BLOCK_CHECKS)/$(FLAT_STAGE)

ifneq ($(filter placed cts,$(FLAT_STAGE)),)
ESTIMATE_DB       := $(if $(filter cts,$(FLAT_STAGE)),cts,place)
FLAT_TOP_NETLIST  ?= $(FLAT_DIR)/cardoon_qrd.v
FLAT_TILE_NETLIST ?= $(FLAT_DIR)/qrd_tile.v
FLAT_TOP_SPEF     ?= $(FLAT_DIR)/cardoon_qrd.spef
FLAT_TILE_SPEF    ?= $(FLAT_DIR)/qrd_tile.spef
FLAT_PARASITICS   ?= estimated
FLAT_CLOCKS       ?= $(if $(filter cts,$(FLAT_STAGE)),propagated,ideal)
BLOCK_TOP_DEF     ?= $(BUILD)/cardoon_qrd/$(ESTIMATE_DB).def
BLOCK_TILE_DEF    ?= $(BUILD)/qrd_tile/$(ESTIMATE_DB).def
else
FLAT_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TOP_SPEF     ?= $(TOP_BUILD)/final.spef
FLAT_TILE_SPEF    ?= $(TILE_BUILD)/final.spef
FLAT_PARASITICS   ?= extracted
FLAT_CLOCKS       ?= propagated
BLOCK_TOP_DEF     ?= $(TOP_BUILD)/final.def
BLOCK_TILE_DEF    ?= $(TILE_BUILD)/final.def
endif

FLAT_SDC     ?= func=constraints/cardoon_qrd_func.sdc shift=constraints/cardoon_qrd_shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_INPUTS   = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)

# Inputs that this file makes itself, ahead of a check
FLAT_MADE = $(if $(ESTIMATE_DB),$(FLAT_INPUTS))

export FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF
export FLAT_PARASITICS FLAT_CLOCKS FLAT_SDC

# Netlist and estimated parasitics of each level. The databases are named by
# their absolute paths, which no rule makes, so that a check compares their
# dates but never starts a level flow.
ifdef ESTIMATE_DB
ESTIMATE_TILE_DB := $(abspath $(BUILD)/qrd_tile/$(ESTIMATE_DB).odb)
ESTIMATE_TOP_DB  := $(abspath $(BUILD)/cardoon_qrd/$(ESTIMATE_DB).odb)

$(FLAT_DIR)/qrd_tile.v $(FLAT_DIR)/qrd_tile.spef &: $(wildcard $(ESTIMATE_TILE_DB))
	mkdir -p $(FLAT_DIR)
	FLAT_STEP=estimate FLAT_DB=$(ESTIMATE_TILE_DB) FLAT_OUT_NETLIST=$(FLAT_DIR)/qrd_tile.v \
	FLAT_OUT_SPEF=$(FLAT_DIR)/qrd_tile.spef \
	    $(call run_pnr,flow/common/flat_timing.tcl,$(FLAT_DIR)/qrd_tile.log)

$(FLAT_DIR)/cardoon_qrd.v $(FLAT_DIR)/cardoon_qrd.spef &: $(wildcard $(ESTIMATE_TOP_DB))
	mkdir -p $(FLAT_DIR)
	FLAT_STEP=estimate FLAT_DB=$(ESTIMATE_TOP_DB) FLAT_OUT_NETLIST=$(FLAT_DIR)/cardoon_qrd.v \
	FLAT_OUT_SPEF=$(FLAT_DIR)/cardoon_qrd.spef \
	    $(call run_pnr,flow/common/flat_timing.tcl,$(FLAT_DIR)/cardoon_qrd.log)
endif

# -----------------------------------------------------------------------------
# Block geometry
# -----------------------------------------------------------------------------
# The top's floorplan rules, with the tile pins, utilization and SLVT share of
# both levels and of the whole block
block-geometry:
	@$(call checks_require,$(BLOCK_TOP_DEF) $(BLOCK_TILE_DEF) $(TOP_LEFS))
	@mkdir -p $(FLAT_DIR)
	@python3 flow/top/check_top.py $(BLOCK_TOP_DEF) $(TOP_LEFS) --tile-def $(BLOCK_TILE_DEF) \
	  > $(FLAT_DIR)/block_geometry.txt; status=$$?; cat $(FLAT_DIR)/block_geometry.txt; exit $$status

.PHONY: block-geometry

# -----------------------------------------------------------------------------
# Kit deck around the SRAMs
# -----------------------------------------------------------------------------
# The kit's SRAM abstract breaks M4 spacing and width between its own pins and
# supply stripes. This runs the kit's deck around each SRAM with and without
# its pins drawn as metal, and fails on any marker that the pins bring other
# than those of the abstract alone.
sram-drc:
	@$(call checks_require,$(TOP_BUILD)/final.gds)
	@mkdir -p $(BLOCK_CHECKS)/sram_drc
	@$(PYTHON_EXE) flow/top/check_sram_drc.py --gds $(TOP_BUILD)/final.gds --top cardoon_qrd \
	  --macro fakeram_256x64 --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(BLOCK_CHECKS)/sram_drc \
	  > $(BLOCK_CHECKS)/sram_drc/summary.txt; status=$$?; cat $(BLOCK_CHECKS)/sram_drc/summary.txt; exit $$status

.PHONY: sram-drc

# -----------------------------------------------------------------------------
# Flat hop timing
# -----------------------------------------------------------------------------
# One session a corner. Both corners run before the verdict, and each prints
# its own summary.
# Estimated inputs are made here, the routed ones only by the level flows.
flat-timing: $(FLAT_MADE)
	@$(call checks_require,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR)/flat_timing
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/flat_timing/$$corner \
	    $(call checks_session,flow/common/flat_timing.tcl,$(FLAT_DIR)/flat_timing/$$corner.log) || status=1; \
	  cat $(FLAT_DIR)/flat_timing/$$corner.summary 2>/dev/null \
	    || { echo "FLAT TIMING FAIL: no summary at $$corner, see $(FLAT_DIR)/flat_timing/$$corner.log"; status=1; }; \
	done; exit $$status

.PHONY: flat-timing

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------
# The same flat block as the hop check, in its first mode only
clock-report: $(FLAT_MADE)
	@$(call checks_require,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR)/clock_report
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/clock_report/$$corner FLAT_SDC='$(firstword $(FLAT_SDC))' \
	    $(call checks_session,flow/common/clock_report.tcl,$(FLAT_DIR)/clock_report/$$corner.log) || status=1; \
	  cat $(FLAT_DIR)/clock_report/$$corner.summary 2>/dev/null \
	    || { echo "CLOCK TREE FAIL: no summary at $$corner, see $(FLAT_DIR)/clock_report/$$corner.log"; status=1; }; \
	done; exit $$status

.PHONY: clock-report

# -----------------------------------------------------------------------------
# Gate-level simulation size
# -----------------------------------------------------------------------------
# The top-level bench on the top netlist with eight copies of the tile
# netlist, timed with its peak memory. Cell models are written from the slow
# Liberty without delays, as the sign-off bench takes them. The run must still
# end on BENCH PASS.
GATE_DIR   := $(FLAT_DIR)/gate_sim
GATE_CELLS := $(GATE_DIR)/cells.v
GATE_RUN   ?= +test=registers
GATE_FILES  = $(GATE_CELLS) $(CHECKS_MODELS) $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) tb/cardoon_qrd_tb.sv
GATE_TIME  := /usr/bin/time -f '%e s, %M kB'

$(GATE_CELLS): $(SS_LIBS)
	mkdir -p $(GATE_DIR)
	yosys -q -l $(GATE_DIR)/cells.log -p '$(foreach lib,$(SS_LIBS),read_liberty -ignore_miss_func -overwrite $(lib);) write_verilog -noattr $@'

GATE_PREREQUISITES = $(GATE_CELLS) $(filter %.v,$(FLAT_MADE))

# The simulator compiles and runs in one step, from X
gate-sim-size: $(GATE_PREREQUISITES)
	@$(call checks_require,$(GATE_FILES))
	@mkdir -p $(GATE_DIR)/simulator
	@$(call checks_gate_sim,$(GATE_FILES),$(GATE_RUN) $(BENCH_PERIOD),$(GATE_DIR)/simulator/run.log,$(GATE_DIR)/simulator/run.time); \
	status=$$?; echo "compile and run $(GATE_RUN): $$(cat $(GATE_DIR)/simulator/run.time)"; \
	if [ $$status -eq 0 ] && $(call BENCH_VERDICT,$(GATE_DIR)/simulator/run.log); then echo "GATE SIM PASS"; \
	else echo "GATE SIM FAIL: exit $$status, see $(GATE_DIR)/simulator/run.log"; exit 1; fi

# Verilator, as the sign-off bench builds it, with build and run timed apart
gate-sim-size-verilator: $(GATE_PREREQUISITES)
	@$(call checks_require,$(GATE_FILES))
	@rm -rf $(GATE_DIR)/verilator && mkdir -p $(GATE_DIR)/verilator
	@$(GATE_TIME) -o $(GATE_DIR)/verilator/build.time verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	  --Mdir $(GATE_DIR)/verilator -o bench $(GATE_FILES) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  > $(GATE_DIR)/verilator/build.log 2>&1 || { tail -20 $(GATE_DIR)/verilator/build.log; exit 1; }
	@echo "build: $$(cat $(GATE_DIR)/verilator/build.time)"
	@$(GATE_TIME) -o $(GATE_DIR)/verilator/run.time $(GATE_DIR)/verilator/bench +verilator+seed+1 $(GATE_RUN) \
	  $(BENCH_PERIOD) > $(GATE_DIR)/verilator/run.log 2>&1; status=$$?; \
	echo "run $(GATE_RUN): $$(cat $(GATE_DIR)/verilator/run.time)"; \
	if [ $$status -eq 0 ] && $(call BENCH_VERDICT,$(GATE_DIR)/verilator/run.log); then echo "GATE SIM PASS"; \
	else echo "GATE SIM FAIL: exit $$status, see $(GATE_DIR)/verilator/run.log"; exit 1; fi

.PHONY: gate-sim-size gate-sim-size-verilator

# -----------------------------------------------------------------------------
# Bad-input cases
# -----------------------------------------------------------------------------
# Small generated blocks that each check must pass or fail as its case expects
checks-cases:
	python3 tests/checks/run_cases.py --build $(BUILD) --threads $(THREADS)

.PHONY: checks-cases
