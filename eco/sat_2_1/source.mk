# Release 2.1, saturation status bit. Release 2.0's RTL, model, bench and
# vectors stay as they are; the patch is applied to a copy whose design file
# points into it, for signoff/fhg_top_sat.toml.
SAT := $(B)/eco/sat_2_1
SAT_SRC := $(SAT)/src
SAT_PATCH := eco/sat_2_1/saturation.patch
SAT_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex) design.json \
  eco/sat_2_1/source.mk eco/design_copy.py

.PHONY: eco-sat-src
eco-sat-src: $(SAT_SRC)/design.json

# The model's bit must leave the vectors as release 2.0 has them, so the copy's
# vectors are written again from its model and compared with the tree's.
$(SAT_SRC)/design.json: $(SAT_PATCH) $(SAT_SOURCES)
	@echo "== eco sat_2_1 src"
	@rm -rf $(SAT_SRC)
	@mkdir -p $(SAT_SRC)/tests
	@cp -r rtl tb model $(SAT_SRC)/
	@cp -r tests/cases $(SAT_SRC)/tests/
	@patch -p1 -s --no-backup-if-mismatch -d $(SAT_SRC) < $(SAT_PATCH)
	@sed -i 's|"tests/cases/|"$(SAT_SRC)/tests/cases/|' $(SAT_SRC)/tb/fhg_tb.sv
	@test $$(grep -c '"$(SAT_SRC)/tests/cases/' $(SAT_SRC)/tb/fhg_tb.sv) -eq 4 || { echo "eco: the bench does not read its vectors from $(SAT_SRC)"; exit 1; }
	@python3 $(SAT_SRC)/model/fhg_selftest.py
	@python3 $(SAT_SRC)/model/fhg_vectors.py
	@diff -r -q tests/cases $(SAT_SRC)/tests/cases || { echo "eco: the patched model changes the vectors"; exit 1; }
	@python3 eco/design_copy.py design.json $@ $(SAT_SRC)
