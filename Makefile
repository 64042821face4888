PYTHON ?= python3
BUILD := build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all macros synth-stream synth-top equiv-stream check-withdrawn check-withdrawn-selftest FORCE

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Layout, flat timing and the sign-off command read the open flow platform's
# copy of the cell Liberty (revision 0.1.3). Synthesis and the equivalence
# reference read the kit's own copy (0.1.4). Both hold the same cells, pins,
# functions and arcs, and their tables differ by 0.3% at most on ten cells
# (make lib-compare), so the choice gives no timing margin either way.
CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CLOCK_GATE_CELL := sg13g2_slgcp_1

# DESIGN
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))
STREAM_RTL := $(call design_field,pbl_stream,files)
STREAM_MACROS := $(call design_field,pbl_stream,macros)
TOP_RTL := $(call design_field,pbl_top,files)
TOP_MACROS := $(call design_field,pbl_top,macros)

STREAM_SYNTH := $(BUILD)/pbl_stream/synth
STREAM_SDC := constraints/pbl_stream.func.sdc
TOP_SYNTH := $(BUILD)/pbl_top/synth
TOP_SDC := constraints/pbl_top.func.sdc

STAMP := $(PYTHON) flow/stamp.py
MACRO_LIST := $(BUILD)/macros/macros.json

# Views are looked up in the macro list when a recipe runs, after the list is made.
macro_views = $(shell $(PYTHON) flow/macros.py views --list $(MACRO_LIST) --kind $(1) $(if $(3),--corner $(3)) $(2))$(if \
	$(filter 0,$(.SHELLSTATUS)),,$(error no $(1) view of $(2) in $(MACRO_LIST)))
STREAM_MACRO_LIBS = $(call macro_views,lib,$(STREAM_MACROS),slow)
STREAM_MACRO_LEFS = $(call macro_views,lef,$(STREAM_MACROS))
TOP_MACRO_LIBS = $(call macro_views,lib,$(TOP_MACROS),slow)
TOP_MACRO_LEFS = $(call macro_views,lef,$(TOP_MACROS))

# TARGETS
# Every stage reads and writes these files, which flow/layout.mk takes up too:
#   build/macros/macros.json          macro set of the kit, without withdrawn shapes
#   build/<level>/synth/synth.v       synthesized netlist of pbl_stream or pbl_top
#   constraints/<level>.<mode>.sdc    constraints of each level in func and shift
# A stage reruns when the hash of its inputs (build/<level>/<stage>.sha) changes.
# The layout's stages come in with flow/layout.mk, which sees the names above.
.DEFAULT_GOAL := all
include flow/activity.mk
-include flow/layout.mk
include flow/power.mk
include tests/proofs.mk
include tests/bench.mk
include tests/reset_race.mk
include flow/liberty.mk
include flow/equiv_frozen.mk
include flow/equiv_release.mk
include flow/baseline.mk

STREAM_EQUIV_NETLIST ?= $(STREAM_SYNTH)/synth.v
CHECKED_NETLISTS += $(STREAM_SYNTH)/synth.v $(TOP_SYNTH)/synth.v

all: macros synth-stream synth-top check-withdrawn equiv-stream $(LAYOUT_TARGETS)

# MACROS
# The list is rewritten only when its content changes, so later stages see a new date
# only then.
macros: $(MACRO_LIST)

$(MACRO_LIST): FORCE
	@$(PYTHON) flow/macros.py list --out $(@D)

# SYNTHESIS OF THE PARTITION
synth-stream: $(STREAM_SYNTH)/synth.v
	@cat $(STREAM_SYNTH)/summary.rpt

$(BUILD)/pbl_stream/synth.sha: FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(STREAM_MACROS)" $(STREAM_RTL) $(STREAM_SDC) $(MACRO_LIST) $(STDCELL_LIB_SLOW) \
		$(SYNTH_SCRIPT) tools/tools.mk

$(STREAM_SYNTH)/synth.v: $(BUILD)/pbl_stream/synth.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call synthesize, pbl_stream, $(@D), $(STREAM_RTL), $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), \
		$(TECH_LEF) $(CELL_LEF) $(STREAM_MACRO_LEFS), $(STREAM_SDC), )

# SYNTHESIS OF THE TOP
# The partition is a black box here. Once the layout has written its slow view
# (STREAM_LIB_SLOW in flow/layout.mk), synthesis times the top against it.
synth-top: $(TOP_SYNTH)/synth.v
	@cat $(TOP_SYNTH)/summary.rpt

$(BUILD)/pbl_top/synth.sha: FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(TOP_MACROS)" $(TOP_RTL) $(TOP_SDC) $(MACRO_LIST) $(STDCELL_LIB_SLOW) \
		$(SYNTH_SCRIPT) tools/tools.mk $(STREAM_LIB_SLOW)

$(TOP_SYNTH)/synth.v: $(BUILD)/pbl_top/synth.sha
	@rm -f $@ && mkdir -p $(@D)
	$(call synthesize, pbl_top, $(@D), $(TOP_RTL), $(STDCELL_LIB_SLOW) $(TOP_MACRO_LIBS) $(STREAM_LIB_SLOW), \
		$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS), $(TOP_SDC), pbl_stream)

# EQUIVALENCE OF THE PARTITION
# The last netlist of the partition's flow is proved against the RTL. Until the layout
# names its netlist after global placement, that is the synthesized one. The scan
# outputs are compared in no netlist, and scan_en is held low.
STREAM_EQUIV := $(BUILD)/pbl_stream/equiv

equiv-stream: $(STREAM_EQUIV)/pass

$(BUILD)/pbl_stream/equiv.sha: $(STREAM_EQUIV_NETLIST) $(STREAM_SYNTH)/synth.v FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(STREAM_EQUIV_NETLIST) $(STREAM_SYNTH)/synth.v $(STREAM_RTL) \
		$(MACRO_LIST) $(EQUIV_JOB) tools/tools.mk

$(STREAM_EQUIV)/pass: $(BUILD)/pbl_stream/equiv.sha
	@rm -f $@
	@mkdir -p $(@D)/in
	$(call equivalence_reference, pbl_stream, $(@D)/ref.v, $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), \
		scan_out, $(STREAM_RTL))
	$(call equivalence_job, $(@D), pbl_stream, $(@D)/ref.v, $(STREAM_EQUIV_NETLIST), $(STREAM_SYNTH)/stages, \
		$(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), clk_smp clk_ring, scan_out, scan_en=0)
	$(call equivalence_check, $(@D), pbl_stream)
	@touch $@

# WITHDRAWN MACROS
# Every RTL file and every netlist that the flows write is searched. flow/layout.mk adds
# its netlists and DEF files to CHECKED_NETLISTS.
check-withdrawn: $(CHECKED_NETLISTS) $(MACRO_LIST)
	$(PYTHON) flow/check_withdrawn.py --macros $(MACRO_LIST) $(sort $(STREAM_RTL) $(TOP_RTL)) $(CHECKED_NETLISTS)

# The routed views of both levels, netlists and DEF, are searched at sign-off.
.PHONY: check-withdrawn-routed
check-withdrawn-routed: $(ROUTED_CHECKED) $(MACRO_LIST)
	$(PYTHON) flow/check_withdrawn.py --macros $(MACRO_LIST) $(ROUTED_CHECKED)

# The check must pass a banked delay line and fail on the withdrawn shape and on a
# missing input.
check-withdrawn-selftest:
	$(PYTHON) flow/check_withdrawn.py tests/cases/banked_512x64.v
	@for input in tests/cases/withdrawn_bank.v tests/cases/no_such_netlist.v; do \
		if $(PYTHON) flow/check_withdrawn.py $$input; then \
			echo "check-withdrawn-selftest: $$input passed, but must fail"; exit 1; \
		fi; \
		echo "check-withdrawn-selftest: $$input fails, as it must"; \
	done

FORCE:

# CI
# The checks of every landing, in order, with one line per step and a count at the end.
.PHONY: ci
ci:
	$(PYTHON) tests/run_ci.py

# SIGN-OFF
# Both levels from their sources to GDS, then the project's own checks and the
# sign-off command on the partition and then on the top, one whole run at a time.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv anew after a change that moves
# the main figures.
.PHONY: signoff
signoff: all check-withdrawn-routed scan-sim-stream scan-sim-top check-targets spare-distance spare-use flat-timing hierarchy-timing four-state \
	equiv-frozen-stream equiv-frozen-top equiv-release equiv-release-selftest clock-tree clock-gating
	signoff run signoff/pbl_stream.toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/pbl_top.toml -j 12 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-targets correlation

# CORRELATION
# The finish stage's endpoint slacks of each level against its last sign-off run.
.PHONY: correlation
CORRELATION := $(BUILD)/correlation

correlation:
	@mkdir -p $(CORRELATION)
	@for level in pbl_stream pbl_top; do \
		$(PYTHON) flow/correlate.py --flow $(BUILD)/$$level/layout/6_final_endpoints.tsv \
			--signoff $(BUILD)/signoff/$$level --title $$level > $(CORRELATION)/$$level.rst || exit 1; \
		head -n 4 $(CORRELATION)/$$level.rst; \
	done
