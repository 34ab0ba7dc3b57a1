# =============================================================================
# top.mk : top flow from synthesis to global route
# =============================================================================

TOP_BUILD   := $(BUILD)/cardoon_qrd
TOP_SDC     := constraints/cardoon_qrd_func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_SETUP   := flow/top/setup.tcl flow/common/platform.tcl
TOP_REPORTS := $(TOP_BUILD)/reports

# The tile's own abstract replaces the planned one as soon as the tile flow
# has written it.
TILE_ABSTRACT := $(BUILD)/qrd_tile/qrd_tile.lef
TILE_LEF      := $(if $(wildcard $(TILE_ABSTRACT)),$(TILE_ABSTRACT),$(TOP_BUILD)/qrd_tile_planned.lef)

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)

export TOP_BUILD TOP_NETLIST TILE_LEF TOP_SDC

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
$(TOP_BUILD)/synth.sum: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP_BUILD)/tile_lef.sum: FORCE
	@$(call content_stamp,$@,$(if $(wildcard $(TILE_ABSTRACT)),$(TILE_ABSTRACT),flow/top/planned_tile_lef.py))

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.sum $(TOP_BUILD)/tile_lef.sum FORCE
	@$(call content_stamp,$@,$(TOP_BUILD)/synth.sum $(TOP_BUILD)/tile_lef.sum flow/top/floorplan.tcl $(TOP_SETUP))

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.sum FORCE
	@$(call content_stamp,$@,$< flow/top/pdn.tcl $(TOP_SETUP))

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.sum FORCE
	@$(call content_stamp,$@,$< flow/top/place.tcl $(TOP_SETUP))

$(TOP_BUILD)/groute.sum: $(TOP_BUILD)/place.sum FORCE
	@$(call content_stamp,$@,$< flow/top/groute.tcl $(TOP_SETUP))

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

$(TOP_REPORTS)/check_top.txt: $(TOP_BUILD)/place.odb flow/top/check_top.py
	mkdir -p $(TOP_REPORTS)
	python3 flow/top/check_top.py $(TOP_BUILD)/place.def $(TOP_LEFS) > $@.new; \
	    status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(TOP_REPORTS)/groute.png: $(TOP_BUILD)/groute.odb flow/top/image.tcl
	mkdir -p $(TOP_REPORTS)
	IMAGE_DEF=$(abspath $(TOP_BUILD)/groute.def) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

# The README's picture, committed; made from the same global-route DEF
readme-image: $(TOP_BUILD)/groute.odb flow/top/image.tcl
	mkdir -p doc/images
	IMAGE_DEF=$(abspath $(TOP_BUILD)/groute.def) IMAGE_PNG=$(abspath doc/images/cardoon_qrd.png) IMAGE_RESOLUTION=1.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/logs/readme_image.log 2>&1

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
.PHONY: readme-image

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-groute top-image
