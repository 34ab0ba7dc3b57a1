# =============================================================================
# tile.mk : tile flow from synthesis to placement
# =============================================================================

TILE       := qrd_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_SDC   := constraints/qrd_tile_func.sdc constraints/qrd_tile_shift.sdc
TILE_SETUP := flow/tile/setup.tcl $(sort $(wildcard flow/common/*.tcl))
export TILE_BUILD

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
$(TILE_BUILD)/synth.sum: FORCE
	@$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)

$(TILE_BUILD)/floorplan.sum: $(TILE_BUILD)/synth.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/floorplan.tcl flow/tile/pins.tcl $(TILE_SETUP))

$(TILE_BUILD)/pdn.sum: $(TILE_BUILD)/floorplan.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/pdn.tcl $(TILE_SETUP))

$(TILE_BUILD)/place.sum: $(TILE_BUILD)/pdn.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/place.tcl $(TILE_SETUP))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.sum
	@$(call timed,$(TILE_BUILD),synth,$(call run_synth,$(TILE),$(TILE_RTL),$(firstword $(TILE_SDC)),$(TILE_BUILD)))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.sum | $(TILE_BUILD)/synth.v
	@$(call timed,$(TILE_BUILD),floorplan,$(call run_pnr,flow/tile/floorplan.tcl,$(TILE_BUILD)/logs/floorplan.log))

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.sum | $(TILE_BUILD)/floorplan.odb
	@$(call timed,$(TILE_BUILD),pdn,$(call run_pnr,flow/tile/pdn.tcl,$(TILE_BUILD)/logs/pdn.log))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.sum | $(TILE_BUILD)/pdn.odb
	@$(call timed,$(TILE_BUILD),place,$(call run_pnr,flow/tile/place.tcl,$(TILE_BUILD)/logs/place.log))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
$(TILE_BUILD)/reports/check_floorplan.txt: $(TILE_BUILD)/place.odb flow/common/check_floorplan.py
	python3 flow/common/check_floorplan.py --def $(TILE_BUILD)/place.def \
	    --utilization 0.68 --tolerance 0.05 --top-layer M6 --chains 4 | tee $@.new
	mv $@.new $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The placed netlist against the RTL, with scan held off and the scan outputs
# taken off both sides.
TILE_EQUIV := $(TILE_BUILD)/equiv

$(TILE_EQUIV)/result.txt: $(TILE_BUILD)/place.odb flow/common/drop_ports.py tools/tools.mk
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call write_reference,$(TILE),$(TILE_RTL),$(TILE_EQUIV)/in/reference.v,scan_out,$(SS_LIBS))
	python3 flow/common/drop_ports.py $(TILE_BUILD)/place.v $(TILE_EQUIV)/in/netlist.v --top $(TILE) --port scan_out
	cp -r $(TILE_BUILD)/stages $(TILE_EQUIV)/in/stages
	$(call write_equiv_job,$(TILE_EQUIV)/job.yaml,$(TILE),in/reference.v,in/netlist.v,in/stages,clk,rst_n: 0,scan_en: 0$(comma) test_mode: 0,$(SS_LIBS))
	@$(call timed,$(TILE_BUILD),equiv,$(call run_equiv,$(TILE_EQUIV),job.yaml,equiv.log)) \
	    || { tail -5 $(TILE_EQUIV)/equiv.log; exit 1; }
	tail -1 $(TILE_EQUIV)/equiv.log > $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
tile-synth:     $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-pdn:       $(TILE_BUILD)/pdn.odb
tile-place:     $(TILE_BUILD)/place.odb
tile-check:     $(TILE_BUILD)/reports/check_floorplan.txt
tile-equiv:     $(TILE_EQUIV)/result.txt
tile-flow:      tile-place tile-check

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-check tile-equiv tile-flow
