# EQUIVALENCE WITH THE FROZEN RTL
# The synthesized netlist of each level is proved against the RTL of the freeze,
# with every clock gate of the kit read as the load enable of its registers. The
# RTL of the freeze has no gate on most of these registers, so a gate added since
# must open exactly when the frozen enable loads them. As in equiv-stream, scan_en
# is held low and the scan outputs are compared on neither side. The top is
# compared with the partition as a box, as its synthesis has it. The frozen
# pbl_rnode takes the ready synchronizer's mend of release 1.6
# (flow/ready_sync.patch) before it is read.
.PHONY: equiv-frozen-stream equiv-frozen-top equiv-frozen-selftest

FROZEN_RTL := 66b6ad0
FROZEN := $(BUILD)/frozen
FROZEN_TREE := $(FROZEN)/tree

equiv-frozen-stream: $(BUILD)/pbl_stream/equiv_frozen/pass $(BUILD)/pbl_stream/equiv_frozen_reset/pass
equiv-frozen-top: $(BUILD)/pbl_top/equiv_frozen/pass

# FROZEN SOURCES
# The RTL and file lists come from the commit, never from the work tree.
$(FROZEN)/tree.sha: FORCE
	@$(STAMP) $@ --text "$(FROZEN_RTL)" flow/ready_sync.patch

$(FROZEN)/sources: $(FROZEN)/tree.sha
	@rm -rf $(FROZEN_TREE) $@ && mkdir -p $(FROZEN_TREE)
	git archive -o $(FROZEN)/tree.tar $(FROZEN_RTL) rtl designs
	tar -xf $(FROZEN)/tree.tar -C $(FROZEN_TREE)
	patch -d $(FROZEN_TREE) -p1 --batch --forward --no-backup-if-mismatch < flow/ready_sync.patch
	@for level in pbl_stream pbl_top; do \
		$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
			$(FROZEN_TREE)/designs/$$level.json $(FROZEN_TREE) > $(FROZEN)/$$level.files || exit 1; \
	done
	@touch $@

# PARTITION AFTER RELEASE 1.3
# Release 1.3 changes pbl_mf, pbl_regs and pbl_stream, so the partition's
# reference takes these three from the work tree and the other modules from the
# freeze. Since the freeze pbl_fe, pbl_regif, pbl_rnode and pbl_amap have gained
# a scan_en port for the test enable of their gates. Their frozen texts lack it,
# so the work tree's connections to it are left out of the copies. The jobs hold
# scan_en low, where these connections change nothing.
#
# With pbl_rnode frozen too, the job without a reset ended undecided (no
# relation between the registers), and it was proved equal from the reset. So
# the partition is proved twice: from any start state with pbl_rnode from the
# work tree, and from the reset with every module that release 1.3 leaves
# unchanged at the freeze.
FROZEN_ANY_CURRENT := pbl_mf pbl_regs pbl_stream pbl_rnode
FROZEN_ANY_UNCONNECTED := pbl_stream:u_fe.scan_en pbl_stream:u_amap.scan_en pbl_regs:u_regif.scan_en
FROZEN_RESET_CURRENT := pbl_mf pbl_regs pbl_stream
FROZEN_RESET_UNCONNECTED := $(FROZEN_ANY_UNCONNECTED) pbl_stream:u_rnode.scan_en
FROZEN_RESETS := rst_smp_n=0 rst_ring_n=0

# $(1) folder of the copies, $(2) modules from the work tree, $(3) connections
# left out as MODULE:INSTANCE.PORT, $(4) file list
define frozen_rebased_sources
rm -rf $(1) && mkdir -p $(1)
for module in $(2); do \
	drops="$$(for item in $(3); do case $$item in $$module:*) echo "--drop $${item#*:}";; esac; done)"; \
	if [ -n "$$drops" ]; then \
		$(PYTHON) flow/drop_connection.py rtl/$$module.sv $(1)/$$module.sv $$drops || exit 1; \
	else \
		cp rtl/$$module.sv $(1)/$$module.sv || exit 1; \
	fi; \
done
sed $(foreach module,$(2),-e 's|^.*/rtl/$(module)\.sv$$|$(1)/$(module).sv|') $(FROZEN)/pbl_stream.files > $(4).partial
[ "$$(grep -c '^$(1)/' $(4).partial)" = $(words $(2)) ] \
	|| { echo "equiv-frozen: the frozen file list does not name each of $(2) once"; exit 1; }
mv $(4).partial $(4)
endef

$(FROZEN)/rebased.sha: $(FROZEN)/sources FORCE
	@$(STAMP) $@ --text "$(FROZEN_ANY_CURRENT) $(FROZEN_ANY_UNCONNECTED) $(FROZEN_RESET_CURRENT) $(FROZEN_RESET_UNCONNECTED)" \
		$(FROZEN)/pbl_stream.files $(foreach module,$(FROZEN_ANY_CURRENT),rtl/$(module).sv) flow/drop_connection.py

$(FROZEN)/pbl_stream.rebased: $(FROZEN)/rebased.sha
	$(call frozen_rebased_sources,$(FROZEN)/rebased,$(FROZEN_ANY_CURRENT),$(FROZEN_ANY_UNCONNECTED),$@)
	$(call frozen_rebased_sources,$(FROZEN)/rebased_reset,$(FROZEN_RESET_CURRENT),$(FROZEN_RESET_UNCONNECTED), \
		$(FROZEN)/pbl_stream_reset.rebased)

# REFERENCES
$(FROZEN)/pbl_stream.sha: $(FROZEN)/pbl_stream.rebased FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(FROZEN_RTL) $(STREAM_MACROS)" $(FROZEN)/pbl_stream.rebased \
		$(FROZEN)/pbl_stream_reset.rebased $$(cat $(FROZEN)/pbl_stream.rebased $(FROZEN)/pbl_stream_reset.rebased) \
		$(MACRO_LIST) $(STDCELL_LIB_SLOW) tools/tools.mk

$(FROZEN)/pbl_stream/ref.v: $(FROZEN)/pbl_stream.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_reference, pbl_stream, $@, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), scan_out, \
		$$(cat $(FROZEN)/pbl_stream.rebased))

$(FROZEN)/pbl_stream_reset/ref.v: $(FROZEN)/pbl_stream.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_reference, pbl_stream, $@, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), scan_out, \
		$$(cat $(FROZEN)/pbl_stream_reset.rebased))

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

$(BUILD)/pbl_stream/equiv_frozen_reset.sha: $(FROZEN)/pbl_stream_reset/ref.v $(STREAM_SYNTH)/synth.v FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(FROZEN_RESETS)" $(FROZEN)/pbl_stream_reset/ref.v $(STREAM_SYNTH)/synth.v \
		$(STREAM_SYNTH)/stages/hints.lec $(MACRO_LIST) $(EQUIV_JOB) tools/tools.mk

$(BUILD)/pbl_stream/equiv_frozen_reset/pass: $(BUILD)/pbl_stream/equiv_frozen_reset.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call equivalence_job, $(@D), pbl_stream, $(FROZEN)/pbl_stream_reset/ref.v, $(STREAM_SYNTH)/synth.v, \
		$(STREAM_SYNTH)/stages, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), clk_smp clk_ring, scan_out, scan_en=0, \
		as_enables, $(FROZEN_RESETS))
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
