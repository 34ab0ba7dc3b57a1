# =============================================================================
# Makefile : merge node build by level and stage
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

THREADS ?= 4
BUILD   := build

all: ci-flow
.PHONY: all

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on a stamp that holds one hash of its inputs. The stamp is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a new date alone.
define content_stamp
mkdir -p $(dir $(1)); \
sha256sum $(2) | sha256sum | cut -d' ' -f1 > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call timed,LEVEL_BUILD,STAGE,COMMANDS): logs the stage's wall time
define timed
mkdir -p $(1)/logs; start=$$(date +%s); \
$(3); status=$$?; \
echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/times; \
test $$status -eq 0
endef

FORCE:
.PHONY: FORCE

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
TILE_RTL := rtl/qrd_pkg.sv $(sort $(wildcard rtl/qrd_tile*.sv)) rtl/qrd_clock_gate.sv rtl/qrd_sync.sv
# The top reads the tile's own file alone, for its black box.
TOP_RTL  := rtl/qrd_pkg.sv $(filter-out rtl/qrd_pkg.sv rtl/qrd_tile_%.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow-corner cell libraries for the equivalence proof
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
include $(wildcard flow/*.mk)

# -----------------------------------------------------------------------------
# Continuous integration and cleaning
# -----------------------------------------------------------------------------
# Both levels through detailed routing, side by side. The top routes on the
# planned tile abstract, since the tile's views come only after its own route.
# Each route check fails on a router violation, an unrouted net or negative
# slack that signoff/pending does not list, and each level's final netlist is
# proved against the RTL.
ci-flow:
	$(MAKE) -j 2 ci-flow-tile ci-flow-top

# Function checks and both flows side by side
ci-parallel:
	$(MAKE) -j 4 ci-function-tile ci-function-top ci-flow-tile ci-flow-top

ci-flow-tile: tile-flow tile-equiv tile-route-check

ci-flow-top: top-groute top-route-check top-equiv

# Reference model and its cases
ci-model:
	python3 -m pytest -q model/test_model.py tests/flow

# Lock, design, testbench, coverage and mutants at both levels; each run has
# its own folder
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-function: ci-function-tile ci-function-top

ci-function-tile:
	signoff run signoff/qrd_tile.toml --only $(CI_FUNCTION) -j 3 --out $(BUILD)/signoff/ci_qrd_tile_function

ci-function-top:
	signoff run signoff/cardoon_qrd.toml --only $(CI_FUNCTION) -j 3 --out $(BUILD)/signoff/ci_cardoon_qrd_function

# Constraints and taps of each level on its placed database
ci-early: ci-parallel
	signoff run signoff/qrd_tile.toml --early $(BUILD)/qrd_tile/place.def --out $(BUILD)/signoff/ci_qrd_tile_early
	signoff run signoff/cardoon_qrd.toml --early $(BUILD)/cardoon_qrd/place.def --out $(BUILD)/signoff/ci_cardoon_qrd_early

# The project's own simulations
ci-checks: ci-parallel
	$(MAKE) reset-x crossing-sim scan-shift checks-cases

ci: ci-model ci-parallel ci-early ci-checks

# The release run: both levels from synthesis to GDS, the top on the routed
# tile's views, the sign-off command at each level with the release bars (the
# tile first, since the top's levels check reads its run), the project's own
# block checks, the bench's sustained run and the hand-off views. Outside CI;
# it takes several hours. Every step runs, and the target fails if any
# failed. A release compares its figures with runs/signoff.csv, which a run
# of its own writes first (signoff-record).
signoff:
	$(MAKE) tile-backend tile-route-check tile-equiv
	$(MAKE) top-route-check top-equiv top-gds top-final-image
	status=0; \
	signoff run signoff/qrd_tile.toml --release -j 6 || status=1; \
	signoff run signoff/cardoon_qrd.toml --release -j 8 || status=1; \
	for check in flat-timing clock-report block-geometry sram-drc scan-shift-routed scan-shift-block reset-x \
	             crossing-sim bench-verilator-sustained handoff; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Both levels' sign-off figures written to runs/signoff.csv, on layouts
# already built, to be committed before a release run
signoff-record:
	signoff run signoff/qrd_tile.toml --record -j 6
	signoff run signoff/cardoon_qrd.toml --record -j 8

# Every hand-off view of both levels, each Liberty view checked against its
# routed level, then the manifest (flow/handoff.mk). The tile runs in a make
# of its own first, because the top picks its tile abstract and views when
# make reads the files. Outside CI.
handoff:
	$(MAKE) tile-handoff
	$(MAKE) top-handoff
	$(MAKE) handoff-manifest

clean:
	rm -rf $(BUILD)/qrd_tile $(BUILD)/cardoon_qrd $(BUILD)/signoff $(BUILD)/handoff

.PHONY: signoff-record ci ci-model ci-function ci-function-tile ci-function-top ci-parallel ci-flow ci-flow-tile ci-flow-top \
        ci-early ci-checks signoff handoff clean
