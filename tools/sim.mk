# =============================================================================
# sim.mk : testbench builds and runs in Poppy and Verilator
# =============================================================================

# -----------------------------------------------------------------------------
# Bench and runs
# -----------------------------------------------------------------------------
BENCH_TOP     := cardoon_qrd_tb
BENCH_LIST    := tb/bench.f
BENCH_SOURCES := $(shell grep -v '^//' $(BENCH_LIST))
BENCH_BUILD   := build/bench
BENCH_PERIOD  := +period_ns=0.709
BENCH_THREADS ?= 2

BENCH_RUNS := workload backpressure framing pairing compute_reset ahb_reset \
              both_resets reset_sweep registers frame_limit cases event_bursts

bench_args_workload      := +test=workload
bench_args_backpressure  := +test=backpressure +seed=1
bench_args_framing       := +test=framing
bench_args_pairing       := +test=pairing
bench_args_compute_reset := +test=compute_reset
bench_args_ahb_reset     := +test=ahb_reset
bench_args_both_resets   := +test=both_resets +verilator+rand+reset+2
bench_args_reset_sweep   := +test=reset_sweep
bench_args_registers     := +test=registers
bench_args_frame_limit   := +test=frame_limit
bench_args_cases         := +test=cases
bench_args_event_bursts  := +test=event_bursts

# The sustained run, outside CI: a hundred back-to-back merges, whose mean
# interval the bench holds to the 448 cycles of LANES = 2 (+merge_budget)
bench_args_sustained     := +test=workload +merges=100

# Poppy takes its random start from an option, not from the plusarg
poppy_start_both_resets := --two-state=random:2 --two-state-module cardoon_qrd

# A run passes when it exits with 0, reports no failed assertion and ends on BENCH PASS
# before the simulator's closing report
BENCH_VERDICT = ! grep -q -e '^ERROR: ' -e '%Error' -e '%Fatal' -e 'BENCH FAIL' $(1) && \
                grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------
VERILATOR_BENCH := $(BENCH_BUILD)/verilator/bench

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT \
                   --x-initial unique --x-assign unique -j $(BENCH_THREADS)

$(VERILATOR_BENCH): $(BENCH_LIST) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator \
	  -o bench -f $(BENCH_LIST) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1

bench-verilator-%: $(VERILATOR_BENCH)
	@$(VERILATOR_BENCH) +verilator+seed+1 $(bench_args_$*) $(BENCH_PERIOD) \
	  > $(BENCH_BUILD)/verilator/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && $(call BENCH_VERDICT,$(BENCH_BUILD)/verilator/$*.log); then echo "PASS $*"; \
	else echo "FAIL $*: $$(grep -m 1 -e ERROR -e %Error $(BENCH_BUILD)/verilator/$*.log)"; exit 1; fi

.PHONY: bench-verilator
bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))

# -----------------------------------------------------------------------------
# Poppy
# -----------------------------------------------------------------------------
POPPY_FLAGS := --timescale 1ns/1ps --threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy/cache

bench-poppy-%: $(BENCH_LIST) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/poppy
	@poppy sim -f $(BENCH_LIST) --top $(BENCH_TOP) $(POPPY_FLAGS) --seed 1 $(poppy_start_$*) \
	  $(bench_args_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/poppy/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && $(call BENCH_VERDICT,$(BENCH_BUILD)/poppy/$*.log); then echo "PASS $*"; \
	else echo "FAIL $*: $$(grep -m 1 -e ERROR -e 'BENCH FAIL' $(BENCH_BUILD)/poppy/$*.log)"; exit 1; fi

.PHONY: bench-poppy
bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))
