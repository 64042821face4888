# BENCH SELF-TEST
# Two cases cut from the committed ones must pass in one run. Each bad input,
# given as the second case of a run, must end it in BENCH FAIL with its own
# reason: a flipped expected bit, a missing file, a short file, a reset event
# after the last check, a line of meta.txt or resets.txt that does not parse, a
# case that does not exist and an empty name.
.PHONY: bench-selftest

BENCH_SELFTEST := $(BUILD)/bench-selftest
BENCH_SELFTEST_SIM := $(BENCH_SELFTEST)/sim
BENCH_SELFTEST_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SELFTEST_MACROS = $(filter-out pbl_stream,$(TOP_MACROS))
BENCH_SELFTEST_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/pbl_top.json"))["clocks"][0]["period_ns"])')

# Either can be overridden to see the target fail.
BENCH_CONTROL ?= first+second
BENCH_FLIPPED ?= first+flipped

# $(1) run name, $(2) cases
bench_selftest_run = $(call simulate_bench, $(BENCH_SELFTEST_SIM), pbl_tb, +test=$(2) +period_ns=$(BENCH_SELFTEST_PERIOD_NS), $(1).log)

# $(1) run name, $(2) cases, $(3) text that must follow BENCH FAIL on the last line
define bench_selftest_bad
( $(call bench_selftest_run,$(1),$(2)) ); log=$(BENCH_SELFTEST_SIM)/$(1).log; last="$$(tail -n 1 $$log)"; \
if grep -q '^BENCH PASS' $$log; then echo "bench-selftest: +test=$(2) passed, but must fail"; exit 1; fi; \
case "$$last" in "BENCH FAIL $(3)"*) echo "bench-selftest: +test=$(2) fails, as it must: $$last";; \
*) echo "bench-selftest: +test=$(2) must end in 'BENCH FAIL $(3)', but ends in '$$last', see $$log"; exit 1;; esac
endef

bench-selftest: | $(MACRO_LIST)
	@rm -rf $(BENCH_SELFTEST) && mkdir -p $(BENCH_SELFTEST)
	@$(PYTHON) tests/cases/gen_bench_selftest.py --out $(BENCH_SELFTEST)/cases
	@$(PYTHON) flow/activity.py bench --out $(BENCH_SELFTEST_SIM) --vectors $(BENCH_SELFTEST)/cases \
		$(addprefix --source ,$(TOP_RTL) tb/pbl_tb.sv) \
		$(addprefix --cells ,$(BENCH_SELFTEST_CELLS)/sg13g2_stdcell.v $(BENCH_SELFTEST_CELLS)/sg13g2_udp.v \
			$(sort $(call macro_views,verilog,$(BENCH_SELFTEST_MACROS))))

	@( $(call bench_selftest_run,control,$(BENCH_CONTROL)) ) || \
		{ tail -n 3 $(BENCH_SELFTEST_SIM)/control.log; echo "bench-selftest: the simulator failed on +test=$(BENCH_CONTROL)"; exit 1; }
	@log=$(BENCH_SELFTEST_SIM)/control.log; grep '^checked' $$log; \
	if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q -E '^(BENCH FAIL|MISMATCH)' $$log \
		|| [ "$$(grep -c '^checked' $$log)" -ne 2 ]; then \
		grep -m 3 -E '^(BENCH FAIL|MISMATCH)' $$log; echo "bench-selftest: +test=$(BENCH_CONTROL) must pass both cases, see $$log"; exit 1; fi; \
	echo "bench-selftest: +test=$(BENCH_CONTROL) passes, as it must"

	@$(call bench_selftest_bad,flipped,$(BENCH_FLIPPED),flipped: 1 sample and 0 ring mismatches)
	@$(call bench_selftest_bad,missing,first+missing,missing: cannot open tests/cases/vectors/missing/exp_smp.hex)
	@$(call bench_selftest_bad,short,first+short,short: short sample file in tests/cases/vectors/short/)
	@$(call bench_selftest_bad,late,first+late,late: reset event at)
	@$(call bench_selftest_bad,meta,first+meta,meta: unparsed line in tests/cases/vectors/meta/meta.txt)
	@$(call bench_selftest_bad,resets,first+resets,resets: unparsed line in tests/cases/vectors/resets/resets.txt)
	@$(call bench_selftest_bad,unknown,first+absent,absent: cannot open tests/cases/vectors/absent/meta.txt)
	@$(call bench_selftest_bad,empty,first+,empty case name in +test=first+)
