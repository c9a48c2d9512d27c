SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

B := build
FINAL_fhg_link := $(B)/fhg_link
# the top as signed off: the routed top after its last hold repair (flow/hold.mk)
FINAL_fhg_top := $(B)/fhg_top/hold
FINAL_GDS_fhg_top := $(FINAL_fhg_top)/final.gds
OPENROAD := openroad -no_init -threads 4 -exit
YOSYS := yosys

# RTL file lists as signoff reads them
rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
DESIGN_fhg_link := designs/fhg_link.json
DESIGN_fhg_top := design.json

MODES_fhg_link := func bist shift
MODES_fhg_top := func bist shift capture
SHORT_fhg_link := link
SHORT_fhg_top := top
RTL_fhg_link := $(call rtl_files,$(DESIGN_fhg_link))
RTL_fhg_top := $(call rtl_files,$(DESIGN_fhg_top))
BLACKBOXES_fhg_link :=
BLACKBOXES_fhg_top := fhg_link
VIEWS := $(B)/fhg_link/views
VIEW_FILES := $(VIEWS)/fhg_link.lef $(VIEWS)/fhg_link_slow.lib $(VIEWS)/fhg_link_typ.lib $(VIEWS)/fhg_link_fast.lib
VIEWS_fhg_link :=
VIEWS_fhg_top := $(VIEW_FILES) $(VIEWS)/fhg_link_slow_registers.txt $(VIEWS)/fhg_link_fast_registers.txt
GDS_fhg_link :=
GDS_fhg_top := $(B)/fhg_link/final.gds
SHIFT_INPUTS_fhg_link :=
SHIFT_INPUTS_fhg_top := constraints/fhg_top_shift.sdc flow/shift_trees.tcl
ROUTE_INPUTS_fhg_link :=
ROUTE_INPUTS_fhg_top := flow/partition_diodes.tcl
ANTENNA_IN_fhg_link := 9_eco
ANTENNA_IN_fhg_top := 9_eco
ANTENNA_LINK_DB_fhg_link :=
ANTENNA_LINK_DB_fhg_top := $(B)/fhg_link/final.odb
FINISH_IN_fhg_link := 9_antenna
FINISH_IN_fhg_top := 9_antenna

.PHONY: all link top ci early signoff check-top clean-link clean-top FORCE
all: link top final-views top-hold
link: $(B)/fhg_link/place.done $(B)/fhg_link/done $(VIEW_FILES)
top: $(B)/fhg_top/place.done $(B)/fhg_top/done

# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds a hash of the inputs and is rewritten only when that differs.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_NOTE)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, keep its log, and show the end of the log if it fails
define run
	@echo "== $(1) $(2)"
	@$(3) > $(B)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(B)/$(1)/logs/$(2).log; exit 1; }
endef

define level_rules
$(B)/$(1)/synth.stamp: STAMP_NOTE = $(RTL_$(1)) $(BLACKBOXES_$(1))
$(B)/$(1)/synth.stamp: $(DESIGN_$(1)) $(RTL_$(1)) flow/synth.tcl FORCE
	$$(stamp)
$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	$$(call run,$(1),1_synth,LEVEL=$(1) OUT=$(B)/$(1) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" $(YOSYS) -c flow/synth.tcl)

$(B)/$(1)/2_floorplan.stamp: $(B)/$(1)/synth.v flow/setup.tcl flow/floorplan_$(SHORT_$(1)).tcl $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/2_floorplan.odb: $(B)/$(1)/2_floorplan.stamp
	$$(call run,$(1),2_floorplan,LEVEL=$(1) OUT=$(B)/$(1) $(OPENROAD) flow/floorplan_$(SHORT_$(1)).tcl)

$(B)/$(1)/3_scan.stamp: $(B)/$(1)/2_floorplan.odb flow/setup.tcl flow/scan_replace.tcl FORCE
	$$(stamp)
$(B)/$(1)/3_scan.odb: $(B)/$(1)/3_scan.stamp
	$$(call run,$(1),3_scan,LEVEL=$(1) OUT=$(B)/$(1) $(OPENROAD) flow/scan_replace.tcl)

$(B)/$(1)/4_pdn.stamp: $(B)/$(1)/3_scan.odb flow/setup.tcl flow/pdn_$(SHORT_$(1)).tcl FORCE
	$$(stamp)
$(B)/$(1)/4_pdn.odb: $(B)/$(1)/4_pdn.stamp
	$$(call run,$(1),4_pdn,LEVEL=$(1) OUT=$(B)/$(1) $(OPENROAD) flow/pdn_$(SHORT_$(1)).tcl)

$(B)/$(1)/5_global_place.stamp: $(B)/$(1)/4_pdn.odb flow/setup.tcl flow/global_place.tcl flow/place_spares.tcl flow/spare_centres.tcl constraints/$(1)_bist.sdc $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/5_global_place.odb: $(B)/$(1)/5_global_place.stamp
	$$(call run,$(1),5_global_place,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc $(OPENROAD) flow/global_place.tcl)

$(B)/$(1)/6_scan_chains.stamp: $(B)/$(1)/5_global_place.odb flow/setup.tcl flow/scan_chains.tcl FORCE
	$$(stamp)
$(B)/$(1)/6_scan_chains.odb: $(B)/$(1)/6_scan_chains.stamp
	$$(call run,$(1),6_scan_chains,LEVEL=$(1) OUT=$(B)/$(1) $(OPENROAD) flow/scan_chains.tcl)

$(B)/$(1)/7_place.stamp: $(B)/$(1)/6_scan_chains.odb flow/setup.tcl flow/place.tcl constraints/$(1)_bist.sdc $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/7_place.odb: $(B)/$(1)/7_place.stamp
	$$(call run,$(1),7_place,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc $(OPENROAD) flow/place.tcl)

$(B)/$(1)/8_cts.stamp: $(B)/$(1)/7_place.odb flow/setup.tcl flow/figures.tcl flow/cts.tcl flow/clock_loads.py checks/em_rule.py constraints/$(1)_bist.sdc $(SHIFT_INPUTS_$(1)) $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/8_cts.odb: $(B)/$(1)/8_cts.stamp
	$$(call run,$(1),8_cts,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc $(OPENROAD) flow/cts.tcl)
	$$(if $(SHIFT_INPUTS_$(1)),$$(call run,$(1),8_shift_trees,LEVEL=$(1) OUT=$(B)/$(1) STAGE=8_cts CORNER=slow BALANCE=1 SDC_SHIFT=constraints/$(1)_shift.sdc $(OPENROAD) flow/shift_trees.tcl))

$(B)/$(1)/9_0_global_route.stamp: $(B)/$(1)/8_cts.odb flow/setup.tcl flow/figures.tcl flow/global_route.tcl constraints/$(1)_bist.sdc $(ROUTE_INPUTS_$(1)) $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/9_0_global_route.odb: $(B)/$(1)/9_0_global_route.stamp
	$$(call run,$(1),9_0_global_route,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc $(OPENROAD) flow/global_route.tcl)

$(B)/$(1)/9_route.stamp: $(B)/$(1)/9_0_global_route.odb flow/setup.tcl flow/figures.tcl flow/route.tcl flow/extract.tcl flow/route_repair.tcl flow/sram_pin_eco.tcl constraints/$(1)_bist.sdc $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/9_route.odb: $(B)/$(1)/9_route.stamp
	$$(call run,$(1),9_1_route,LEVEL=$(1) OUT=$(B)/$(1) $(OPENROAD) flow/route.tcl)
	$$(call run,$(1),9_route_extract,LEVEL=$(1) OUT=$(B)/$(1) STAGE=9_1_route $(OPENROAD) flow/extract.tcl)
	$$(call run,$(1),9_route_repair,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc ROUTE_IN=9_1_route ROUTE_OUT=9_2_repair $(OPENROAD) flow/route_repair.tcl)
	$$(call run,$(1),9_repair_extract,LEVEL=$(1) OUT=$(B)/$(1) STAGE=9_2_repair $(OPENROAD) flow/extract.tcl)
	$$(call run,$(1),9_sram_pin_eco,LEVEL=$(1) OUT=$(B)/$(1) SDC_FLOW=constraints/$(1)_bist.sdc ROUTE_IN=9_2_repair ROUTE_OUT=9_route $(OPENROAD) flow/sram_pin_eco.tcl)

# The last hold, slew and load misses are mended on the routed and extracted
# database, one mode at a time, and only the changed nets are routed again.
# The post-route repair reroutes some hundred nets, and the router's detours
# around the SRAMs can then leave a net that it did not touch over its slew
# or a clock leaf longer than before, so both levels take this stage.
$(B)/$(1)/9_eco.stamp: $(B)/$(1)/9_route.odb flow/setup.tcl flow/figures.tcl flow/extract.tcl flow/route_eco.tcl \
    $(wildcard constraints/$(1)_*.sdc) $(VIEWS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/9_eco.odb: $(B)/$(1)/9_eco.stamp
	$$(call run,$(1),9_route_final_extract,LEVEL=$(1) OUT=$(B)/$(1) STAGE=9_route $(OPENROAD) flow/extract.tcl)
	$$(call run,$(1),9_eco,LEVEL=$(1) OUT=$(B)/$(1) ROUTE_IN=9_route ROUTE_OUT=9_eco $(OPENROAD) flow/route_eco.tcl)

# The stricter antenna deck on the routed level, a diode beside each gate of
# the nets it finds, those nets routed again, and the deck again, which must pass
$(B)/$(1)/9_antenna.stamp: $(B)/$(1)/$(ANTENNA_IN_$(1)).odb flow/setup.tcl flow/antenna_diodes.sh flow/antenna_diodes.tcl flow/stream.py \
    checks/antenna.sh checks/antenna_report.py checks/antenna_gates.py checks/antenna_nets.tcl $(GDS_$(1)) $(VIEWS_$(1)) $(ANTENNA_LINK_DB_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/9_antenna.odb: $(B)/$(1)/9_antenna.stamp
	$$(call run,$(1),9_antenna,EXTRA_LEFS="$(filter %.lef,$(VIEWS_$(1)))" EXTRA_GDS="$(GDS_$(1))" \
	  flow/antenna_diodes.sh $(1) $(B)/$(1) $(ANTENNA_IN_$(1)) 9_antenna $(ANTENNA_LINK_DB_$(1)))
	@grep "^antenna: $(1) stage" $(B)/$(1)/logs/9_antenna.log | sed 's/^/   /'

$(B)/$(1)/10_finish.stamp: $(B)/$(1)/$(FINISH_IN_$(1)).odb flow/setup.tcl flow/finish.tcl FORCE
	$$(stamp)
$(B)/$(1)/final.odb: $(B)/$(1)/10_finish.stamp
	$$(call run,$(1),10_finish,LEVEL=$(1) OUT=$(B)/$(1) FINISH_IN=$(FINISH_IN_$(1)) $(OPENROAD) flow/finish.tcl)
$(B)/$(1)/final.def $(B)/$(1)/final.v: $(B)/$(1)/final.odb

$(B)/$(1)/reports/final.typ.spef: $(B)/$(1)/final.odb flow/setup.tcl flow/extract.tcl
	$$(call run,$(1),final_extract,LEVEL=$(1) OUT=$(B)/$(1) STAGE=final $(OPENROAD) flow/extract.tcl)
$(B)/$(1)/reports/final.slow.spef $(B)/$(1)/reports/final.fast.spef: $(B)/$(1)/reports/final.typ.spef

$(B)/$(1)/final.gds.stamp: $(B)/$(1)/final.def flow/stream.py $(GDS_$(1)) FORCE
	$$(stamp)
$(B)/$(1)/final.gds: $(B)/$(1)/final.gds.stamp
	$$(call run,$(1),11_stream,DEF=$(B)/$(1)/final.def GDS=$$@ EXTRA_LEFS="$(filter %.lef,$(VIEWS_$(1)))" EXTRA_GDS="$(GDS_$(1))" klayout -zz -r flow/stream.py)

$(B)/$(1)/final.png: $(B)/$(1)/final.def flow/image.py
	@echo "== $(1) final image"
	@DEF=$(B)/$(1)/final.def PNG=$$@ EXTRA_LEFS="$(filter %.lef,$(VIEWS_$(1)))" klayout -zz -r flow/image.py > $(B)/$(1)/logs/final_image.log 2>&1

$(B)/$(1)/reports/cts_%.stamp: $(B)/$(1)/8_cts.odb flow/setup.tcl flow/report_timing.tcl constraints/$(1)_%.sdc FORCE
	$$(stamp)
$(B)/$(1)/reports/cts_%.rpt: $(B)/$(1)/reports/cts_%.stamp
	@echo "== $(1) timing cts $$*"
	@LEVEL=$(1) OUT=$(B)/$(1) STAGE=8_cts MODE=$$* SDC=constraints/$(1)_$$*.sdc $(OPENROAD) flow/report_timing.tcl > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^stage:" $$@ | sed 's/^/   /'

$(B)/$(1)/reports/final_%.stamp: $(B)/$(1)/final.odb $(B)/$(1)/reports/final.typ.spef flow/setup.tcl flow/report_timing.tcl constraints/$(1)_%.sdc FORCE
	$$(stamp)
$(B)/$(1)/reports/final_%.rpt: $(B)/$(1)/reports/final_%.stamp
	@echo "== $(1) timing final $$*"
	@LEVEL=$(1) OUT=$(B)/$(1) STAGE=final MODE=$$* SDC=constraints/$(1)_$$*.sdc $(OPENROAD) flow/report_timing.tcl > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^stage:" $$@ | sed 's/^/   /'

$(B)/$(1)/reports/shift_trees_%.rpt: $(B)/$(1)/final.odb $(B)/$(1)/reports/final.typ.spef flow/setup.tcl flow/shift_trees.tcl constraints/$(1)_shift.sdc $(VIEWS_$(1))
	@echo "== $(1) shift trees $$*"
	@LEVEL=$(1) OUT=$(B)/$(1) STAGE=final CORNER=$$* SDC_SHIFT=constraints/$(1)_shift.sdc $(OPENROAD) flow/shift_trees.tcl > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^shift: .*(smallest|spread)" $$@ | sed 's/^/   /'

$(B)/$(1)/done: $(B)/$(1)/final.gds $(B)/$(1)/final.png $(foreach stage,cts final,$(foreach mode,$(MODES_$(1)),$(B)/$(1)/reports/$(stage)_$(mode).rpt)) $(if $(SHIFT_INPUTS_$(1)),$(B)/$(1)/reports/shift_trees_slow.rpt $(B)/$(1)/reports/shift_trees_fast.rpt)
	@touch $$@

$(B)/$(1)/reports/place_%.stamp: $(B)/$(1)/7_place.odb flow/setup.tcl flow/report_timing.tcl constraints/$(1)_%.sdc FORCE
	$$(stamp)
$(B)/$(1)/reports/place_%.rpt: $(B)/$(1)/reports/place_%.stamp
	@echo "== $(1) timing $$*"
	@LEVEL=$(1) OUT=$(B)/$(1) STAGE=7_place MODE=$$* SDC=constraints/$(1)_$$*.sdc $(OPENROAD) flow/report_timing.tcl > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^(worst slack|tns)" $$@ | sed 's/^/   /'

$(B)/$(1)/place.png: $(B)/$(1)/7_place.odb flow/image.py
	@echo "== $(1) image"
	@echo "read_db $(B)/$(1)/7_place.odb; write_def $(B)/$(1)/7_place.def" | $(OPENROAD) > $(B)/$(1)/logs/image.log 2>&1
	@DEF=$(B)/$(1)/7_place.def PNG=$$@ EXTRA_LEFS="$(filter %.lef,$(VIEWS_$(1)))" klayout -zz -r flow/image.py >> $(B)/$(1)/logs/image.log 2>&1

$(B)/$(1)/place.done: $(foreach mode,$(MODES_$(1)),$(B)/$(1)/reports/place_$(mode).rpt) $(B)/$(1)/place.png
	@touch $$@

clean-$(SHORT_$(1)):
	rm -rf $(B)/$(1)
endef

$(foreach level,fhg_link fhg_top,$(eval $(call level_rules,$(level))))

include flow/views.mk
include flow/hold.mk

# partition views for the top, one corner a session
$(VIEWS)/abstract.stamp: $(B)/fhg_link/final.odb $(B)/fhg_link/reports/final.typ.spef flow/setup.tcl flow/abstract.tcl flow/abstract_antenna.py constraints/fhg_link_func.sdc FORCE
	$(stamp)
$(VIEWS)/fhg_link_%.lib: $(VIEWS)/abstract.stamp
	$(call run,fhg_link,abstract_$*,LEVEL=fhg_link OUT=$(B)/fhg_link CORNER=$* SDC_FUNC=constraints/fhg_link_func.sdc $(OPENROAD) flow/abstract.tcl)
$(VIEWS)/fhg_link.lef: $(VIEWS)/fhg_link_slow.lib
$(VIEWS)/fhg_link_%_registers.txt: $(VIEWS)/fhg_link_%.lib
	@test -f $@

# CI: the partition through global placement and its checks, the floorplan
# and scan check, the four-state reset simulation on the synthesized netlists
# of both levels, and signoff's early run on the placed partition and on the
# top's synthesized netlist
ci: $(B)/fhg_link/place.done $(B)/fhg_top/synth.v
	@echo "== fhg_link ci checks"
	@for mode in $(MODES_fhg_link); do \
	  LEVEL=fhg_link OUT=$(B)/fhg_link MODE=$$mode SDC=constraints/fhg_link_$$mode.sdc \
	    $(OPENROAD) flow/ci_checks.tcl > $(B)/fhg_link/logs/ci_$$mode.log 2>&1 \
	    || { tail -30 $(B)/fhg_link/logs/ci_$$mode.log; exit 1; }; \
	  if grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(B)/fhg_link/logs/ci_$$mode.log; then \
	    echo "ci: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  grep "^ci:" $(B)/fhg_link/logs/ci_$$mode.log; \
	done
	@LEVEL=fhg_link OUT=$(B)/fhg_link $(OPENROAD) flow/check_floorplan.tcl > $(B)/fhg_link/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(check|FAIL|PASS)" $(B)/fhg_link/logs/check_floorplan.log; exit $$status
	@tclsh flow/check_taps.tcl
	@$(MAKE) --no-print-directory check-scan-link
	@$(MAKE) --no-print-directory check-spares-link SPARES_LINK_DB=$(B)/fhg_link/7_place.odb
	@$(MAKE) --no-print-directory check-reset
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory test

# the testbench, its mutants and coverage (from RTL freeze on) and the locked limits; the README names this as the test command
test:
	signoff run signoff/fhg_top.toml --only lock,design,bench,mutants,coverage --out $(B)/signoff/test_top

early:
	signoff run signoff/fhg_link.toml --early $(B)/fhg_link/7_place.odb
	signoff run signoff/fhg_top.toml --early $(B)/fhg_top/synth.v

# The whole sign-off: both levels to GDS, the command on each, then the
# project's own checks on the final databases. Every part runs, each records
# its exit status, and the target fails at the end if any part failed. With
# make -j3 the partition's sign-off runs beside the top's flow, and the own
# checks beside the top's sign-off. The top's sign-off takes the partition's
# power from the partition's report, and the flat timing check reads the
# netlists and parasitics that both sign-off runs wrote, so it comes last.
# The partition's configuration holds ports, pins, pin order and outline to
# release 1.2's floorplan, which release-1.2-floorplan builds from its own
# commit, and so does the top's.
FINAL_CHECKS := check-reset check-scan check-spares check-stagger check-hold-buffers check-shift-ir check-utilization check-antenna
STATUS := $(B)/signoff/status
LINK_SIGNOFF := fhg_link
TOP_SIGNOFF := fhg_top
CHECK_DATABASES := CHECK_LINK_DB=$(FINAL_fhg_link)/final.odb CHECK_TOP_DB=$(FINAL_fhg_top)/final.odb \
  SCAN_LINK_DB=$(FINAL_fhg_link)/final.odb SCAN_TOP_DB=$(FINAL_fhg_top)/final.odb \
  RESET_TOP_NETLIST=$(FINAL_fhg_top)/final.v RESET_LINK_NETLIST=$(FINAL_fhg_link)/final.v \
  ANTENNA_TOP_GDS=$(FINAL_GDS_fhg_top) ANTENNA_LINK_GDS=$(FINAL_fhg_link)/final.gds \
  SHIFT_IR_LINK_LIB=$(FINAL_VIEWS)/fhg_link_typ.lib \
  FLAT_TOP_OUT=$(B)/signoff/$(TOP_SIGNOFF) EM_TOP_OUT=$(B)/signoff/$(TOP_SIGNOFF) \
  FLAT_LINK_OUT=$(B)/signoff/$(LINK_SIGNOFF) EM_LINK_OUT=$(B)/signoff/$(LINK_SIGNOFF) \
  EM_SIGNAL_LINK_LIB=$(FINAL_VIEWS)/fhg_link_typ.lib
.PHONY: signoff-link signoff-top final-checks flat-check em-check
# SIGNOFF_FLAGS passes options to both sign-off runs, for example --record to
# renew their rows in runs/signoff.csv (CI records nothing)
SIGNOFF_FLAGS ?=

signoff-link: link release-1.2-floorplan
	@mkdir -p $(STATUS)
	@signoff run signoff/$(LINK_SIGNOFF).toml $(SIGNOFF_FLAGS) --out $(B)/signoff/$(LINK_SIGNOFF); echo $$? > $(STATUS)/fhg_link

signoff-top: top final-views top-hold release-1.2-floorplan signoff-link
	@mkdir -p $(STATUS)
	@signoff run signoff/$(TOP_SIGNOFF).toml $(SIGNOFF_FLAGS) --out $(B)/signoff/$(TOP_SIGNOFF); echo $$? > $(STATUS)/fhg_top

final-checks: link top final-views top-hold
	@mkdir -p $(STATUS)
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(CHECK_DATABASES) || status=1; \
	done; \
	echo $$status > $(STATUS)/checks

# flat timing, and the views against it at every crossing endpoint
flat-check: signoff-link signoff-top
	@mkdir -p $(STATUS)
	@status=0; \
	$(MAKE) --no-print-directory check-flat-timing $(CHECK_DATABASES) || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_CHECK=$(FINAL_VIEWS) VIEWS_TOP_OUT=$(B)/signoff/$(TOP_SIGNOFF) \
	  VIEWS_LINK_OUT=$(B)/signoff/$(LINK_SIGNOFF) || status=1; \
	echo $$status > $(STATUS)/flat

# electromigration reads the grid currents of both sign-off runs and those of
# the shift IR check, and the parasitics and activity of both sign-off runs
em-check: signoff-link signoff-top final-checks
	@mkdir -p $(STATUS)
	@status=0; \
	$(MAKE) --no-print-directory check-em $(CHECK_DATABASES) || status=1; \
	$(MAKE) --no-print-directory check-em-signal $(CHECK_DATABASES) || status=1; \
	echo $$status > $(STATUS)/em

signoff: signoff-link signoff-top final-checks flat-check em-check
	@for part in fhg_link fhg_top checks flat em; do echo "signoff: $$part exit status $$(cat $(STATUS)/$$part)"; done
	@! grep -qv '^0$$' $(STATUS)/fhg_link $(STATUS)/fhg_top $(STATUS)/checks $(STATUS)/flat $(STATUS)/em

check-top: $(B)/fhg_top/place.done
	@LEVEL=fhg_top OUT=$(B)/fhg_top $(OPENROAD) flow/check_floorplan.tcl > $(B)/fhg_top/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(check|FAIL|PASS)" $(B)/fhg_top/logs/check_floorplan.log; exit $$status

FORCE:

include checks/checks.mk
# the hand-off takes the partition's views that the top is signed off with
HANDOFF_VIEWS := $(FINAL_VIEWS)
HANDOFF_VIEW_FILES := $(FINAL_VIEW_FILES)
include flow/handoff.mk
include flow/release.mk
include doc/tables.mk
