# ECOs after release 1.0, each on the database of the one before. The
# released RTL, constraints, flow and rules above are left as they are, so
# make still rebuilds release 1.0 exactly. The Makefile of commit 5ecd329
# includes this file; later commits build release 2.0 and keep it as the
# record.

# Release 1.0.1: antenna diodes on the routed top
ECO_ANTENNA := $(B)/eco/antenna_1_0_1/fhg_top
$(ECO_ANTENNA)/eco.stamp: $(B)/fhg_top/final.odb flow/setup.tcl eco/antenna_1_0_1/diodes.tcl eco/antenna_1_0_1/gates.txt $(VIEW_FILES) FORCE
	$(stamp)
$(ECO_ANTENNA)/final.odb: $(ECO_ANTENNA)/eco.stamp
	$(call run,eco/antenna_1_0_1/fhg_top,diodes,LEVEL=fhg_top OUT=$(ECO_ANTENNA) START=$(B)/fhg_top/final.odb \
	  GATES=eco/antenna_1_0_1/gates.txt $(OPENROAD) eco/antenna_1_0_1/diodes.tcl)
$(ECO_ANTENNA)/final.def $(ECO_ANTENNA)/final.v: $(ECO_ANTENNA)/final.odb
$(ECO_ANTENNA)/reports/final.typ.spef: $(ECO_ANTENNA)/final.odb flow/setup.tcl flow/extract.tcl
	$(call run,eco/antenna_1_0_1/fhg_top,final_extract,LEVEL=fhg_top OUT=$(ECO_ANTENNA) STAGE=final $(OPENROAD) flow/extract.tcl)
$(ECO_ANTENNA)/reports/final.slow.spef $(ECO_ANTENNA)/reports/final.fast.spef: $(ECO_ANTENNA)/reports/final.typ.spef
$(ECO_ANTENNA)/final.gds: $(ECO_ANTENNA)/final.odb flow/stream.py $(GDS_fhg_top) $(VIEW_FILES)
	$(call run,eco/antenna_1_0_1/fhg_top,stream,DEF=$(ECO_ANTENNA)/final.def GDS=$@ EXTRA_LEFS="$(VIEWS)/fhg_link.lef" \
	  EXTRA_GDS="$(GDS_fhg_top)" klayout -zz -r flow/stream.py)
$(ECO_ANTENNA)/final.png: $(ECO_ANTENNA)/final.odb flow/image.py
	$(call run,eco/antenna_1_0_1/fhg_top,image,DEF=$(ECO_ANTENNA)/final.def PNG=$@ EXTRA_LEFS="$(VIEWS)/fhg_link.lef" klayout -zz -r flow/image.py)

.PHONY: eco-antenna
eco-antenna: $(ECO_ANTENNA)/final.gds $(ECO_ANTENNA)/reports/final.typ.spef $(ECO_ANTENNA)/final.png

# Release 1.1, hyperframe sync with hysteresis. Release 1.0's sources stay as they are; the
# patch is applied to a copy whose design files point into it, for signoff/fhg_*_sync.toml.
SYNC := $(B)/eco/sync_1_1
SYNC_PATCH := eco/sync_1_1/deframer_sync.patch
SYNC_CASES := ride_one ride_two third false_search false_sync slip stall reset_confirm bist_confirm
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex) design.json designs/fhg_link.json \
  eco/eco.mk eco/design_copy.py

.PHONY: eco-sync eco-sync-compare

eco-sync: $(SYNC)/src/design.json

# $(1) the copy, $(2) not empty to put release 1.0's RTL back after the patch
define eco_copy
	@echo "== eco sync_1_1 $(notdir $(1))"
	@rm -rf $(1)
	@mkdir -p $(1)/tests $(1)/designs
	@cp -r rtl tb model $(1)/
	@cp -r tests/cases $(1)/tests/
	@patch -p1 -s --no-backup-if-mismatch -d $(1) < $(SYNC_PATCH)
	$(if $(2),@cp rtl/*.sv $(1)/rtl/)
	@sed -i 's|"tests/cases/|"$(1)/tests/cases/|' $(1)/tb/fhg_tb.sv
	@test $$(grep -c '"$(1)/tests/cases/' $(1)/tb/fhg_tb.sv) -eq 4 || { echo "eco: the bench does not read its vectors from $(1)"; exit 1; }
	@python3 $(1)/model/fhg_selftest.py
	@python3 $(1)/model/fhg_vectors.py
	@python3 eco/design_copy.py designs/fhg_link.json $(1)/designs/fhg_link.json $(1) --add +test=sync
	@python3 eco/design_copy.py design.json $(1)/design.json $(1) --add +test=sync
endef

$(SYNC)/src/design.json: $(SYNC_PATCH) $(ECO_SOURCES)
	$(call eco_copy,$(SYNC)/src)

# the patched bench and model on release 1.0's RTL
$(SYNC)/rel10/design.json: $(SYNC_PATCH) $(ECO_SOURCES)
	$(call eco_copy,$(SYNC)/rel10,release)

# Every sync case alone, on the patched RTL and on release 1.0's: each must pass on the first
# and fail on the second.
eco-sync-compare: $(SYNC)/src/design.json $(SYNC)/rel10/design.json
	@python3 eco/compare_runs.py --limits signoff/fhg_top.limits.toml --out $(SYNC)/compare \
	  --run "+test=sync +fails=100000 +case=" --cases $(SYNC_CASES) --skip "matches no decision" \
	  --pass $(SYNC)/src/design.json --fail $(SYNC)/rel10/design.json \
	  --macros RM_IHPSG13_2P_256x32_c2_bm_bist fhg_link

# Release 1.1's partition: the patched RTL synthesized by the release's script,
# the changed cones found against release 1.0's netlist, and the functional ECO
# on release 1.0.1's routed partition, repaired, filled, extracted and viewed
# as the release's own partition is.
SYNC_LINK := $(SYNC)/fhg_link
SYNC_VIEW_FILES := $(SYNC_LINK)/views/fhg_link.lef $(SYNC_LINK)/views/fhg_link_slow.lib \
  $(SYNC_LINK)/views/fhg_link_typ.lib $(SYNC_LINK)/views/fhg_link_fast.lib

$(SYNC_LINK)/synth.stamp: $(SYNC)/src/design.json $(SYNC_PATCH) $(RTL_fhg_link) flow/synth.tcl FORCE
	$(stamp)
$(SYNC_LINK)/synth.v: $(SYNC_LINK)/synth.stamp
	$(call run,eco/sync_1_1/fhg_link,1_synth,LEVEL=fhg_link OUT=$(SYNC_LINK) \
	  RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(SYNC)/src/designs/fhg_link.json'))['files']))")" \
	  BLACKBOXES="" $(YOSYS) -c flow/synth.tcl)

$(SYNC_LINK)/cones/patch.txt: $(B)/fhg_link/synth.v $(SYNC_LINK)/synth.v eco/cone_patch.py
	@mkdir -p $(@D)
	$(call run,eco/sync_1_1/fhg_link,2_cones,python3 eco/cone_patch.py compare $(B)/fhg_link/synth.v $(SYNC_LINK)/synth.v $(SYNC_LINK)/cones)

$(SYNC_LINK)/patch.stamp: $(B)/fhg_link/final.odb $(B)/fhg_link/6_scan_chains.odb $(SYNC_LINK)/cones/patch.txt \
    flow/setup.tcl eco/sync_1_1/partition.tcl eco/sync_1_1/diodes.tcl FORCE
	$(stamp)
$(SYNC_LINK)/patch.odb: $(SYNC_LINK)/patch.stamp
	$(call run,eco/sync_1_1/fhg_link,3_patch,LEVEL=fhg_link OUT=$(SYNC_LINK) START=$(B)/fhg_link/final.odb \
	  SDC_FLOW=constraints/fhg_link_bist.sdc PATCH=$(SYNC_LINK)/cones/patch.txt SCAN_REPORT=$(B)/fhg_link/logs/6_scan_chains.log \
	  $(OPENROAD) eco/sync_1_1/partition.tcl)
	$(call run,eco/sync_1_1/fhg_link,3_diodes,LEVEL=fhg_link OUT=$(SYNC_LINK) NETS=$(SYNC_LINK)/reports/patch_nets.txt \
	  DIODES_IN=patch_routed DIODES_OUT=patch $(OPENROAD) eco/sync_1_1/diodes.tcl)
	$(call run,eco/sync_1_1/fhg_link,3_patch_extract,LEVEL=fhg_link OUT=$(SYNC_LINK) STAGE=patch $(OPENROAD) flow/extract.tcl)

$(SYNC_LINK)/repair.stamp: $(SYNC_LINK)/patch.odb flow/setup.tcl flow/figures.tcl flow/extract.tcl flow/route_eco.tcl \
    $(wildcard constraints/fhg_link_*.sdc) FORCE
	$(stamp)
$(SYNC_LINK)/repair.odb: $(SYNC_LINK)/repair.stamp
	$(call run,eco/sync_1_1/fhg_link,4_repair,LEVEL=fhg_link OUT=$(SYNC_LINK) ROUTE_IN=patch ROUTE_OUT=repair $(OPENROAD) flow/route_eco.tcl)
	$(call run,eco/sync_1_1/fhg_link,4_repair_extract,LEVEL=fhg_link OUT=$(SYNC_LINK) STAGE=repair $(OPENROAD) flow/extract.tcl)

$(SYNC_LINK)/close.odb: $(SYNC_LINK)/repair.odb eco/sync_1_1/close.tcl
	$(call run,eco/sync_1_1/fhg_link,4_close,LEVEL=fhg_link OUT=$(SYNC_LINK) SDC_FLOW=constraints/fhg_link_bist.sdc \
	  CLOSE_IN=repair CLOSE_OUT=close $(OPENROAD) eco/sync_1_1/close.tcl)

$(SYNC_LINK)/final.odb: $(SYNC_LINK)/close.odb eco/sync_1_1/finish.tcl
	$(call run,eco/sync_1_1/fhg_link,5_finish,LEVEL=fhg_link OUT=$(SYNC_LINK) FINISH_IN=close \
	  SWEPT=$(SYNC_LINK)/reports/eco_swept.txt $(OPENROAD) eco/sync_1_1/finish.tcl)
$(SYNC_LINK)/final.def $(SYNC_LINK)/final.v: $(SYNC_LINK)/final.odb
$(SYNC_LINK)/reports/final.typ.spef: $(SYNC_LINK)/final.odb flow/setup.tcl flow/extract.tcl
	$(call run,eco/sync_1_1/fhg_link,final_extract,LEVEL=fhg_link OUT=$(SYNC_LINK) STAGE=final $(OPENROAD) flow/extract.tcl)
$(SYNC_LINK)/reports/final.slow.spef $(SYNC_LINK)/reports/final.fast.spef: $(SYNC_LINK)/reports/final.typ.spef

# views one corner a session, as for release 1.0
$(SYNC_LINK)/views/fhg_link_%.lib: $(SYNC_LINK)/final.odb $(SYNC_LINK)/reports/final.typ.spef flow/setup.tcl flow/abstract.tcl constraints/fhg_link_func.sdc
	$(call run,eco/sync_1_1/fhg_link,abstract_$*,LEVEL=fhg_link OUT=$(SYNC_LINK) CORNER=$* SDC_FUNC=constraints/fhg_link_func.sdc $(OPENROAD) flow/abstract.tcl)
$(SYNC_LINK)/views/fhg_link.lef: $(SYNC_LINK)/views/fhg_link_slow.lib
$(SYNC_LINK)/views/fhg_link_%_registers.txt: $(SYNC_LINK)/views/fhg_link_%.lib
	@test -f $@

$(SYNC_LINK)/final.gds: $(SYNC_LINK)/final.def flow/stream.py
	$(call run,eco/sync_1_1/fhg_link,stream,DEF=$(SYNC_LINK)/final.def GDS=$@ EXTRA_LEFS="" EXTRA_GDS="" klayout -zz -r flow/stream.py)
$(SYNC_LINK)/final.png: $(SYNC_LINK)/final.def flow/image.py
	$(call run,eco/sync_1_1/fhg_link,image,DEF=$(SYNC_LINK)/final.def PNG=$@ EXTRA_LEFS="" klayout -zz -r flow/image.py)

.PHONY: eco-sync-link
eco-sync-link: $(SYNC_LINK)/final.gds $(SYNC_LINK)/final.png $(SYNC_VIEW_FILES)

# Release 1.1's top is release 1.0.1's routed top as it stands, in a database
# of its own (a block property names the release), streamed with the new
# partition GDS; sign-off's [frozen] compares the two databases.
SYNC_TOP := $(SYNC)/fhg_top
$(SYNC_TOP)/final.odb: $(ECO_ANTENNA)/final.odb eco/sync_1_1/top.tcl
	@mkdir -p $(SYNC_TOP)/logs
	$(call run,eco/sync_1_1/fhg_top,keep,START=$(ECO_ANTENNA)/final.odb OUT=$(SYNC_TOP) $(OPENROAD) eco/sync_1_1/top.tcl)
$(SYNC_TOP)/final.def $(SYNC_TOP)/final.v: $(SYNC_TOP)/final.odb
$(SYNC_TOP)/final.gds: $(SYNC_TOP)/final.def $(SYNC_LINK)/final.gds $(SYNC_LINK)/views/fhg_link.lef flow/stream.py
	$(call run,eco/sync_1_1/fhg_top,stream,DEF=$(SYNC_TOP)/final.def GDS=$@ EXTRA_LEFS="$(SYNC_LINK)/views/fhg_link.lef" \
	  EXTRA_GDS="$(SYNC_LINK)/final.gds" klayout -zz -r flow/stream.py)

.PHONY: eco-sync-top
eco-sync-top: $(SYNC_TOP)/final.gds

# Release 1.2: supply metal and vias on release 1.1's routed top, which sign-off's
# [frozen] in signoff/fhg_top_em.toml compares with it. The sites session lists
# the signal nets that the new shapes would move, with their slack on release
# 1.1's parasitics and their antenna ratio, and fails on any that keeps too
# little margin; the grid session then draws the shapes and routes those nets
# again.
EM_TOP := $(B)/eco/em_1_2/fhg_top
EM_SESSION := LEVEL=fhg_top OUT=$(EM_TOP) START=$(SYNC_TOP)/final.odb LINK_VIEWS=$(SYNC_LINK)/views \
  SPEF_SLOW=$(ECO_ANTENNA)/reports/final.slow.spef SPEF_FAST=$(ECO_ANTENNA)/reports/final.fast.spef
$(EM_TOP)/eco.stamp: $(SYNC_TOP)/final.odb $(ECO_ANTENNA)/reports/final.slow.spef $(ECO_ANTENNA)/reports/final.fast.spef \
    $(SYNC_VIEW_FILES) flow/setup.tcl eco/em_1_2/grid.tcl constraints/fhg_top_func.sdc constraints/fhg_top_bist.sdc \
    constraints/fhg_top_shift.sdc FORCE
	$(stamp)
$(EM_TOP)/final.odb: $(EM_TOP)/eco.stamp
	$(call run,eco/em_1_2/fhg_top,1_sites_func,$(EM_SESSION) ECO_STEP=sites ECO_MODE=func $(OPENROAD) eco/em_1_2/grid.tcl)
	$(call run,eco/em_1_2/fhg_top,1_sites_bist,$(EM_SESSION) ECO_STEP=sites ECO_MODE=bist $(OPENROAD) eco/em_1_2/grid.tcl)
	$(call run,eco/em_1_2/fhg_top,1_sites_shift,$(EM_SESSION) ECO_STEP=sites ECO_MODE=shift $(OPENROAD) eco/em_1_2/grid.tcl)
	$(call run,eco/em_1_2/fhg_top,2_grid,$(EM_SESSION) ECO_STEP=grid $(OPENROAD) eco/em_1_2/grid.tcl)
$(EM_TOP)/final.def $(EM_TOP)/final.v: $(EM_TOP)/final.odb
$(EM_TOP)/reports/final.typ.spef: $(EM_TOP)/final.odb flow/setup.tcl flow/extract.tcl
	$(call run,eco/em_1_2/fhg_top,final_extract,LEVEL=fhg_top OUT=$(EM_TOP) STAGE=final $(OPENROAD) flow/extract.tcl)
$(EM_TOP)/reports/final.slow.spef $(EM_TOP)/reports/final.fast.spef: $(EM_TOP)/reports/final.typ.spef
$(EM_TOP)/final.gds: $(EM_TOP)/final.def $(SYNC_LINK)/final.gds $(SYNC_LINK)/views/fhg_link.lef flow/stream.py
	$(call run,eco/em_1_2/fhg_top,stream,DEF=$(EM_TOP)/final.def GDS=$@ EXTRA_LEFS="$(SYNC_LINK)/views/fhg_link.lef" \
	  EXTRA_GDS="$(SYNC_LINK)/final.gds" klayout -zz -r flow/stream.py)
$(EM_TOP)/final.png: $(EM_TOP)/final.def $(SYNC_LINK)/views/fhg_link.lef flow/image.py
	$(call run,eco/em_1_2/fhg_top,image,DEF=$(EM_TOP)/final.def PNG=$@ EXTRA_LEFS="$(SYNC_LINK)/views/fhg_link.lef" \
	  HIDE_CELLS="sg13g2_fill_* VIA_*" CELLS_ONLY=1 klayout -zz -r flow/image.py)

.PHONY: eco-em
eco-em: $(EM_TOP)/final.gds $(EM_TOP)/reports/final.typ.spef $(EM_TOP)/final.png
