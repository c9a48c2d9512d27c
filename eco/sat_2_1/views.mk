# Release 2.1's partition views: release 2.0's routed partition with sign-off's
# own extraction, the slews of the top's drivers at its pins, one corner a
# session. Release 2.0's own views and build stay as they are.
SAT_2_1 := $(B)/eco/sat_2_1
SAT_2_1_VIEWS := $(SAT_2_1)/fhg_link/views
SAT_2_1_TOP_OUT ?= $(B)/signoff/fhg_top_2_0
SAT_2_1_LINK_OUT ?= $(B)/signoff/fhg_link
SAT_2_1_LINK_BUILD ?= $(B)/fhg_link
SAT_2_1_BASE_VIEWS ?= $(VIEWS)
SAT_2_1_MODES := func bist shift
sat_2_1_file = $(word $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3)),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)

.PHONY: sat-2-1-views
sat-2-1-views: $(foreach corner,slow typ fast,$(SAT_2_1_VIEWS)/fhg_link_$(corner).lib $(SAT_2_1_VIEWS)/fhg_link_$(corner)_registers.txt) $(SAT_2_1_VIEWS)/fhg_link.lef

# Release 2.0's top as sign-off exports and extracts it, for the slews at the
# partition's pins; the parasitics check alone writes both.
$(B)/signoff/fhg_top_2_0/report.json: $(B)/fhg_top/final.odb $(B)/fhg_top/final.gds $(VIEW_FILES) | release-1.2-floorplan
	@echo "== release 2.0 top parasitics for the views"
	@signoff run signoff/fhg_top.toml --only parasitics --out $(B)/signoff/fhg_top_2_0 > $(B)/eco/sat_2_1/fhg_top_2_0.log 2>&1 \
	  || { tail -20 $(B)/eco/sat_2_1/fhg_top_2_0.log; exit 1; }

# The partition's sign-off run writes its extraction. Named as a
# prerequisite, that phony run would repeat and empty its folder while the
# top's sign-off reads it, so the views wait for it through sat-views.
$(B)/signoff/fhg_link/report.json:
	@test -f $@ || { echo "views: no partition sign-off report $@; make signoff-link first"; exit 1; }

.PHONY: sat-views
# The boundary tables are made here, ahead of the sub-make, which otherwise
# builds the top beside this make's own build of it (run 48).
sat-views: signoff-link $(foreach mode,$(SAT_2_1_MODES),$(foreach corner,slow typ fast,$(SAT_2_1)/boundary/$(mode)_$(corner).txt))
	@$(MAKE) --no-print-directory sat-2-1-views

# the top's slews at the partition's pins, one mode and corner a session, read
# with release 2.0's views, whose pin capacitances the new inputs keep
$(SAT_2_1)/boundary/%.txt: $(SAT_2_1_TOP_OUT)/report.json $(foreach corner,slow typ fast,$(SAT_2_1_BASE_VIEWS)/fhg_link_$(corner).lib) eco/sat_2_1/boundary.tcl $(wildcard constraints/fhg_top_*.sdc)
	@mkdir -p $(@D) $(SAT_2_1)/logs
	@echo "== sat_2_1 boundary $*"
	@env MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/fhg_top_$(firstword $(subst _, ,$*)).sdc \
	  TOP_DB=$(SAT_2_1_TOP_OUT)/layout/final.odb TOP_SPEF=$(SAT_2_1_TOP_OUT)/parasitics/$(call sat_2_1_file,$(lastword $(subst _, ,$*))).spef \
	  VIEW_LIB=$(SAT_2_1_BASE_VIEWS)/fhg_link_$(lastword $(subst _, ,$*)).lib TABLE=$@ \
	  openroad -no_init -threads 1 -exit eco/sat_2_1/boundary.tcl > $(SAT_2_1)/logs/boundary_$*.log 2>&1 \
	  || { tail -20 $(SAT_2_1)/logs/boundary_$*.log; exit 1; }

$(SAT_2_1_VIEWS)/fhg_link_%.lib: $(SAT_2_1_LINK_BUILD)/final.odb $(SAT_2_1_LINK_OUT)/report.json $(foreach mode,$(SAT_2_1_MODES),$(SAT_2_1)/boundary/$(mode)_%.txt) \
    flow/setup.tcl eco/sat_2_1/views.tcl constraints/fhg_link_func.sdc
	@mkdir -p $(@D) $(SAT_2_1)/logs
	@echo "== sat_2_1 views $*"
	@env LEVEL=fhg_link OUT=$(SAT_2_1_LINK_BUILD) CORNER=$* VIEWS_OUT=$(@D) SPEF=$(SAT_2_1_LINK_OUT)/parasitics/$(call sat_2_1_file,$*).spef \
	  SDC_FUNC=constraints/fhg_link_func.sdc BOUNDARY="$(foreach mode,$(SAT_2_1_MODES),$(SAT_2_1)/boundary/$(mode)_$*.txt)" \
	  openroad -no_init -threads 1 -exit eco/sat_2_1/views.tcl > $(SAT_2_1)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SAT_2_1)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(SAT_2_1)/logs/views_$*.log | sed 's/^/   /'
$(SAT_2_1_VIEWS)/fhg_link_%_registers.txt: $(SAT_2_1_VIEWS)/fhg_link_%.lib
	@test -f $@

# the abstract is release 2.0's, since the layout is
$(SAT_2_1_VIEWS)/fhg_link.lef: $(SAT_2_1_BASE_VIEWS)/fhg_link.lef
	@mkdir -p $(@D)
	@cp $< $@

# the check on the new views
check-views-2-1: sat-2-1-views
	@$(MAKE) --no-print-directory check-views VIEWS_CHECK=$(SAT_2_1_VIEWS) VIEWS_WORK=$(SAT_2_1)/view_flat
