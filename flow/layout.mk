# LAYOUT
# Each level runs floorplan, power grid and placement as stages of their own,
# and each stage reruns only when the hash of its inputs changes. A stage saves
# its database (.odb) for the next one and a DEF for other tools.
.PHONY: layout-stream layout-top floorplan-stream pdn-stream spare-stream place-stream abstract-stream \
	cts-stream route-stream finish-stream gds-stream handoff-stream cts-top route-top finish-top gds-top \
	floorplan-top pdn-top spare-top place-top check-targets check-targets-selftest check-constraints-selftest \
	scan-sim-stream scan-sim-top scan-sim-selftest

LAYOUT_TARGETS := layout-stream layout-top

PNR_THREADS := 4
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_RC := flow/wire_rc.tcl
LAYOUT_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYOUT_EXTRACT := flow/extract.tcl $(LAYOUT_RCX) $(LAYOUT_TECH_LEF)
LAYOUT_EXTRACTOR := openroad
EXTRACTOR_VERSION = $(shell $(LAYOUT_EXTRACTOR) -version 2>/dev/null | head -1)
GDS_VERSION = $(shell $(PYTHON) -c 'import klayout.db as db; print("klayout", db.__version__)')
GDS_TECH := $(LAYOUT_PLATFORM)/sg13g2.lyt
GDS_MAP := $(LAYOUT_PLATFORM)/sg13g2.map
GDS_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYOUT_CORNERS := slow typ fast
STREAM_SIGNAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
PENDING := signoff/pending

# A level left out of this list gets no spare groups, and its spares.json is
# removed so that no later check reads groups that are not there. This is
# kept for placements to compare with and without the groups.
SPARE_LEVELS := pbl_stream pbl_top
spare_stamp = $(if $(filter $(1),$(SPARE_LEVELS)),,no spare groups)

MACROS_JSON := $(BUILD)/macros/macros.json
STREAM_NETLIST := $(BUILD)/pbl_stream/synth/synth.v
STREAM_CONSTRAINTS := constraints/pbl_stream.func.sdc
TOP_NETLIST := $(BUILD)/pbl_top/synth/synth.v
TOP_CONSTRAINTS := constraints/pbl_top.func.sdc

STREAM_LAYOUT := $(BUILD)/pbl_stream/layout
STREAM_ABSTRACT := $(STREAM_LAYOUT)/abstract
STREAM_HANDOFF := $(STREAM_LAYOUT)/handoff
STREAM_LIB_SLOW := $(STREAM_ABSTRACT)/pbl_stream_slow.lib
STREAM_EQUIV_NETLIST := $(STREAM_LAYOUT)/3_place.v
TOP_LAYOUT := $(BUILD)/pbl_top/layout

# The top's design lists the partition among its macros for sign-off. The
# partition is a block of this flow, not a macro of the kit.
TOP_MACROS := $(filter-out pbl_stream,$(TOP_MACROS))
CHECKED_NETLISTS += $(STREAM_LAYOUT)/3_place.v $(TOP_LAYOUT)/3_place.v $(STREAM_LAYOUT)/final.v
ROUTED_CHECKED := $(STREAM_LAYOUT)/final.v $(STREAM_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.def

FLOORPLAN_SCRIPTS := flow/views.py flow/read_views.tcl flow/inventory.tcl flow/layout_settings.py \
	flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/scan_masters.tcl
PDN_SCRIPTS := flow/read_views.tcl flow/pdn.tcl flow/check_supply.tcl
SPARE_SCRIPTS := flow/spare_sites.tcl flow/spare.py flow/layout_settings.py
PLACE_SCRIPTS := flow/read_views.tcl flow/read_constraints.tcl flow/place.tcl flow/spare.tcl flow/scan_stitch.tcl \
	flow/fanout_tree.tcl flow/check_supply.tcl
# The clock tree and routing stages repair hold in shift mode too.
SHIFT_CONSTRAINTS := constraints/pbl_stream.shift.sdc constraints/pbl_top.shift.sdc
CTS_SCRIPTS := flow/read_corners.tcl flow/report_stage.tcl flow/cts.tcl flow/gate_split.tcl flow/check_supply.tcl \
	flow/spare_check.tcl flow/spare_check.py flow/shift_scenes.tcl $(SHIFT_CONSTRAINTS)
ROUTE_SCRIPTS := flow/read_corners.tcl flow/report_stage.tcl flow/route.tcl flow/check_supply.tcl flow/shift_scenes.tcl $(SHIFT_CONSTRAINTS)
FINISH_SCRIPTS := flow/read_corners.tcl flow/report_stage.tcl flow/finish.tcl flow/check_supply.tcl $(LAYOUT_EXTRACT)

# $(1) level, $(2) script, $(3) log; the level's files are named in the environment.
define layout_run
echo "layout: $(strip $(1)) $(notdir $(2)) $(strip $(4))" && LAYOUT_DESIGN=$(strip $(1)) LAYOUT_DIR=$(BUILD)/$(strip $(1))/layout \
LAYOUT_VIEWS=$(BUILD)/$(strip $(1))/layout/views.tcl LAYOUT_SETTINGS=flow/$(strip $(1)).settings.tcl \
LAYOUT_NETLIST=$(BUILD)/$(strip $(1))/synth/synth.v LAYOUT_INVENTORY=$(BUILD)/$(strip $(1))/layout/inventory.json \
LAYOUT_SDC=constraints/$(strip $(1)).func.sdc LAYOUT_VIEW_SDC=$(BUILD)/$(strip $(1))/layout/view.sdc \
LAYOUT_ABSTRACT=$(BUILD)/$(strip $(1))/layout/abstract LAYOUT_RC=$(LAYOUT_RC) LAYOUT_RCX=$(LAYOUT_RCX) \
LAYOUT_TECH_LEF=$(LAYOUT_TECH_LEF) LAYOUT_EXTRACTOR=$(LAYOUT_EXTRACTOR) LAYOUT_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' \
LAYOUT_HOLD_OPTIONS='$(PNR_HOLD_OPTIONS)' $(4) \
$(PNR) -threads $(PNR_THREADS) -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# $(1) level, $(2) floorplan kind, $(3) extra views for views.py
# The scan swap rewrites the floorplan's database before the power grid. The
# floorplan's DEF keeps the synthesized flops, and 1_scan.def shows the swap.
define layout_floorplan
@$(PYTHON) flow/views.py --netlist $(BUILD)/$(1)/synth/synth.v --macros $(MACROS_JSON) $(3) --out $(@D)/views.tcl
@$(call layout_run, $(1), flow/inventory.tcl, $(@D)/inventory.log)
@$(PYTHON) flow/floorplan.py --level $(2) --inventory $(@D)/inventory.json --settings flow/$(1).settings.tcl \
	--outline $(@D)/outline.tcl --tcl $(@D)/plan.tcl --json $(@D)/plan.json
@$(call layout_run, $(1), flow/floorplan.tcl, $(@D)/floorplan.log)
@$(call layout_run, $(1), flow/scan_swap.tcl, $(@D)/scan_swap.log)
@grep '^scan swap: [0-9]' $(@D)/scan_swap.log
endef

# $(1) level
# The spare groups are laid out on the free row sites of the power grid's
# database. Placement inserts them after global placement, so that they take
# no part in it and their pattern holds through every later stage.
define layout_spare
@$(call layout_run, $(1), flow/spare_sites.tcl, $(@D)/spare_sites.log)
@cd flow && $(PYTHON) spare.py --sites $(abspath $(@D))/spare_sites.json --settings $(1).settings.tcl --level $(1) \
	--tcl $(abspath $(@D))/spare_cells.tcl --json $(abspath $(@D))/spares.json
@$(if $(filter $(1),$(SPARE_LEVELS)),true,echo 'set spare_cells {}' > $(@D)/spare_cells.tcl && rm $(@D)/spares.json)
endef

# $(1) level, $(2) database, $(3) listing of its spare cells
# Every spare cell must keep the master, place, orientation and LOCKED status
# that the spare stage gave it (spares.json).
define spare_check
$(call layout_run, $(1), flow/spare_check.tcl, $(3).log, SPARE_CHECK_DB=$(2) SPARE_CHECK_LIST=$(3)) && \
$(PYTHON) flow/spare_check.py --spares $(BUILD)/$(1)/layout/spares.json --cells $(3) --stage $(1)/$(notdir $(2))
endef

# PARTITION
layout-stream: abstract-stream gds-stream handoff-stream
floorplan-stream: $(STREAM_LAYOUT)/1_floorplan.odb
pdn-stream: $(STREAM_LAYOUT)/2_pdn.odb
spare-stream: $(STREAM_LAYOUT)/spare_cells.tcl
place-stream: $(STREAM_LAYOUT)/3_place.odb
abstract-stream: $(STREAM_ABSTRACT)/pbl_stream.lef

$(STREAM_LAYOUT)/floorplan.sha: $(STREAM_NETLIST) FORCE | $(MACROS_JSON)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(STREAM_NETLIST) $(MACROS_JSON) $(FLOORPLAN_SCRIPTS) \
		flow/pbl_stream.settings.tcl tools/tools.mk

$(STREAM_LAYOUT)/1_floorplan.odb: $(STREAM_LAYOUT)/floorplan.sha
	@rm -f $@
	$(call layout_floorplan,pbl_stream,stream,)

$(STREAM_LAYOUT)/pdn.sha: $(STREAM_LAYOUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $< $(PDN_SCRIPTS) flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/2_pdn.odb: $(STREAM_LAYOUT)/pdn.sha
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/pdn.tcl, $(@D)/pdn.log)

$(STREAM_LAYOUT)/spare.sha: $(STREAM_LAYOUT)/2_pdn.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)$(call spare_stamp,pbl_stream)" $< $(SPARE_SCRIPTS) flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/spare_cells.tcl: $(STREAM_LAYOUT)/spare.sha
	@rm -f $@
	$(call layout_spare,pbl_stream)

$(STREAM_LAYOUT)/spares.json: $(STREAM_LAYOUT)/spare_cells.tcl ;

$(STREAM_LAYOUT)/place.sha: $(STREAM_LAYOUT)/2_pdn.odb $(STREAM_LAYOUT)/spare_cells.tcl $(LAYOUT_RC) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $< $(STREAM_LAYOUT)/spare_cells.tcl $(PLACE_SCRIPTS) $(STREAM_CONSTRAINTS) $(LAYOUT_RC) \
		$(LAYOUT_TECH_LEF) flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/3_place.odb: $(STREAM_LAYOUT)/place.sha
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/place.tcl, $(@D)/place.log)
	@grep '^spare: ' $(@D)/place.log
	@head -n 4 $(@D)/3_place.rpt

$(STREAM_LAYOUT)/3_place.v $(STREAM_LAYOUT)/3_place.def $(STREAM_LAYOUT)/scan_chains.txt: $(STREAM_LAYOUT)/3_place.odb ;

# Timing views are written one corner a session, from constraints without the
# driving cells of the slow library.
$(STREAM_LAYOUT)/abstract.sha: $(STREAM_LAYOUT)/3_place.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(LAYOUT_CORNERS)" $< $(STREAM_CONSTRAINTS) flow/abstract.tcl \
		flow/abstract_lef.py flow/read_views.tcl $(LAYOUT_RC) $(LAYOUT_TECH_LEF)

$(STREAM_ABSTRACT)/pbl_stream.lef: $(STREAM_LAYOUT)/abstract.sha
	@rm -f $@ && mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $(STREAM_CONSTRAINTS) > $(STREAM_LAYOUT)/view.sdc
	@for corner in $(LAYOUT_CORNERS); do \
		$(call layout_run, pbl_stream, flow/abstract.tcl, $(STREAM_LAYOUT)/abstract_$$corner.log, LAYOUT_CORNER=$$corner); \
	done
	@$(PYTHON) flow/abstract_lef.py $(@D)/pbl_stream.raw.lef --blocked $(STREAM_SIGNAL_LAYERS) --out $@

$(addprefix $(STREAM_ABSTRACT)/pbl_stream_,$(addsuffix .lib,$(LAYOUT_CORNERS))): $(STREAM_ABSTRACT)/pbl_stream.lef ;

# CLOCK TREE, ROUTING AND FILL OF THE PARTITION
cts-stream: $(STREAM_LAYOUT)/4_cts.odb
route-stream: $(STREAM_LAYOUT)/5_route.odb
finish-stream: $(STREAM_LAYOUT)/final.def

$(STREAM_LAYOUT)/cts.sha: $(STREAM_LAYOUT)/3_place.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_CTS_OPTIONS) $(PNR_HOLD_OPTIONS)" $< $(CTS_SCRIPTS) $(STREAM_CONSTRAINTS) $(LAYOUT_RC) \
		$(LAYOUT_TECH_LEF) flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/4_cts.odb: $(STREAM_LAYOUT)/cts.sha
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/cts.tcl, $(@D)/cts.log)
	@head -n 4 $(@D)/4_cts.rpt
	@$(call spare_check,pbl_stream,$@,$(@D)/4_cts_spares.txt)

$(STREAM_LAYOUT)/route.sha: $(STREAM_LAYOUT)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_HOLD_OPTIONS)" $< $(ROUTE_SCRIPTS) $(STREAM_CONSTRAINTS) $(LAYOUT_RC) \
		$(LAYOUT_TECH_LEF) flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/5_route.odb: $(STREAM_LAYOUT)/route.sha
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/route.tcl, $(@D)/route.log)
	@grep -E '^route: ' $(@D)/route.log

$(STREAM_LAYOUT)/finish.sha: $(STREAM_LAYOUT)/5_eco.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(EXTRACTOR_VERSION)" $< $(FINISH_SCRIPTS) $(STREAM_CONSTRAINTS) $(LAYOUT_RC) \
		flow/pbl_stream.settings.tcl

$(STREAM_LAYOUT)/final.def: $(STREAM_LAYOUT)/finish.sha
	@rm -f $@
	@$(call layout_run, pbl_stream, flow/finish.tcl, $(@D)/finish.log, LAYOUT_FINISH_DB=$(@D)/5_eco.odb)
	@head -n 4 $(@D)/6_final.rpt && grep -E '^antenna violations' $(@D)/6_final.rpt

$(STREAM_LAYOUT)/final.odb $(STREAM_LAYOUT)/final.v: $(STREAM_LAYOUT)/final.def ;
$(addprefix $(STREAM_LAYOUT)/final_,$(addsuffix .spef,$(LAYOUT_CORNERS))): $(STREAM_LAYOUT)/final.def ;

# GDS OF THE PARTITION
# Its pin shapes are drawn as metal too, so that the top's wires reach them.
gds-stream: $(STREAM_LAYOUT)/final.gds

$(STREAM_LAYOUT)/gds.sha: $(STREAM_LAYOUT)/final.def FORCE | $(MACROS_JSON)
	@$(STAMP) $@ --text "$(GDS_VERSION) $(STREAM_MACROS)" $< flow/gds.py $(MACROS_JSON) $(GDS_TECH) $(GDS_MAP)

$(STREAM_LAYOUT)/final.gds: $(STREAM_LAYOUT)/gds.sha
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(STREAM_LAYOUT)/final.def --top pbl_stream --tech $(GDS_TECH) --map $(GDS_MAP) \
		$(addprefix --lef ,$(GDS_LEFS) $(STREAM_MACRO_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS) $(call macro_views,gds,$(STREAM_MACROS))) --pins-drawn --out $@

# VIEWS OF THE ROUTED PARTITION
# The top is laid out and signed off against these. The LEF must match the
# placed abstract that the top's floorplan was made with, and adds only the
# antenna values of the routed pins.
handoff-stream: $(STREAM_HANDOFF)/pbl_stream.lef

# The views' input setup constraints and output arcs carry a guard band, early
# arcs earlier and late arcs later. Without it, the ring path from u_stream0
# into u_stream1 timed 6.1 ps better on the views than flat, and the scan path
# between them 8.7 ps better once their port registers sat at the pins
# (make hierarchy-timing).
STREAM_VIEW_GUARD := 0.010

$(STREAM_LAYOUT)/handoff.sha: $(STREAM_LAYOUT)/final.def FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(LAYOUT_CORNERS) $(EXTRACTOR_VERSION) $(STREAM_VIEW_GUARD)" $< $(STREAM_CONSTRAINTS) flow/handoff.tcl \
		flow/handoff_model_finish.py flow/abstract_lef.py flow/read_views.tcl $(LAYOUT_RC) $(LAYOUT_EXTRACT)

$(STREAM_HANDOFF)/pbl_stream.lef: $(STREAM_LAYOUT)/handoff.sha $(STREAM_ABSTRACT)/pbl_stream.lef
	@rm -f $@ && mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $(STREAM_CONSTRAINTS) > $(@D)/view.sdc
	@for corner in $(LAYOUT_CORNERS); do \
		$(call layout_run, pbl_stream, flow/handoff.tcl, $(@D)/handoff_$$corner.log, \
			LAYOUT_CORNER=$$corner LAYOUT_HANDOFF=$(@D) LAYOUT_VIEW_SDC=$(@D)/view.sdc); \
		$(PYTHON) flow/handoff_model_finish.py $(@D)/pbl_stream_$$corner.raw.lib --guard $(STREAM_VIEW_GUARD) \
			--out $(@D)/pbl_stream_$$corner.lib || exit 1; \
	done
	@$(PYTHON) flow/abstract_lef.py $(@D)/pbl_stream.raw.lef --blocked $(STREAM_SIGNAL_LAYERS) --out $(@D)/pbl_stream.new.lef
	@grep -v ANTENNA $(STREAM_ABSTRACT)/pbl_stream.lef > $(@D)/placed.cmp
	@grep -v ANTENNA $(@D)/pbl_stream.new.lef > $(@D)/routed.cmp
	@cmp -s $(@D)/placed.cmp $(@D)/routed.cmp || \
		{ echo "layout: the routed partition's LEF differs from its placed abstract in more than antenna values"; exit 1; }
	@mv $(@D)/pbl_stream.new.lef $@

$(addprefix $(STREAM_HANDOFF)/pbl_stream_,$(addsuffix .lib,$(LAYOUT_CORNERS))): $(STREAM_HANDOFF)/pbl_stream.lef ;

# The top is synthesized against the partition's slow view.
$(BUILD)/pbl_top/synth.sha: $(STREAM_LIB_SLOW)

# TOP
layout-top: place-top gds-top
floorplan-top: $(TOP_LAYOUT)/1_floorplan.odb
pdn-top: $(TOP_LAYOUT)/2_pdn.odb
spare-top: $(TOP_LAYOUT)/spare_cells.tcl
place-top: $(TOP_LAYOUT)/3_place.odb

$(TOP_LAYOUT)/floorplan.sha: $(TOP_NETLIST) $(STREAM_ABSTRACT)/pbl_stream.lef FORCE | $(MACROS_JSON)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(TOP_NETLIST) $(MACROS_JSON) $(FLOORPLAN_SCRIPTS) \
		$(STREAM_ABSTRACT)/pbl_stream.lef $(addprefix $(STREAM_ABSTRACT)/pbl_stream_,$(addsuffix .lib,$(LAYOUT_CORNERS))) \
		flow/pbl_top.settings.tcl tools/tools.mk

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/floorplan.sha
	@rm -f $@
	$(call layout_floorplan,pbl_top,top,--block pbl_stream:$(STREAM_ABSTRACT))

$(TOP_LAYOUT)/pdn.sha: $(TOP_LAYOUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $< $(PDN_SCRIPTS) flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/2_pdn.odb: $(TOP_LAYOUT)/pdn.sha
	@rm -f $@
	@$(call layout_run, pbl_top, flow/pdn.tcl, $(@D)/pdn.log)

$(TOP_LAYOUT)/spare.sha: $(TOP_LAYOUT)/2_pdn.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)$(call spare_stamp,pbl_top)" $< $(SPARE_SCRIPTS) flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/spare_cells.tcl: $(TOP_LAYOUT)/spare.sha
	@rm -f $@
	$(call layout_spare,pbl_top)

$(TOP_LAYOUT)/spares.json: $(TOP_LAYOUT)/spare_cells.tcl ;

$(TOP_LAYOUT)/place.sha: $(TOP_LAYOUT)/2_pdn.odb $(TOP_LAYOUT)/spare_cells.tcl $(LAYOUT_RC) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $< $(TOP_LAYOUT)/spare_cells.tcl $(PLACE_SCRIPTS) $(TOP_CONSTRAINTS) $(LAYOUT_RC) $(LAYOUT_TECH_LEF) \
		flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/place.sha
	@rm -f $@
	@$(call layout_run, pbl_top, flow/place.tcl, $(@D)/place.log)
	@grep '^spare: ' $(@D)/place.log
	@head -n 4 $(@D)/3_place.rpt

$(TOP_LAYOUT)/3_place.v $(TOP_LAYOUT)/3_place.def $(TOP_LAYOUT)/scan_chains.txt: $(TOP_LAYOUT)/3_place.odb ;

# CLOCK TREE, ROUTING AND FILL OF THE TOP
# From the clock tree on, the top is timed with the routed partition's views.
# Their LEF adds only antenna values to the placed abstract in the database.
cts-top: $(TOP_LAYOUT)/4_cts.odb
route-top: $(TOP_LAYOUT)/5_route.odb
finish-top: $(TOP_LAYOUT)/final.def
gds-top: $(TOP_LAYOUT)/final.gds

TOP_ROUTED_VIEWS := $(TOP_LAYOUT)/views_routed.tcl
TOP_HANDOFF_VIEWS := $(STREAM_HANDOFF)/pbl_stream.lef $(addprefix $(STREAM_HANDOFF)/pbl_stream_,$(addsuffix .lib,$(LAYOUT_CORNERS)))

$(TOP_ROUTED_VIEWS): $(TOP_LAYOUT)/3_place.odb $(STREAM_HANDOFF)/pbl_stream.lef flow/views.py | $(MACROS_JSON)
	@$(PYTHON) flow/views.py --netlist $(TOP_NETLIST) --macros $(MACROS_JSON) --block pbl_stream:$(STREAM_HANDOFF) --out $@

$(TOP_LAYOUT)/cts.sha: $(TOP_LAYOUT)/3_place.odb $(TOP_ROUTED_VIEWS) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_CTS_OPTIONS) $(PNR_HOLD_OPTIONS)" $< $(TOP_HANDOFF_VIEWS) $(CTS_SCRIPTS) $(TOP_CONSTRAINTS) $(LAYOUT_RC) \
		$(LAYOUT_TECH_LEF) flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/cts.sha
	@rm -f $@
	@$(call layout_run, pbl_top, flow/cts.tcl, $(@D)/cts.log, LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS))
	@head -n 4 $(@D)/4_cts.rpt
	@$(call spare_check,pbl_top,$@,$(@D)/4_cts_spares.txt)

$(TOP_LAYOUT)/route.sha: $(TOP_LAYOUT)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_HOLD_OPTIONS)" $< $(TOP_HANDOFF_VIEWS) $(ROUTE_SCRIPTS) $(TOP_CONSTRAINTS) $(LAYOUT_RC) \
		$(LAYOUT_TECH_LEF) flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/route.sha
	@rm -f $@
	@$(call layout_run, pbl_top, flow/route.tcl, $(@D)/route.log, LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS))
	@grep -E '^route: ' $(@D)/route.log

$(TOP_LAYOUT)/finish.sha: $(TOP_LAYOUT)/5_eco.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(EXTRACTOR_VERSION)" $< $(TOP_HANDOFF_VIEWS) $(FINISH_SCRIPTS) $(TOP_CONSTRAINTS) \
		$(LAYOUT_RC) flow/pbl_top.settings.tcl

$(TOP_LAYOUT)/final.def: $(TOP_LAYOUT)/finish.sha
	@rm -f $@
	@$(call layout_run, pbl_top, flow/finish.tcl, $(@D)/finish.log, LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS) \
		LAYOUT_FINISH_DB=$(@D)/5_eco.odb)
	@head -n 4 $(@D)/6_final.rpt && grep -E '^antenna violations' $(@D)/6_final.rpt

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.def ;
$(addprefix $(TOP_LAYOUT)/final_,$(addsuffix .spef,$(LAYOUT_CORNERS))): $(TOP_LAYOUT)/final.def ;

# GDS OF THE TOP
# The partition's own GDS stands in for its abstract in all four places.
$(TOP_LAYOUT)/gds.sha: $(TOP_LAYOUT)/final.def $(STREAM_LAYOUT)/final.gds FORCE | $(MACROS_JSON)
	@$(STAMP) $@ --text "$(GDS_VERSION) $(TOP_MACROS)" $< $(STREAM_LAYOUT)/final.gds $(STREAM_HANDOFF)/pbl_stream.lef \
		flow/gds.py $(MACROS_JSON) $(GDS_TECH) $(GDS_MAP)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/gds.sha
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(TOP_LAYOUT)/final.def --top pbl_top --tech $(GDS_TECH) --map $(GDS_MAP) \
		$(addprefix --lef ,$(GDS_LEFS) $(TOP_MACRO_LEFS) $(STREAM_HANDOFF)/pbl_stream.lef) \
		$(addprefix --gds ,$(GDS_CELLS) $(call macro_views,gds,$(TOP_MACROS))) \
		--block pbl_stream:$(STREAM_LAYOUT)/final.gds --out $@

# TARGETS OF THE FLOORPLAN AND SCAN
# A miss fails unless signoff/pending lists its key (targets/LEVEL/CHECK).
check_targets = $(PYTHON) flow/check_targets.py --level $(1) --targets flow/targets.toml \
	--settings flow/$(1).settings.tcl --views $(2)/views.tcl --floorplan $(2)/1_scan.def \
	--placed $(2)/3_place.def --chains $(2)/scan_chains.txt --pending $(PENDING)

check-targets: $(STREAM_LAYOUT)/3_place.def $(TOP_LAYOUT)/3_place.def
	@status=0; \
	$(call check_targets,pbl_stream,$(STREAM_LAYOUT)) || status=1; \
	$(call check_targets,pbl_top,$(TOP_LAYOUT)) || status=1; \
	exit $$status

# The check must pass a small partition that keeps its targets and fail on one
# with a bank turned, a cell on a keep-out, a pin on the wrong edge, a port
# register far from its pin and a chain left open. A third breaks each scan rule once: mixed clocks, unbalanced
# chains, a first synchronizer stage swapped and stitched, a loose scan flop, a
# plain flop and a chain that differs from its list. The good case chains a
# spare group's two flops behind its gate0. The spare cases are the good one
# with pins moved: a used flop behind its opened gate0 passes, and the check
# must fail with a free flop on the free clock, with the gate tied high over
# free flops, with the gate's output cut from the flops and with a used flop
# behind its shut gate.
TARGET_CASES := tests/cases/targets

TARGET_LEFS := --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
check_target_case = $(PYTHON) flow/check_targets.py --level pbl_stream --targets flow/targets.toml \
	--settings flow/pbl_stream.settings.tcl $(TARGET_LEFS) --floorplan $(TARGET_CASES)/good.def --placed $(1) \
	--chains $(TARGET_CASES)/scan_chains.txt

check-targets-selftest:
	@$(call check_target_case,$(TARGET_CASES)/good.def)
	@mkdir -p $(BUILD)
	@if $(call check_target_case,$(TARGET_CASES)/bad.def) > $(BUILD)/check_targets_bad.log; then \
		cat $(BUILD)/check_targets_bad.log; echo "check-targets-selftest: bad.def passed, but must fail"; exit 1; fi
	@cat $(BUILD)/check_targets_bad.log
	@for item in bank_orientation keepouts pin_sides port_registers scan_chains; do \
		grep -q "^MISS *$$item " $(BUILD)/check_targets_bad.log || \
		{ echo "check-targets-selftest: $$item is not reported as a miss"; exit 1; }; done
	@echo "check-targets-selftest: bad.def fails, as it must"
	@if $(call check_target_case,$(TARGET_CASES)/scan_bad.def) > $(BUILD)/check_targets_scan_bad.log; then \
		cat $(BUILD)/check_targets_scan_bad.log; echo "check-targets-selftest: scan_bad.def passed, but must fail"; exit 1; fi
	@grep "^MISS *scan_chains " $(BUILD)/check_targets_scan_bad.log
	@for fault in "chain 3 holds flops of clk_smp" "not balanced" "in a chain: 1" "stages swapped: 1" \
		"in no chain: 1" "not swapped: 1" "scan flops with SCE off scan_en: 1" "clock gates with SCE off scan_en: 1" "chain 0 differs"; do \
		grep -q "^MISS *scan_chains .*$$fault" $(BUILD)/check_targets_scan_bad.log || \
		{ echo "check-targets-selftest: '$$fault' is not reported"; exit 1; }; done
	@echo "check-targets-selftest: scan_bad.def fails, as it must"
	@mkdir -p $(BUILD)/check_targets_spares
	@$(PYTHON) $(TARGET_CASES)/move_pin.py --def $(TARGET_CASES)/good.def --connect spare_g000_reg1 D in_sample \
		--connect spare_g000_gate0 GATE spare_g000_hi --out $(BUILD)/check_targets_spares/used.def > /dev/null
	@$(call check_target_case,$(BUILD)/check_targets_spares/used.def) > $(BUILD)/check_targets_spares/used.log || \
		{ cat $(BUILD)/check_targets_spares/used.log; echo "check-targets-selftest: a used spare flop behind its open gate0 fails"; exit 1; }
	@grep "spare flops: 2, 2 in chains, 2 used" $(BUILD)/check_targets_spares/used.log > /dev/null || \
		{ cat $(BUILD)/check_targets_spares/used.log; echo "check-targets-selftest: the used spare flops are not counted"; exit 1; }
	@echo "check-targets-selftest: a used spare flop behind its open gate0 passes as a design flop"
	@for case in "free_clock:spare_g000_reg1 CLK clk_smp:free spare register spare_g000_reg1 on the free clock clk_smp" \
		"tied_high:spare_g000_gate0 GATE spare_g000_hi:spare gate spare_g000_gate0 is open (GATE tied high)" \
		"cut_gate:spare_g000_gate0 GCLK in_sample:free spare register spare_g000_reg0 clocked from spare_g000_gclk" \
		"shut:spare_g000_reg0 D in_sample:used spare register spare_g000_reg0 (D on in_sample) behind the closed gate spare_g000_gate0"; do \
		name=$${case%%:*}; rest=$${case#*:}; fault=$${rest#*:}; \
		$(PYTHON) $(TARGET_CASES)/move_pin.py --def $(TARGET_CASES)/good.def --connect $${rest%%:*} \
			--out $(BUILD)/check_targets_spares/$$name.def > /dev/null || exit 1; \
		if $(call check_target_case,$(BUILD)/check_targets_spares/$$name.def) > $(BUILD)/check_targets_spares/$$name.log; then \
			cat $(BUILD)/check_targets_spares/$$name.log; echo "check-targets-selftest: $$name.def passed, but must fail"; exit 1; fi; \
		grep -F "$$fault" $(BUILD)/check_targets_spares/$$name.log | grep -q "^MISS *scan_chains " || \
			{ cat $(BUILD)/check_targets_spares/$$name.log; echo "check-targets-selftest: '$$fault' is not reported"; exit 1; }; \
		echo "check-targets-selftest: $$name.def fails on '$$fault', as it must"; done

# SPARE CELLS AFTER THE CLOCK TREE
# The check must pass the partition's clock tree database and fail on a copy
# with a spare gate moved by one site, a spare buffer resized, a spare inverter
# unlocked and a copy of a spare gate added.
.PHONY: spare-check-selftest

SPARE_CHECK_CASE := $(BUILD)/pbl_stream/spare_check

spare-check-selftest: $(STREAM_LAYOUT)/4_cts.odb
	@rm -rf $(SPARE_CHECK_CASE) && mkdir -p $(SPARE_CHECK_CASE)
	@$(call spare_check,pbl_stream,$<,$(SPARE_CHECK_CASE)/good.txt)
	@$(call layout_run, pbl_stream, tests/cases/spare_check/bad_db.tcl, $(SPARE_CHECK_CASE)/bad_db.log, \
		SPARE_CASE_DB=$< SPARE_CASE_OUT=$(SPARE_CHECK_CASE)/bad.odb)
	@if ( $(call spare_check,pbl_stream,$(SPARE_CHECK_CASE)/bad.odb,$(SPARE_CHECK_CASE)/bad.txt) ) > $(SPARE_CHECK_CASE)/bad.log; then \
		cat $(SPARE_CHECK_CASE)/bad.log; echo "spare-check-selftest: the bad database passed, but must fail"; exit 1; fi
	@cat $(SPARE_CHECK_CASE)/bad.log
	@for fault in "_gate[01] stands at" "spare_g001_buf0 is sg13g2_buf_2" "spare_g002_inv0 is PLACED, not LOCKED" \
		"_gate[01]_split1 was not placed by the spare stage"; do \
		grep -q -E "^spare check: .*$$fault" $(SPARE_CHECK_CASE)/bad.log || \
		{ echo "spare-check-selftest: '$$fault' is not reported"; exit 1; }; done
	@echo "spare-check-selftest: the bad database fails, as it must"

# SPARE DISTANCE
# The farthest row site where logic may stand from a whole spare group, at
# each level, as the Manhattan distance from the site's centre to the group's
# farthest cell. A group counts only as near as its farthest cell, because a
# fix may need any cell of the mix, and a group whose cells lie apart must not
# pass for one that covers the ground between them. A site under a macro, its
# halo or a hard placement blockage takes no logic. Sites under soft placement blockages are the top's repeater
# channels, which hold no logic either, so their distance is reported apart
# and not held to the bar.
.PHONY: spare-distance spare-distance-selftest

SPARE_DISTANCE := $(BUILD)/spare_distance
SPARE_DISTANCE_UM := 200
SPARE_CASES := tests/cases/spare
spare_distance = $(PYTHON) flow/spare_distance.py --limit $(SPARE_DISTANCE_UM) --level $(1) --def $(2) $(3)
spare_distance_level = $(call spare_distance,$(1),$(2),--views $(BUILD)/$(1)/layout/views.tcl \
	--spares $(BUILD)/$(1)/layout/spares.json $(3))
spare_case = $(call spare_distance,spare_case,$(1),--lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(SPARE_CASES)/case_block.lef $(2))

spare-distance: $(STREAM_LAYOUT)/3_place.def $(TOP_LAYOUT)/3_place.def
	@mkdir -p $(SPARE_DISTANCE)
	@status=0; \
	$(call spare_distance_level,pbl_stream,$(STREAM_LAYOUT)/3_place.def,--out $(SPARE_DISTANCE)/pbl_stream.rpt) || status=1; \
	$(call spare_distance_level,pbl_top,$(TOP_LAYOUT)/3_place.def,--out $(SPARE_DISTANCE)/pbl_top.rpt) || status=1; \
	exit $$status

# The small case has a known answer: two whole groups on the bottom row, a
# macro whose halo covers rows between them, a channel and a group short of
# a cell. The check must fail on it with a group removed, with a group whose
# last cell is moved to the far end, with a group whose cell a fix has used
# (flow/spare_use.py), with a blockage it cannot read, and on the
# partition with the group removed whose loss leaves the farthest site
# farthest away.
spare-distance-selftest: $(STREAM_LAYOUT)/3_place.def
	@mkdir -p $(SPARE_DISTANCE)/bad
	@$(call spare_case,$(SPARE_CASES)/small.def,--spares $(SPARE_CASES)/small.json) > $(SPARE_DISTANCE)/small.log
	@$(call spare_case,$(SPARE_CASES)/small.def,) > $(SPARE_DISTANCE)/small_mix.log
	@for log in small small_mix; do \
		grep -q "farthest site 163.71 um from a whole group at (152.40, 17.01); channel rows 182.61 um (left out); 2 groups whole" \
			$(SPARE_DISTANCE)/$$log.log || { cat $(SPARE_DISTANCE)/$$log.log; \
			echo "spare-distance-selftest: $$log.log misses the known answer"; exit 1; }; done
	@echo "spare-distance-selftest: the small case gives its known answer, with and without spares.json"
	@$(PYTHON) $(SPARE_CASES)/bad_def.py --def $(SPARE_CASES)/small.def --drop spare_g002 --out $(SPARE_DISTANCE)/bad/dropped.def
	@$(PYTHON) $(SPARE_CASES)/bad_def.py --def $(SPARE_CASES)/small.def --scatter spare_g002 --out $(SPARE_DISTANCE)/bad/scattered.def
	@$(PYTHON) $(SPARE_CASES)/bad_def.py --def $(SPARE_CASES)/small.def --polygon --out $(SPARE_DISTANCE)/bad/polygon.def
	@$(PYTHON) $(SPARE_CASES)/bad_def.py --def $(SPARE_CASES)/small.def --use spare_g002 --out $(SPARE_DISTANCE)/bad/used.def
	@for case in dropped scattered used; do \
		if $(call spare_case,$(SPARE_DISTANCE)/bad/$$case.def,--spares $(SPARE_CASES)/small.json) > $(SPARE_DISTANCE)/bad/$$case.log; then \
			echo "spare-distance-selftest: the small case $$case passed, but must fail"; exit 1; fi; \
		grep "FAIL farthest site 402.09 um" $(SPARE_DISTANCE)/bad/$$case.log || exit 1; done
	@if $(call spare_case,$(SPARE_DISTANCE)/bad/polygon.def,) 2> $(SPARE_DISTANCE)/bad/polygon.log; then \
		echo "spare-distance-selftest: a polygon blockage passed, but must fail"; exit 1; fi
	@grep "cannot read blockage" $(SPARE_DISTANCE)/bad/polygon.log
	@grep -F "spare_g002 (used: spare_g002_nand0, A on spare_g002_taken)" $(SPARE_DISTANCE)/bad/used.log
	@echo "spare-distance-selftest: the small case fails without a group, with a group scattered, with a group put to use and with a polygon blockage, as it must"
	@$(PYTHON) $(SPARE_CASES)/bad_def.py --def $(STREAM_LAYOUT)/3_place.def --drop worst --views $(STREAM_LAYOUT)/views.tcl \
		--spares $(STREAM_LAYOUT)/spares.json --out $(SPARE_DISTANCE)/bad/pbl_stream.def
	@if $(call spare_distance_level,pbl_stream,$(SPARE_DISTANCE)/bad/pbl_stream.def,) > $(SPARE_DISTANCE)/bad/pbl_stream.log; then \
		cat $(SPARE_DISTANCE)/bad/pbl_stream.log; echo "spare-distance-selftest: the partition without a group passed, but must fail"; exit 1; fi
	@grep "FAIL" $(SPARE_DISTANCE)/bad/pbl_stream.log
	@echo "spare-distance-selftest: the partition without a group fails, as it must"

# SPARE USE
# Free and used spare cells of each final netlist, by the rules of
# flow/spare_use.py, which the change-list writer, the spare distance, the
# clock-gating count and the target checks also read. A free spare register
# off its group's free gate0, and an open spare gate with only free registers
# behind it, fail the check.
.PHONY: spare-use spare-use-selftest

SPARE_USE := $(BUILD)/spare_use
SPARE_USE_CASES := tests/cases/spare_use
spare_use = $(PYTHON) flow/spare_use.py --level $(1) --netlist $(2) $(3)

spare-use: $(STREAM_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
	@mkdir -p $(SPARE_USE)
	@status=0; \
	$(call spare_use,pbl_stream,$(STREAM_LAYOUT)/final.v,--spares $(STREAM_LAYOUT)/spares.json --out $(SPARE_USE)/pbl_stream.rpt) || status=1; \
	$(call spare_use,pbl_top,$(TOP_LAYOUT)/final.v,--spares $(TOP_LAYOUT)/spares.json --out $(SPARE_USE)/pbl_top.rpt) || status=1; \
	exit $$status

# The small level has a region gate opened for a fix in its second group, so
# the second register there counts as used, and a third group gated on the
# free clock. The check must fail with a spare register moved onto the free
# clock, with a free register of the first group moved behind the used gate
# of the second, with a gate tied high over free registers only, and with
# the region gate above the fix shut again.
SPARE_USE_BAD := --connect spare_g002_reg1 CLK clk_smp:free_clock:free spare register spare_g002_reg1 on the free clock clk_smp \
	--connect spare_g000_reg1 CLK spare_g001_gclk:used_gate:free spare register spare_g000_reg1 behind the used gate spare_g001_gate0 \
	--connect spare_g002_gate0 GATE spare_g002_hi0:tied_high:spare gate spare_g002_gate0 is open (GATE tied high) \
	--connect spare_g000_gate1 GATE spare_g000_lo0:closed_region:used spare register spare_g001_reg0 (D on a) behind the closed gate spare_g000_gate1

spare-use-selftest:
	@mkdir -p $(SPARE_USE)/bad
	@$(call spare_use,case,$(SPARE_USE_CASES)/level.v,--out $(SPARE_USE)/level.rpt) || { cat $(SPARE_USE)/level.rpt; exit 1; }
	@for line in "3 groups, 1 whole; register 4 free of 6, gate 2 free of 4, logic 3 free of 3; 0 faults" \
		"used spare_g001_reg1 (register): spare_g001_gate0 used" "used spare_g000_gate1 (gate): GATE on spare_g000_hi0"; do \
		grep -qF "$$line" $(SPARE_USE)/level.rpt || { cat $(SPARE_USE)/level.rpt; \
		echo "spare-use-selftest: '$$line' is not reported"; exit 1; }; done
	@echo "spare-use-selftest: the small level gives its known use, the second register behind a used gate0 counted used"
	@echo '$(SPARE_USE_BAD)' | sed 's/ --connect /\n--connect /g' | while IFS=: read -r connect name fault; do \
		$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(SPARE_USE_CASES)/level.v $$connect \
			--out $(SPARE_USE)/bad/$$name.v > /dev/null || exit 1; \
		if $(call spare_use,case,$(SPARE_USE)/bad/$$name.v,) > $(SPARE_USE)/bad/$$name.log; then \
			cat $(SPARE_USE)/bad/$$name.log; echo "spare-use-selftest: $$name.v passed, but must fail"; exit 1; fi; \
		grep -F "FAULT $$fault" $(SPARE_USE)/bad/$$name.log || \
			{ cat $(SPARE_USE)/bad/$$name.log; echo "spare-use-selftest: '$$fault' is not reported"; exit 1; }; \
		echo "spare-use-selftest: $$name.v fails, as it must"; done
	@if $(call spare_use,case,tests/cases/no_such_netlist.v,) 2> $(SPARE_USE)/bad/missing.log; then \
		echo "spare-use-selftest: a missing netlist passed, but must fail"; exit 1; fi
	@grep "cannot read" $(SPARE_USE)/bad/missing.log
	@echo "spare-use-selftest: a missing netlist fails, as it must"

# The constraints check of the placement stage must pass the partition's own
# constraints and stop on a name that matches nothing.
CONSTRAINT_CASES := tests/cases/constraints
check_constraint_case = $(call layout_run, pbl_stream, flow/constraints_case.tcl, $(BUILD)/check_constraints.log, \
	LAYOUT_SDC=$(1) LAYOUT_CASE_DB=$(STREAM_LAYOUT)/2_pdn.odb)

check-constraints-selftest: $(STREAM_LAYOUT)/2_pdn.odb
	@$(call check_constraint_case,$(STREAM_CONSTRAINTS))
	@if ( $(call check_constraint_case,$(CONSTRAINT_CASES)/unmatched.sdc) ) > /dev/null; then \
		echo "check-constraints-selftest: unmatched.sdc passed, but must fail"; exit 1; fi
	@grep "not found" $(BUILD)/check_constraints.log
	@echo "check-constraints-selftest: unmatched.sdc fails, as it must"

# SCAN SHIFT SIMULATION
# Each chain of the placed netlist must shift a pattern through exactly as many
# flops as the stitching listed. The top's chains run through the partition's
# placed netlist in each of its four places.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
scan_sim_cells = --cells $(KIT_MODELS)/sg13g2_stdcell.v --cells $(KIT_MODELS)/sg13g2_udp.v \
	$(addprefix --cells ,$(sort $(call macro_views,verilog,$(1))))

# $(1) run folder, $(2) arguments of flow/scan_sim.py
define scan_sim
$(PYTHON) flow/scan_sim.py --out $(1) $(2) && rm -f $(1)/sim.log && \
{ ( $(call simulate_netlist, $(1), scan_shift_tb, sim.log) ); status=$$?; grep -E '^(chain|SCAN)' $(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log || \
	{ echo "scan shift failed (exit $$status), see $(1)/sim.log"; exit 1; }; }
endef

STREAM_SCAN_ARGS = --level pbl_stream --netlist $(STREAM_LAYOUT)/3_place.v --chains $(STREAM_LAYOUT)/scan_chains.txt \
	$(call scan_sim_cells,$(STREAM_MACROS))

scan-sim-stream: $(STREAM_LAYOUT)/3_place.v $(STREAM_LAYOUT)/scan_chains.txt
	@$(call scan_sim,$(STREAM_LAYOUT)/scan_sim,$(STREAM_SCAN_ARGS))

scan-sim-top: $(TOP_LAYOUT)/3_place.v $(TOP_LAYOUT)/scan_chains.txt $(STREAM_LAYOUT)/3_place.v
	@$(call scan_sim,$(TOP_LAYOUT)/scan_sim,--level pbl_top --netlist $(TOP_LAYOUT)/3_place.v \
		--chains $(TOP_LAYOUT)/scan_chains.txt \
		--block pbl_stream $(STREAM_LAYOUT)/3_place.v $(STREAM_LAYOUT)/scan_chains.txt \
		$(call scan_sim_cells,$(TOP_MACROS)))

# The simulation must fail on the partition with chain 1 cut in its middle,
# with the first spare flop of chain 0 held in reset, which then shifts only
# zeros, and on a netlist that is missing.
SCAN_CUT := $(BUILD)/pbl_stream/scan_cut

scan-sim-selftest: $(STREAM_LAYOUT)/3_place.v $(STREAM_LAYOUT)/scan_chains.txt
	@mkdir -p $(SCAN_CUT)
	@$(PYTHON) tests/cases/scan_cut.py --netlist $(STREAM_LAYOUT)/3_place.v --chains $(STREAM_LAYOUT)/scan_chains.txt \
		--chain 1 --out $(SCAN_CUT)/3_place_cut.v
	@if ( $(call scan_sim,$(SCAN_CUT),$(subst $(STREAM_LAYOUT)/3_place.v,$(SCAN_CUT)/3_place_cut.v,$(STREAM_SCAN_ARGS))) ); then \
		echo "scan-sim-selftest: the cut chain passed, but must fail"; exit 1; fi
	@grep -q "chain 1 does not shift" $(SCAN_CUT)/sim.log || \
		{ echo "scan-sim-selftest: chain 1 is not reported"; exit 1; }
	@echo "scan-sim-selftest: the cut chain fails, as it must"
	@mkdir -p $(SCAN_CUT)/spare_reset
	@$(PYTHON) tests/cases/scan_cut.py --netlist $(STREAM_LAYOUT)/3_place.v --chains $(STREAM_LAYOUT)/scan_chains.txt \
		--chain 0 --spare --pin RESET_B --out $(SCAN_CUT)/spare_reset/3_place_reset.v
	@if ( $(call scan_sim,$(SCAN_CUT)/spare_reset,$(subst $(STREAM_LAYOUT)/3_place.v,$(SCAN_CUT)/spare_reset/3_place_reset.v,$(STREAM_SCAN_ARGS))) ); then \
		echo "scan-sim-selftest: a spare flop held in reset passed, but must fail"; exit 1; fi
	@grep -q "chain 0 does not shift" $(SCAN_CUT)/spare_reset/sim.log || \
		{ echo "scan-sim-selftest: chain 0 is not reported"; exit 1; }
	@echo "scan-sim-selftest: a spare flop held in reset fails, as it must"
	@if ( $(call scan_sim,$(SCAN_CUT)/missing,$(subst $(STREAM_LAYOUT)/3_place.v,tests/cases/no_such_netlist.v,$(STREAM_SCAN_ARGS))) ); then \
		echo "scan-sim-selftest: a missing netlist passed, but must fail"; exit 1; fi
	@echo "scan-sim-selftest: a missing netlist fails, as it must"

# FLAT TIMING
# The top and the partition in its four places, from their routed netlists and
# parasitics, in each mode at the slow and fast corners. Each run has one corner
# loaded, because a session with several gives the fast corner slow delays, and
# reads each level's SPEF of that corner. The seven drivers without parasitics
# so far are repair buffers whose outputs drive nothing, and the open outputs
# of spare cells are counted apart (flow/annotation.tcl).
.PHONY: flat-timing flat-timing-selftest

FLAT_TIMING := $(BUILD)/pbl_top/flat_timing
FLAT_UNANNOTATED_MAX := 8
FLAT_TIMEOUT_S := 900

# Flat timing reads the cell Liberty of synthesis, layout and the sign-off
# command, the open flow platform's copy (CELL_LIB_SLOW in the Makefile).
FLAT_CELL_LIB_slow := $(CELL_LIB_SLOW)
FLAT_CELL_LIB_fast := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Parasitics of each corner
FLAT_TOP_SPEF_slow := $(TOP_LAYOUT)/final_slow.spef
FLAT_TOP_SPEF_fast := $(TOP_LAYOUT)/final_fast.spef
FLAT_STREAM_SPEF_slow := $(STREAM_LAYOUT)/final_slow.spef
FLAT_STREAM_SPEF_fast := $(STREAM_LAYOUT)/final_fast.spef
FLAT_SPEFS := $(sort $(foreach corner,slow fast,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_STREAM_SPEF_$(corner))))
FLAT_INPUTS := $(TOP_LAYOUT)/final.v $(STREAM_LAYOUT)/final.v $(FLAT_SPEFS)

# $(1) mode, $(2) corner, $(3) SDC, $(4) run folder, $(5) partition's SPEF, $(6) top netlist if not the final one
define flat_timing_run
echo "flat timing: $(1) $(2)" && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4)/$(1)_$(2).rpt \
FLAT_LIBS="$(FLAT_CELL_LIB_$(2)) $(call macro_views,lib,$(sort $(STREAM_MACROS) $(TOP_MACROS)),$(2))" \
FLAT_TOP_NETLIST=$(or $(6),$(TOP_LAYOUT)/final.v) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
FLAT_STREAM_NETLIST=$(STREAM_LAYOUT)/final.v FLAT_STREAM_SPEF=$(5) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
timeout $(FLAT_TIMEOUT_S) $(PNR) -threads $(PNR_THREADS) -exit flow/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1 \
&& grep -q '^flat timing: $(1) $(2) passes$$' $(4)/$(1)_$(2).log \
|| { grep -E '^(Error|flat timing)' $(4)/$(1)_$(2).log; echo "flat timing: $(1) $(2) failed, see $(4)/$(1)_$(2).log"; exit 1; }
endef

flat-timing: $(FLAT_INPUTS) | $(MACROS_JSON)
	@rm -rf $(FLAT_TIMING) && mkdir -p $(FLAT_TIMING)
	@status=0; $(foreach mode,func shift,$(foreach corner,slow fast, \
		( $(call flat_timing_run,$(mode),$(corner),constraints/pbl_top.$(mode).sdc,$(FLAT_TIMING),$(FLAT_STREAM_SPEF_$(corner))) ) \
		|| status=1;)) \
	grep -h -E '^(func|shift) ' $(FLAT_TIMING)/*.rpt | tee $(FLAT_TIMING)/summary.rpt; exit $$status

# The check must fail on the functional constraints with clk_smp cut to 6 ns, on
# a partition SPEF that holds a single net, and on one that is missing.
FLAT_CASES := tests/cases/flat_timing

WIRED_SPARE := $(FLAT_TIMING)_selftest/wired_spare.v

flat-timing-selftest: $(FLAT_INPUTS) | $(MACROS_JSON)
	@rm -rf $(FLAT_TIMING)_selftest && mkdir -p $(FLAT_TIMING)_selftest
	@if ( $(call flat_timing_run,func,slow,$(FLAT_CASES)/short_period.sdc,$(FLAT_TIMING)_selftest,$(FLAT_STREAM_SPEF_slow)) ); then \
		echo "flat-timing-selftest: the short period passed, but must fail"; exit 1; fi
	@grep -q 'func slow: setup slack -' $(FLAT_TIMING)_selftest/func_slow.log || \
		{ echo "flat-timing-selftest: the setup miss is not reported"; exit 1; }
	@echo "flat-timing-selftest: the short period fails, as it must"
	@if ( $(call flat_timing_run,func,slow,constraints/pbl_top.func.sdc,$(FLAT_TIMING)_selftest,$(FLAT_CASES)/one_net.spef) ); then \
		echo "flat-timing-selftest: a partition SPEF of one net passed, but must fail"; exit 1; fi
	@grep -q 'drivers lack parasitics, more than $(FLAT_UNANNOTATED_MAX)' $(FLAT_TIMING)_selftest/func_slow.log || \
		{ echo "flat-timing-selftest: the unannotated drivers are not reported"; exit 1; }
	@echo "flat-timing-selftest: a partition SPEF of one net fails, as it must"
	@if ( $(call flat_timing_run,func,slow,constraints/pbl_top.func.sdc,$(FLAT_TIMING)_selftest,$(FLAT_CASES)/no_such.spef) ); then \
		echo "flat-timing-selftest: a missing SPEF passed, but must fail"; exit 1; fi
	@grep -q 'no_such.spef is missing' $(FLAT_TIMING)_selftest/func_slow.log || \
		{ echo "flat-timing-selftest: the missing SPEF is not reported"; exit 1; }
	@echo "flat-timing-selftest: a missing SPEF fails, as it must"
	@$(PYTHON) $(FLAT_CASES)/wire_spare.py $(TOP_LAYOUT)/final.v --out $(WIRED_SPARE)
	@mkdir -p $(FLAT_TIMING)_selftest/open $(FLAT_TIMING)_selftest/wired
	@$(call flat_timing_run,func,slow,constraints/pbl_top.func.sdc,$(FLAT_TIMING)_selftest/open,$(FLAT_STREAM_SPEF_slow))
	@$(call flat_timing_run,func,slow,constraints/pbl_top.func.sdc,$(FLAT_TIMING)_selftest/wired,$(FLAT_STREAM_SPEF_slow),$(WIRED_SPARE)) || true
	@open=$$(sed -n 's/^annotation unannotated \([0-9]*\) .*open spare outputs \([0-9]*\)$$/\1 \2/p' $(FLAT_TIMING)_selftest/open/func_slow.rpt); \
	wired=$$(sed -n 's/^annotation unannotated \([0-9]*\) .*open spare outputs \([0-9]*\)$$/\1 \2/p' $(FLAT_TIMING)_selftest/wired/func_slow.rpt); \
	set -- $$open $$wired; \
	if [ $$# -ne 4 ] || [ $$3 -ne $$(($$1 + 1)) ] || [ $$4 -ne $$(($$2 - 1)) ]; then \
		echo "flat-timing-selftest: a spare output on a net without parasitics is not counted ($$open against $$wired)"; exit 1; fi; \
	echo "flat-timing-selftest: a spare output on a net counts against the limit ($$open against $$wired)"

# HIERARCHY TIMING
# Each mode and corner is timed three ways: flat, the partition alone on its own
# constraints, and the top on the partition's Liberty view. No endpoint inside a
# copy may time flat worse than alone by more than HIER_INTERNAL_TOLERANCE, and no
# path through a partition port may time better on the Liberty view than flat by
# more than HIER_BOUNDARY_TOLERANCE. With the same cells and parasitics the views
# agree to 0.1 ps inside and 4 ps at the ports, so 5 ps leaves room only for the
# Liberty tables' interpolation. An endpoint that times better flat is listed and
# passes, because the top ties cfg_node_id of each copy, which the partition's
# own sign-off leaves free.
.PHONY: hierarchy-timing hierarchy-timing-selftest

HIERARCHY_TIMING := $(BUILD)/pbl_top/hierarchy_timing
HIER_INTERNAL_TOLERANCE := 0.005
HIER_BOUNDARY_TOLERANCE := 0.005
HIER_VIEWS := $(foreach corner,slow fast,$(STREAM_HANDOFF)/pbl_stream_$(corner).lib)

# OpenSTA times these sessions, as it does for sign-off. The layout tool's timer
# gave one xor2 arc in one flat copy a quarter of the delay it gives the same arc
# in the other three (u_stream3/_27076_, 0.026 against 0.100 ns), which the check
# cannot tell from a real difference.
HIER_TIMER = sta -no_splash -threads $(PNR_THREADS) -exit

# $(1) view, $(2) mode, $(3) corner, $(4) run folder, $(5) SDC, $(6) cell Liberty,
# $(7) partition's Liberty view, for the abstract view only
define hierarchy_session
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(5) HIER_VIEW=$(1) HIER_TABLE=$(4)/$(1)_$(2)_$(3).tsv \
FLAT_LIBS="$(6) $(call macro_views,lib,$(sort $(STREAM_MACROS) $(TOP_MACROS)),$(3)) $(7)" \
FLAT_TOP_NETLIST=$(TOP_LAYOUT)/final.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
FLAT_STREAM_NETLIST=$(STREAM_LAYOUT)/final.v FLAT_STREAM_SPEF=$(FLAT_STREAM_SPEF_$(3)) \
FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
timeout $(FLAT_TIMEOUT_S) $(HIER_TIMER) flow/hierarchy_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
|| { grep -E '^(Error|hierarchy timing)' $(4)/$(1)_$(2)_$(3).log; echo "hierarchy timing: $(1) $(2) $(3) failed, see $(4)/$(1)_$(2)_$(3).log"; exit 1; }
endef

# $(1) mode, $(2) corner, $(3) run folder, $(4) cell Liberty of the flat view,
# $(5) partition's Liberty view
define hierarchy_views
echo "hierarchy timing: $(1) $(2)"; \
( $(call hierarchy_session,flat,$(1),$(2),$(3),constraints/pbl_top.$(1).sdc,$(4),) ) || status=1; \
( $(call hierarchy_session,partition,$(1),$(2),$(3),constraints/pbl_stream.$(1).sdc,$(FLAT_CELL_LIB_$(2)),) ) || status=1; \
( $(call hierarchy_session,abstract,$(1),$(2),$(3),constraints/pbl_top.$(1).sdc,$(FLAT_CELL_LIB_$(2)),$(5)) ) || status=1;
endef

hierarchy_table = --run $(1) $(2) $(3)/flat_$(1)_$(2).tsv $(3)/partition_$(1)_$(2).tsv $(3)/abstract_$(1)_$(2).tsv
hierarchy_compare = $(PYTHON) flow/hierarchy_compare.py --internal-tolerance $(HIER_INTERNAL_TOLERANCE) \
	--boundary-tolerance $(HIER_BOUNDARY_TOLERANCE) --copies u_stream0 u_stream1 u_stream2 u_stream3

hierarchy-timing: $(FLAT_INPUTS) $(HIER_VIEWS) | $(MACROS_JSON)
	@rm -rf $(HIERARCHY_TIMING) && mkdir -p $(HIERARCHY_TIMING)
	@status=0; $(foreach mode,func shift,$(foreach corner,slow fast, \
		$(call hierarchy_views,$(mode),$(corner),$(HIERARCHY_TIMING),$(FLAT_CELL_LIB_$(corner)),$(STREAM_HANDOFF)/pbl_stream_$(corner).lib))) \
	$(hierarchy_compare) $(foreach mode,func shift,$(foreach corner,slow fast,$(call hierarchy_table,$(mode),$(corner),$(HIERARCHY_TIMING)))) \
		--out $(HIERARCHY_TIMING)/summary.rpt || status=1; exit $$status

# The check must fail when the flat view reads the kit's own cell Liberty, as
# flat-1 did, on a Liberty view whose out_valid arcs are 0.3 ns fast, and on a
# table that ends early.
HIER_CASES := tests/cases/hierarchy_timing
HIER_SELFTEST := $(HIERARCHY_TIMING)_selftest

hierarchy-timing-selftest: $(FLAT_INPUTS) $(HIER_VIEWS) | $(MACROS_JSON)
	@rm -rf $(HIER_SELFTEST) && mkdir -p $(HIER_SELFTEST)/kit $(HIER_SELFTEST)/view
	@$(PYTHON) $(HIER_CASES)/optimistic_view.py --lib $(STREAM_HANDOFF)/pbl_stream_slow.lib --pin out_valid \
		--faster 0.3 --out $(HIER_SELFTEST)/view/pbl_stream_slow.lib
	@status=0; \
	$(call hierarchy_views,func,slow,$(HIER_SELFTEST)/kit,$(STDCELL_LIB_SLOW),$(STREAM_HANDOFF)/pbl_stream_slow.lib) \
	$(call hierarchy_views,func,slow,$(HIER_SELFTEST)/view,$(FLAT_CELL_LIB_slow),$(HIER_SELFTEST)/view/pbl_stream_slow.lib) \
	exit $$status
	@if $(hierarchy_compare) $(call hierarchy_table,func,slow,$(HIER_SELFTEST)/kit) --out $(HIER_SELFTEST)/kit.rpt \
		> /dev/null; then echo "hierarchy-timing-selftest: the kit's Liberty passed, but must fail"; exit 1; fi
	@grep -m 1 "^MISS internal func slow setup: u_stream0/" $(HIER_SELFTEST)/kit.rpt || \
		{ cat $(HIER_SELFTEST)/kit.rpt; echo "hierarchy-timing-selftest: the internal miss is not reported"; exit 1; }
	@echo "hierarchy-timing-selftest: the kit's Liberty fails, as it must"
	@if $(hierarchy_compare) $(call hierarchy_table,func,slow,$(HIER_SELFTEST)/view) --out $(HIER_SELFTEST)/view.rpt \
		> /dev/null; then echo "hierarchy-timing-selftest: the fast view passed, but must fail"; exit 1; fi
	@grep "^MISS boundary func slow setup: u_stream0/out_valid" $(HIER_SELFTEST)/view.rpt || \
		{ cat $(HIER_SELFTEST)/view.rpt; echo "hierarchy-timing-selftest: the optimistic view is not reported"; exit 1; }
	@echo "hierarchy-timing-selftest: the fast view fails, as it must"
	@if $(hierarchy_compare) --run func slow $(HIER_CASES)/truncated.tsv $(HIER_SELFTEST)/view/partition_func_slow.tsv \
		$(HIER_SELFTEST)/view/abstract_func_slow.tsv --out $(HIER_SELFTEST)/truncated.rpt > $(HIER_SELFTEST)/truncated.log; then \
		echo "hierarchy-timing-selftest: a table that ends early passed, but must fail"; exit 1; fi
	@grep "ends early" $(HIER_SELFTEST)/truncated.log
	@echo "hierarchy-timing-selftest: a table that ends early fails, as it must"

# FOUR-STATE SIMULATION
# The top runs from unknown registers and SRAM contents, once on the RTL and once
# on the routed netlists of both levels, with an X pulse pair on stream 0 whose
# records meet unwritten tracker entries. No output may be unknown from the
# second edge of its clock in reset to the end of the run.
.PHONY: four-state four-state-rtl four-state-final four-state-selftest
FOUR_STATE := $(BUILD)/pbl_top/four_state
FOUR_STATE_VECTORS := tests/cases/vectors/dme_x/ddc.hex

# $(1) run folder, $(2) sources
define four_state
$(PYTHON) flow/four_state.py --out $(1) $(addprefix --source ,$(2)) $(call scan_sim_cells,$(TOP_MACROS)) \
	--vectors $(FOUR_STATE_VECTORS) && rm -f $(1)/sim.log && \
{ ( $(call simulate_four_state, $(1), four_state_tb, sim.log) ); status=$$?; \
	grep -E '^(port|chn_valid|blanked)|FOUR-STATE' $(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(1)/sim.log || \
	{ echo "four-state simulation failed (exit $$status), see $(1)/sim.log"; exit 1; }; }
endef

four-state: four-state-rtl four-state-final

four-state-rtl: $(TOP_RTL) $(FOUR_STATE_VECTORS) | $(MACRO_LIST)
	@$(call four_state,$(FOUR_STATE)/rtl,$(TOP_RTL))

four-state-final: $(TOP_LAYOUT)/final.v $(STREAM_LAYOUT)/final.v $(FOUR_STATE_VECTORS) | $(MACRO_LIST)
	@$(call four_state,$(FOUR_STATE)/final,$(TOP_LAYOUT)/final.v $(STREAM_LAYOUT)/final.v)

# The run must fail on the RTL with the delay line's ready flag left without
# reset, which makes chn_valid unknown until the line has filled, and on a
# netlist that is missing.
FOUR_STATE_BAD := $(FOUR_STATE)/reset_removed

four-state-selftest: | $(MACRO_LIST)
	@$(PYTHON) tests/cases/reset_removed.py --file rtl/pbl_dly.sv --register ready --out $(FOUR_STATE_BAD)
	@if ( $(call four_state,$(FOUR_STATE_BAD),$(subst rtl/pbl_dly.sv,$(FOUR_STATE_BAD)/pbl_dly.sv,$(TOP_RTL))) ); then \
		echo "four-state-selftest: the missing reset passed, but must fail"; exit 1; fi
	@grep -q '^port chn_valid, control: [1-9]' $(FOUR_STATE_BAD)/sim.log || \
		{ echo "four-state-selftest: the unknown chn_valid is not reported"; exit 1; }
	@echo "four-state-selftest: the missing reset fails, as it must"
	@if ( $(call four_state,$(FOUR_STATE)/missing,tests/cases/no_such_netlist.v $(STREAM_LAYOUT)/final.v) ); then \
		echo "four-state-selftest: a missing netlist passed, but must fail"; exit 1; fi
	@echo "four-state-selftest: a missing netlist fails, as it must"

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The IR-drop split between the levels, the partner exchange traced through the
# routed netlists, the top's clock arrival at each partition clock pin, the
# spare rules of flow/spare_use.py on both final netlists and both outlines.
# The sign-off reports must have judged the DEF files in build/, so
# make signoff runs this after both sign-off runs.
.PHONY: signoff-targets signoff-targets-selftest

STREAM_SIGNOFF_REPORT ?= $(BUILD)/signoff/pbl_stream/report.json
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/pbl_top/report.json
SIGNOFF_TARGETS := $(BUILD)/signoff_targets
CLOCK_PIN_FILES := $(addprefix $(SIGNOFF_TARGETS)/clock_pins_,$(addsuffix .txt,$(LAYOUT_CORNERS)))

$(SIGNOFF_TARGETS)/clock_pins_%.txt: $(TOP_LAYOUT)/final.def $(TOP_ROUTED_VIEWS) flow/clock_pins.tcl
	@rm -f $@ && mkdir -p $(@D)
	@$(call layout_run, pbl_top, flow/clock_pins.tcl, $(@D)/clock_pins_$*.log, \
		LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS) LAYOUT_CORNER=$* LAYOUT_BLOCK=pbl_stream LAYOUT_CLOCK_PINS=$@)

check_signoff_targets = $(PYTHON) flow/check_signoff_targets.py --liberty $(CELL_LIB_SLOW) \
	$(addprefix --lef ,$(STREAM_HANDOFF)/pbl_stream.lef $(sort $(STREAM_MACRO_LEFS) $(TOP_MACRO_LEFS))) \
	--stream-layout $(STREAM_LAYOUT) --top-layout $(TOP_LAYOUT) \
	--stream-report $(STREAM_SIGNOFF_REPORT) --top-report $(TOP_SIGNOFF_REPORT) --clock-pins $(CLOCK_PIN_FILES) $(1)

signoff-targets: $(CLOCK_PIN_FILES) $(STREAM_LAYOUT)/final.def $(STREAM_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
	@$(call check_signoff_targets,--pending $(PENDING))

# The check must fail on a partition drop that takes the sum over 3%, on one
# bit of the exchange that skips the top's register, on a partition clock
# pin 300 ps late and on a top spare register moved onto the free clock, and
# must stop on a report without its IR check and on a missing report.
SIGNOFF_TARGET_CASES := $(SIGNOFF_TARGETS)/bad

signoff-targets-selftest: $(CLOCK_PIN_FILES) $(STREAM_LAYOUT)/final.def $(STREAM_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
	@mkdir -p $(SIGNOFF_TARGET_CASES)
	@$(PYTHON) tests/cases/signoff_targets/make_bad.py --stream-report $(STREAM_SIGNOFF_REPORT) \
		--top-netlist $(TOP_LAYOUT)/final.v --clock-pins $(SIGNOFF_TARGETS)/clock_pins_slow.txt --out $(SIGNOFF_TARGET_CASES)
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(SIGNOFF_TARGET_CASES)/top_bypass.v \
		--connect spare_g000_reg0 CLK clk_smp --out $(SIGNOFF_TARGET_CASES)/top_bad.v
	@if $(call check_signoff_targets,--pending /dev/null --stream-report $(SIGNOFF_TARGET_CASES)/stream_ir.json \
		--top-netlist $(SIGNOFF_TARGET_CASES)/top_bad.v --clock-pins $(SIGNOFF_TARGET_CASES)/clock_pins_slow.txt \
		$(filter-out %_slow.txt,$(CLOCK_PIN_FILES))) > $(SIGNOFF_TARGETS)/bad.log; then \
		cat $(SIGNOFF_TARGETS)/bad.log; echo "signoff-targets-selftest: the bad inputs passed, but must fail"; exit 1; fi
	@for fault in "ir-split *VDD: partition 2.95" "exchange-bound *top: .*0 register" "clock-tree *clk_smp at slow" \
		"spare-use *pbl_top: .*free spare register spare_g000_reg0 on the free clock clk_smp"; do \
		grep -q "^MISS $$fault" $(SIGNOFF_TARGETS)/bad.log || \
		{ cat $(SIGNOFF_TARGETS)/bad.log; echo "signoff-targets-selftest: '$$fault' is not reported"; exit 1; }; done
	@grep "^MISS" $(SIGNOFF_TARGETS)/bad.log
	@echo "signoff-targets-selftest: the bad inputs fail, as they must"
	@if $(call check_signoff_targets,--pending /dev/null --stream-report $(SIGNOFF_TARGET_CASES)/stream_no_ir.json) \
		> $(SIGNOFF_TARGETS)/no_ir.log; then echo "signoff-targets-selftest: a report without its IR check passed"; exit 1; fi
	@grep "has no 'ir' check" $(SIGNOFF_TARGETS)/no_ir.log
	@if $(call check_signoff_targets,--pending /dev/null --stream-report tests/cases/no_such_report.json) \
		> $(SIGNOFF_TARGETS)/missing.log; then echo "signoff-targets-selftest: a missing report passed"; exit 1; fi
	@grep "cannot read" $(SIGNOFF_TARGETS)/missing.log
	@echo "signoff-targets-selftest: the report without its IR check and the missing report stop the check, as they must"

include flow/handoff.mk

# CELL CLASSES
# Every cell of both final layouts is put in one class, by its master and by
# the names that synthesis and each repair step give. A cell that fits no
# class stops the report.
.PHONY: cell-classes cell-classes-selftest

CELL_CLASSES := $(BUILD)/cell_classes
CELL_CLASS_CASES := tests/cases/cell_classes
cell_classes = $(PYTHON) flow/cell_classes.py $(1) --copies pbl_stream 4 \
	$(addprefix --macro ,$(sort $(STREAM_MACROS) $(TOP_MACROS))) --clock-buffer '.*_clock[0-9]*' --clock-buffer '.*_split[0-9]+' \
	--lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef --out $(2)

cell-classes: $(STREAM_LAYOUT)/final.def $(TOP_LAYOUT)/final.def | $(MACROS_JSON)
	@mkdir -p $(CELL_CLASSES)
	@$(call cell_classes,--level pbl_stream $(STREAM_LAYOUT)/final.def $(STREAM_NETLIST) \
		--level pbl_top $(TOP_LAYOUT)/final.def $(TOP_NETLIST),$(CELL_CLASSES)/classes.rpt)

# A spare group's cells, its tie cell among them, count as spare cells and
# leave the design's classes as they were. The report must stop on a buffer
# named by no repair step, spare_patch3, whose name lies outside every group,
# and on a missing DEF.
cell-classes-selftest: | $(MACROS_JSON)
	@mkdir -p $(CELL_CLASSES)
	@$(call cell_classes,--level cell_case $(CELL_CLASS_CASES)/spares.def $(CELL_CLASS_CASES)/synth.v, \
		$(CELL_CLASSES)/spares.rpt) > /dev/null
	@grep -Eq "^spare cells +4 " $(CELL_CLASSES)/spares.rpt && grep -Eq "^tie cells +0 " $(CELL_CLASSES)/spares.rpt && \
		grep -Eq "^function +2 " $(CELL_CLASSES)/spares.rpt || { cat $(CELL_CLASSES)/spares.rpt; \
		echo "cell-classes-selftest: the spare group of spares.def is not a class of its own"; exit 1; }
	@echo "cell-classes-selftest: the spare group of spares.def is a class of its own"
	@if $(call cell_classes,--level cell_case $(CELL_CLASS_CASES)/unclassed.def $(CELL_CLASS_CASES)/synth.v, \
		$(CELL_CLASSES)/unclassed.rpt) 2> $(CELL_CLASSES)/unclassed.log; then \
		echo "cell-classes-selftest: unclassed.def passed, but must fail"; exit 1; fi
	@grep "no class for spare_patch3" $(CELL_CLASSES)/unclassed.log
	@echo "cell-classes-selftest: unclassed.def fails, as it must"
	@if $(call cell_classes,--level cell_case $(CELL_CLASS_CASES)/no_such.def $(CELL_CLASS_CASES)/synth.v, \
		$(CELL_CLASSES)/missing.rpt) 2> $(CELL_CLASSES)/missing.log; then \
		echo "cell-classes-selftest: a missing DEF passed, but must fail"; exit 1; fi
	@grep "cannot read" $(CELL_CLASSES)/missing.log
	@echo "cell-classes-selftest: a missing DEF fails, as it must"

# CLOCK GATING
# The share of registers behind a clock gate in both final netlists, the top
# counted with its four partitions, and each ungated group with its reason
# from flow/clock_gating.reasons. The registers that the plan puts behind
# gates must be there: bank read registers, packer, filter and lag histories,
# pulse and window list entries. The free registers of the spare groups in
# each level's spares.json are counted apart, with their reason. A used spare
# register counts with the design (flow/spare_use.py).
.PHONY: clock-gating clock-gating-selftest clock-gating-spare-selftest

CLOCK_GATING := $(BUILD)/clock_gating
CLOCK_GATED := u_dly.g_hold[]* u_dly.g_lane[]* u_dly.merged* u_cfe.hist_* u_mf.hist* u_ppl.g_entry[]* \
	u_wgen.gen_list[].gen_entry[]* u_amap.active* u_regs.count* u_regs.ext* u_rnode.frame* u_rnode.tx_crc* \
	u_rnode.rx_crc* u_ctrk.gen_queue[]* u_ctrk.gen_valid[]* u_amap.gen_map[]*
# Another build's top, spare lists and activity can be named, as the rehearsal
# does, with the change-list report that names the RTL register of each used
# spare register.
CLOCK_GATING_TOP_LAYOUT ?= $(TOP_LAYOUT)
CLOCK_GATING_STREAM_SPARES ?= $(STREAM_LAYOUT)/spares.json
CLOCK_GATING_ACTIVITY ?= $(ACTIVITY)
CLOCK_GATING_SPARE_MAP ?=
clock_gating = $(PYTHON) flow/clock_gating.py --level pbl_stream $(1) --level pbl_top $(CLOCK_GATING_TOP_LAYOUT)/final.v \
	--block pbl_stream pbl_stream --gate $(CLOCK_GATE_CELL) --clock clk_smp --clock clk_ring \
	--reasons $(if $(3),$(3),flow/clock_gating.reasons) $(foreach pattern,$(CLOCK_GATED),--gated '$(pattern)') \
	--activity $(CLOCK_GATING_ACTIVITY)/activity.tsv --level-activity pbl_stream partition --level-activity pbl_top top \
	--spares pbl_stream $(CLOCK_GATING_STREAM_SPARES) --spares pbl_top $(CLOCK_GATING_TOP_LAYOUT)/spares.json \
	$(CLOCK_GATING_SPARE_MAP) --out $(2)

clock-gating: $(STREAM_LAYOUT)/final.v $(TOP_LAYOUT)/final.v $(ACTIVITY)/activity.rpt
	@mkdir -p $(CLOCK_GATING)
	@$(call clock_gating,$(STREAM_LAYOUT)/final.v,$(CLOCK_GATING)/clock_gating.rpt)

# CLOCK SKEW
# Skew and the clock arrival at the registers of each final layout, by the
# gate or port that each register's clock comes from, at the slow and fast corners.
.PHONY: clock-skew

clock-skew: $(STREAM_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
	@for corner in slow fast; do \
		$(call layout_run, pbl_stream, flow/clock_skew.tcl, $(STREAM_LAYOUT)/clock_skew_$$corner.log, LAYOUT_CORNER=$$corner); \
		$(call layout_run, pbl_top, flow/clock_skew.tcl, $(TOP_LAYOUT)/clock_skew_$$corner.log, \
			LAYOUT_CORNER=$$corner LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS)); \
	done
	@for level in pbl_stream pbl_top; do for corner in slow fast; do \
		grep -v '^$$' $(BUILD)/$$level/layout/clock_skew_$$corner.rpt; done; done

# CLOCK TREE
# At each level, mode and corner: the setup and hold slack of every clock
# gate's enable, the slew at every pin of the tree against the settings'
# limit, and the clock arrival at registers behind gates, ungated registers,
# SRAMs and partition clock pins. A failed check or limit stops the target.
.PHONY: clock-tree clock-tree-selftest

CLOCK_TREE := $(BUILD)/clock_tree
CLOCK_TREE_RUNS := $(foreach level,pbl_stream pbl_top,$(foreach mode,func shift,$(foreach corner,slow typ fast,$(level).$(mode).$(corner))))

# $(1) level, $(2) mode, $(3) corner, $(4) report, $(5) more settings
clock_tree = $(call layout_run, $(1), flow/clock_tree.tcl, $(basename $(4)).log, LAYOUT_MODE=$(2) LAYOUT_CORNER=$(3) \
	LAYOUT_SDC=constraints/$(1).$(2).sdc LAYOUT_BLOCK=pbl_stream LAYOUT_CLOCK_TREE_REPORT=$(4) \
	$(if $(filter pbl_top,$(1)),LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS)) $(5))

$(CLOCK_TREE)/%.rpt: $(STREAM_LAYOUT)/final.def $(TOP_LAYOUT)/final.def $(TOP_ROUTED_VIEWS) flow/clock_tree.tcl FORCE
	@rm -f $@ && mkdir -p $(@D)
	@$(call clock_tree,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$@)

clock-tree: $(addprefix $(CLOCK_TREE)/,$(addsuffix .rpt,$(CLOCK_TREE_RUNS)))
	@cat $^

# The check must fail on a slew limit that no tree meets and on a missing SPEF.
clock-tree-selftest: $(STREAM_LAYOUT)/final.def
	@mkdir -p $(CLOCK_TREE)/bad
	@if ( $(call clock_tree,pbl_stream,func,typ,$(CLOCK_TREE)/bad/tight.rpt, \
		LAYOUT_SETTINGS=tests/cases/clock_tree/tight.settings.tcl) ) > /dev/null; then \
		echo "clock-tree-selftest: a 50 ps slew limit passed, but must fail"; exit 1; fi
	@grep -m 1 "^FAIL slew" $(CLOCK_TREE)/bad/tight.rpt
	@echo "clock-tree-selftest: a 50 ps slew limit fails, as it must"
	@mkdir -p $(CLOCK_TREE)/bad/layout && ln -sfn $(abspath $(STREAM_LAYOUT)/final.odb) $(CLOCK_TREE)/bad/layout/final.odb
	@if ( $(call clock_tree,pbl_stream,func,typ,$(CLOCK_TREE)/bad/missing.rpt,LAYOUT_DIR=$(CLOCK_TREE)/bad/layout) ) \
		> /dev/null; then echo "clock-tree-selftest: a missing SPEF passed, but must fail"; exit 1; fi
	@grep -m 1 "final_typ.spef" $(CLOCK_TREE)/bad/missing.log
	@echo "clock-tree-selftest: a missing SPEF fails, as it must"

# The check must fail on the partition with the gate of bank 0's read register
# bypassed, with a spare register behind that gate, and on a missing netlist.
clock-gating-selftest: $(STREAM_LAYOUT)/final.v $(TOP_LAYOUT)/final.v $(ACTIVITY)/activity.rpt clock-gating-spare-selftest
	@mkdir -p $(CLOCK_GATING)
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(STREAM_LAYOUT)/final.v --spare spare_g000_reg0 \
		--gate 'u_dly.g_hold[0].u_cg.u_cell' --out $(CLOCK_GATING)/gated_spare.v
	@if $(call clock_gating,$(CLOCK_GATING)/gated_spare.v,$(CLOCK_GATING)/gated_spare.rpt) 2> $(CLOCK_GATING)/gated_spare.log; then \
		echo "clock-gating-selftest: a spare register behind a gate passed, but must fail"; exit 1; fi
	@grep "pbl_stream free spare register spare_g000_reg0 behind u_dly.g_hold\[0\].u_cg.u_cell, not behind spare_g000_gate0" \
		$(CLOCK_GATING)/gated_spare.log
	@echo "clock-gating-selftest: a spare register behind a gate fails, as it must"
	@$(PYTHON) tests/cases/clock_gating/bypass_gate.py --netlist $(STREAM_LAYOUT)/final.v \
		--gate 'u_dly.g_hold[0].u_cg.u_cell' --out $(CLOCK_GATING)/bypass.v
	@if $(call clock_gating,$(CLOCK_GATING)/bypass.v,$(CLOCK_GATING)/bypass.rpt) 2> $(CLOCK_GATING)/bypass.log; then \
		echo "clock-gating-selftest: the bypassed gate passed, but must fail"; exit 1; fi
	@grep "u_dly.g_hold\[\].data\[\] ([0-9]* registers) must be behind a clock gate" $(CLOCK_GATING)/bypass.log
	@echo "clock-gating-selftest: the bypassed gate fails, as it must"
	@$(PYTHON) tests/cases/clock_gating/wrong_share.py --reasons flow/clock_gating.reasons --group 'pbl_top u_tsc.tsc[]' \
		--share 50.0 --out $(CLOCK_GATING)/wrong_share.reasons
	@if $(call clock_gating,$(STREAM_LAYOUT)/final.v,$(CLOCK_GATING)/wrong_share.rpt, \
		$(CLOCK_GATING)/wrong_share.reasons) 2> $(CLOCK_GATING)/wrong_share.log; then \
		echo "clock-gating-selftest: a wrong hold share passed, but must fail"; exit 1; fi
	@grep "u_tsc.tsc\[\] plain: hold share 50.0% listed, 0.0% measured" $(CLOCK_GATING)/wrong_share.log
	@echo "clock-gating-selftest: a wrong hold share fails, as it must"
	@if $(call clock_gating,$(STREAM_LAYOUT)/final.v,$(CLOCK_GATING)/catch_all.rpt, \
		tests/cases/clock_gating/catch_all.reasons) 2> $(CLOCK_GATING)/catch_all.log; then \
		echo "clock-gating-selftest: a catch-all reason passed, but must fail"; exit 1; fi
	@grep "is a pattern" $(CLOCK_GATING)/catch_all.log
	@echo "clock-gating-selftest: a catch-all reason fails, as it must"
	@if $(call clock_gating,tests/cases/no_such_netlist.v,$(CLOCK_GATING)/missing.rpt) 2> $(CLOCK_GATING)/missing.log; then \
		echo "clock-gating-selftest: a missing netlist passed, but must fail"; exit 1; fi
	@grep "cannot read" $(CLOCK_GATING)/missing.log
	@echo "clock-gating-selftest: a missing netlist fails, as it must"

# On a small partition placed twice in a small top, the free spare registers
# of spares.json, behind their free gate0, are counted apart. A spare register
# that a fix has put to use behind its opened gate0 counts with the design as
# a gated register, under the RTL name and hold share that the change-list
# report gives it, and so does its group's other register. The check must
# fail when a design register takes a spare's name that spares.json does not
# list, when a spare register sits behind a design gate, when a used spare
# register stays behind its shut gate0, without the partition's spares.json
# and with a spares.json that is missing. The fix must fail without its
# report, and with a report that maps another spare register, a register
# that the netlist holds already, or one that the activity run lacks.
CLOCK_GATING_SPARES := tests/cases/clock_gating/spares
CASE_STREAM_SPARES := --spares case_stream $(CLOCK_GATING_SPARES)/case_stream.json
clock_gating_spares = $(PYTHON) flow/clock_gating.py --level case_stream $(1) --level case_top $(CLOCK_GATING_SPARES)/case_top.v \
	--block case_stream case_stream --gate $(CLOCK_GATE_CELL) --clock clk_smp --clock clk_ring \
	--reasons $(CLOCK_GATING_SPARES)/case.reasons --activity $(CLOCK_GATING_SPARES)/activity.tsv \
	--level-activity case_stream partition --level-activity case_top top --spares case_top $(CLOCK_GATING_SPARES)/case_top.json \
	$(3) --out $(CLOCK_GATING)/spares/$(2).rpt \
	2> $(CLOCK_GATING)/spares/$(2).log

clock-gating-spare-selftest:
	@mkdir -p $(CLOCK_GATING)/spares
	@$(call clock_gating_spares,$(CLOCK_GATING_SPARES)/case_stream.v,good,$(CASE_STREAM_SPARES)) || { cat $(CLOCK_GATING)/spares/good.log; exit 1; }
	@grep -q "^case_stream: 4 registers, 2 behind 1 clock gates (50.0%); free spare registers apart: 2 of 2 listed, behind 1 free spare gates$$" \
		$(CLOCK_GATING)/spares/good.rpt && grep -q "9 registers, 4 gated (44.4%); free spare registers apart: 1 of 1 listed, behind 1 free spare gates, 5 with" \
		$(CLOCK_GATING)/spares/good.rpt || { cat $(CLOCK_GATING)/spares/good.rpt; \
		echo "clock-gating-spare-selftest: the spare registers are not counted apart"; exit 1; }
	@echo "clock-gating-spare-selftest: the spare registers of both levels are counted apart"
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(CLOCK_GATING_SPARES)/case_stream.v \
		--use spare_g000_reg0 c0 --connect spare_g000_gate0 GATE en --out $(CLOCK_GATING)/spares/fixed.v
	@$(call clock_gating_spares,$(CLOCK_GATING)/spares/fixed.v,fixed,$(CASE_STREAM_SPARES) \
		--spare-map case_stream $(CLOCK_GATING_SPARES)/fixed.changes.rpt) || { cat $(CLOCK_GATING)/spares/fixed.log; exit 1; }
	@grep -q "^case_stream: 6 registers, 4 behind 2 clock gates (66.7%); free spare registers apart: 0 of 2 listed, behind 0 free spare gates$$" \
		$(CLOCK_GATING)/spares/fixed.rpt || { cat $(CLOCK_GATING)/spares/fixed.rpt; \
		echo "clock-gating-spare-selftest: the used spare registers do not count with the design"; exit 1; }
	@grep -qF 'case_stream spare_g000_reg0 as mode$$_DFFE_PN0P_: hold 90.0% at the workload, behind spare_g000_gate0' \
		$(CLOCK_GATING)/spares/fixed.rpt || { cat $(CLOCK_GATING)/spares/fixed.rpt; \
		echo "clock-gating-spare-selftest: the used spare register has not the hold share of its RTL register"; exit 1; }
	@echo "clock-gating-spare-selftest: a used spare register and its group's other register count with the design, gated"
	@for case in "none:case_stream used spare register spare_g000_reg0 (D on c0) implements no register of the change-list report" \
		"other_spare:case_stream the change-list report maps spare_g000_reg1, which is no used spare register" \
		"taken:case_stream used spare register spare_g000_reg0 is mapped to count[1]\$$_DFF_PN0_, which the netlist holds already" \
		"unknown:case_stream used spare register spare_g000_reg0 as lost\$$_DFFE_PN0P_: no hold share in the activity report"; do \
		name=$${case%%:*}; map=$(CLOCK_GATING_SPARES)/$$name.changes.rpt; \
		if $(call clock_gating_spares,$(CLOCK_GATING)/spares/fixed.v,map_$$name,$(CASE_STREAM_SPARES) \
			$$(test -f $$map && echo --spare-map case_stream $$map)); then \
			echo "clock-gating-spare-selftest: the fix with map $$name passed, but must fail"; exit 1; fi; \
		grep -F "$${case#*:}" $(CLOCK_GATING)/spares/map_$$name.log > /dev/null || \
			{ cat $(CLOCK_GATING)/spares/map_$$name.log; echo "clock-gating-spare-selftest: '$${case#*:}' is not reported"; exit 1; }; \
		echo "clock-gating-spare-selftest: the fix with map $$name fails, as it must"; done
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(CLOCK_GATING_SPARES)/case_stream.v \
		--rename 'count[1]$$_DFF_PN0_' spare_g001_reg0 --out $(CLOCK_GATING)/spares/renamed.v
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(CLOCK_GATING_SPARES)/case_stream.v \
		--spare spare_g000_reg1 --gate u_cg --out $(CLOCK_GATING)/spares/gated.v
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(CLOCK_GATING_SPARES)/case_stream.v \
		--use spare_g000_reg0 c0 --out $(CLOCK_GATING)/spares/used.v
	@$(PYTHON) tests/cases/clock_gating/spare_faults.py --netlist $(CLOCK_GATING_SPARES)/case_stream.v \
		--connect spare_g000_reg1 CLK clk_smp --out $(CLOCK_GATING)/spares/free_clock.v
	@for case in "renamed:case_stream spare_g001_reg0 has a spare's name, but no spares.json of the level lists it" \
		"gated:case_stream free spare register spare_g000_reg1 behind u_cg, not behind spare_g000_gate0" \
		"used:case_stream used spare register spare_g000_reg0 (D on c0) behind the closed gate spare_g000_gate0" \
		"free_clock:case_stream free spare register spare_g000_reg1 on the free clock clk_smp"; do \
		name=$${case%%:*}; \
		if $(call clock_gating_spares,$(CLOCK_GATING)/spares/$$name.v,$$name,$(CASE_STREAM_SPARES)); then \
			echo "clock-gating-spare-selftest: $$name.v passed, but must fail"; exit 1; fi; \
		grep -F "$${case#*:}" $(CLOCK_GATING)/spares/$$name.log > /dev/null || \
			{ cat $(CLOCK_GATING)/spares/$$name.log; echo "clock-gating-spare-selftest: '$${case#*:}' is not reported"; exit 1; }; \
		echo "clock-gating-spare-selftest: $$name.v fails, as it must"; done
	@if $(call clock_gating_spares,$(CLOCK_GATING_SPARES)/case_stream.v,unlisted,); then \
		echo "clock-gating-spare-selftest: spare registers without spares.json passed, but must fail"; exit 1; fi
	@grep -q "case_stream spare_g000_reg0 has a spare's name, but no spares.json of the level lists it" \
		$(CLOCK_GATING)/spares/unlisted.log || { cat $(CLOCK_GATING)/spares/unlisted.log; exit 1; }
	@echo "clock-gating-spare-selftest: spare registers without spares.json fail, as they must"
	@if $(call clock_gating_spares,$(CLOCK_GATING_SPARES)/case_stream.v,missing,--spares case_stream tests/cases/no_such.json); then \
		echo "clock-gating-spare-selftest: a missing spares.json passed, but must fail"; exit 1; fi
	@grep -q "cannot read" $(CLOCK_GATING)/spares/missing.log
	@echo "clock-gating-spare-selftest: a missing spares.json fails, as it must"

include flow/eco.mk
include flow/rehearsal.mk

# PICTURES
# The committed pictures in runs/ are drawn from the final DEF of each level,
# at a resolution that gives about 600 pixels across. The spare pictures show
# the free rows (grey), blocks (brown), channels (yellow) and the spare groups
# (red, clk_ring groups blue) as the spare stage placed them.
.PHONY: pictures
PICTURE_TOOL := openroad

pictures: $(STREAM_LAYOUT)/final.def $(TOP_LAYOUT)/final.def $(TOP_ROUTED_VIEWS)
	LAYOUT_VIEWS=$(STREAM_LAYOUT)/views.tcl PICTURE_DEF=$(STREAM_LAYOUT)/final.def PICTURE_PNG=runs/pbl_stream.final.png \
		PICTURE_RESOLUTION=2.8 QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl > $(STREAM_LAYOUT)/picture.log 2>&1
	LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS) PICTURE_DEF=$(TOP_LAYOUT)/final.def PICTURE_PNG=runs/pbl_top.final.png \
		PICTURE_RESOLUTION=5.5 QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1
	cd flow && for level in pbl_stream pbl_top; do $(PYTHON) spare_picture.py --sites $(abspath $(BUILD))/$$level/layout/spare_sites.json \
		--spares $(abspath $(BUILD))/$$level/layout/spares.json --png ../runs/$$level.spares.png || exit 1; done
