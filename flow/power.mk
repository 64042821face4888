# POWER
# The bench runs on the final netlists of both levels with one case, and the
# activity after both resets are released gives the power of u_stream0 on its
# own layout and of the whole block (the top with its four partitions). The
# corner and mode are those of the sign-off power check: the typical corner and
# the func constraints, with each level's extracted parasitics of that corner.
# Each part also has the power of its spare cells and of the clock cells that
# serve spare cells alone, such as the buffers below a spare region gate.
.PHONY: power power-selftest

POWER_CASE ?= tests/cases/vectors/workload
POWER_NAME ?= $(notdir $(abspath $(POWER_CASE)))
POWER_OUT ?= $(BUILD)/power/$(POWER_NAME)

# Another build, such as a baseline of another RTL revision, is measured by
# pointing these at its layouts.
POWER_BUILD ?= $(BUILD)
POWER_STREAM_LAYOUT ?= $(POWER_BUILD)/pbl_stream/layout
POWER_TOP_LAYOUT ?= $(POWER_BUILD)/pbl_top/layout

POWER_CORNER := typ
POWER_BENCH := tb/pbl_tb.sv
POWER_SCOPE := pbl_tb/dut
POWER_PARTITION := u_stream0
POWER_STREAMS := u_stream0 u_stream1 u_stream2 u_stream3
POWER_UNANNOTATED_MAX_PCT := 1.0
POWER_UNANNOTATED_DRIVERS_MAX := 8

POWER_CELL_LIB := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_STREAM_LIBS = $(POWER_CELL_LIB) $(call macro_views,lib,$(STREAM_MACROS),$(POWER_CORNER))
POWER_TOP_LIBS = $(POWER_CELL_LIB) $(call macro_views,lib,$(sort $(STREAM_MACROS) $(TOP_MACROS)),$(POWER_CORNER))
POWER_STREAM_LEFS = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(STREAM_MACRO_LEFS)

POWER_INPUTS := $(POWER_STREAM_LAYOUT)/final.odb $(POWER_STREAM_LAYOUT)/final.v $(POWER_TOP_LAYOUT)/final.v \
	$(POWER_STREAM_LAYOUT)/final_$(POWER_CORNER).spef $(POWER_TOP_LAYOUT)/final_$(POWER_CORNER).spef

# ACTIVITY
# The simulator names nets, and the layout tool reads activity by pin, so each
# cell pin takes the activity of its net (flow/activity_pins.py).
# $(1) run folder
define power_activity
$(PYTHON) flow/power_sim.py --case $(POWER_CASE) --netlist $(POWER_TOP_LAYOUT)/final.v \
	--netlist $(POWER_STREAM_LAYOUT)/final.v $(call scan_sim_cells,$(sort $(STREAM_MACROS) $(TOP_MACROS))) \
	--bench $(POWER_BENCH) --design designs/pbl_top.json --out $(1) && \
start=$$(cat $(1)/start_ps) && plusargs=$$(cat $(1)/plusargs) && rm -f $(1)/sim.log $(1)/nets.saif $(1)/pins.saif && \
{ ( $(call simulate_activity, $(1), pbl_tb, $(subst /,.,$(POWER_SCOPE)), $$start, $$plusargs, nets.saif, sim.log) ); \
	status=$$?; grep -E '^(checked|FIGURE|BENCH)' $(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/sim.log && [ -s $(1)/nets.saif ] || \
	{ echo "power: the bench failed on the final netlists (exit $$status), see $(1)/sim.log"; exit 1; }; } && \
$(PYTHON) flow/activity_pins.py --saif $(1)/nets.saif --netlist $(POWER_TOP_LAYOUT)/final.v \
	--netlist $(POWER_STREAM_LAYOUT)/final.v --top pbl_top --scope $(POWER_SCOPE) --out $(1)/pins.saif
endef

# ANALYSIS
# $(1) report, $(2) SAIF file, $(3) SPEF of the partition
define power_stream
echo "power: $(POWER_PARTITION) alone" && POWER_LEVEL=pbl_stream POWER_REPORT=$(1) POWER_CORNER=$(POWER_CORNER) \
POWER_LIBS="$(POWER_STREAM_LIBS)" POWER_LEFS="$(POWER_STREAM_LEFS)" POWER_DB=$(POWER_STREAM_LAYOUT)/final.odb \
POWER_SDC=constraints/pbl_stream.func.sdc POWER_SPEF=$(3) POWER_SAIF=$(2) POWER_SCOPE=$(POWER_SCOPE)/$(POWER_PARTITION) \
POWER_UNANNOTATED_MAX_PCT=$(POWER_UNANNOTATED_MAX_PCT) POWER_UNANNOTATED_DRIVERS_MAX=$(POWER_UNANNOTATED_DRIVERS_MAX) \
POWER_CLOCK_GATE=$(CLOCK_GATE_CELL) $(call power_analysis, flow/power.tcl, $(1).log) \
&& grep -q '^power: pbl_stream passes$$' $(1).log \
|| { grep -E '^(Error|power:)' $(1).log; echo "power: $(POWER_PARTITION) failed, see $(1).log"; exit 1; }
endef

# $(1) report, $(2) SAIF file, $(3) netlist of the partition
define power_block
echo "power: whole block" && POWER_LEVEL=pbl_top POWER_REPORT=$(1) POWER_CORNER=$(POWER_CORNER) \
POWER_LIBS="$(POWER_TOP_LIBS)" POWER_NETLISTS="$(3) $(POWER_TOP_LAYOUT)/final.v" \
POWER_SDC=constraints/pbl_top.func.sdc POWER_SPEF=$(POWER_TOP_LAYOUT)/final_$(POWER_CORNER).spef \
POWER_BLOCK_SPEF=$(POWER_STREAM_LAYOUT)/final_$(POWER_CORNER).spef POWER_BLOCK_INSTANCES="$(POWER_STREAMS)" \
POWER_SAIF=$(2) POWER_SCOPE=$(POWER_SCOPE) \
POWER_UNANNOTATED_MAX_PCT=$(POWER_UNANNOTATED_MAX_PCT) POWER_UNANNOTATED_DRIVERS_MAX=$(POWER_UNANNOTATED_DRIVERS_MAX) \
POWER_CLOCK_GATE=$(CLOCK_GATE_CELL) $(call power_analysis, flow/power.tcl, $(1).log) \
&& grep -q '^power: pbl_top passes$$' $(1).log \
|| { grep -E '^(Error|power:)' $(1).log; echo "power: the whole block failed, see $(1).log"; exit 1; }
endef

power: $(POWER_INPUTS) | $(MACROS_JSON)
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	@$(call power_activity,$(POWER_OUT)/sim)
	@$(call power_stream,$(POWER_OUT)/pbl_stream.rpt,$(POWER_OUT)/sim/pins.saif,$(POWER_STREAM_LAYOUT)/final_$(POWER_CORNER).spef)
	@$(call power_block,$(POWER_OUT)/pbl_top.rpt,$(POWER_OUT)/sim/pins.saif,$(POWER_STREAM_LAYOUT)/final.v)
	@{ echo "power of case $(POWER_CASE) on $(POWER_STREAM_LAYOUT) and $(POWER_TOP_LAYOUT)"; \
		grep -h '^power: .* mW' $(POWER_OUT)/pbl_stream.rpt $(POWER_OUT)/pbl_top.rpt; } > $(POWER_OUT)/power.rpt
	@cat $(POWER_OUT)/power.rpt

# The run must pass on the default case and fail without its activity file,
# with a partition netlist whose cells and nets the activity file does not
# name, and without the partition's parasitics.
POWER_CASES := tests/cases/power
POWER_SELFTEST := $(BUILD)/power/selftest

power-selftest: $(POWER_INPUTS) | $(MACROS_JSON)
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@$(call power_activity,$(POWER_SELFTEST)/sim)
	@$(call power_stream,$(POWER_SELFTEST)/good.rpt,$(POWER_SELFTEST)/sim/pins.saif,$(POWER_STREAM_LAYOUT)/final_$(POWER_CORNER).spef)
	@echo "power-selftest: the final layouts pass"
	@if ( $(call power_stream,$(POWER_SELFTEST)/no_activity.rpt,$(POWER_CASES)/no_such.saif,$(POWER_STREAM_LAYOUT)/final_$(POWER_CORNER).spef) ); then \
		echo "power-selftest: a missing activity file passed, but must fail"; exit 1; fi
	@grep -q 'no_such.saif is missing' $(POWER_SELFTEST)/no_activity.rpt.log || \
		{ echo "power-selftest: the missing activity file is not reported"; exit 1; }
	@echo "power-selftest: a missing activity file fails, as it must"
	@$(PYTHON) $(POWER_CASES)/rename_netlist.py --netlist $(POWER_STREAM_LAYOUT)/final.v --module pbl_stream \
		--prefix other_ --out $(POWER_SELFTEST)/renamed.v
	@if ( $(call power_block,$(POWER_SELFTEST)/renamed.rpt,$(POWER_SELFTEST)/sim/pins.saif,$(POWER_SELFTEST)/renamed.v) ); then \
		echo "power-selftest: a netlist of other names passed, but must fail"; exit 1; fi
	@grep -q 'pins have no activity' $(POWER_SELFTEST)/renamed.rpt.log || \
		{ echo "power-selftest: the pins without activity are not reported"; exit 1; }
	@echo "power-selftest: a netlist of other names fails, as it must"
	@if ( $(call power_stream,$(POWER_SELFTEST)/no_spef.rpt,$(POWER_SELFTEST)/sim/pins.saif,$(POWER_CASES)/no_such.spef) ); then \
		echo "power-selftest: a missing SPEF passed, but must fail"; exit 1; fi
	@grep -q 'no_such.spef is missing' $(POWER_SELFTEST)/no_spef.rpt.log || \
		{ echo "power-selftest: the missing SPEF is not reported"; exit 1; }
	@echo "power-selftest: a missing SPEF fails, as it must"
