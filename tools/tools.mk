# =============================================================================
# tools.mk : tool programs and invocation macros
# =============================================================================
# Every make file outside tools/ reaches the tools through these macros only.

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call run_synth,TOP,SOURCES,SDC,OUT_DIR,BLACKBOXES,MACRO_LIBS)
# Writes OUT_DIR/synth.v, OUT_DIR/reference.v and OUT_DIR/synth.log.
define run_synth
mkdir -p $(4) && \
SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_BLACKBOX='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_THREADS='$(THREADS)' \
$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# $(call run_pnr,SCRIPT,LOG): one stage script in a fresh session.
define run_pnr
$(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call pnr_congestion_table,LOG): the global router's per-layer overflow table
define pnr_congestion_table
sed -n '/Final congestion report/,/^Total/p' $(1)
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(call run_sim,FILE_LIST,TOP,SEED,LOG)
define run_sim
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# $(call write_reference,TOP,SOURCES,OUT,REMOVED_PORTS,LIBS,BOXES): the
# proof's reference from the RTL, without ports that the netlist gains later
# (scan outputs), and with the named modules as black boxes.
define write_reference
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) -o $(3) $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# $(call write_equiv_job,JOB,TOP,REFERENCE,NETLIST,STAGES,CLOCKS,RESET,CONSTANTS,LIBS,SEVERAL_CLOCKS)
# With SEVERAL_CLOCKS set, the checker's rule on clock and reset control is
# off, as it must be for more than one clock: glitches on clocks and resets and
# the crossings between clocks are then not looked at.
# Paths in the job count from the job's folder, and the inputs lie one folder
# below it, as the checker wants. The RTL reads arrays past their end (the
# reference's findings name x there), so an x of the reference may take any
# value.
define write_equiv_job
{ echo "input_paths:"; \
  echo "  - ['$(3)', '$(3).boxes']"; \
  echo "  - ['$(4)', '$(3).boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(9),'$(lib)')))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(6)]"; \
  echo "reset: {$(7)}"; \
  echo "reset_cycles: 4"; \
  echo "unset_registers: chosen_after_reset"; \
  echo "constants: {$(8)}"; \
  echo "hints: ['$(5)']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  $(if $(10),echo "control_rule: off";) } > $(1)
endef

comma := ,
space := $(eval) $(eval)

# $(call run_equiv,FOLDER,JOB,LOG): runs in the real folder, never through a link.
define run_equiv
( cd $$(realpath $(1)) && $(EQUIV_EXE) --config $(2) > $(3) 2>&1 )
endef

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
tool-versions:
	@for program in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	    $$program --version 2>&1 | head -1; done

.PHONY: tool-versions
