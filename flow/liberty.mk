# LIBERTY REVISIONS
# The platform's cell Liberty, which layout and sign-off read, is compared with
# the kit's copy that synthesis maps against, at every corner both folders hold.
# The flow's three corners must be among them. A change in the cells, pins,
# functions or arcs fails, and changed numbers are only reported.
.PHONY: lib-compare lib-compare-selftest

LIBERTY_COMPARE := $(PYTHON) flow/liberty_compare.py
LIBERTY_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

lib-compare:
	@mkdir -p $(BUILD)/liberty
	$(LIBERTY_COMPARE) --old $(dir $(CELL_LIB_SLOW)) --new $(dir $(STDCELL_LIB_SLOW)) --files 'sg13g2_stdcell_*.lib' \
		$(addprefix --corner ,$(LIBERTY_CORNERS)) --out $(BUILD)/liberty/compare.rpt

# The comparison must pass a slower revision of the same made-up cells, with
# one function written in other notation, and fail on each bad case.
LIBERTY_CASES := tests/cases/liberty
LIBERTY_SELFTEST := $(BUILD)/liberty/selftest

# $(1) case folder, $(2) text that the failure must print
define liberty_bad_case
@if $(LIBERTY_COMPARE) --old $(LIBERTY_CASES)/old --new $(LIBERTY_CASES)/$(1) --files 'cells_*.lib' --corner typ \
	--out $(LIBERTY_SELFTEST)/$(1).rpt > $(LIBERTY_SELFTEST)/$(1).log; then \
	cat $(LIBERTY_SELFTEST)/$(1).log; echo "lib-compare-selftest: $(1) passed, but must fail"; exit 1; fi
@grep -F "$(2)" $(LIBERTY_SELFTEST)/$(1).log || \
	{ cat $(LIBERTY_SELFTEST)/$(1).log; echo "lib-compare-selftest: $(1) fails without '$(2)'"; exit 1; }
@echo "lib-compare-selftest: $(1) fails, as it must"
endef

lib-compare-selftest:
	@rm -rf $(LIBERTY_SELFTEST) && mkdir -p $(LIBERTY_SELFTEST)
	@$(LIBERTY_COMPARE) --old $(LIBERTY_CASES)/old --new $(LIBERTY_CASES)/new --files 'cells_*.lib' --corner typ \
		--out $(LIBERTY_SELFTEST)/new.rpt > $(LIBERTY_SELFTEST)/new.log || \
		{ cat $(LIBERTY_SELFTEST)/new.log; echo "lib-compare-selftest: the good revision failed, but must pass"; exit 1; }
	@grep -F "the same function" $(LIBERTY_SELFTEST)/new.rpt
	@grep -F "delay                min 1.0000  mean 1.0043  max 1.0500" $(LIBERTY_SELFTEST)/new.rpt || \
		{ echo "lib-compare-selftest: the delay ratios of the good revision are not 1.0000 to 1.0500"; exit 1; }
	@echo "lib-compare-selftest: the good revision passes, as it must"
	$(call liberty_bad_case,missing_cell,cell lc_nand2_1: only in the old revision)
	$(call liberty_bad_case,changed_function,pin lc_nand2_1/Y: function '!(A*B)' became 'A*B')
	$(call liberty_bad_case,missing_pin,pin lc_nand2_1/B: only in the old revision)
	$(call liberty_bad_case,missing_arc,arc lc_dff_1/D: CLK hold_rising only in the old revision)
	$(call liberty_bad_case,unclosed_group,group cell (lc_dff_1) is not closed)
	$(call liberty_bad_case,unknown_group,cannot read group output_noise_model in pin lc_inv_1/Y)
	@if $(LIBERTY_COMPARE) --old $(LIBERTY_CASES)/old --new $(LIBERTY_CASES)/new --files 'cells_*.lib' --corner slow \
		--out $(LIBERTY_SELFTEST)/corner.rpt > $(LIBERTY_SELFTEST)/corner.log; then \
		echo "lib-compare-selftest: a missing corner passed, but must fail"; exit 1; fi
	@grep -F "corner slow is not in both folders" $(LIBERTY_SELFTEST)/corner.log
	@echo "lib-compare-selftest: a missing corner fails, as it must"
