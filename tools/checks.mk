# =============================================================================
# checks.mk : simulations and sessions of the project checks
# =============================================================================

SIM_EXE   ?= poppy
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

CHECKS_BUILD       := $(BUILD)/checks
CHECKS_THREADS     ?= 2
CHECKS_SIM          = $(SIM_EXE) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --seed 1

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
CHECKS_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_MODELS      := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
CHECKS_CELLS       := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_TILE_SYNTH  := $(BUILD)/qrd_tile/synth.v
CHECKS_TOP_SYNTH   := $(BUILD)/cardoon_qrd/synth.v
CHECKS_TILE_PLACED := $(BUILD)/qrd_tile/place.v
CHECKS_TILE_FINAL  := $(BUILD)/qrd_tile/final.v
CHECKS_TOP_FINAL   := $(BUILD)/cardoon_qrd/final.v

CHECKS_RESET_CASES := rst_n hresetn both
CHECKS_RESET_LIST  := tests/reset/reset_registers.txt

# $(call checks_require,FILES): fails the recipe when an input is missing
define checks_require
for file in $(1); do \
  if [ ! -s $$file ]; then echo "missing input $$file"; exit 1; fi; \
done
endef

# Kit models for the LVT and SLVT cells, next to the RVT ones
define checks_write_cells
mkdir -p $(CHECKS_BUILD)/cells && \
python3 tests/reset/cell_models.py --skip ICGx1_ASAP7_75t_L -o $(CHECKS_CELLS) > /dev/null
endef

# -----------------------------------------------------------------------------
# Reset from an unknown state
# -----------------------------------------------------------------------------
# $(call checks_reset_cases,DIR,FILES,OPTIONS): one run per case. A case passes
# when the simulator exits with 0, no assertion fails and the bench ends on
# RESET X PASS.
define checks_reset_cases
status=0; \
for reset in $(CHECKS_RESET_CASES); do \
  log=$(1)/$$reset.log; \
  $(CHECKS_SIM) $(3) -I $(1) --top reset_x_tb $(2) tests/reset/reset_x_tb.sv \
    +reset=$$reset > $$log 2>&1; code=$$?; \
  if [ $$code -eq 0 ] && ! grep -q '^ERROR' $$log && grep -qx 'RESET X PASS' $$log; then \
    echo "reset $$reset: PASS"; \
  else \
    echo "reset $$reset: FAIL, exit $$code, see $$log"; \
    grep -e '^RESET X: ' -e '^ERROR' $$log | head -20; status=1; \
  fi; \
done; \
if [ $$status -eq 0 ]; then echo "RESET X PASS"; else echo "RESET X FAIL"; fi; \
exit $$status
endef

.PHONY: reset-x
reset-x:
	@$(call checks_require,$(CHECKS_RTL) $(CHECKS_MODELS) $(CHECKS_RESET_LIST))
	@mkdir -p $(CHECKS_BUILD)/reset/rtl
	@python3 tests/reset/reset_probes.py $(CHECKS_RESET_LIST) -o $(CHECKS_BUILD)/reset/rtl/reset_probes.svh
	@$(call checks_reset_cases,$(CHECKS_BUILD)/reset/rtl,$(CHECKS_RTL) $(CHECKS_MODELS),)

# The netlists have no timing, so the kit's specify blocks are left out
.PHONY: reset-x-netlist
reset-x-netlist:
	@$(call checks_require,$(CHECKS_TILE_SYNTH) $(CHECKS_TOP_SYNTH) $(CHECKS_MODELS) $(CHECKS_RESET_LIST))
	@$(call checks_write_cells)
	@mkdir -p $(CHECKS_BUILD)/reset/netlist
	@python3 tests/reset/reset_probes.py $(CHECKS_RESET_LIST) --netlist $(CHECKS_TOP_SYNTH) $(CHECKS_TILE_SYNTH) \
	  -o $(CHECKS_BUILD)/reset/netlist/reset_probes.svh
	@$(call checks_reset_cases,$(CHECKS_BUILD)/reset/netlist,\
	  $(CHECKS_CELLS) $(CHECKS_MODELS) $(CHECKS_TILE_SYNTH) $(CHECKS_TOP_SYNTH),-nospecify)

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------
# The top's resets and crossings alone, with a synchronizer model that delays
# the reset paths and lets a first stage resolve late. Each run sets the
# clocks and the wire delays: the reset into clk 50 ps and 300 ps behind the
# toggles at the functional clocks, then hclk faster than clk at two ratios.
CHECKS_CROSSING_LIST := tests/unit/crossing_files.f
CHECKS_CROSSING_RUNS := lag_50ps lag_300ps hclk_fast hclk_close

crossing_args_lag_50ps   := +ahb_reset_lag_ns=0.05 +compute_reset_lag_ns=0.05
crossing_args_lag_300ps  := +wire_lag_ns=0.4 +ahb_reset_lag_ns=0.7 +compute_reset_lag_ns=0.7
crossing_args_hclk_fast  := $(crossing_args_lag_300ps) +clk_period_ns=2.857 +hclk_period_ns=0.710
crossing_args_hclk_close := $(crossing_args_lag_300ps) +clk_period_ns=1.0 +hclk_period_ns=0.7

# $(call checks_crossing_run,RUN): a run passes when the simulator exits with
# 0, no assertion fails and the bench ends on CROSSING PASS
define checks_crossing_run
log=$(CHECKS_BUILD)/crossing/$(1).log; \
$(CHECKS_SIM) -f $(CHECKS_CROSSING_LIST) --top crossing_tb +window_ns=0.02 $(crossing_args_$(1)) \
  > $$log 2>&1; code=$$?; \
if [ $$code -eq 0 ] && ! grep -q '^ERROR' $$log && grep -qx 'CROSSING PASS' $$log; then \
  echo "crossing $(1): PASS"; \
else \
  echo "crossing $(1): FAIL, exit $$code, see $$log"; grep '^ERROR' $$log | head -10; status=1; \
fi;
endef

.PHONY: crossing-sim
crossing-sim:
	@$(call checks_require,$(shell grep -v '^//' $(CHECKS_CROSSING_LIST)))
	@mkdir -p $(CHECKS_BUILD)/crossing
	@status=0; \
	$(foreach run,$(CHECKS_CROSSING_RUNS),$(call checks_crossing_run,$(run))) \
	if [ $$status -eq 0 ]; then echo "CROSSING PASS"; else echo "CROSSING FAIL"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
CHECKS_SCAN_SRAM := tests/scan/fakeram_256x64.sv

# $(call checks_scan_shift,DIR,TRACE,FILES): traces the chains with the
# arguments TRACE, writes the harness into DIR and shifts it through FILES
define checks_scan_shift
mkdir -p $(1); \
python3 tests/scan/scan_shift.py $(2) --harness $(1)/scan_shift_tb.sv || exit 1; \
log=$(1)/scan_shift.log; \
$(CHECKS_SIM) -nospecify --top scan_shift_tb $(3) $(1)/scan_shift_tb.sv > $$log 2>&1; code=$$?; \
grep -e '^chain ' $$log; \
if [ $$code -eq 0 ] && ! grep -q '^ERROR' $$log && grep -qx 'SCAN SHIFT PASS' $$log; then \
  echo "SCAN SHIFT PASS"; \
else \
  echo "SCAN SHIFT FAIL, exit $$code, see $$log"; exit 1; \
fi
endef

# A missing input ends on the same closing line as a broken chain
define checks_scan_require
( $(call checks_require,$(1)) ) || { echo "SCAN SHIFT FAIL"; exit 1; }
endef

.PHONY: scan-shift
scan-shift:
	@$(call checks_require,$(CHECKS_TILE_PLACED) tb/models/ICGx1_ASAP7_75t_L.sv)
	@$(call checks_write_cells)
	@$(call checks_scan_shift,$(CHECKS_BUILD)/scan,$(CHECKS_TILE_PLACED),\
	  $(CHECKS_CELLS) tb/models/ICGx1_ASAP7_75t_L.sv $(CHECKS_TILE_PLACED))

# Routed tile, after the last repair
.PHONY: scan-shift-routed
scan-shift-routed:
	@$(call checks_scan_require,$(CHECKS_TILE_FINAL) tb/models/ICGx1_ASAP7_75t_L.sv)
	@$(call checks_write_cells)
	@$(call checks_scan_shift,$(CHECKS_BUILD)/scan/routed,$(CHECKS_TILE_FINAL),\
	  $(CHECKS_CELLS) tb/models/ICGx1_ASAP7_75t_L.sv $(CHECKS_TILE_FINAL))

# Routed top with the routed tile in each of its eight places
.PHONY: scan-shift-block
scan-shift-block:
	@$(call checks_scan_require,$(CHECKS_TOP_FINAL) $(CHECKS_TILE_FINAL) $(CHECKS_SCAN_SRAM) \
	  tb/models/ICGx1_ASAP7_75t_L.sv)
	@$(call checks_write_cells)
	@$(call checks_scan_shift,$(CHECKS_BUILD)/scan/block,\
	  $(CHECKS_TOP_FINAL) --top cardoon_qrd --chains 36 --macro $(CHECKS_TILE_FINAL) \
	  --blackbox $(CHECKS_SCAN_SRAM),\
	  $(CHECKS_CELLS) tb/models/ICGx1_ASAP7_75t_L.sv $(CHECKS_SCAN_SRAM) \
	  $(CHECKS_TILE_FINAL) $(CHECKS_TOP_FINAL))

# -----------------------------------------------------------------------------
# Flat block sessions
# -----------------------------------------------------------------------------
# $(call checks_session,SCRIPT,LOG): one place-and-route session on the flat
# block. The script prints its own summary, so only the status is kept here.
define checks_session
$(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1
endef

# -----------------------------------------------------------------------------
# Gate-level bench
# -----------------------------------------------------------------------------
# $(call checks_gate_sim,FILES,PLUSARGS,LOG,TIME): the top-level bench on the
# netlists, from X, with its wall time and peak memory written to TIME
define checks_gate_sim
/usr/bin/time -f '%e s, %M kB' -o $(4) $(CHECKS_SIM) -nospecify --cache $(dir $(3))cache \
  --top cardoon_qrd_tb $(1) $(2) > $(3) 2>&1
endef
