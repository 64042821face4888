# REGISTER ACTIVITY
# Every register group of the top's RTL with its clock, its gate and the share
# of its clock's edges at which it holds, on the bench's workload and on the
# noise-only case. The bench reads tests/cases/vectors/NAME below its working folder, so
# the run folder links every case there.
.PHONY: activity activity-selftest

ACTIVITY := $(BUILD)/activity
ACTIVITY_CASES := workload noise_only
ACTIVITY_EXTRA_CASES := noise_only=tests/cases/noise_only
ACTIVITY_MACROS = $(filter-out pbl_stream,$(TOP_MACROS))
ACTIVITY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ACTIVITY_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/pbl_top.json"))["clocks"][0]["period_ns"])')
ACTIVITY_BENCH_INPUTS = tb/pbl_tb.sv $(wildcard tests/cases/vectors/workload/* tests/cases/noise_only/*) \
	flow/activity.py flow/activity.mk model/vectors.py tools/tools.mk $(MACRO_LIST)
ACTIVITY_INPUTS = $(TOP_RTL) $(ACTIVITY_BENCH_INPUTS)

# $(1) registers folder, $(2) RTL files
activity_registers = $(PYTHON) flow/activity.py registers --top pbl_top --partition pbl_stream --gate pbl_cg \
	--clock clk_smp:rst_smp_n --clock clk_ring:rst_ring_n --bench pbl_tb --instance dut \
	--liberty $(STDCELL_LIB_SLOW) $(addprefix --liberty ,$(call macro_views,lib,$(ACTIVITY_MACROS),slow)) \
	--out $(1) $(2)

# $(1) registers folder, $(2) run folder, $(3) further cases as NAME=FOLDER, $(4) RTL files
activity_bench = $(PYTHON) flow/activity.py bench --out $(2) --vectors tests/cases/vectors $(addprefix --case ,$(3)) \
	$(addprefix --source ,$(4) tb/pbl_tb.sv $(1)/activity_dump.sv) \
	$(addprefix --cells ,$(ACTIVITY_CELLS)/sg13g2_stdcell.v $(ACTIVITY_CELLS)/sg13g2_udp.v \
		$(sort $(call macro_views,verilog,$(ACTIVITY_MACROS))))

# $(1) registers folder, $(2) run folder, $(3) case
define activity_case
rm -f $(2)/$(3).vcd $(2)/$(3).log $(1)/$(3).json && \
{ ( $(call simulate_dump, $(2), activity_dump, +test=$(3) +period_ns=$(ACTIVITY_PERIOD_NS) +activity_dump=$(3).vcd, \
	$(3).log) ) || { tail -n 5 $(2)/$(3).log; echo "activity: the bench failed on $(3), see $(2)/$(3).log"; exit 1; }; } && \
$(PYTHON) flow/activity.py measure --registers $(1)/registers.json --vcd $(2)/$(3).vcd --log $(2)/$(3).log \
	--case $(2)/tests/cases/vectors/$(3) --name $(3) --out $(1)/$(3).json
endef

# $(1) output folder, $(2) RTL files
define activity_run
@rm -f $(1)/activity.rpt && mkdir -p $(1)
@$(call activity_registers,$(1),$(2))
@$(call activity_bench,$(1),$(1)/sim,$(ACTIVITY_EXTRA_CASES),$(2))
@for case in $(ACTIVITY_CASES); do $(call activity_case,$(1),$(1)/sim,$$case) || exit 1; done
@$(PYTHON) flow/activity.py report --registers $(1)/registers.json \
	$(foreach case,$(ACTIVITY_CASES),--run $(1)/$(case).json) --out $(1)
endef

activity: $(ACTIVITY)/activity.rpt

$(BUILD)/activity.sha: FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(ACTIVITY_CASES) $(ACTIVITY_PERIOD_NS)" $(ACTIVITY_INPUTS)

$(ACTIVITY)/activity.rpt: $(BUILD)/activity.sha
	$(call activity_run,$(ACTIVITY),$(TOP_RTL))

# The measurement must fail on a dump cut short, on a dump that lacks a
# register group, on a register list that names a signal the RTL lacks (in
# the dump and in the simulation), and on a bench run that ends in BENCH FAIL.
# It must also give the hand-counted shares of a small dump.
ACTIVITY_BAD := $(ACTIVITY)/selftest

activity-selftest: $(ACTIVITY)/activity.rpt
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(ACTIVITY_BAD)
	@$(PYTHON) flow/activity.py measure --registers tests/cases/activity/registers.json \
		--vcd tests/cases/activity/small.vcd --log tests/cases/activity/pass.log --case tests/cases/activity \
		--name small --out $(ACTIVITY_BAD)/small.json
	@$(PYTHON) tests/cases/activity/check_small.py $(ACTIVITY_BAD)/small.json tests/cases/activity/expected.tsv
	@$(PYTHON) tests/cases/activity/bad_inputs.py --registers $(ACTIVITY)/registers.json \
		--vcd $(ACTIVITY)/sim/workload.vcd --drop u_stream0.u_regs.t_low --extra u_stream0.u_regs.no_such_register \
		--out $(ACTIVITY_BAD)
	@for bad in cut drop; do \
		if $(PYTHON) flow/activity.py measure --registers $(ACTIVITY)/registers.json --vcd $(ACTIVITY_BAD)/$$bad.vcd \
			--log $(ACTIVITY)/sim/workload.log --case tests/cases/vectors/workload --name $$bad --out $(ACTIVITY_BAD)/$$bad.json \
			2> $(ACTIVITY_BAD)/$$bad.err; then echo "activity-selftest: the $$bad dump passed, but must fail"; exit 1; fi; \
		cat $(ACTIVITY_BAD)/$$bad.err; echo "activity-selftest: the $$bad dump fails, as it must"; done
	@if $(PYTHON) flow/activity.py measure --registers $(ACTIVITY_BAD)/extra/registers.json \
		--vcd $(ACTIVITY)/sim/workload.vcd --log $(ACTIVITY)/sim/workload.log --case tests/cases/vectors/workload \
		--name extra --out $(ACTIVITY_BAD)/extra.json 2> $(ACTIVITY_BAD)/extra.err; then \
		echo "activity-selftest: a register the dump lacks passed, but must fail"; exit 1; fi
	@cat $(ACTIVITY_BAD)/extra.err; echo "activity-selftest: a register the dump lacks fails, as it must"
	@$(call activity_bench,$(ACTIVITY_BAD)/extra,$(ACTIVITY_BAD)/extra/sim,,$(TOP_RTL))
	@if ( $(call activity_case,$(ACTIVITY_BAD)/extra,$(ACTIVITY_BAD)/extra/sim,workload) ) > $(ACTIVITY_BAD)/extra_sim.err 2>&1; \
		then echo "activity-selftest: a dump of a register the RTL lacks passed, but must fail"; exit 1; fi
	@grep -i -m 1 'no_such_register' $(ACTIVITY_BAD)/extra/sim/workload.log
	@echo "activity-selftest: a dump of a register the RTL lacks fails, as it must"
	@cp $(ACTIVITY)/activity_dump.sv $(ACTIVITY_BAD)/activity_dump.sv
	@$(call activity_bench,$(ACTIVITY_BAD),$(ACTIVITY_BAD)/sim,bench_bad=tests/cases/bench_bad,$(TOP_RTL))
	@if ( $(call activity_case,$(ACTIVITY),$(ACTIVITY_BAD)/sim,bench_bad) ) > $(ACTIVITY_BAD)/bench_bad.err 2>&1; \
		then echo "activity-selftest: a bench that fails passed, but must fail"; exit 1; fi
	@grep -m 1 'BENCH FAIL' $(ACTIVITY_BAD)/sim/bench_bad.log
	@echo "activity-selftest: a bench that fails fails, as it must"
