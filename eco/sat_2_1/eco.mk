# Release 2.1: the saturation status bit wired from spare cells on release
# 2.0's routed top. The ECO changes metal only; the top's cells, placement
# and base layers are release 2.0's, which sign-off's [frozen] in
# signoff/fhg_top_sat.toml compares with the same build's final top.
SAT := $(B)/eco/sat_2_1
SAT_TOP := $(SAT)/fhg_top
SAT_TABLE := eco/sat_2_1/table.txt
SAT_VIEWS := $(SAT)/fhg_link/views
SAT_VIEW_FILES := $(SAT_VIEWS)/fhg_link.lef $(SAT_VIEWS)/fhg_link_slow.lib $(SAT_VIEWS)/fhg_link_typ.lib $(SAT_VIEWS)/fhg_link_fast.lib
SAT_USED_SPARES = $(shell awk '$$1 == "pin" && $$2 ~ /^spare_/ { print $$2 }' $(SAT_TABLE) | sort -u)

# the scan stitching stage's log gives the chain lengths
$(B)/fhg_top/logs/6_scan_chains.log: $(B)/fhg_top/6_scan_chains.odb
	@test -f $@

$(SAT_TOP)/eco.stamp: $(B)/fhg_top/final.odb $(B)/fhg_top/logs/6_scan_chains.log $(SAT_TABLE) eco/sat_2_1/eco.tcl \
    flow/setup.tcl FORCE
	@mkdir -p $(SAT_TOP)/logs
	$(stamp)
$(SAT_TOP)/final.odb: $(SAT_TOP)/eco.stamp
	$(call run,eco/sat_2_1/fhg_top,eco,LEVEL=fhg_top OUT=$(SAT_TOP) START=$(B)/fhg_top/final.odb TABLE=$(SAT_TABLE) \
	  SCAN_REPORT=$(B)/fhg_top/logs/6_scan_chains.log $(OPENROAD) eco/sat_2_1/eco.tcl)
	@grep "^eco: .*\(kept in place\|on chain\)" $(SAT_TOP)/logs/eco.log | sed 's/^/   /'
$(SAT_TOP)/final.def $(SAT_TOP)/final.v $(SAT_TOP)/reports/scan_chains.log: $(SAT_TOP)/final.odb

# the netlist that equiv compares: release 2.0's synthesized netlist with the table applied
$(SAT_TOP)/synth.v: $(B)/fhg_top/synth.v $(SAT_TABLE) eco/sat_2_1/apply_netlist.py
	@mkdir -p $(@D)
	@python3 eco/sat_2_1/apply_netlist.py $(SAT_TABLE) $< $@.tmp
	@mv $@.tmp $@

$(SAT_TOP)/reports/final.typ.spef: $(SAT_TOP)/final.odb flow/setup.tcl flow/extract.tcl
	$(call run,eco/sat_2_1/fhg_top,final_extract,LEVEL=fhg_top OUT=$(SAT_TOP) STAGE=final $(OPENROAD) flow/extract.tcl)
$(SAT_TOP)/reports/final.slow.spef $(SAT_TOP)/reports/final.fast.spef: $(SAT_TOP)/reports/final.typ.spef

$(SAT_TOP)/final.gds.stamp: $(SAT_TOP)/final.def flow/stream.py $(GDS_fhg_top) $(VIEWS)/fhg_link.lef FORCE
	$(stamp)
$(SAT_TOP)/final.gds: $(SAT_TOP)/final.gds.stamp
	$(call run,eco/sat_2_1/fhg_top,stream,DEF=$(SAT_TOP)/final.def GDS=$@ EXTRA_LEFS="$(VIEWS)/fhg_link.lef" \
	  EXTRA_GDS="$(GDS_fhg_top)" klayout -zz -r flow/stream.py)

# the routed top with the clusters of the used spares framed
$(SAT_TOP)/final.png: $(SAT_TOP)/final.def $(SAT_TABLE) flow/image.py
	$(call run,eco/sat_2_1/fhg_top,image,DEF=$(SAT_TOP)/final.def PNG=$@ EXTRA_LEFS="$(VIEWS)/fhg_link.lef" \
	  HIDE_CELLS="sg13g2_fill_* VIA_*" CELLS_ONLY=1 MARK_CELLS="$(SAT_USED_SPARES)" klayout -zz -r flow/image.py)

.PHONY: eco-sat
eco-sat: $(SAT_TOP)/final.gds $(SAT_TOP)/synth.v $(SAT_TOP)/reports/final.typ.spef $(SAT_TOP)/final.png $(SAT_TOP)/reports/gds_xor.txt

# the layers of the top's GDS that differ from release 2.0's, which must be metal and vias only
$(SAT_TOP)/reports/gds_xor.txt: $(B)/fhg_top/final.gds $(SAT_TOP)/final.gds eco/sat_2_1/gds_xor.py
	$(call run,eco/sat_2_1/fhg_top,gds_xor,klayout -zz -r eco/sat_2_1/gds_xor.py -rd before=$(B)/fhg_top/final.gds \
	  -rd after=$(SAT_TOP)/final.gds -rd report=$@)
	@grep "PASS\|FAIL" $@ | sed 's/^/   /'
