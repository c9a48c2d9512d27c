# The partition views that the top is signed off and handed off with: the
# routed partition with sign-off's own extraction, the slews that the top's
# drivers give its pins, and a guard for the lumped pin model, one corner a
# session. The top's flow places and routes with the abstract's views, whose
# pin capacitances these keep.
FINAL_VIEWS := $(B)/fhg_link/final_views
FINAL_VIEW_FILES := $(FINAL_VIEWS)/fhg_link.lef $(FINAL_VIEWS)/fhg_link_slow.lib $(FINAL_VIEWS)/fhg_link_typ.lib $(FINAL_VIEWS)/fhg_link_fast.lib
BOUNDARY := $(B)/fhg_top/boundary
BOUNDARY_OUT := $(B)/signoff/fhg_top_boundary
BOUNDARY_MODES := func bist shift
signoff_corner = $(word $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3)),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)

.PHONY: final-views final-view-files
final-view-files: $(foreach corner,slow typ fast,$(FINAL_VIEWS)/fhg_link_$(corner).lib $(FINAL_VIEWS)/fhg_link_$(corner)_registers.txt) $(FINAL_VIEWS)/fhg_link.lef

# The partition's sign-off run writes its extraction. Named as a
# prerequisite, that phony run would repeat and empty its folder while the
# top's sign-off reads it, so the views wait for it here, and the boundary
# tables are made ahead of the sub-make, which would otherwise build the top
# beside this make's own build of it.
final-views: signoff-link $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,slow typ fast,$(BOUNDARY)/$(mode)_$(corner).txt))
	@$(MAKE) --no-print-directory final-view-files

$(B)/signoff/fhg_link/report.json:
	@test -f $@ || { echo "views: no partition sign-off report $@; make signoff-link first"; exit 1; }

# The top as sign-off exports and extracts it before its last hold repair,
# read with the abstract's views, since the final views need this
# extraction. The parasitics check alone writes both.
$(BOUNDARY_OUT).toml: signoff/fhg_top.toml
	@mkdir -p $(@D)
	@sed -e "s|build/fhg_link/final_views/|build/fhg_link/views/|g" -e "s|build/fhg_top/hold/|build/fhg_top/|g" $< > $@
	@! grep -q -e final_views -e fhg_top/hold $@
$(BOUNDARY_OUT)/report.json: $(B)/fhg_top/final.odb $(B)/fhg_top/final.gds $(VIEW_FILES) $(BOUNDARY_OUT).toml | release-1.2-floorplan
	@echo "== fhg_top parasitics for the views"
	@mkdir -p $(BOUNDARY)
	@signoff run $(BOUNDARY_OUT).toml --only parasitics --out $(BOUNDARY_OUT) > $(BOUNDARY)/parasitics.log 2>&1 \
	  || { tail -20 $(BOUNDARY)/parasitics.log; exit 1; }

# the top's slews at the partition's pins, one mode and corner a session
$(BOUNDARY)/%.txt: $(BOUNDARY_OUT)/report.json $(VIEW_FILES) flow/boundary.tcl $(wildcard constraints/fhg_top_*.sdc)
	@mkdir -p $(@D)
	@echo "== fhg_top boundary $*"
	@env MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/fhg_top_$(firstword $(subst _, ,$*)).sdc \
	  TOP_DB=$(BOUNDARY_OUT)/layout/final.odb TOP_SPEF=$(BOUNDARY_OUT)/parasitics/$(call signoff_corner,$(lastword $(subst _, ,$*))).spef \
	  VIEW_LIB=$(VIEWS)/fhg_link_$(lastword $(subst _, ,$*)).lib TABLE=$@ \
	  openroad -no_init -threads 1 -exit flow/boundary.tcl > $(BOUNDARY)/boundary_$*.log 2>&1 \
	  || { tail -20 $(BOUNDARY)/boundary_$*.log; exit 1; }

$(FINAL_VIEWS)/fhg_link_%.lib: $(B)/fhg_link/final.odb $(B)/signoff/fhg_link/report.json $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY)/$(mode)_%.txt) \
    flow/setup.tcl flow/views.tcl constraints/fhg_link_func.sdc
	@mkdir -p $(@D)
	@echo "== fhg_link final views $*"
	@env LEVEL=fhg_link OUT=$(B)/fhg_link CORNER=$* VIEWS_OUT=$(@D) SPEF=$(B)/signoff/fhg_link/parasitics/$(call signoff_corner,$*).spef \
	  SDC_FUNC=constraints/fhg_link_func.sdc BOUNDARY="$(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY)/$(mode)_$*.txt)" \
	  openroad -no_init -threads 1 -exit flow/views.tcl > $(B)/fhg_link/logs/final_views_$*.log 2>&1 \
	  || { tail -20 $(B)/fhg_link/logs/final_views_$*.log; exit 1; }
	@grep "^views:" $(B)/fhg_link/logs/final_views_$*.log | sed 's/^/   /'
$(FINAL_VIEWS)/fhg_link_%_registers.txt: $(FINAL_VIEWS)/fhg_link_%.lib
	@test -f $@

# the abstract is the flow's, since the layout is
$(FINAL_VIEWS)/fhg_link.lef: $(VIEWS)/fhg_link.lef
	@mkdir -p $(@D)
	@cp $< $@
