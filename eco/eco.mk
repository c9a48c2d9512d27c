# ECOs after release 1.0, each on the database of the one before. The
# released RTL, constraints, flow and rules above are left as they are, so
# make still rebuilds release 1.0 exactly.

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
