# BASELINE WITHOUT THE RTL'S NEW GATES
# The saving of the clock gates is measured against layouts that differ from
# the release's only in the RTL: the committed flow of HEAD run on the RTL of
# the freeze (FROZEN_RTL, flow/equiv_frozen.mk). The tree is taken from the
# commits, never from the work tree, and builds in a folder of its own.
.PHONY: baseline

BASELINE := $(BUILD)/baseline
BASELINE_TREE := $(BASELINE)/tree

$(BASELINE)/tree.sha: FORCE
	@$(STAMP) $@ --text "$$(git rev-parse HEAD) $(FROZEN_RTL)"

$(BASELINE)/tree.done: $(BASELINE)/tree.sha
	@rm -rf $(BASELINE_TREE) $@ && mkdir -p $(BASELINE_TREE) $(BASELINE)/build
	git archive HEAD | tar -x -C $(BASELINE_TREE)
	rm -rf $(BASELINE_TREE)/rtl
	git archive $(FROZEN_RTL) rtl designs | tar -x -C $(BASELINE_TREE)
	ln -sfn $(abspath $(BASELINE)/build) $(BASELINE_TREE)/build
	@touch $@

baseline: $(BASELINE)/tree.done
	$(MAKE) -C $(BASELINE_TREE) macros synth-stream synth-top $(LAYOUT_TARGETS)
