# hard-macro views of both levels for chip integration, from each level's
# last database: the partition's own, and the top's after its ECOs
HANDOFF := $(B)/handoff
FINAL_fhg_link ?= $(B)/fhg_link
FINAL_fhg_top ?= $(B)/fhg_top
# the partition views the top is timed with, and each level's GDS
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_VIEW_FILES ?= $(VIEW_FILES)
HANDOFF_GDS_fhg_link ?= $(FINAL_fhg_link)/final.gds
HANDOFF_GDS_fhg_top ?= $(FINAL_fhg_top)/final.gds
HANDOFF_VIEWS_fhg_link :=
HANDOFF_VIEWS_fhg_top = $(HANDOFF_VIEW_FILES)
HANDOFF_CORNERS := slow typ fast

# One SDC a mode and corner, and a capture mode for each stagger group. Each
# is written as plain SDC from a session on the final database, so that it
# reads without the sign-off command's helper that the constraints source.
# The port budgets count from the register nearest the mean clock arrival,
# which is not the same register at every corner, so a file holds one corner.
HANDOFF_MODES_fhg_link := func bist shift
HANDOFF_MODES_fhg_top := func bist shift capture_top capture_link0 capture_link1 capture_link2 capture_link3
HANDOFF_SDCS_fhg_link := $(foreach mode,$(HANDOFF_MODES_fhg_link),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS_fhg_top := $(foreach mode,$(HANDOFF_MODES_fhg_top),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_RUN ?= the build of commit $(shell git rev-parse --short HEAD)
handoff_sdcs = $(foreach sdc,$(HANDOFF_SDCS_$(1)),$(HANDOFF)/$(1)/$(1)_$(sdc).sdc)

# The session that reads one mode and corner: the final database with the
# partition's views, or for capture the flat netlists of both levels.
# Arguments: level, MODE_CORNER, write or source or handoff, and what the
# session is told besides.
HANDOFF_FLAT_INPUTS_fhg_top := $(FINAL_fhg_link)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_fhg_link)/reports/final.$(corner).spef)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_file = $(if $(filter handoff,$(3)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,constraints/$(1)_$(call handoff_mode,$(2)).sdc)
handoff_sdc_session = $(if $(findstring capture_,$(2)),\
  env CORNER=$(call handoff_corner,$(2)) CAPTURE_GROUP=$(word 2,$(subst _, ,$(2))) SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
    TOP_NETLIST=$(FINAL_fhg_top)/final.v LINK_NETLIST=$(FINAL_fhg_link)/final.v \
    TOP_SPEF=$(FINAL_fhg_top)/reports/final.$(call handoff_corner,$(2)).spef \
    LINK_SPEF=$(FINAL_fhg_link)/reports/final.$(call handoff_corner,$(2)).spef $(4) \
    sta -no_init -exit flow/handoff_capture.tcl,\
  env LEVEL=$(1) OUT=$(FINAL_$(1)) LINK_VIEWS=$(HANDOFF_VIEWS) MODE=$(2) CORNER=$(call handoff_corner,$(2)) \
    SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) $(4) \
    $(OPENROAD) flow/handoff_sdc$(if $(filter write,$(3)),,_compare).tcl)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(call handoff_sdcs,$(1))

define copy
	@mkdir -p $(@D)
	@cp $< $@
endef

.PHONY: handoff

# Under the Makefile's .SECONDARY, a deleted view would not be made again
# while the read-back result is newer than its source.
.NOTINTERMEDIATE: $(call handoff_files,fhg_link) $(call handoff_files,fhg_top)

# a session that stops with an error but printed no FAIL line still fails
handoff_status = { status=$$?; grep -q ": FAIL " $(2) || echo "handoff: read-back session $(1): FAIL exit status $$status" >> $(2); }

# the top's netlist and parasitics are read with the partition's handed-off views
HANDOFF_READS_fhg_link :=
HANDOFF_READS_fhg_top := $(HANDOFF)/fhg_link/fhg_link.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fhg_link/fhg_link_$(corner).lib)

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	$$(copy)
$(HANDOFF)/$(1)/$(1)_%.spef: $(FINAL_$(1))/reports/final.%.spef
	$$(copy)

$(HANDOFF)/$(1).sdc.stamp: $(FINAL_$(1))/final.odb $(FINAL_$(1))/final.v $(HANDOFF_FLAT_INPUTS_$(1)) flow/handoff_capture.tcl checks/flat_design.tcl $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_$(1))/reports/final.$(corner).spef) \
    flow/setup.tcl flow/handoff_sdc.tcl $(wildcard constraints/$(1)_*.sdc) $(HANDOFF_VIEWS_$(1)) FORCE
	$$(stamp)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1).sdc.stamp
	@mkdir -p $$(@D) $(B)/handoff/logs
	$$(call run,handoff,$(1)_sdc_$$*,$$(call handoff_sdc_session,$(1),$$*,write,TARGET=$$@ HANDOFF_RUN="$(HANDOFF_RUN)"))

# Each written SDC times the final database as its source does at its corner:
# worst setup and hold and the count of unconstrained endpoints, each file
# read in a session of its own.
$(HANDOFF)/compare/$(1)_%.txt: $(HANDOFF)/$(1)/$(1)_%.sdc flow/handoff_sdc_compare.tcl flow/handoff_capture.tcl
	@mkdir -p $$(@D)
	@sdc=$$*; \
	$$(call handoff_sdc_session,$(1),$$*,source,LABEL="$(1) $$* source") > $$(@D)/$(1)_$$*_source.log 2>&1; \
	$$(call handoff_sdc_session,$(1),$$*,handoff,LABEL="$(1) $$* handoff") > $$(@D)/$(1)_$$*_handoff.log 2>&1; \
	source=$$$$(grep -h "^sdc_compare: $(1) $$$$sdc source setup " $$(@D)/$(1)_$$$${sdc}_source.log | sed 's/.* source //'); \
	written=$$$$(grep -h "^sdc_compare: $(1) $$$$sdc handoff setup " $$(@D)/$(1)_$$$${sdc}_handoff.log | sed 's/.* handoff //'); \
	if [[ -n $$$$source && $$$$source == "$$$$written" && ( $$$$source == *" unconstrained 0" || $$$$source == *"(every one in or reached only from a held group)" ) ]]; then \
	  echo "handoff: compare $(1)_$$$$sdc.sdc: PASS $$$$source"; \
	else \
	  echo "handoff: compare $(1)_$$$$sdc.sdc: FAIL source [$$$$source] written [$$$$written]"; \
	fi > $$@
$(HANDOFF)/$(1).sdc_compare: $(foreach sdc,$(HANDOFF_SDCS_$(1)),$(HANDOFF)/compare/$(1)_$(sdc).txt)
	@echo "== handoff compare SDC $(1)"
	@cat $$^ > $$@
	@sed 's/^/   /' $$@

$(HANDOFF)/$(1).netlist.stamp: $(FINAL_$(1))/final.odb flow/setup.tcl flow/handoff_netlist.tcl $(HANDOFF_VIEWS_$(1)) FORCE
	$$(stamp)
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1).netlist.stamp
	@mkdir -p $$(@D)
	$$(call run,handoff,$(1)_netlist,LEVEL=$(1) OUT=$(FINAL_$(1)) LINK_VIEWS=$(HANDOFF_VIEWS) HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_netlist.tcl)
$(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/$(1).v

# Every session runs, and its result lines are kept whether they pass or
# fail, so that the handoff target fails on them. A file without a result
# line has failed.
$(HANDOFF)/$(1).readback: $(call handoff_files,$(1)) $(HANDOFF_READS_$(1)) flow/handoff_readback.tcl flow/handoff_gds.py flow/handoff_paths.py
	@echo "== handoff read back $(1)"
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(HANDOFF)/logs/$(1)_read_*.log
	@for session in abstract netlist physical $(HANDOFF_SDCS_$(1)); do \
	  view=$$$$session; mode=; \
	  case $$$$session in abstract|netlist|physical) ;; *) view=sdc; mode=$$$$session ;; esac; \
	  log=$(HANDOFF)/logs/$(1)_read_$$$$session.log; \
	  LEVEL=$(1) VIEW=$$$$view MODE=$$$$mode HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_readback.tcl > $$$$log 2>&1 \
	    || $$(call handoff_status,$$$$session,$$$$log); \
	done; \
	log=$(HANDOFF)/logs/$(1)_read_gds.log; \
	LEVEL=$(1) GDS=$(HANDOFF)/$(1)/$(1).gds LEF=$(HANDOFF)/$(1)/$(1).lef klayout -zz -r flow/handoff_gds.py > $$$$log 2>&1 \
	  || $$(call handoff_status,gds,$$$$log); \
	for file in $(notdir $(call handoff_files,$(1))); do \
	  grep -h "^handoff: read $$$$file in [A-Za-z]*: \(PASS\|FAIL\) " $(HANDOFF)/logs/$(1)_read_*.log \
	    || echo "handoff: read $$$$file: FAIL no read-back result"; \
	done > $$@.tmp; \
	grep -h "^handoff: read-back session" $(HANDOFF)/logs/$(1)_read_*.log >> $$@.tmp || true; \
	python3 flow/handoff_paths.py $(HANDOFF) $(1) $(notdir $(call handoff_files,$(1))) >> $$@.tmp \
	  || echo "handoff: paths $(1): FAIL exit status $$$$?" >> $$@.tmp
	@mv $$@.tmp $$@
	@sed 's/^/   /' $$@
endef

$(foreach level,fhg_link fhg_top,$(eval $(call handoff_rules,$(level))))

# the partition's views are the ones the top is signed off with
$(HANDOFF)/fhg_link/fhg_link.lef: $(HANDOFF_VIEWS)/fhg_link.lef
	$(copy)
$(HANDOFF)/fhg_link/fhg_link_%.lib: $(HANDOFF_VIEWS)/fhg_link_%.lib
	$(copy)

# the top's own views, one corner a session
$(HANDOFF)/fhg_top.views.stamp: $(FINAL_fhg_top)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_fhg_top)/reports/final.$(corner).spef) \
    flow/setup.tcl flow/handoff_views.tcl constraints/fhg_top_func.sdc $(HANDOFF_VIEW_FILES) FORCE
	$(stamp)
$(HANDOFF)/fhg_top/fhg_top_%.lib: $(HANDOFF)/fhg_top.views.stamp
	@mkdir -p $(@D)
	$(call run,handoff,fhg_top_views_$*,LEVEL=fhg_top OUT=$(FINAL_fhg_top) LINK_VIEWS=$(HANDOFF_VIEWS) HANDOFF=$(HANDOFF) CORNER=$* SDC_FUNC=constraints/fhg_top_func.sdc $(OPENROAD) flow/handoff_views.tcl)
$(HANDOFF)/fhg_top/fhg_top.lef: $(HANDOFF)/fhg_top/fhg_top_slow.lib

handoff: $(HANDOFF)/fhg_link.readback $(HANDOFF)/fhg_top.readback $(HANDOFF)/fhg_link.sdc_compare $(HANDOFF)/fhg_top.sdc_compare
	@cat $^ > $(HANDOFF)/readback.log
	@read=$$(grep -c "^handoff: read .*: PASS " $(HANDOFF)/readback.log); \
	  paths=$$(grep -c "^handoff: paths .*: PASS" $(HANDOFF)/readback.log); \
	  compared=$$(grep -c "^handoff: compare .*: PASS" $(HANDOFF)/readback.log); \
	  failed=$$(grep -c ": FAIL" $(HANDOFF)/readback.log); \
	  echo "handoff: $$read views read back, $$paths files name no path outside the hand-off folder, $$compared SDC timings equal their sources, $$failed failed" \
	    | tee -a $(HANDOFF)/readback.log; \
	  [[ $$failed == 0 ]]
