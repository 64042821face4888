# HAND-OFF
# Views of both routed levels for integration, in build/handoff/LEVEL, and two
# checks of the top's views: its LEF pins against its GDS labels, and its
# timing model against its own timing at the ports. Either check fails the
# target.
.PHONY: handoff handoff-views handoff-check-pins handoff-check-model handoff-selftest

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SUPPLY := 1.2
HANDOFF_TOLERANCE := 0.050
# Largest early-clock error of the finished model against the top's own
# timing was 1.5 ps (slow corner, handoff-3), rounded up.
HANDOFF_GUARD := 0.002
HANDOFF_CELL_LIB_slow := $(CELL_LIB_SLOW)
HANDOFF_CELL_LIB_typ := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELL_LIB_fast := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SCRIPTS := flow/read_views.tcl flow/handoff_layout.tcl flow/handoff_model.tcl flow/handoff_model_finish.py \
	flow/handoff_timing.tcl flow/handoff_ir.tcl flow/handoff_lef.py flow/handoff_manifest.py flow/extract.tcl \
	flow/layout_settings.py

handoff: handoff-views handoff-check-pins handoff-check-model

handoff-views: $(HANDOFF)/pbl_stream/manifest.json $(HANDOFF)/pbl_top/manifest.json

# $(1) level, $(2) layout folder, $(3) views, $(4) the level's power in mW,
# $(5) hardened blocks with their power in mW
define handoff_views
@rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1) && mkdir -p $(HANDOFF)/$(1)/ir $(HANDOFF_WORK)/$(1)
@cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
@grep -v '^[[:space:]]*set_driving_cell' constraints/$(1).func.sdc > $(HANDOFF_WORK)/$(1)/view.sdc
@grep '^[[:space:]]*set_driving_cell' constraints/$(1).func.sdc > $(HANDOFF_WORK)/$(1)/drive.sdc
@$(call layout_run, $(1), flow/handoff_layout.tcl, $(HANDOFF_WORK)/$(1)/layout.log, \
	LAYOUT_VIEWS=$(3) HANDOFF_DIR=$(HANDOFF_WORK)/$(1))
@mv $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/
@$(PYTHON) flow/handoff_lef.py $(HANDOFF_WORK)/$(1)/$(1).raw.lef --def $(2)/final.def --settings flow/$(1).settings.tcl \
	--out $(HANDOFF)/$(1)/$(1).lef
@for corner in $(HANDOFF_CORNERS); do \
	$(call layout_run, $(1), flow/handoff_model.tcl, $(HANDOFF_WORK)/$(1)/model_$$corner.log, \
		LAYOUT_VIEWS=$(3) LAYOUT_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef \
		HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)/view.sdc HANDOFF_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$$corner.raw.lib \
		HANDOFF_DRIVE_SDC=$(HANDOFF_WORK)/$(1)/drive.sdc HANDOFF_DRIVE=$(HANDOFF_WORK)/$(1)/drive_$$corner.tsv); \
	mv $(HANDOFF)/$(1)/$(1)_$$corner.spef.log $(HANDOFF_WORK)/$(1)/extract_$$corner.log || exit 1; \
	case $$corner in slow) cells=$(HANDOFF_CELL_LIB_slow);; typ) cells=$(HANDOFF_CELL_LIB_typ);; \
		fast) cells=$(HANDOFF_CELL_LIB_fast);; esac; \
	$(PYTHON) flow/handoff_model_finish.py $(HANDOFF_WORK)/$(1)/$(1)_$$corner.raw.lib --drive $(HANDOFF_WORK)/$(1)/drive_$$corner.tsv \
		--drive-sdc $(HANDOFF_WORK)/$(1)/drive.sdc --cells $$cells --guard $(HANDOFF_GUARD) \
		--out $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; \
	for mode in $(HANDOFF_MODES); do \
		mkdir -p $(HANDOFF)/$(1)/timing/$${mode}_$$corner && \
		$(call layout_run, $(1), flow/handoff_timing.tcl, $(HANDOFF_WORK)/$(1)/timing_$${mode}_$$corner.log, \
			LAYOUT_VIEWS=$(3) LAYOUT_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(1).$$mode.sdc \
			HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef HANDOFF_REPORTS=$(HANDOFF)/$(1)/timing/$${mode}_$$corner); \
		head -n 7 $(HANDOFF)/$(1)/timing/$${mode}_$$corner/summary.rpt | tail -n 5 | sed "s/^/$(1) $$mode $$corner: /"; \
	done; \
done
@$(call layout_run, $(1), flow/handoff_ir.tcl, $(HANDOFF_WORK)/$(1)/ir.log, \
	LAYOUT_VIEWS=$(3) LAYOUT_CORNER=typ HANDOFF_IR=$(HANDOFF)/$(1)/ir HANDOFF_SDC=constraints/$(1).func.sdc \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_typ.spef HANDOFF_SUPPLY=$(HANDOFF_SUPPLY) HANDOFF_POWER_MW=$(4) \
	HANDOFF_BLOCK_POWER='$(5)')
@grep -h '^worst' $(HANDOFF)/$(1)/ir/VDD.rpt $(HANDOFF)/$(1)/ir/VSS.rpt | sed "s/^/$(1) IR: /"
@$(PYTHON) flow/handoff_manifest.py $(HANDOFF)/$(1) --out $(HANDOFF)/$(1)/manifest.json
endef

# Each level draws the power of its own sign-off run at the workload, and the
# top carries each partition at the partition's.
signoff_power = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	$(1))$(if $(filter 0,$(.SHELLSTATUS)),,$(error no power figure in $(1)))

$(HANDOFF)/pbl_stream.sha: $(STREAM_LAYOUT)/final.def $(STREAM_LAYOUT)/final.gds FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(HANDOFF_SUPPLY) $(HANDOFF_GUARD) $(EXTRACTOR_VERSION)" \
		$(STREAM_LAYOUT)/final.odb $(STREAM_LAYOUT)/final.def $(STREAM_LAYOUT)/final.gds constraints/pbl_stream.func.sdc \
		constraints/pbl_stream.shift.sdc flow/pbl_stream.settings.tcl $(STREAM_SIGNOFF_REPORT) $(HANDOFF_SCRIPTS) \
		$(LAYOUT_RC) $(LAYOUT_RCX) $(LAYOUT_TECH_LEF) flow/handoff.mk

$(HANDOFF)/pbl_stream/manifest.json: $(HANDOFF)/pbl_stream.sha
	$(call handoff_views,pbl_stream,$(STREAM_LAYOUT),$(STREAM_LAYOUT)/views.tcl,$(call signoff_power,$(STREAM_SIGNOFF_REPORT)),)

$(HANDOFF)/pbl_top.sha: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds $(TOP_ROUTED_VIEWS) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(HANDOFF_SUPPLY) $(HANDOFF_GUARD) $(EXTRACTOR_VERSION)" \
		$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds $(TOP_HANDOFF_VIEWS) \
		constraints/pbl_top.func.sdc constraints/pbl_top.shift.sdc $(STREAM_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT) $(HANDOFF_SCRIPTS) \
		flow/pbl_top.settings.tcl $(LAYOUT_RC) $(LAYOUT_RCX) $(LAYOUT_TECH_LEF) flow/handoff.mk

$(HANDOFF)/pbl_top/manifest.json: $(HANDOFF)/pbl_top.sha
	$(call handoff_views,pbl_top,$(TOP_LAYOUT),$(TOP_ROUTED_VIEWS),$(call signoff_power,$(TOP_SIGNOFF_REPORT)), \
		pbl_stream $(call signoff_power,$(STREAM_SIGNOFF_REPORT)))

# PINS OF THE TOP
# Every LEF pin has a label of its name on its layer inside its shape, and
# every label of the top cell is a LEF pin.
check_pins = $(PYTHON) flow/handoff_check_pins.py --lef $(1) --gds $(2) --top pbl_top --map $(GDS_MAP) --out $(3)

handoff-check-pins: $(HANDOFF_CHECKS)/pins.pass

$(HANDOFF_CHECKS)/pins.pass: $(HANDOFF)/pbl_top/manifest.json flow/handoff_check_pins.py
	@rm -f $@ && mkdir -p $(@D)
	@$(call check_pins,$(HANDOFF)/pbl_top/pbl_top.lef,$(HANDOFF)/pbl_top/pbl_top.gds,$(@D)/pins.rpt)
	@touch $@

# TIMING MODEL OF THE TOP
# At each corner the model is timed in a wrapper with the top's functional
# constraints, its port delays referred to the clock port, and compared port
# by port with the top's own timing, with the top timed again on sign-off's
# parasitics of the same layout, and with the sign-off figures.
# $(1) corner, $(2) model, $(3) run folder
define check_model
mkdir -p $(3) && $(PYTHON) flow/handoff_wrapper.py --netlist $(HANDOFF)/pbl_top/pbl_top.v --top pbl_top --out $(3)/wrapper.v && \
{ CHECK_MODEL=$(2) CHECK_CELL_LIB=$(HANDOFF_CELL_LIB_$(1)) CHECK_WRAPPER=$(3)/wrapper.v CHECK_SDC=constraints/pbl_top.func.sdc \
	CHECK_SUMMARY=$(HANDOFF)/pbl_top/timing/func_$(1)/summary.rpt CHECK_OUT=$(3) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/handoff_model_timing.tcl > $(3)/model_timing.log 2>&1 \
	|| { grep -E '^Error' $(3)/model_timing.log; echo "model check: $(1): the model was not timed, see $(3)/model_timing.log"; exit 1; }; } \
	|| exit 1; \
status=0; \
$(PYTHON) flow/handoff_check_model.py --own $(HANDOFF)/pbl_top/timing/func_$(1)/ports.tsv --model $(3)/ports.tsv \
	--corner $(1) --tolerance $(HANDOFF_TOLERANCE) --out $(3)/check.rpt || status=1; \
spef="$(wildcard $(dir $(TOP_SIGNOFF_REPORT))parasitics/$(1)_*.spef)"; \
if [ -f "$$spef" ]; then \
	mkdir -p $(3)/signoff_parasitics && \
	$(call layout_run, pbl_top, flow/handoff_timing.tcl, $(3)/signoff_parasitics.log, LAYOUT_VIEWS=$(TOP_ROUTED_VIEWS) \
		LAYOUT_CORNER=$(1) HANDOFF_MODE=func HANDOFF_SDC=constraints/pbl_top.func.sdc HANDOFF_SPEF=$$spef \
		HANDOFF_REPORTS=$(3)/signoff_parasitics) && \
	$(PYTHON) flow/handoff_check_model.py --own $(3)/signoff_parasitics/ports.tsv --model $(3)/ports.tsv \
		--against "sign-off's parasitics" --signoff $(TOP_SIGNOFF_REPORT) --layout $(TOP_LAYOUT)/final.def \
		--clock-pins $(3)/signoff_parasitics/clock_pins.tsv --corner $(1) --tolerance $(HANDOFF_TOLERANCE) \
		--out $(3)/check_signoff.rpt || status=1; \
else echo "model check: $(1): no single sign-off parasitics file beside $(TOP_SIGNOFF_REPORT)"; status=1; fi; \
exit $$status
endef

handoff-check-model: $(HANDOFF_CHECKS)/model.pass

$(HANDOFF_CHECKS)/model.pass: $(HANDOFF)/pbl_top/manifest.json flow/handoff_wrapper.py flow/handoff_model_timing.tcl \
		flow/handoff_check_model.py flow/handoff_timing.tcl $(TOP_SIGNOFF_REPORT)
	@rm -f $@ && mkdir -p $(@D)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS), \
		( $(call check_model,$(corner),$(HANDOFF)/pbl_top/pbl_top_$(corner).lib,$(HANDOFF_CHECKS)/model_$(corner)) ) \
		> $(HANDOFF_CHECKS)/model_$(corner).log 2>&1 || status=1; \
		grep -E '^(model check|model minus|largest)' $(HANDOFF_CHECKS)/model_$(corner).log;) exit $$status
	@touch $@

# The pin check must fail on a LEF with one pin renamed, one moved off its
# label and one put on another layer, and on a GDS that is missing. The model
# check must fail on a model with one input's checks made 150 ps optimistic and
# one output's delay made 150 ps pessimistic, on the model as the layout tool
# wrote it, whose lumped pin loads make hold at ring_ts_reset optimistic, and on
# a model that is missing.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

handoff-selftest: $(HANDOFF)/pbl_top/manifest.json
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(PYTHON) $(HANDOFF_CASES)/make_bad.py lef $(HANDOFF)/pbl_top/pbl_top.lef --out $(HANDOFF_BAD)/pbl_top.lef
	@if $(call check_pins,$(HANDOFF_BAD)/pbl_top.lef,$(HANDOFF)/pbl_top/pbl_top.gds,$(HANDOFF_BAD)/pins.rpt) > /dev/null; then \
		echo "handoff-selftest: the bad LEF passed, but must fail"; exit 1; fi
	@for fault in "ddc_s0_i_renamed.0.: no label" "ddc_s0_i.0.: labelled in the GDS, but no pin" \
		"chn_valid: on Metal4 in the LEF, but labelled outside" "ring_in_valid: on Metal3 in the LEF, but labelled outside"; do \
		grep -q "^MISS $$fault" $(HANDOFF_BAD)/pins.rpt || \
		{ cat $(HANDOFF_BAD)/pins.rpt; echo "handoff-selftest: '$$fault' is not reported"; exit 1; }; done
	@grep '^MISS' $(HANDOFF_BAD)/pins.rpt
	@echo "handoff-selftest: the bad LEF fails, as it must"
	@if $(call check_pins,$(HANDOFF)/pbl_top/pbl_top.lef,$(HANDOFF_CASES)/no_such.gds,$(HANDOFF_BAD)/pins_missing.rpt); then \
		echo "handoff-selftest: a missing GDS passed, but must fail"; exit 1; fi
	@echo "handoff-selftest: a missing GDS fails, as it must"
	@$(PYTHON) $(HANDOFF_CASES)/make_bad.py lib $(HANDOFF)/pbl_top/pbl_top_slow.lib --out $(HANDOFF_BAD)/pbl_top_slow.lib
	@if ( $(call check_model,slow,$(HANDOFF_BAD)/pbl_top_slow.lib,$(HANDOFF_BAD)/model) ) > $(HANDOFF_BAD)/model.log 2>&1; then \
		echo "handoff-selftest: the bad model passed, but must fail"; exit 1; fi
	@for fault in "ddc_s0_i.0. setup: .*optimistic" "chn_valid setup: .*worse" "chn_valid hold: .*optimistic"; do \
		grep -q "^MISS $$fault" $(HANDOFF_BAD)/model/check.rpt || \
		{ tail -n 20 $(HANDOFF_BAD)/model.log; echo "handoff-selftest: '$$fault' is not reported"; exit 1; }; done
	@grep -E '^MISS (ddc_s0_i.0.|chn_valid) ' $(HANDOFF_BAD)/model/check.rpt
	@echo "handoff-selftest: the bad model fails, as it must"
	@if ( $(call check_model,slow,$(HANDOFF_WORK)/pbl_top/pbl_top_slow.raw.lib,$(HANDOFF_BAD)/raw) ) \
		> $(HANDOFF_BAD)/raw.log 2>&1; then echo "handoff-selftest: the unfinished model passed, but must fail"; exit 1; fi
	@grep -q '^MISS ring_ts_reset hold: .*optimistic' $(HANDOFF_BAD)/raw/check.rpt || \
		{ tail -n 20 $(HANDOFF_BAD)/raw.log; echo "handoff-selftest: the unfinished model's hold at ring_ts_reset is not reported"; exit 1; }
	@grep -E '^MISS ring_ts_reset ' $(HANDOFF_BAD)/raw/check.rpt
	@echo "handoff-selftest: the unfinished model fails, as it must"
	@if ( $(call check_model,slow,$(HANDOFF_CASES)/no_such.lib,$(HANDOFF_BAD)/missing) ) > $(HANDOFF_BAD)/missing.log 2>&1; then \
		echo "handoff-selftest: a missing model passed, but must fail"; exit 1; fi
	@grep -q 'no_such.lib is missing' $(HANDOFF_BAD)/missing.log || \
		{ cat $(HANDOFF_BAD)/missing.log; echo "handoff-selftest: the missing model is not reported"; exit 1; }
	@echo "handoff-selftest: a missing model fails, as it must"
