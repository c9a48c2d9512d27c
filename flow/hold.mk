# The top's last hold repair (flow/hold_eco.tcl) on the routed top, against
# the final partition views and the flat design of both levels, then the
# stricter antenna deck, fill, GDS and extraction of the result. The top is
# signed off, checked and handed off from this folder.
HOLD := $(B)/fhg_top/hold
LINK_SIGNOFF_OUT := $(B)/signoff/fhg_link
LINK_SIGNOFF_FILES := $(LINK_SIGNOFF_OUT)/layout/final.v $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(LINK_SIGNOFF_OUT)/parasitics/$(corner).spef)

.PHONY: top-hold top-hold-files
top-hold-files: $(HOLD)/final.gds $(HOLD)/final.v $(HOLD)/reports/final.typ.spef

# as for the final views, the partition's sign-off run comes first and the
# files it wrote are read, never made, here
top-hold: final-views
	@$(MAKE) --no-print-directory top-hold-files

$(LINK_SIGNOFF_FILES):
	@test -f $@ || { echo "hold: no partition sign-off output $@; make signoff-link first"; exit 1; }

$(HOLD)/9_hold.stamp: $(B)/fhg_top/final.odb $(BOUNDARY_OUT)/report.json $(FINAL_VIEW_FILES) $(LINK_SIGNOFF_FILES) \
    flow/setup.tcl flow/hold_eco.tcl flow/extract.tcl checks/flat_design.tcl $(wildcard constraints/fhg_top_*.sdc) FORCE
	$(stamp)
$(HOLD)/9_hold.odb: $(HOLD)/9_hold.stamp
	$(call run,fhg_top/hold,9_hold,LEVEL=fhg_top OUT=$(HOLD) IN_DB=$(B)/fhg_top/final.odb \
	  IN_NETLIST=$(BOUNDARY_OUT)/layout/final.v TOP_SPEF_DIR=$(BOUNDARY_OUT)/parasitics LINK_VIEWS=$(FINAL_VIEWS) \
	  LINK_NETLIST=$(LINK_SIGNOFF_OUT)/layout/final.v LINK_SPEF_DIR=$(LINK_SIGNOFF_OUT)/parasitics THREADS=4 \
	  $(OPENROAD) flow/hold_eco.tcl)
	@grep -E "^hold_eco: .*(pins under|ahead of|delay cells|before hold|every mode|taken as it is)" $(B)/fhg_top/hold/logs/9_hold.log | sed 's/^/   /'

$(HOLD)/9_antenna.stamp: $(HOLD)/9_hold.odb flow/setup.tcl flow/antenna_diodes.sh flow/antenna_diodes.tcl flow/stream.py \
    checks/antenna.sh checks/antenna_report.py checks/antenna_gates.py checks/antenna_nets.tcl $(GDS_fhg_top) $(VIEWS_fhg_top) $(ANTENNA_LINK_DB_fhg_top) FORCE
	$(stamp)
$(HOLD)/9_antenna.odb: $(HOLD)/9_antenna.stamp
	$(call run,fhg_top/hold,9_antenna,EXTRA_LEFS="$(filter %.lef,$(VIEWS_fhg_top))" EXTRA_GDS="$(GDS_fhg_top)" \
	  flow/antenna_diodes.sh fhg_top $(HOLD) 9_hold 9_antenna $(ANTENNA_LINK_DB_fhg_top))
	@grep "^antenna: fhg_top stage" $(HOLD)/logs/9_antenna.log | sed 's/^/   /'

$(HOLD)/10_finish.stamp: $(HOLD)/9_antenna.odb flow/setup.tcl flow/finish.tcl FORCE
	$(stamp)
$(HOLD)/final.odb: $(HOLD)/10_finish.stamp
	$(call run,fhg_top/hold,10_finish,LEVEL=fhg_top OUT=$(HOLD) FINISH_IN=9_antenna $(OPENROAD) flow/finish.tcl)
$(HOLD)/final.def $(HOLD)/final.v: $(HOLD)/final.odb

$(HOLD)/final.gds.stamp: $(HOLD)/final.def flow/stream.py $(GDS_fhg_top) FORCE
	$(stamp)
$(HOLD)/final.gds: $(HOLD)/final.gds.stamp
	$(call run,fhg_top/hold,11_stream,DEF=$(HOLD)/final.def GDS=$@ EXTRA_LEFS="$(filter %.lef,$(VIEWS_fhg_top))" \
	  EXTRA_GDS="$(GDS_fhg_top)" klayout -zz -r flow/stream.py)

$(HOLD)/reports/final.typ.spef: $(HOLD)/final.odb flow/setup.tcl flow/extract.tcl
	$(call run,fhg_top/hold,final_extract,LEVEL=fhg_top OUT=$(HOLD) STAGE=final $(OPENROAD) flow/extract.tcl)
$(HOLD)/reports/final.slow.spef $(HOLD)/reports/final.fast.spef: $(HOLD)/reports/final.typ.spef
