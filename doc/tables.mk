# integration manual tables from one build's databases, check outputs and
# sign-off reports; RUN names that build's run in the manual
B ?= build
RUN ?= release 1.2, run 30 (the clean rebuild of commit b1fb090)
DOC_WORK ?= build/doc_tables
DOC_OPENROAD ?= openroad -no_init -threads 4 -exit

.PHONY: doc-tables
doc-tables:
	@echo "== doc tables from $(B)"
	@python3 flow/integration_tables.py --build $(B) --run "$(RUN)" --work $(DOC_WORK) --out doc/tables --openroad "$(DOC_OPENROAD)" \
	  --top $(patsubst $(B)/%,%,$(FINAL_fhg_top)) --top-signoff $(TOP_SIGNOFF) \
	  --link $(patsubst $(B)/%,%,$(FINAL_fhg_link)) --link-signoff $(LINK_SIGNOFF)
	@python3 checks/em_tables.py --work $(B)/checks/em --listed checks/em_signal_listed.csv --run "$(RUN)" --out doc/tables

# the routed levels for the README, filler hidden and the spare clusters framed;
# the top also without its grid's via stacks and its own wires
DOC_TOP_HIDDEN ?= sg13g2_fill_* VIA_*
.PHONY: doc-images
doc-images:
	@echo "== doc images from $(B)"
	@DEF=$(FINAL_fhg_link)/final.def PNG=doc/images/fhg_link_final.png HIDE_CELLS="sg13g2_fill_*" MARK_CELLS="spare_*" \
	  klayout -zz -r flow/image.py
	@DEF=$(FINAL_fhg_top)/final.def PNG=doc/images/fhg_top_final.png EXTRA_LEFS="$(FINAL_VIEWS)/fhg_link.lef" \
	  HIDE_CELLS="$(DOC_TOP_HIDDEN)" CELLS_ONLY=1 MARK_CELLS="spare_*" klayout -zz -r flow/image.py
