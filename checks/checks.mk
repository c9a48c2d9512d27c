CHECK_BUILD ?= build
CHECK_WORK ?= $(CHECK_BUILD)/checks

# Icarus rejects parts of the RTL, so the reset check runs on the synthesized netlists
RESET_TOP_NETLIST ?= $(CHECK_BUILD)/fhg_top/synth.v
RESET_LINK_NETLIST ?= $(CHECK_BUILD)/fhg_link/synth.v

# stitched databases, to be pointed at the final ones once they exist
SCAN_LINK_DB ?= $(CHECK_BUILD)/fhg_link/6_scan_chains.odb
SCAN_TOP_DB ?= $(CHECK_BUILD)/fhg_top/6_scan_chains.odb

.PHONY: check-reset check-scan check-scan-link check-scan-top

check-reset: $(RESET_TOP_NETLIST) $(RESET_LINK_NETLIST)
	@echo "== check reset"
	@checks/reset_xprop.sh $(RESET_TOP_NETLIST) $(RESET_LINK_NETLIST) $(CHECK_WORK)/reset

check-scan: check-scan-link check-scan-top

check-scan-link: $(SCAN_LINK_DB)
	@echo "== check scan fhg_link"
	@checks/scan_shift.sh fhg_link $(SCAN_LINK_DB) $(CHECK_WORK)/scan_link

# the top flushes its own chains and the partitions' through their scan ports
check-scan-top: $(SCAN_TOP_DB) $(SCAN_LINK_DB)
	@echo "== check scan fhg_top"
	@$(if $(SCAN_TOP_REPORT),SCAN_REPORT=$(SCAN_TOP_REPORT)) checks/scan_shift.sh fhg_top $(SCAN_TOP_DB) $(CHECK_WORK)/scan_top $(SCAN_LINK_DB)

# routed databases of both levels for the layout checks
CHECK_LINK_DB ?= $(CHECK_BUILD)/fhg_link/final.odb
CHECK_TOP_DB ?= $(CHECK_BUILD)/fhg_top/final.odb
STA := sta -no_init -exit

.PHONY: check-stagger check-hold-buffers check-flat-timing check-shift-ir check-utilization check-antenna

# one tool session with its log kept; a session that fails or prints no
# result line sets status, so the recipe still runs the rest and then fails
define check_session
{ $(2) > $(3) 2>&1 || status=1; grep -E "^$(1):" $(3) || { tail -20 $(3); status=1; }; }
endef

# stagger: netlists and parasitics of both routed levels, then the partition
# flat in each of its four instances, one corner a session
STAGGER_TOP_DB ?= $(CHECK_TOP_DB)
STAGGER_LINK_DB ?= $(CHECK_LINK_DB)
STAGGER_SDC ?= constraints/fhg_top_shift.sdc
check-stagger:
	@echo "== check stagger"
	@mkdir -p $(CHECK_WORK)/stagger
	@status=0; \
	for level in fhg_top fhg_link; do \
	  database=$(STAGGER_TOP_DB); [[ $$level == fhg_link ]] && database=$(STAGGER_LINK_DB); \
	  $(call check_session,export,LEVEL=$$level DB=$$database PREFIX=$(CHECK_WORK)/stagger/$$level $(OPENROAD) checks/export_parasitics.tcl,$(CHECK_WORK)/stagger/export_$$level.log); \
	done; \
	[[ $$status == 0 ]] || exit 1; \
	for corner in slow fast; do \
	  $(call check_session,stagger,CORNER=$$corner SDC=$(STAGGER_SDC) \
	    TOP_NETLIST=$(CHECK_WORK)/stagger/fhg_top.v LINK_NETLIST=$(CHECK_WORK)/stagger/fhg_link.v \
	    TOP_SPEF=$(CHECK_WORK)/stagger/fhg_top_$$corner.spef LINK_SPEF=$(CHECK_WORK)/stagger/fhg_link_$$corner.spef \
	    $(STA) checks/stagger.tcl,$(CHECK_WORK)/stagger/$$corner.log); \
	done; \
	exit $$status

HOLD_LINK_DB ?= $(CHECK_LINK_DB)
HOLD_TOP_DB ?= $(CHECK_TOP_DB)
check-hold-buffers:
	@echo "== check hold buffers"
	@mkdir -p $(CHECK_WORK)/hold_buffers
	@status=0; \
	$(call check_session,hold_buffers,LEVEL=fhg_link DB=$(HOLD_LINK_DB) $(OPENROAD) checks/hold_buffers.tcl,$(CHECK_WORK)/hold_buffers/fhg_link.log); \
	$(call check_session,hold_buffers,LEVEL=fhg_top DB=$(HOLD_TOP_DB) $(OPENROAD) checks/hold_buffers.tcl,$(CHECK_WORK)/hold_buffers/fhg_top.log); \
	exit $$status

# flat timing on what signoff wrote: each level's layout/final.v and
# parasitics/CORNER.spef, every mode of the top and each capture group
FLAT_TOP_OUT ?= $(CHECK_BUILD)/signoff/fhg_top
FLAT_LINK_OUT ?= $(CHECK_BUILD)/signoff/fhg_link
FLAT_SESSIONS ?= func: bist: shift: capture:top capture:link0 capture:link1 capture:link2 capture:link3
check-flat-timing:
	@echo "== check flat timing"
	@mkdir -p $(CHECK_WORK)/flat_timing
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%%:*}; group=$${session#*:}; \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    name=$${corner%%:*}; file=$${corner#*:}; \
	    $(call check_session,flat_timing,MODE=$$mode$${group:+_$$group} CAPTURE_GROUP=$$group CORNER=$$name \
	      SDC=constraints/fhg_top_$$mode.sdc \
	      TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v LINK_NETLIST=$(FLAT_LINK_OUT)/layout/final.v \
	      TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$file.spef LINK_SPEF=$(FLAT_LINK_OUT)/parasitics/$$file.spef \
	      $(STA) checks/flat_timing.tcl,$(CHECK_WORK)/flat_timing/$$mode$${group:+_$$group}_$$name.log); \
	  done; \
	done; \
	exit $$status

# shift IR: activity from a shift simulation of both netlists, then the
# partition, whose instance powers load the top
SHIFT_IR_TOP_DB ?= $(CHECK_TOP_DB)
SHIFT_IR_LINK_DB ?= $(CHECK_LINK_DB)
SHIFT_IR_LINK_LIB ?= $(CHECK_BUILD)/fhg_link/views/fhg_link_typ.lib
check-shift-ir:
	@echo "== check shift IR"
	@mkdir -p $(CHECK_WORK)/shift_ir
	@rm -f $(CHECK_WORK)/shift_ir/link_power.txt
	@checks/shift_activity.sh $(SHIFT_IR_TOP_DB) $(SHIFT_IR_LINK_DB) $(CHECK_WORK)/shift_ir/activity
	@status=0; \
	$(call check_session,shift_ir,LEVEL=fhg_link DB=$(SHIFT_IR_LINK_DB) VCD=$(CHECK_WORK)/shift_ir/activity/shift.vcd \
	  WORK=$(CHECK_WORK)/shift_ir SDC=constraints/fhg_link_shift.sdc $(OPENROAD) checks/shift_ir.tcl,$(CHECK_WORK)/shift_ir/fhg_link.log); \
	$(call check_session,shift_ir,LEVEL=fhg_top DB=$(SHIFT_IR_TOP_DB) VCD=$(CHECK_WORK)/shift_ir/activity/shift.vcd \
	  WORK=$(CHECK_WORK)/shift_ir SDC=constraints/fhg_top_shift.sdc LINK_LIB=$(SHIFT_IR_LINK_LIB) \
	  $(OPENROAD) checks/shift_ir.tcl,$(CHECK_WORK)/shift_ir/fhg_top.log); \
	exit $$status

UTIL_LINK_DB ?= $(CHECK_LINK_DB)
UTIL_TOP_DB ?= $(CHECK_TOP_DB)
check-utilization:
	@echo "== check utilization"
	@mkdir -p $(CHECK_WORK)/utilization
	@status=0; \
	$(call check_session,utilization,LEVEL=fhg_link DB=$(UTIL_LINK_DB) $(OPENROAD) checks/utilization.tcl,$(CHECK_WORK)/utilization/fhg_link.log); \
	$(call check_session,utilization,LEVEL=fhg_top DB=$(UTIL_TOP_DB) $(OPENROAD) checks/utilization.tcl,$(CHECK_WORK)/utilization/fhg_top.log); \
	exit $$status

# antennas on the streamed layouts with the kit's deck made stricter; the
# top's layout holds the partitions', so it sees the gates across their edges
ANTENNA_LINK_GDS ?= $(CHECK_BUILD)/fhg_link/final.gds
ANTENNA_TOP_GDS ?= $(CHECK_BUILD)/fhg_top/final.gds
ANTENNA_LINK_DB ?= $(CHECK_LINK_DB)
ANTENNA_TOP_DB ?= $(CHECK_TOP_DB)
check-antenna:
	@echo "== check antenna"
	@status=0; \
	checks/antenna.sh fhg_link $(ANTENNA_LINK_GDS) $(ANTENNA_LINK_DB) $(CHECK_WORK)/antenna || status=1; \
	checks/antenna.sh fhg_top $(ANTENNA_TOP_GDS) $(ANTENNA_TOP_DB) $(CHECK_WORK)/antenna $(ANTENNA_LINK_DB) || status=1; \
	exit $$status

# Electromigration of the supply grid at both levels: the grid model's
# currents at full load (signoff's ir folder of each level) and in shift
# (written by check-shift-ir into its work folder), on the routed geometry
EM_TOP_OUT ?= $(CHECK_BUILD)/signoff/fhg_top
EM_LINK_OUT ?= $(CHECK_BUILD)/signoff/fhg_link
EM_TOP_DB ?= $(CHECK_TOP_DB)
EM_LINK_DB ?= $(CHECK_LINK_DB)
EM_SHIFT ?= $(CHECK_WORK)/shift_ir
.PHONY: check-em
check-em:
	@echo "== check em"
	@mkdir -p $(CHECK_WORK)/em
	@status=0; \
	$(call check_session,em,LEVEL=fhg_link DB=$(EM_LINK_DB) OUT=$(CHECK_WORK)/em/fhg_link.geometry $(OPENROAD) checks/em_geometry.tcl,$(CHECK_WORK)/em/geometry_fhg_link.log); \
	$(call check_session,em,LEVEL=fhg_top DB=$(EM_TOP_DB) OUT=$(CHECK_WORK)/em/fhg_top.geometry $(OPENROAD) checks/em_geometry.tcl,$(CHECK_WORK)/em/geometry_fhg_top.log); \
	[[ $$status == 0 ]] || { echo "em: FAIL geometry"; exit 1; }
	@python3 checks/em.py --sources signoff/fhg_top.toml --over-bound $(CHECK_WORK)/em/over_bound.csv --worst $(CHECK_WORK)/em/worst.csv \
	  --level fhg_link $(CHECK_WORK)/em/fhg_link.geometry $(EM_LINK_OUT)/ir $(EM_SHIFT) \
	  --level fhg_top $(CHECK_WORK)/em/fhg_top.geometry $(EM_TOP_OUT)/ir $(EM_SHIFT) | tee $(CHECK_WORK)/em/em.log

# Electromigration of signal nets at both levels: every clock net and the
# data nets of most switched charge, on the typical parasitics and the
# workload activity that sign-off wrote for its power check
EM_SIGNAL_LINK_SPEF ?= $(EM_LINK_OUT)/parasitics/typ_1p20V_25C.spef
EM_SIGNAL_TOP_SPEF ?= $(EM_TOP_OUT)/parasitics/typ_1p20V_25C.spef
EM_SIGNAL_LINK_ACTIVITY ?= $(EM_LINK_OUT)/activity/activity.tcl
EM_SIGNAL_TOP_ACTIVITY ?= $(EM_TOP_OUT)/activity/activity.tcl
EM_SIGNAL_LINK_LIB ?= $(CHECK_BUILD)/fhg_link/views/fhg_link_typ.lib
EM_SIGNAL_DATA_NETS ?= 200
.PHONY: check-em-signal
check-em-signal:
	@echo "== check em signal"
	@mkdir -p $(CHECK_WORK)/em
	@rm -f $(CHECK_WORK)/em/fhg_link.signal $(CHECK_WORK)/em/fhg_top.signal $(CHECK_WORK)/em/em_signal.csv
	@status=0; \
	$(call check_session,em_signal,LEVEL=fhg_link DB=$(EM_LINK_DB) SPEF=$(EM_SIGNAL_LINK_SPEF) ACTIVITY=$(EM_SIGNAL_LINK_ACTIVITY) \
	  SDC=constraints/fhg_link_func.sdc SHIFT_SDC=constraints/fhg_link_shift.sdc DATA_NETS=$(EM_SIGNAL_DATA_NETS) \
	  OUT=$(CHECK_WORK)/em/fhg_link.signal $(OPENROAD) checks/em_signal.tcl,$(CHECK_WORK)/em/signal_fhg_link.log); \
	$(call check_session,em_signal,LEVEL=fhg_top DB=$(EM_TOP_DB) SPEF=$(EM_SIGNAL_TOP_SPEF) ACTIVITY=$(EM_SIGNAL_TOP_ACTIVITY) \
	  SDC=constraints/fhg_top_func.sdc SHIFT_SDC=constraints/fhg_top_shift.sdc DATA_NETS=$(EM_SIGNAL_DATA_NETS) \
	  LINK_LIB=$(EM_SIGNAL_LINK_LIB) OUT=$(CHECK_WORK)/em/fhg_top.signal $(OPENROAD) checks/em_signal.tcl,$(CHECK_WORK)/em/signal_fhg_top.log); \
	[[ $$status == 0 ]] || { echo "em_signal: FAIL nets not read"; exit 1; }
	@python3 checks/em_signal.py --csv $(CHECK_WORK)/em/em_signal.csv --worst $(CHECK_WORK)/em/signal_worst.csv --listed checks/em_signal_listed.csv $(EM_SIGNAL_WRITE) \
	  --level $(CHECK_WORK)/em/fhg_link.signal --level $(CHECK_WORK)/em/fhg_top.signal | tee $(CHECK_WORK)/em/em_signal.log

# Spare clusters: whole, fixed where global placement put them, inputs on
# their own ties, outputs open, and every cell within reach of one
SPARES_LINK_DB ?= $(CHECK_LINK_DB)
SPARES_TOP_DB ?= $(CHECK_TOP_DB)
SPARES_LINK_REFERENCE ?= $(CHECK_BUILD)/fhg_link/5_global_place.odb
SPARES_TOP_REFERENCE ?= $(CHECK_BUILD)/fhg_top/5_global_place.odb
# an ECO's table of the spare pins it wires, empty for a level without one
SPARES_TOP_TABLE ?=
.PHONY: check-spares check-spares-link check-spares-top
check-spares: check-spares-link check-spares-top

check-spares-link:
	@echo "== check spares fhg_link"
	@mkdir -p $(CHECK_WORK)/spares
	@status=0; \
	$(call check_session,spares,LEVEL=fhg_link DB=$(SPARES_LINK_DB) REFERENCE=$(SPARES_LINK_REFERENCE) $(OPENROAD) checks/spares.tcl,$(CHECK_WORK)/spares/fhg_link.log); \
	exit $$status

check-spares-top:
	@echo "== check spares fhg_top"
	@mkdir -p $(CHECK_WORK)/spares
	@status=0; \
	$(call check_session,spares,LEVEL=fhg_top DB=$(SPARES_TOP_DB) REFERENCE=$(SPARES_TOP_REFERENCE) SPARES_TABLE=$(SPARES_TOP_TABLE) $(OPENROAD) checks/spares.tcl,$(CHECK_WORK)/spares/fhg_top.log); \
	exit $$status

# Partition views against flat timing at every endpoint that crosses a
# partition's edge: the top's sign-off database and parasitics with the views
# at one side, the flat check's netlists and parasitics at the other, in every
# mode and capture group at both corners. The views side runs twice, on the
# kit's standard-cell Liberty that the flat side reads and on sign-off's own.
VIEWS_CHECK ?= $(CHECK_BUILD)/fhg_link/views
VIEWS_TOP_OUT ?= $(CHECK_BUILD)/signoff/fhg_top
VIEWS_LINK_OUT ?= $(CHECK_BUILD)/signoff/fhg_link
VIEWS_KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_SIGNOFF_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_WORK ?= $(CHECK_WORK)/view_flat
VIEWS_SESSIONS ?= $(FLAT_SESSIONS)
.PHONY: check-views
check-views:
	@echo "== check views $(VIEWS_CHECK)"
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/*.tsv
	@status=0; \
	for session in $(VIEWS_SESSIONS); do \
	  mode=$${session%%:*}; group=$${session#*:}; \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    name=$${corner%%:*}; file=$${corner#*:}; tag=$$mode$${group:+_$$group}_$$name; \
	    common="MODE=$$mode$${group:+_$$group} CAPTURE_GROUP=$$group CORNER=$$name SDC=constraints/fhg_top_$$mode.sdc"; \
	    $(call check_session,view_flat,env SIDE=flat $$common TABLE=$(VIEWS_WORK)/flat_$$tag.tsv \
	      TOP_NETLIST=$(VIEWS_TOP_OUT)/layout/final.v LINK_NETLIST=$(VIEWS_LINK_OUT)/layout/final.v \
	      TOP_SPEF=$(VIEWS_TOP_OUT)/parasitics/$$file.spef LINK_SPEF=$(VIEWS_LINK_OUT)/parasitics/$$file.spef \
	      $(STA) checks/view_flat.tcl,$(VIEWS_WORK)/flat_$$tag.log); \
	    for cells in kit:$(VIEWS_KIT_CELLS) signoff:$(VIEWS_SIGNOFF_CELLS); do \
	      $(call check_session,view_flat,env SIDE=views $$common TABLE=$(VIEWS_WORK)/views_$${cells%%:*}_$$tag.tsv \
	        TOP_DB=$(VIEWS_TOP_OUT)/layout/final.odb TOP_SPEF=$(VIEWS_TOP_OUT)/parasitics/$$file.spef \
	        VIEW_LIB=$(VIEWS_CHECK)/fhg_link_$$name.lib CELL_LIB=$${cells#*:}/sg13g2_stdcell_$$file.lib \
	        openroad -no_init -threads 1 -exit checks/view_flat.tcl,$(VIEWS_WORK)/views_$${cells%%:*}_$$tag.log); \
	    done; \
	    $(call check_session,view_flat,env SIDE=compare $$common VIEWS_TABLE=$(VIEWS_WORK)/views_kit_$$tag.tsv \
	      SIGNOFF_TABLE=$(VIEWS_WORK)/views_signoff_$$tag.tsv FLAT_TABLE=$(VIEWS_WORK)/flat_$$tag.tsv \
	      tclsh checks/view_flat.tcl,$(VIEWS_WORK)/compare_$$tag.log); \
	  done; \
	done; \
	exit $$status
