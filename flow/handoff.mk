# =============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# =============================================================================

HANDOFF_DIR := $(BUILD)/handoff

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# $(call level_views,LEVEL,NAME,BUILD_DIR,PREFIX): level, view, stage and file
# of each view of one level. Committed files name no stage.
level_views = \
    $(1) gds            $(4)-gds             $(3)/final.gds \
    $(1) lef            $(4)-final           $(3)/$(2).lef \
    $(foreach corner,slow typical fast, \
        $(1) liberty_$(corner) $(4)-views       $(3)/$(2)_$(corner).lib \
        $(1) check_$(corner)   $(4)-views-check $(3)/reports/views_check_$(corner).txt) \
    $(1) netlist        $(4)-final           $(3)/final.v \
    $(1) netlist_supply $(4)-supply-netlist  $(3)/final_pg.v \
    $(1) spef           $(4)-final           $(3)/final.spef \
    $(1) sdc_func       source               constraints/$(2)_func.sdc \
    $(1) sdc_shift      source               constraints/$(2)_shift.sdc \
    $(1) pin_order      $(4)-pin-order       $(3)/pin_order.txt

HANDOFF_ROWS = \
    $(call level_views,tile,qrd_tile,$(TILE_BUILD),tile) \
    $(call level_views,block,cardoon_qrd,$(TOP_BUILD),top) \
    $(foreach file,$(sort $(wildcard model/*.py)),block model source $(file)) \
    $(foreach file,$(sort $(filter-out tests/cases/extra,$(wildcard tests/cases/* tests/cases/extra/*))),block cases source $(file))

tile-handoff: tile-views tile-views-check tile-supply-netlist tile-gds tile-pin-order

top-handoff: top-views top-views-check top-supply-netlist top-gds top-pin-order

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# Rewritten on every call, since the commit and the state of the tree are
# part of it. A listed view that is missing or empty fails the target, and
# the list is then left as manifest.txt.new with no manifest.txt.
$(HANDOFF_DIR)/manifest.txt: FORCE
	@mkdir -p $(HANDOFF_DIR) && rm -f $@
	@status=0; \
	changed=$$(git status --porcelain | wc -l); \
	{ echo "Cardoon-QRD hand-off views"; \
	  echo; \
	  echo "commit  $$(git rev-parse HEAD)"; \
	  if [ $$changed -eq 0 ]; then echo "tree    clean"; \
	  else echo "tree    $$changed paths differ from the commit"; git status --porcelain | sed 's/^/        /'; fi; \
	  echo "spef    one file for every corner: the kit has one set of extraction rules"; \
	  echo; \
	  printf '%-6s %-15s %-20s %12s  %s\n' level view stage bytes file; \
	  set -- $(HANDOFF_ROWS); \
	  while [ $$# -gt 0 ]; do \
	    if [ -s $$4 ]; then size=$$(stat -c %s $$4); \
	    elif [ -e $$4 ]; then size=empty; status=1; \
	    else size=missing; status=1; fi; \
	    printf '%-6s %-15s %-20s %12s  %s\n' $$1 $$2 $$3 $$size $$4; \
	    shift 4; \
	  done; } > $@.new; \
	if [ $$status -ne 0 ]; then grep -w -e missing -e empty $@.new; exit 1; fi; \
	mv $@.new $@; \
	cat $@

handoff-manifest: $(HANDOFF_DIR)/manifest.txt

.PHONY: tile-handoff top-handoff handoff-manifest
