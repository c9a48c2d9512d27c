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
