# EQUIVALENCE WITH THE FROZEN RTL
# The synthesized netlist of each level is proved against the RTL of the freeze,
# with every clock gate of the kit read as the load enable of its registers. The
# RTL of the freeze has no gate on most of these registers, so a gate added since
# must open exactly when the frozen enable loads them. As in equiv-stream, scan_en
# is held low and the scan outputs are compared on neither side. The top is
# compared with the partition as a box, as its synthesis has it.
.PHONY: equiv-frozen-stream equiv-frozen-top equiv-frozen-selftest

FROZEN_RTL := 66b6ad0
FROZEN := $(BUILD)/frozen
FROZEN_TREE := $(FROZEN)/tree

equiv-frozen-stream: $(BUILD)/pbl_stream/equiv_frozen/pass
equiv-frozen-top: $(BUILD)/pbl_top/equiv_frozen/pass

# FROZEN SOURCES
# The RTL and file lists come from the commit, never from the work tree.
$(FROZEN)/tree.sha: FORCE
	@$(STAMP) $@ --text "$(FROZEN_RTL)"

$(FROZEN)/sources: $(FROZEN)/tree.sha
	@rm -rf $(FROZEN_TREE) $@ && mkdir -p $(FROZEN_TREE)
	git archive -o $(FROZEN)/tree.tar $(FROZEN_RTL) rtl designs
	tar -xf $(FROZEN)/tree.tar -C $(FROZEN_TREE)
	@for level in pbl_stream pbl_top; do \
		$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
			$(FROZEN_TREE)/designs/$$level.json $(FROZEN_TREE) > $(FROZEN)/$$level.files || exit 1; \
	done
	@touch $@

# REFERENCES
$(FROZEN)/pbl_stream.sha: $(FROZEN)/sources FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(FROZEN_RTL) $(STREAM_MACROS)" $(FROZEN)/pbl_stream.files \
		$(MACRO_LIST) $(STDCELL_LIB_SLOW) tools/tools.mk

$(FROZEN)/pbl_stream/ref.v: $(FROZEN)/pbl_stream.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_reference, pbl_stream, $@, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), scan_out, \
		$$(cat $(FROZEN)/pbl_stream.files))

$(FROZEN)/pbl_top.sha: $(FROZEN)/sources FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(FROZEN_RTL) $(TOP_MACROS)" $(FROZEN)/pbl_top.files \
		$(MACRO_LIST) $(STDCELL_LIB_SLOW) tools/tools.mk

$(FROZEN)/pbl_top/ref.v: $(FROZEN)/pbl_top.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_reference, pbl_top, $@, $(STDCELL_LIB_SLOW) $(TOP_MACRO_LIBS), scan_out, \
		$$(cat $(FROZEN)/pbl_top.files), pbl_stream)

# PARTITION
$(BUILD)/pbl_stream/equiv_frozen.sha: $(FROZEN)/pbl_stream/ref.v $(STREAM_SYNTH)/synth.v FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(FROZEN)/pbl_stream/ref.v $(STREAM_SYNTH)/synth.v \
		$(STREAM_SYNTH)/stages/hints.lec $(MACRO_LIST) $(EQUIV_JOB) tools/tools.mk

$(BUILD)/pbl_stream/equiv_frozen/pass: $(BUILD)/pbl_stream/equiv_frozen.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_job, $(@D), pbl_stream, $(FROZEN)/pbl_stream/ref.v, $(STREAM_SYNTH)/synth.v, \
		$(STREAM_SYNTH)/stages, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), clk_smp clk_ring, scan_out, scan_en=0, \
		as_enables)
	$(call equivalence_check, $(@D), pbl_stream)
	@touch $@

# TOP
$(BUILD)/pbl_top/equiv_frozen.sha: $(FROZEN)/pbl_top/ref.v $(TOP_SYNTH)/synth.v FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(FROZEN)/pbl_top/ref.v $(TOP_SYNTH)/synth.v \
		$(TOP_SYNTH)/stages/hints.lec $(MACRO_LIST) $(EQUIV_JOB) tools/tools.mk

$(BUILD)/pbl_top/equiv_frozen/pass: $(BUILD)/pbl_top/equiv_frozen.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_job, $(@D), pbl_top, $(FROZEN)/pbl_top/ref.v, $(TOP_SYNTH)/synth.v, \
		$(TOP_SYNTH)/stages, $(STDCELL_LIB_SLOW) $(TOP_MACRO_LIBS), clk_smp clk_ring, scan_out, scan_en=0, \
		as_enables)
	$(call equivalence_check, $(@D), pbl_top)
	@touch $@

# SELF-TEST
# The current RTL of the partition with the pulse list's entry gate opened at
# every insert, for all entries at once, must end in a difference (exit 1). A
# patch that no longer applies, or any other exit, fails the self-test.
FROZEN_SELFTEST := $(BUILD)/equiv_frozen_selftest
FROZEN_BAD_GATE := tests/cases/equiv_frozen/ppl_entry_gate.patch

equiv-frozen-selftest: $(FROZEN)/pbl_stream/ref.v | $(MACRO_LIST)
	@rm -rf $(FROZEN_SELFTEST) && mkdir -p $(FROZEN_SELFTEST)/synth $(FROZEN_SELFTEST)/run
	cp --parents $(STREAM_RTL) $(FROZEN_SELFTEST)
	patch -d $(FROZEN_SELFTEST) -p1 --batch --forward --no-backup-if-mismatch < $(FROZEN_BAD_GATE)
	$(call synthesize, pbl_stream, $(FROZEN_SELFTEST)/synth, $(addprefix $(FROZEN_SELFTEST)/,$(STREAM_RTL)), \
		$(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), $(TECH_LEF) $(CELL_LEF) $(STREAM_MACRO_LEFS), $(STREAM_SDC), )
	$(call equivalence_job, $(FROZEN_SELFTEST)/run, pbl_stream, $(FROZEN)/pbl_stream/ref.v, \
		$(FROZEN_SELFTEST)/synth/synth.v, $(FROZEN_SELFTEST)/synth/stages, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), \
		clk_smp clk_ring, scan_out, scan_en=0, as_enables)
	@if ($(call equivalence_check, $(FROZEN_SELFTEST)/run, pbl_stream)); then \
		echo "equiv-frozen-selftest: $(FROZEN_BAD_GATE) passed, but must fail"; exit 1; \
	fi
	@status="$$(cat $(FROZEN_SELFTEST)/run/exit)"; if [ "$$status" != 1 ]; then \
		echo "equiv-frozen-selftest: exit $$status is no difference"; exit 1; \
	fi
	@echo "equiv-frozen-selftest: $(FROZEN_BAD_GATE) differs (exit 1), as it must"
