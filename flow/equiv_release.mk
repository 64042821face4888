# EQUIVALENCE WITH THE LAST RELEASE
# Every module of both levels but those that release 1.3 changes is proved equal
# to its text at release 1.2, each module as its own top with the modules below
# it flattened in. Both texts are proved against one plain netlist of the work
# tree's text, register by register, and a module is equal only if both proofs
# are. The candidate outputs of pbl_mf are proved apart (tests/proofs/mf_cand.sv).
# The released pbl_rnode takes the ready synchronizer's mend of release 1.6
# (flow/ready_sync.patch) before it is read, so the rest of it is still proved.
.PHONY: equiv-release equiv-release-selftest

RELEASED_RTL := b62883c
RELEASED := $(BUILD)/equiv_release
RELEASED_TREE := $(RELEASED)/tree
RELEASE_CHANGED := pbl_mf pbl_regs pbl_stream
RELEASE_MODULES := $(filter-out $(RELEASE_CHANGED),$(basename $(notdir $(sort $(STREAM_RTL) $(TOP_RTL)))))
RELEASE_LIBS = $(STDCELL_LIB_SLOW) $(call macro_views,lib,$(sort $(STREAM_MACROS) $(filter-out pbl_stream,$(TOP_MACROS))),slow)

# Clocks other than clk, and the parameters at which the design instantiates a
# module. pbl_stream sets PPL_DEPTH by its own default.
RELEASE_CLOCKS = $(or $(RELEASE_CLOCKS_$(1)),clk)
RELEASE_CLOCKS_pbl_rnode := clk_ring
RELEASE_CLOCKS_pbl_tsc := clk_smp clk_ring
RELEASE_CLOCKS_pbl_top := clk_smp clk_ring
RELEASE_PARAMETERS_pbl_sync := WIDTH=1 RESET_VALUE=0
RELEASE_PARAMETERS_pbl_ppl := PPL_DEPTH=8

# Registers that reset to one are held inverted in the plain netlist, and the
# checker pairs them only where every clear comes plainly from a reset. The
# clears of pbl_top pass scan_mode through an OR, so its modules that hold such
# registers, and the others with proofs of their own, stay boxes there.
RELEASE_INVERTED := pbl_ctrk pbl_top_regs pbl_wgen
RELEASE_BOXES_pbl_top := pbl_stream pbl_ctrk pbl_rnode pbl_top_amap pbl_top_regs pbl_tsc pbl_xchg

# The candidates of the filter are compared through a wrapper that exposes
# cand_valid, cand_tc and cand_amp alone, read with either text of pbl_mf.
RELEASE_SOURCES_mf_cand := tests/proofs/mf_cand.sv

equiv-release: $(RELEASED)/results.txt

.PRECIOUS: $(RELEASED)/%.sha

# RELEASED SOURCES
# The RTL and file lists come from the commit, never from the work tree.
$(RELEASED)/tree.sha: FORCE
	@$(STAMP) $@ --text "$(RELEASED_RTL)" flow/ready_sync.patch

$(RELEASED)/sources: $(RELEASED)/tree.sha
	@rm -rf $(RELEASED_TREE) $@ && mkdir -p $(RELEASED_TREE)
	git archive -o $(RELEASED)/tree.tar $(RELEASED_RTL) rtl designs
	tar -xf $(RELEASED)/tree.tar -C $(RELEASED_TREE)
	patch -d $(RELEASED_TREE) -p1 --batch --forward --no-backup-if-mismatch < flow/ready_sync.patch
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
		$(RELEASED_TREE)/designs/pbl_top.json $(RELEASED_TREE) > $(RELEASED)/pbl_top.files
	@touch $@

# ONE MODULE
# $(1) module, $(2) folder, $(3) sources of the work tree or its patched copy,
# $(4) further sources on both sides. The recipe ends without error whatever
# the proofs give, and leaves the verdict of each in verdicts.
define release_proof
rm -rf $(2) && mkdir -p $(2)/released $(2)/current $(2)/plain && start=$$(date +%s) && \
( $(call equivalence_reference, $(1), $(2)/released/ref.v, $(RELEASE_LIBS), , $$(cat $(RELEASED)/pbl_top.files) $(4), \
	$(RELEASE_BOXES_$(1)), $(RELEASE_PARAMETERS_$(1))) ) && \
( $(call equivalence_reference, $(1), $(2)/current/ref.v, $(RELEASE_LIBS), , $(3) $(4), \
	$(RELEASE_BOXES_$(1)), $(RELEASE_PARAMETERS_$(1))) ) && \
( $(call synthesize_plain, $(1), $(2)/plain, $(3) $(4), $(RELEASE_LIBS), $(RELEASE_BOXES_$(1)), \
	$(RELEASE_PARAMETERS_$(1))) ) && \
( $(call equivalence_text_job, $(2)/release, $(1), $(2)/released/ref.v, $(2)/plain, $(RELEASE_LIBS), \
	$(call RELEASE_CLOCKS,$(1)), $(if $(filter $(1),$(RELEASE_INVERTED)),either)) ) && \
( $(call equivalence_text_job, $(2)/text, $(1), $(2)/current/ref.v, $(2)/plain, $(RELEASE_LIBS), \
	$(call RELEASE_CLOCKS,$(1)), $(if $(filter $(1),$(RELEASE_INVERTED)),either)) ) && \
{ ( $(call equivalence_check, $(2)/release, $(1)) ); ( $(call equivalence_check, $(2)/text, $(1)) ); }; \
echo "$(1) $(call equivalence_verdict, $(2)/release) $(call equivalence_verdict, $(2)/text) $$(( $$(date +%s) - start ))" \
	> $(2)/verdicts
endef

$(RELEASED)/%.sha: $(RELEASED)/sources FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(RELEASED_RTL)" $(RELEASED)/pbl_top.files $(TOP_RTL) \
		$(RELEASE_SOURCES_$*) $(MACRO_LIST) $(STDCELL_LIB_SLOW) $(EQUIV_JOB) $(PLAIN_SCRIPT) tools/tools.mk \
		flow/equiv_release.mk

$(RELEASED)/%/verdicts: $(RELEASED)/%.sha
	@echo "equiv-release: $*"
	@$(call release_proof,$*,$(@D),$(TOP_RTL),$(RELEASE_SOURCES_$*))

# TABLE
# Each row holds the verdict against release 1.2, the verdict against the
# module's own text, and the seconds both took. Only equal in both is a pass.
RELEASE_VERDICTS := $(foreach module,$(RELEASE_MODULES) mf_cand,$(RELEASED)/$(module)/verdicts)

$(RELEASED)/results.txt: $(RELEASE_VERDICTS)
	@{ printf '%-14s %-10s %-10s %s\n' module release text seconds; \
		for file in $^; do printf '%-14s %-10s %-10s %s\n' $$(cat $$file); done; } > $@.partial
	@cat $@.partial
	@if awk 'NR > 1 && ($$2 != "equal" || $$3 != "equal") { bad = 1 } END { exit !bad }' $@.partial; then \
		echo "equiv-release: a module is not equal to release $(RELEASED_RTL), see $@.partial"; exit 1; \
	fi
	@mv $@.partial $@

# SELF-TEST
# A copy of the work tree's RTL with one operator of pbl_fe changed, and one
# with a filter tap of pbl_mf moved, must each differ from release 1.2 (and
# equal their own text). A patch that no longer applies, or any other verdict,
# fails the self-test.
RELEASE_SELFTEST := $(BUILD)/equiv_release_selftest
RELEASE_BAD_FE := tests/cases/equiv_release/fe_lag_sign.patch
RELEASE_BAD_TAP := tests/cases/equiv_release/mf_far_tap.patch

# $(1) module, $(2) patch
define release_selftest_case
@rm -rf $(RELEASE_SELFTEST)/$(1) && mkdir -p $(RELEASE_SELFTEST)/$(1)/text
cp --parents $(TOP_RTL) $(RELEASE_SELFTEST)/$(1)/text
patch -d $(RELEASE_SELFTEST)/$(1)/text -p1 --batch --forward --no-backup-if-mismatch < $(2)
@$(call release_proof,$(1),$(RELEASE_SELFTEST)/$(1)/run,$(addprefix $(RELEASE_SELFTEST)/$(1)/text/,$(TOP_RTL)), \
	$(RELEASE_SOURCES_$(1)))
@read module release text seconds < $(RELEASE_SELFTEST)/$(1)/run/verdicts; \
	if [ "$$release" != different ] || [ "$$text" != equal ]; then \
		echo "equiv-release-selftest: $(2) gave $$release against the release and $$text against its text"; exit 1; \
	fi; \
	echo "equiv-release-selftest: $(2) differs from release $(RELEASED_RTL) ($$seconds s), as it must"
endef

equiv-release-selftest: $(RELEASED)/sources | $(MACRO_LIST)
	$(call release_selftest_case,pbl_fe,$(RELEASE_BAD_FE))
	$(call release_selftest_case,mf_cand,$(RELEASE_BAD_TAP))
