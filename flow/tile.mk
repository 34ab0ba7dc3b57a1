# =============================================================================
# tile.mk : tile flow from synthesis to GDS and views
# =============================================================================

TILE       := qrd_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_SDC   := constraints/qrd_tile_func.sdc constraints/qrd_tile_shift.sdc
TILE_SETUP := flow/tile/setup.tcl $(sort $(wildcard flow/common/*.tcl))
TILE_TIMING := flow/tile/corners.tcl $(TILE_SETUP)
TILE_VIEWS := $(foreach corner,slow fast typical,$(TILE_BUILD)/$(TILE)_$(corner).lib)
TILE_VIEW_CHECKS := $(foreach corner,slow fast typical,$(TILE_BUILD)/reports/views_check_$(corner).txt)
PYTHON_EXE ?= python3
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
	@$(call content_stamp,$@,$< flow/tile/place.tcl tools/pnr_hooks.tcl $(TILE_SETUP))

$(TILE_BUILD)/cts.sum: $(TILE_BUILD)/place.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/cts.tcl tools/pnr_hooks.tcl $(TILE_TIMING))

$(TILE_BUILD)/route.sum: $(TILE_BUILD)/cts.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/route.tcl tools/pnr_hooks.tcl $(TILE_TIMING))

$(TILE_BUILD)/eco.sum: $(TILE_BUILD)/route.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/eco.tcl tools/pnr_hooks.tcl $(TILE_TIMING))

$(TILE_BUILD)/final.sum: $(TILE_BUILD)/eco.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/final.tcl $(TILE_SETUP))

$(TILE_BUILD)/views.sum: $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/views.tcl $(TILE_TIMING))

# A stamp made by a pattern rule alone would be removed as intermediate
.PRECIOUS: $(TILE_BUILD)/views_check_%.sum

$(TILE_BUILD)/views_check_%.sum: $(TILE_BUILD)/$(TILE)_%.lib FORCE
	@$(call content_stamp,$@,$< $(TILE_BUILD)/final.sum flow/handoff/check_views.tcl $(TILE_TIMING))

$(TILE_BUILD)/supply_netlist.sum: $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/handoff/supply_netlist.tcl $(TILE_SETUP))

$(TILE_BUILD)/gds.sum: $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/gds.py)

$(TILE_BUILD)/image.sum: $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/tile/image.tcl flow/common/platform.tcl)

$(TILE_BUILD)/pin_order.sum: $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/common/pin_order.py tests/scan/scan_shift.py)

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

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.sum | $(TILE_BUILD)/place.odb
	@$(call timed,$(TILE_BUILD),cts,$(call run_pnr,flow/tile/cts.tcl,$(TILE_BUILD)/logs/cts.log))

# The per-layer overflow table is taken from the log whether or not the
# route closed.
$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.sum | $(TILE_BUILD)/cts.odb
	@mkdir -p $(TILE_BUILD)/reports; \
	$(call timed,$(TILE_BUILD),route,( $(call run_pnr,flow/tile/route.tcl,$(TILE_BUILD)/logs/route.log) )); \
	status=$$?; \
	$(call pnr_congestion_table,$(TILE_BUILD)/logs/route.log) > $(TILE_BUILD)/reports/groute_layers.txt; \
	exit $$status

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.sum | $(TILE_BUILD)/route.odb
	@$(call timed,$(TILE_BUILD),eco,$(call run_pnr,flow/tile/eco.tcl,$(TILE_BUILD)/logs/eco.log))

# Slack of each corner in a session of its own, as sign-off reads it
$(TILE_BUILD)/reports/eco_timing_%.txt: $(TILE_BUILD)/eco.odb flow/tile/corner_timing.tcl $(TILE_TIMING)
	@$(call timed,$(TILE_BUILD),timing_$*,TIMING_CORNER=$* $(call run_pnr,flow/tile/corner_timing.tcl,$(TILE_BUILD)/logs/timing_$*.log))

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.sum | $(TILE_BUILD)/eco.odb
	@$(call timed,$(TILE_BUILD),final,$(call run_pnr,flow/tile/final.tcl,$(TILE_BUILD)/logs/final.log))

# One session a corner
$(TILE_BUILD)/$(TILE)_%.lib: $(TILE_BUILD)/views.sum | $(TILE_BUILD)/final.odb
	@$(call timed,$(TILE_BUILD),views_$*,VIEW_CORNER=$* $(call run_pnr,flow/tile/views.tcl,$(TILE_BUILD)/logs/views_$*.log))

# Each view against the routed tile's own timing at its ports
$(TILE_BUILD)/reports/views_check_%.txt: $(TILE_BUILD)/views_check_%.sum | $(TILE_BUILD)/final.odb
	@$(call timed,$(TILE_BUILD),views_check_$*,VIEW_LEVEL=$(TILE) VIEW_CORNER=$* VIEW_REPORT=$@.new \
	    $(call run_pnr,flow/handoff/check_views.tcl,$(TILE_BUILD)/logs/views_check_$*.log))
	@mv $@.new $@

$(TILE_BUILD)/final_pg.v: $(TILE_BUILD)/supply_netlist.sum | $(TILE_BUILD)/final.odb
	@$(call timed,$(TILE_BUILD),supply_netlist,NETLIST_LEVEL=$(TILE) \
	    $(call run_pnr,flow/handoff/supply_netlist.tcl,$(TILE_BUILD)/logs/supply_netlist.log))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.sum | $(TILE_BUILD)/final.odb
	@$(call timed,$(TILE_BUILD),gds,$(PYTHON_EXE) flow/tile/gds.py \
	    --def $(TILE_BUILD)/final.def --top $(TILE) --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; })

$(TILE_BUILD)/reports/final.png: $(TILE_BUILD)/image.sum | $(TILE_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/final.def IMAGE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/tile/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/image.log; exit 1; }

# Small copy of the routed tile's picture for the README
readme-tile-image: $(TILE_BUILD)/reports/final.png
	mkdir -p doc/images
	convert $< -resize 300x900 doc/images/qrd_tile.png

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
$(TILE_BUILD)/reports/check_floorplan.txt: $(TILE_BUILD)/place.odb flow/common/check_floorplan.py signoff/pending
	python3 flow/common/check_floorplan.py --def $(TILE_BUILD)/place.def \
	    --utilization 0.68 --tolerance 0.05 --top-layer M6 --chains 4 \
	    --pending signoff/pending --level tile | tee $@.new
	mv $@.new $@

# A router violation, an unrouted net or negative routed slack fails unless
# signoff/pending lists it. The slack is that of the one-corner sessions.
TILE_CORNER_TIMING := $(foreach corner,slow fast,$(TILE_BUILD)/reports/eco_timing_$(corner).txt)

$(TILE_BUILD)/reports/route_check.txt: $(TILE_BUILD)/eco.odb $(TILE_CORNER_TIMING) flow/common/check_route.py signoff/pending
	python3 flow/common/check_route.py $(TILE_BUILD)/reports/eco_summary.txt $(TILE_CORNER_TIMING) \
	    --level tile | tee $@.new
	mv $@.new $@

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
$(TILE_BUILD)/pin_order.txt: $(TILE_BUILD)/pin_order.sum | $(TILE_BUILD)/final.odb
	mkdir -p $(TILE_BUILD)/pin_order
	python3 tests/scan/scan_shift.py $(TILE_BUILD)/final.v --top $(TILE) --chains 4 \
	    --harness $(TILE_BUILD)/pin_order/scan_trace_tb.sv > $(TILE_BUILD)/pin_order/scan_trace.txt \
	    || { cat $(TILE_BUILD)/pin_order/scan_trace.txt; exit 1; }
	python3 flow/common/pin_order.py --def $(TILE_BUILD)/final.def --lef $(TILE_BUILD)/$(TILE).lef \
	    --trace $(TILE_BUILD)/pin_order/scan_trace.txt --netlist $(TILE_BUILD)/final.v \
	    --chains 4 --level tile -o $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The final netlist against the RTL, with scan held off and the scan outputs
# taken off both sides.
TILE_EQUIV := $(TILE_BUILD)/equiv

$(TILE_EQUIV)/result.txt: $(TILE_BUILD)/final.odb flow/common/drop_ports.py tools/tools.mk
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call write_reference,$(TILE),$(TILE_RTL),$(TILE_EQUIV)/in/reference.v,scan_out,$(SS_LIBS))
	python3 flow/common/drop_ports.py $(TILE_BUILD)/final.v $(TILE_EQUIV)/in/netlist.v --top $(TILE) --port scan_out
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
tile-cts:       $(TILE_BUILD)/cts.odb
tile-route:     $(TILE_BUILD)/route.odb
tile-eco:       $(TILE_BUILD)/eco.odb
tile-final:     $(TILE_BUILD)/final.odb
tile-views:     $(TILE_VIEWS)
tile-views-check: $(TILE_VIEW_CHECKS)
tile-supply-netlist: $(TILE_BUILD)/final_pg.v
tile-gds:       $(TILE_BUILD)/final.gds
tile-pin-order: $(TILE_BUILD)/pin_order.txt
tile-image:     $(TILE_BUILD)/reports/final.png
tile-check:     $(TILE_BUILD)/reports/check_floorplan.txt
tile-route-check: $(TILE_BUILD)/reports/route_check.txt
tile-equiv:     $(TILE_EQUIV)/result.txt
tile-flow:      tile-place tile-check
tile-backend:   tile-views tile-gds tile-image

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-final \
        tile-views tile-views-check tile-supply-netlist tile-gds tile-pin-order tile-image tile-check tile-route-check tile-equiv tile-flow \
        tile-backend readme-tile-image
