# ECO
# The last stage before fill, at both levels. The routed database is extracted
# at the slow and fast corners with the kit's figures and timed, and the
# endpoints under the flow's margins give a change list of at most ECO_LIMIT
# changes. A committed eco/<level>.changes, written by hand for a functional
# change, takes the place of that list. The round writes 5_eco.odb, which
# fill reads, or copies 5_route.odb when the list is empty.
.PHONY: eco-stream eco-top eco-selftest

# With hold repaired in both modes, the extracted partition has about 100 fast
# hold endpoints under the margin, and a round of 40 left 63 of them.
ECO_LIMIT := 80
ECO_REPORT_SCRIPTS := flow/read_corners.tcl flow/eco_report.tcl flow/eco_changes.py $(LAYOUT_EXTRACT)
ECO_SCRIPTS := flow/read_corners.tcl flow/eco.tcl flow/check_supply.tcl flow/eco_base.py $(LAYOUT_EXTRACT)

eco-stream: $(STREAM_LAYOUT)/5_eco.odb
eco-top: $(TOP_LAYOUT)/5_eco.odb

eco_list = $(or $(wildcard eco/$(1).changes),$(BUILD)/$(1)/layout/eco_changes.txt)

# $(1) level, $(2) its layout folder, $(3) views of the routed level, $(4) inputs of those views
define eco_stage
$(2)/eco_report.sha: $(2)/5_route.odb FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(EXTRACTOR_VERSION) $$(ECO_LIMIT)" $$< $(4) $$(ECO_REPORT_SCRIPTS) \
		constraints/$(1).func.sdc $$(LAYOUT_RC) flow/$(1).settings.tcl

$(2)/eco_changes.txt: $(2)/eco_report.sha
	@rm -f $$@
	@$$(call layout_run, $(1), flow/eco_report.tcl, $(2)/eco_report.log, \
		LAYOUT_VIEWS=$(3) LAYOUT_ECO_TIMING=$(2)/eco_timing.txt)
	$$(PYTHON) flow/eco_changes.py $(2)/eco_timing.txt --limit $$(ECO_LIMIT) --out $$@

$(2)/eco.sha: $(2)/eco_changes.txt FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(EXTRACTOR_VERSION)" $(2)/5_route.odb $(call eco_list,$(1)) $(4) \
		$$(ECO_SCRIPTS) constraints/$(1).func.sdc $$(LAYOUT_RC) flow/$(1).settings.tcl

# A metal-only round must leave every cell where it was, with its master and
# orientation, so its DEF is held to the routed one.
$(2)/5_eco.odb: $(2)/eco.sha
	@rm -f $$@ $(2)/5_eco.def
	@$$(call layout_run, $(1), flow/eco.tcl, $(2)/eco.log, LAYOUT_VIEWS=$(3) \
		LAYOUT_ECO_CHANGES=$(call eco_list,$(1)))
	@grep -E '^eco: ' $(2)/eco.log
	@if grep -q '^mode metal-only' $(2)/eco.rpt; then \
		$$(PYTHON) flow/eco_base.py $(2)/5_route.def $(2)/5_eco.def || { rm -f $(2)/5_eco.def; exit 1; }; fi

$(2)/5_eco.def: $(2)/5_eco.odb ;
endef

$(eval $(call eco_stage,pbl_stream,$(STREAM_LAYOUT),$(STREAM_LAYOUT)/views.tcl,))
$(eval $(call eco_stage,pbl_top,$(TOP_LAYOUT),$(TOP_ROUTED_VIEWS),$(TOP_HANDOFF_VIEWS)))

# The change-list writer must turn a small report into its known list and
# stop on a report that was cut short. The base-layer check must pass a DEF
# against itself and fail on one with a cell moved, turned and swapped.
ECO_CASES := tests/cases/eco
ECO_SELFTEST := $(BUILD)/eco_selftest

eco-selftest:
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	@$(PYTHON) flow/eco_changes.py $(ECO_CASES)/timing.txt --limit 3 --out $(ECO_SELFTEST)/changes.txt
	@diff $(ECO_CASES)/timing.changes $(ECO_SELFTEST)/changes.txt || \
		{ echo "eco-selftest: the change list differs from $(ECO_CASES)/timing.changes"; exit 1; }
	@echo "eco-selftest: the small report gives its known change list"
	@if $(PYTHON) flow/eco_changes.py $(ECO_CASES)/timing_cut.txt --limit 3 --out $(ECO_SELFTEST)/cut.txt \
		2> $(ECO_SELFTEST)/cut.log; then echo "eco-selftest: a report cut short passed, but must fail"; exit 1; fi
	@grep "no 'end' line" $(ECO_SELFTEST)/cut.log
	@echo "eco-selftest: a report cut short fails, as it must"
	@$(PYTHON) flow/eco_base.py $(ECO_CASES)/base.def $(ECO_CASES)/base.def
	@if $(PYTHON) flow/eco_base.py $(ECO_CASES)/base.def $(ECO_CASES)/base_moved.def > $(ECO_SELFTEST)/base.log; then \
		cat $(ECO_SELFTEST)/base.log; echo "eco-selftest: a moved cell passed, but must fail"; exit 1; fi
	@cat $(ECO_SELFTEST)/base.log
	@for fault in "moved or turned: u_core.count_reg" "moved or turned: u_core.flag_reg" "other master: u_core.sum_gate"; do \
		grep -q "$$fault" $(ECO_SELFTEST)/base.log || { echo "eco-selftest: '$$fault' is not reported"; exit 1; }; done
	@echo "eco-selftest: the moved, turned and swapped cells fail, as they must"
