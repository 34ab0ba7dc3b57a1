# =============================================================================
# top.mk : top flow from synthesis to GDS
# =============================================================================

TOP_BUILD   := $(BUILD)/cardoon_qrd
TOP_SDC     := constraints/cardoon_qrd_func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_SETUP   := flow/top/setup.tcl flow/common/platform.tcl flow/common/reports.tcl flow/common/scan.tcl
TOP_TIMING  := $(TOP_SETUP) flow/tile/corners.tcl flow/top/clock_figures.tcl flow/common/vt_share.tcl \
               constraints/cardoon_qrd_shift.sdc
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_VIEWS   := $(foreach corner,slow fast typical,$(TOP_BUILD)/cardoon_qrd_$(corner).lib)
TOP_VIEW_CHECKS := $(foreach corner,slow fast typical,$(TOP_REPORTS)/views_check_$(corner).txt)
PYTHON_EXE  ?= python3

# The tile's own abstract replaces the planned one as soon as the tile flow
# has written it.
TILE_ABSTRACT := $(BUILD)/qrd_tile/qrd_tile.lef
TILE_LEF      := $(if $(wildcard $(TILE_ABSTRACT)),$(TILE_ABSTRACT),$(TOP_BUILD)/qrd_tile_planned.lef)

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)

# Routed tile views, read by the later stages wherever they exist
TILE_VIEW_DIR := $(BUILD)/qrd_tile
TILE_GDS      := $(TILE_VIEW_DIR)/final.gds

export TOP_BUILD TOP_NETLIST TILE_LEF TOP_SDC TILE_VIEW_DIR

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
$(TOP_BUILD)/synth.sum: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP_BUILD)/tile_lef.sum: FORCE
	@$(call content_stamp,$@,$(if $(wildcard $(TILE_ABSTRACT)),$(TILE_ABSTRACT),flow/top/planned_tile_lef.py))

# Every stage reads the tile's slow view once it exists, and placement and
# repair time the paths through it, so a new view redoes the top from here.
$(TOP_BUILD)/tile_libs.sum: FORCE
	@$(call content_stamp,$@,$(wildcard $(TILE_VIEW_DIR)/qrd_tile_*.lib) flow/top/setup.tcl)

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.sum $(TOP_BUILD)/tile_lef.sum $(TOP_BUILD)/tile_libs.sum FORCE
	@$(call content_stamp,$@,$(TOP_BUILD)/synth.sum $(TOP_BUILD)/tile_lef.sum $(TOP_BUILD)/tile_libs.sum \
	    flow/top/floorplan.tcl $(TOP_SETUP))

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.sum FORCE
	@$(call content_stamp,$@,$< flow/top/pdn.tcl $(TOP_SETUP))

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.sum FORCE
	@$(call content_stamp,$@,$< flow/top/place.tcl tools/pnr_hooks.tcl $(TOP_SETUP))

$(TOP_BUILD)/groute.sum: $(TOP_BUILD)/place.sum FORCE
	@$(call content_stamp,$@,$< flow/top/groute.tcl $(TOP_SETUP))

$(TOP_BUILD)/tile_views.sum: FORCE
	@$(call content_stamp,$@,$(wildcard $(TILE_VIEW_DIR)/qrd_tile_*.lib) flow/top/cts.tcl)

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.sum $(TOP_BUILD)/tile_views.sum FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/top/cts.tcl tools/pnr_hooks.tcl $(TOP_TIMING))

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.sum FORCE
	@$(call content_stamp,$@,$< flow/top/route.tcl tools/pnr_hooks.tcl $(TOP_TIMING))

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.sum FORCE
	@$(call content_stamp,$@,$< flow/top/eco.tcl tools/pnr_hooks.tcl tools/eco_hooks.tcl $(TOP_TIMING))

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.sum FORCE
	@$(call content_stamp,$@,$< flow/top/final.tcl $(TOP_TIMING))

$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/top/gds.py $(wildcard $(TILE_GDS)))

$(TOP_BUILD)/views.sum: $(TOP_BUILD)/final.sum $(TILE_VIEWS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SRAM_LIB) flow/top/views.tcl $(TOP_SETUP) flow/tile/corners.tcl)

# A stamp made by a pattern rule alone would be removed as intermediate
.PRECIOUS: $(TOP_BUILD)/views_check_%.sum

$(TOP_BUILD)/views_check_%.sum: $(TOP_BUILD)/cardoon_qrd_%.lib FORCE
	@$(call content_stamp,$@,$< $(TOP_BUILD)/final.sum $(TILE_VIEW_DIR)/qrd_tile_$*.lib flow/handoff/check_views.tcl \
	    $(TOP_SETUP) flow/tile/corners.tcl)

$(TOP_BUILD)/supply_netlist.sum: $(TOP_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$< flow/handoff/supply_netlist.tcl $(TOP_SETUP))

$(TOP_BUILD)/pin_order.sum: $(TOP_BUILD)/final.sum $(TILE_BUILD)/final.sum FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/common/pin_order.py tests/scan/scan_shift.py tests/scan/fakeram_256x64.sv)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	@$(call timed,$(TOP_BUILD),synth,$(call run_synth,cardoon_qrd,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD),qrd_tile,$(SRAM_LIB)))

$(TOP_BUILD)/qrd_tile_planned.lef: flow/top/planned_tile_lef.py
	mkdir -p $(TOP_BUILD)
	python3 flow/top/planned_tile_lef.py $@

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum | $(TOP_NETLIST) $(TILE_LEF)
	@$(call timed,$(TOP_BUILD),floorplan,$(call run_pnr,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sum | $(TOP_BUILD)/floorplan.odb
	@$(call timed,$(TOP_BUILD),pdn,$(call run_pnr,flow/top/pdn.tcl,$(TOP_BUILD)/logs/pdn.log))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum | $(TOP_BUILD)/pdn.odb
	@$(call timed,$(TOP_BUILD),place,$(call run_pnr,flow/top/place.tcl,$(TOP_BUILD)/logs/place.log))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.sum | $(TOP_BUILD)/place.odb
	@$(call timed,$(TOP_BUILD),groute,$(call run_pnr,flow/top/groute.tcl,$(TOP_BUILD)/logs/groute.log))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum | $(TOP_BUILD)/place.odb
	@$(call timed,$(TOP_BUILD),cts,$(call run_pnr,flow/top/cts.tcl,$(TOP_BUILD)/logs/cts.log))

# The per-layer overflow table is taken from the log whether or not the
# route closed.
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum | $(TOP_BUILD)/cts.odb
	@mkdir -p $(TOP_REPORTS); \
	$(call timed,$(TOP_BUILD),route,( $(call run_pnr,flow/top/route.tcl,$(TOP_BUILD)/logs/route.log) )); \
	status=$$?; \
	$(call pnr_congestion_table,$(TOP_BUILD)/logs/route.log) > $(TOP_REPORTS)/route_groute_layers.txt; \
	exit $$status

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum | $(TOP_BUILD)/route.odb
	@$(call timed,$(TOP_BUILD),eco,$(call run_pnr,flow/top/eco.tcl,$(TOP_BUILD)/logs/eco.log))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sum | $(TOP_BUILD)/eco.odb
	@$(call timed,$(TOP_BUILD),final,$(call run_pnr,flow/top/final.tcl,$(TOP_BUILD)/logs/final.log))

# One session a corner, each reading the tile's view of its own corner
$(TOP_BUILD)/cardoon_qrd_%.lib: $(TOP_BUILD)/views.sum | $(TOP_BUILD)/final.odb
	@$(call timed,$(TOP_BUILD),views_$*,VIEW_CORNER=$* $(call run_pnr,flow/top/views.tcl,$(TOP_BUILD)/logs/views_$*.log))

# Each view against the routed block's own timing at its ports
$(TOP_REPORTS)/views_check_%.txt: $(TOP_BUILD)/views_check_%.sum | $(TOP_BUILD)/final.odb
	@$(call timed,$(TOP_BUILD),views_check_$*,VIEW_LEVEL=cardoon_qrd VIEW_CORNER=$* VIEW_REPORT=$@.new \
	    $(call run_pnr,flow/handoff/check_views.tcl,$(TOP_BUILD)/logs/views_check_$*.log))
	@mv $@.new $@

$(TOP_BUILD)/final_pg.v: $(TOP_BUILD)/supply_netlist.sum | $(TOP_BUILD)/final.odb
	@$(call timed,$(TOP_BUILD),supply_netlist,NETLIST_LEVEL=cardoon_qrd \
	    $(call run_pnr,flow/handoff/supply_netlist.tcl,$(TOP_BUILD)/logs/supply_netlist.log))

# The tile's own GDS goes in with the cells. The kit ships the SRAM as a
# black box with no layout, so it keeps its LEF view. Until the routed tile
# exists the merge stops, because an empty tile would pass for a real one.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum | $(TOP_BUILD)/final.odb
	@test -f $(TILE_GDS) || { echo "top-gds: no tile GDS at $(TILE_GDS)"; exit 1; }
	@$(call timed,$(TOP_BUILD),gds,$(PYTHON_EXE) flow/top/gds.py \
	    --def $(TOP_BUILD)/final.def --top cardoon_qrd --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TOP_LEFS) \
	    --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS) \
	    --black-box 'fakeram_*' \
	    > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; })

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The per-layer table is taken from the router's log. Any overflow fails.
$(TOP_REPORTS)/groute_layers.txt: $(TOP_BUILD)/groute.odb
	mkdir -p $(TOP_REPORTS)
	$(call pnr_congestion_table,$(TOP_BUILD)/logs/groute.log) > $@.new
	test -s $@.new
	mv $@.new $@
	awk '$$1 ~ /^M[0-9]|^Total/ && $$NF != 0 { bad = 1 } END { exit bad }' $@

# A router violation, an unrouted net or negative routed slack fails unless
# signoff/pending lists it.
$(TOP_REPORTS)/route_check.txt: $(TOP_BUILD)/eco.odb flow/common/check_route.py signoff/pending
	python3 flow/common/check_route.py $(TOP_REPORTS)/eco_summary.txt --level top | tee $@.new
	mv $@.new $@

$(TOP_REPORTS)/check_top.txt: $(TOP_BUILD)/place.odb flow/top/check_top.py
	mkdir -p $(TOP_REPORTS)
	python3 flow/top/check_top.py $(TOP_BUILD)/place.def $(TOP_LEFS) > $@.new; \
	    status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(TOP_REPORTS)/final.png: $(TOP_BUILD)/final.odb flow/top/image.tcl
	mkdir -p $(TOP_REPORTS)
	IMAGE_DEF=$(abspath $(TOP_BUILD)/final.def) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image_final.log 2>&1

$(TOP_REPORTS)/groute.png: $(TOP_BUILD)/groute.odb flow/top/image.tcl
	mkdir -p $(TOP_REPORTS)
	IMAGE_DEF=$(abspath $(TOP_BUILD)/groute.def) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

# The README's picture of the routed block, committed
readme-image: $(TOP_REPORTS)/final.png
	mkdir -p doc/images
	convert $< -resize 1000x400 doc/images/cardoon_qrd.png

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The final netlist against the RTL, with the tiles as black boxes on both
# sides and the scan outputs left out, as in the tile's proof. The crossings
# between clk and hclk are left to the sign-off command's own check.
TOP_EQUIV := $(TOP_BUILD)/equiv

$(TOP_EQUIV)/result.txt: $(TOP_BUILD)/final.odb flow/common/drop_ports.py tools/tools.mk
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	$(call write_reference,cardoon_qrd,$(TOP_RTL),$(TOP_EQUIV)/in/reference.v,scan_out,$(SS_LIBS) $(SRAM_LIB),qrd_tile)
	python3 flow/common/drop_ports.py $(TOP_BUILD)/final.v $(TOP_EQUIV)/in/netlist.v --top cardoon_qrd --port scan_out
	cp -r $(TOP_BUILD)/stages $(TOP_EQUIV)/in/stages
	$(call write_equiv_job,$(TOP_EQUIV)/job.yaml,cardoon_qrd,in/reference.v,in/netlist.v,in/stages,clk$(comma) hclk,rst_n: 0$(comma) hresetn: 0,scan_en: 0$(comma) test_mode: 0,$(SS_LIBS) $(SRAM_LIB),several)
	@$(call timed,$(TOP_BUILD),equiv,$(call run_equiv,$(TOP_EQUIV),job.yaml,equiv.log)) \
	    || { tail -5 $(TOP_EQUIV)/equiv.log; exit 1; }
	tail -1 $(TOP_EQUIV)/equiv.log > $@

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# The chains are traced through the routed tile's netlist in each tile place.
$(TOP_BUILD)/pin_order.txt: $(TOP_BUILD)/pin_order.sum | $(TOP_BUILD)/final.odb $(TILE_BUILD)/final.odb
	mkdir -p $(TOP_BUILD)/pin_order
	python3 tests/scan/scan_shift.py $(TOP_BUILD)/final.v --top cardoon_qrd --chains 36 \
	    --macro $(TILE_BUILD)/final.v --blackbox tests/scan/fakeram_256x64.sv \
	    --harness $(TOP_BUILD)/pin_order/scan_trace_tb.sv > $(TOP_BUILD)/pin_order/scan_trace.txt \
	    || { cat $(TOP_BUILD)/pin_order/scan_trace.txt; exit 1; }
	python3 flow/common/pin_order.py --def $(TOP_BUILD)/final.def --lef $(TOP_BUILD)/cardoon_qrd.lef \
	    --trace $(TOP_BUILD)/pin_order/scan_trace.txt --netlist $(TOP_BUILD)/final.v \
	    --chains 36 --level block -o $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
top-synth:     $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/place.odb
top-check:     $(TOP_REPORTS)/check_top.txt
top-groute:    $(TOP_REPORTS)/groute_layers.txt top-check
top-image:     $(TOP_REPORTS)/groute.png
top-cts:       $(TOP_BUILD)/cts.odb
top-route:     $(TOP_BUILD)/route.odb
top-eco:       $(TOP_BUILD)/eco.odb
top-route-check: $(TOP_REPORTS)/route_check.txt
top-final:     $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-views:     $(TOP_VIEWS)
top-views-check: $(TOP_VIEW_CHECKS)
top-supply-netlist: $(TOP_BUILD)/final_pg.v
top-pin-order: $(TOP_BUILD)/pin_order.txt
top-final-image: $(TOP_REPORTS)/final.png
top-equiv:     $(TOP_EQUIV)/result.txt
.PHONY: readme-image

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-groute top-image \
        top-cts top-route top-eco top-route-check top-final top-gds top-final-image \
        top-views top-views-check top-supply-netlist top-pin-order top-equiv
