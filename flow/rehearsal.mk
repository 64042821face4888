# REHEARSAL OF A METAL-ONLY FIX
# A small functional change of the partition is made with its spare cells in
# the metal and via layers alone, on a copy of the released final database,
# and judged on its own sign-off configuration. Nothing of it enters the
# release's build folders. REHEARSAL_RELEASE names the build that holds the
# release, by default this one, whose partition make then brings up to date.
.PHONY: rehearsal rehearsal-changes rehearsal-layout rehearsal-signoff rehearsal-function rehearsal-checks

REHEARSAL_RELEASE ?= $(BUILD)
RELEASE_LAYOUT := $(REHEARSAL_RELEASE)/pbl_stream/layout
REHEARSAL := $(BUILD)/rehearsal
REHEARSAL_LAYOUT := $(REHEARSAL)/pbl_stream/layout
REHEARSAL_PATCH := tests/cases/rehearsal/modes_hold.patch
REHEARSAL_CONFIG := signoff/rehearsal/pbl_stream.toml

# The release's files that the rehearsal reads
RELEASE_INPUTS := $(RELEASE_LAYOUT)/final.odb $(RELEASE_LAYOUT)/final.def $(RELEASE_LAYOUT)/final.v \
	$(RELEASE_LAYOUT)/final_slow.spef $(RELEASE_LAYOUT)/final_fast.spef $(RELEASE_LAYOUT)/spares.json \
	$(RELEASE_LAYOUT)/scan_chains.txt

# The project's checks run even where a sign-off run fails, and any failure
# fails the target.
rehearsal:
	@$(MAKE) --no-print-directory -k rehearsal-signoff rehearsal-function rehearsal-checks

# EDITED RTL
# The patch names the one file that it changes, and the copy takes that
# file's place in the partition's source list.
REHEARSAL_FILE := $(patsubst a/%,%,$(word 2,$(shell head -n 1 $(REHEARSAL_PATCH))))
REHEARSAL_EDITED := $(REHEARSAL)/rtl/$(notdir $(REHEARSAL_FILE))
REHEARSAL_RTL := $(patsubst $(REHEARSAL_FILE),$(REHEARSAL_EDITED),$(STREAM_RTL))

$(REHEARSAL_EDITED): $(REHEARSAL_PATCH) $(REHEARSAL_FILE)
	@mkdir -p $(@D) && cp $(REHEARSAL_FILE) $@.new
	patch --quiet $@.new $(REHEARSAL_PATCH) && mv $@.new $@

# The sign-off command reads the design's description with the edited file.
$(REHEARSAL)/pbl_stream.json: designs/pbl_stream.json $(REHEARSAL_EDITED)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [sys.argv[3] if name == sys.argv[2] else name for name in design["files"]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' $< $(REHEARSAL_FILE) $(REHEARSAL_EDITED) $@

# SYNTHESIS OF THE EDITED RTL
$(REHEARSAL)/synth.sha: $(REHEARSAL_EDITED) FORCE | $(MACRO_LIST)
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(STREAM_MACROS)" $(REHEARSAL_RTL) $(STREAM_SDC) $(MACRO_LIST) \
		$(STDCELL_LIB_SLOW) $(SYNTH_SCRIPT) tools/tools.mk

$(REHEARSAL)/synth/synth.v: $(REHEARSAL)/synth.sha $(REHEARSAL_EDITED)
	@rm -f $@ && mkdir -p $(@D)
	$(call synthesize, pbl_stream, $(@D), $(REHEARSAL_RTL), $(STDCELL_LIB_SLOW) $(STREAM_MACRO_LIBS), \
		$(TECH_LEF) $(CELL_LEF) $(STREAM_MACRO_LEFS), $(STREAM_SDC), )

# CHANGE LIST
# Written from the edited netlist against the released final netlist, and
# checked there by simulation of every register's next state.
rehearsal-changes: $(REHEARSAL)/changes.txt

$(REHEARSAL)/changes.txt: $(REHEARSAL)/synth/synth.v $(RELEASE_INPUTS) flow/eco_spares.py
	@rm -f $@
	$(PYTHON) flow/eco_spares.py --released $(RELEASE_LAYOUT)/final.v --edited $< --def $(RELEASE_LAYOUT)/final.def \
		--spares $(RELEASE_LAYOUT)/spares.json --liberty $(CELL_LIB_SLOW) $(addprefix --lef ,$(STREAM_MACRO_LEFS)) \
		--hold scan_en=0 --unchecked 'scan_out*' --out $@ --report $(REHEARSAL)/changes.rpt

# METAL-ONLY ROUND
# The ECO stage runs on the released final database, fill included, and
# writes final.odb and final.def of the rehearsal. A round whose timing got
# worse is kept, because the sign-off command judges it. The base layers are
# then held to the released DEF.
rehearsal-layout: $(REHEARSAL_LAYOUT)/final.gds

$(REHEARSAL_LAYOUT)/final.def: $(REHEARSAL)/changes.txt $(ECO_SCRIPTS)
	@rm -f $@ && mkdir -p $(@D)
	@$(call layout_run, pbl_stream, flow/eco.tcl, $(@D)/eco.log, LAYOUT_DIR=$(@D) LAYOUT_VIEWS=$(RELEASE_LAYOUT)/views.tcl \
		LAYOUT_ECO_CHANGES=$< LAYOUT_ECO_START=$(RELEASE_LAYOUT)/final.odb LAYOUT_ECO_RESULT=$(@D)/final \
		LAYOUT_ECO_BEFORE=$(RELEASE_LAYOUT)/final_ LAYOUT_ECO_KEEP_WORSE=1)
	@grep -E '^eco: ' $(@D)/eco.log
	$(PYTHON) flow/eco_base.py $(RELEASE_LAYOUT)/final.def $@ > $(@D)/eco_base.rpt || { cat $(@D)/eco_base.rpt; rm -f $@; exit 1; }
	@cat $(@D)/eco_base.rpt

$(REHEARSAL_LAYOUT)/final.odb: $(REHEARSAL_LAYOUT)/final.def ;

# The netlist, the parasitics of every corner and the changed nets' report.
$(REHEARSAL_LAYOUT)/final.v: $(REHEARSAL_LAYOUT)/final.def flow/rehearsal_views.tcl $(LAYOUT_EXTRACT)
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/rehearsal_views.tcl, $(@D)/views.log, LAYOUT_DIR=$(@D) \
		LAYOUT_VIEWS=$(RELEASE_LAYOUT)/views.tcl LAYOUT_ECO_CHANGES=$(REHEARSAL)/changes.txt)

$(addprefix $(REHEARSAL_LAYOUT)/final_,$(addsuffix .spef,$(LAYOUT_CORNERS))): $(REHEARSAL_LAYOUT)/final.v ;

$(REHEARSAL_LAYOUT)/final.gds: $(REHEARSAL_LAYOUT)/final.v | $(MACROS_JSON)
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(REHEARSAL_LAYOUT)/final.def --top pbl_stream --tech $(GDS_TECH) --map $(GDS_MAP) \
		$(addprefix --lef ,$(GDS_LEFS) $(STREAM_MACRO_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS) $(call macro_views,gds,$(STREAM_MACROS))) --pins-drawn --out $@

# SIGN-OFF OF THE REHEARSAL
# Every check of the logic, layout, timing, decks and project groups.
REHEARSAL_GROUPS := logic,layout,timing,decks,project
REHEARSAL_JOBS := 8

rehearsal-signoff: $(REHEARSAL)/synth/synth.v $(REHEARSAL)/pbl_stream.json $(REHEARSAL_LAYOUT)/final.gds
	signoff run $(REHEARSAL_CONFIG) -D release=$(REHEARSAL_RELEASE) --only $(REHEARSAL_GROUPS) \
		--out $(REHEARSAL)/signoff -j $(REHEARSAL_JOBS)

# The rehearsal's design description, and the bench on the edited RTL and
# on the edited synthesized and final netlists in each of the four places of
# the partition. Coverage and mutants stay with the release's RTL.
REHEARSAL_FUNCTION := design,bench,gatesim

rehearsal-function: $(REHEARSAL)/synth/synth.v $(REHEARSAL)/pbl_stream.json $(REHEARSAL_LAYOUT)/final.def
	signoff run $(REHEARSAL_CONFIG) -D release=$(REHEARSAL_RELEASE) --only $(REHEARSAL_FUNCTION) \
		--out $(REHEARSAL)/signoff_function -j $(REHEARSAL_JOBS)

# THE PROJECT'S CHECKS BESIDE IT
# The clock tree in each mode and corner, the clock gating of the partition
# against the register activity of the edited RTL, and the scan shift through
# every chain of the released stitching, all on the rehearsal's files.
REHEARSAL_CLOCK_TREE_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode).$(corner)))

$(REHEARSAL)/clock_tree/%.rpt: $(REHEARSAL_LAYOUT)/final.v flow/clock_tree.tcl
	@rm -f $@ && mkdir -p $(@D)
	@$(call clock_tree,pbl_stream,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$@, \
		LAYOUT_DIR=$(REHEARSAL_LAYOUT) LAYOUT_VIEWS=$(RELEASE_LAYOUT)/views.tcl)

# Register activity of the top's RTL with the edited file in all four
# partitions, on the same cases as the release's.
REHEARSAL_ACTIVITY := $(REHEARSAL)/activity
REHEARSAL_TOP_RTL := $(patsubst $(REHEARSAL_FILE),$(REHEARSAL_EDITED),$(TOP_RTL))

$(REHEARSAL)/activity.sha: $(REHEARSAL_EDITED) FORCE | $(MACRO_LIST)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(ACTIVITY_CASES) $(ACTIVITY_PERIOD_NS)" \
		$(REHEARSAL_TOP_RTL) $(ACTIVITY_BENCH_INPUTS)

$(REHEARSAL_ACTIVITY)/activity.rpt: $(REHEARSAL)/activity.sha
	$(call activity_run,$(REHEARSAL_ACTIVITY),$(REHEARSAL_TOP_RTL))

# The top's released netlist holds the rehearsal's partition in its four places.
# The change-list report names the RTL register that each used spare register
# implements, whose hold share the activity run gives.
$(REHEARSAL)/clock_gating.rpt: CLOCK_GATING_TOP_LAYOUT := $(REHEARSAL_RELEASE)/pbl_top/layout
$(REHEARSAL)/clock_gating.rpt: CLOCK_GATING_STREAM_SPARES := $(RELEASE_LAYOUT)/spares.json
$(REHEARSAL)/clock_gating.rpt: CLOCK_GATING_ACTIVITY := $(REHEARSAL_ACTIVITY)
$(REHEARSAL)/clock_gating.rpt: CLOCK_GATING_SPARE_MAP := --spare-map pbl_stream $(REHEARSAL)/changes.rpt
$(REHEARSAL)/clock_gating.rpt: $(REHEARSAL_LAYOUT)/final.v $(REHEARSAL_RELEASE)/pbl_top/layout/final.v \
		$(REHEARSAL_RELEASE)/pbl_top/layout/spares.json $(REHEARSAL_ACTIVITY)/activity.rpt $(REHEARSAL)/changes.txt \
		flow/clock_gating.py
	$(call clock_gating,$<,$@)

$(REHEARSAL)/scan_sim/sim.log: $(REHEARSAL_LAYOUT)/final.v $(RELEASE_LAYOUT)/scan_chains.txt flow/scan_sim.py
	@$(call scan_sim,$(@D),--level pbl_stream --netlist $< --chains $(RELEASE_LAYOUT)/scan_chains.txt \
		$(call scan_sim_cells,$(STREAM_MACROS)))

rehearsal-checks: $(addprefix $(REHEARSAL)/clock_tree/,$(addsuffix .rpt,$(REHEARSAL_CLOCK_TREE_RUNS))) \
	$(REHEARSAL)/clock_gating.rpt $(REHEARSAL)/scan_sim/sim.log
	@cat $(filter %.rpt,$^)

# The change-list writer must give the known list for a small netlist whose
# fix adds a register behind a clock gate and mends a register's input. The
# new register takes the first group's register and gate0, whose GATE takes
# the enable, and the region gate above is opened. Once that gate0 is used by
# an earlier fix, the same fix must take the second group. The writer must
# stop on an edited netlist that drops a register, which no spare can mend,
# and on a released netlist with a spare gate tied high over free registers.
ECO_SPARES_CASES := tests/cases/eco_spares
ECO_SPARES_SELFTEST := $(BUILD)/eco_spares_selftest
eco_spares_case = $(PYTHON) flow/eco_spares.py --released $(3) --edited $(1) \
	--def $(ECO_SPARES_CASES)/released.def --spares $(ECO_SPARES_CASES)/spares.json --liberty $(CELL_LIB_SLOW) \
	--hold scan_en=0 --unchecked 'scan_out*' --out $(2) --report $(2).rpt

.PHONY: eco-spares-selftest
eco-spares-selftest:
	@rm -rf $(ECO_SPARES_SELFTEST) && mkdir -p $(ECO_SPARES_SELFTEST)
	@$(call eco_spares_case,$(ECO_SPARES_CASES)/edited.v,$(ECO_SPARES_SELFTEST)/edited.changes,$(ECO_SPARES_CASES)/released.v)
	@diff $(ECO_SPARES_CASES)/edited.changes $(ECO_SPARES_SELFTEST)/edited.changes || \
		{ echo "eco-spares-selftest: the change list differs from $(ECO_SPARES_CASES)/edited.changes"; exit 1; }
	@echo "eco-spares-selftest: the small fix gives its known change list, in spare_g000 with its gate0 and region gate"
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(ECO_SPARES_CASES)/released.v \
		--connect spare_g000_gate1 GATE spare_g000_hi0 --connect spare_g000_gate0 GATE a --connect spare_g000_reg1 D a \
		--out $(ECO_SPARES_SELFTEST)/released_used.v > /dev/null
	@$(call eco_spares_case,$(ECO_SPARES_CASES)/edited.v,$(ECO_SPARES_SELFTEST)/next.changes,$(ECO_SPARES_SELFTEST)/released_used.v)
	@diff $(ECO_SPARES_CASES)/next.changes $(ECO_SPARES_SELFTEST)/next.changes || \
		{ echo "eco-spares-selftest: the change list differs from $(ECO_SPARES_CASES)/next.changes"; exit 1; }
	@echo "eco-spares-selftest: with the gate0 of spare_g000 used, the same fix takes spare_g001"
	@if $(call eco_spares_case,$(ECO_SPARES_CASES)/edited_no_r0.v,$(ECO_SPARES_SELFTEST)/no_r0.changes,$(ECO_SPARES_CASES)/released.v) \
		2> $(ECO_SPARES_SELFTEST)/no_r0.log; then echo "eco-spares-selftest: a dropped register passed, but must fail"; exit 1; fi
	@grep "register:r0 of the released netlist is not in the edited one" $(ECO_SPARES_SELFTEST)/no_r0.log
	@echo "eco-spares-selftest: a dropped register fails, as it must"
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(ECO_SPARES_CASES)/released.v \
		--connect spare_g001_gate0 GATE spare_g001_hi0 --out $(ECO_SPARES_SELFTEST)/released_tied.v > /dev/null
	@if $(call eco_spares_case,$(ECO_SPARES_CASES)/edited.v,$(ECO_SPARES_SELFTEST)/tied.changes,$(ECO_SPARES_SELFTEST)/released_tied.v) \
		2> $(ECO_SPARES_SELFTEST)/tied.log; then echo "eco-spares-selftest: a gate tied high passed, but must fail"; exit 1; fi
	@grep "spare gate spare_g001_gate0 is open (GATE tied high)" $(ECO_SPARES_SELFTEST)/tied.log
	@echo "eco-spares-selftest: a released gate tied high fails, as it must"
