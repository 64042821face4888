# SAMPLE RESET AGAINST THE RING NODE'S DECISION
# A write of T_LOW reaches the node, and rst_smp_n alone is asserted at ring edge
# d or d + 1 plus an offset, on the routed partition with delays from its own
# parasitics. Every offset is one trial, and the simulations of a run share the
# offsets out. Neither CI nor sign-off runs this.
.PHONY: reset-race reset-race-sdf reset-race-sims

RACE_LAYOUT ?= $(STREAM_LAYOUT)
RACE_NAME ?= reset-race
RACE_RUN ?= $(BUILD)/reset_race/$(RACE_NAME)
RACE_CORNERS ?= slow fast
RACE_EDGES ?= 0 1
RACE_FIRST_PS ?= -1000
RACE_LAST_PS ?= 1000
RACE_STEP_PS ?= 2
RACE_PER_SIM ?= 251
RACE_SAMPLE_PHASE_PS ?= 3000
RACE_JOBS ?= 8
RACE_DIR := tests/cases/reset_race
RACE_SCRIPT := $(RACE_DIR)/reset_race.py
RACE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RACE_CELL_LIB_slow := $(CELL_LIB_SLOW)
RACE_CELL_LIB_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
race_libs = $(RACE_CELL_LIB_$(1)) $(call macro_views,lib,$(STREAM_MACROS),$(1))

RACE_SIMS := $(shell $(PYTHON) $(RACE_SCRIPT) slices --corners $(RACE_CORNERS) --edges $(RACE_EDGES) \
	--first $(RACE_FIRST_PS) --last $(RACE_LAST_PS) --step $(RACE_STEP_PS) --per-slice $(RACE_PER_SIM))
RACE_LOGS := $(foreach sim,$(RACE_SIMS),$(RACE_RUN)/$(sim)/sim.log)

# DELAYS
reset-race-sdf: $(foreach corner,$(RACE_CORNERS),$(RACE_RUN)/sdf/pbl_stream_$(corner).sdf)

$(RACE_RUN)/sdf/pbl_stream_%.sdf: $(RACE_LAYOUT)/final.v $(RACE_LAYOUT)/final_%.spef flow/reset_race_sdf.tcl | $(MACRO_LIST)
	@mkdir -p $(@D)
	RACE_LAYOUT=$(RACE_LAYOUT) RACE_OUT=$(@D) RACE_CORNERS=$* RACE_LIBS_$(shell echo $* | tr a-z A-Z)="$(call race_libs,$*)" \
		$(call write_delays, flow/reset_race_sdf.tcl, $(@D)/sdf_$*.log) || { tail -n 20 $(@D)/sdf_$*.log; exit 1; }

# SIMULATIONS
# Each run folder is named corner_dEDGE_FIRST_COUNT. A simulation that fails
# leaves no sim.log, and the judge then fails the run, so the others still run.
$(RACE_RUN)/files.f: $(RACE_LAYOUT)/final.v $(RACE_DIR)/reset_race_tb.sv | $(MACRO_LIST)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RACE_DIR)/reset_race_tb.sv $(RACE_LAYOUT)/final.v $(RACE_CELLS)/sg13g2_stdcell.v \
		$(RACE_CELLS)/sg13g2_udp.v) $(call macro_views,verilog,$(STREAM_MACROS)) > $@

race_field = $(word $(2),$(subst _, ,$(notdir $(1))))

$(RACE_RUN)/%/sim.log: $(RACE_RUN)/files.f $(foreach corner,$(RACE_CORNERS),$(RACE_RUN)/sdf/pbl_stream_$(corner).sdf)
	@mkdir -p $(@D) && cp $< $(@D)/files.f
	@echo "reset race: $*"
	@( $(call simulate_timed, $(@D), reset_race_tb, +sdf=$(abspath $(RACE_RUN)/sdf/pbl_stream_$(call race_field,$*,1).sdf) \
		+edge=$(patsubst d%,%,$(call race_field,$*,2)) +first_ps=$(call race_field,$*,3) +step_ps=$(RACE_STEP_PS) \
		+count=$(call race_field,$*,4) +sample_phase_ps=$(RACE_SAMPLE_PHASE_PS), sim.log) ) || { mv $@ $(@D)/failed.log; tail -n 5 $(@D)/failed.log; \
		echo "reset race: $* failed, see $(@D)/failed.log"; }

reset-race-sims: $(RACE_LOGS)

# The judge fails on a missing or short log as on a fault.
reset-race: | $(MACRO_LIST)
	@rm -rf $(RACE_RUN) && mkdir -p $(RACE_RUN)
	@$(MAKE) --no-print-directory -j $(RACE_JOBS) reset-race-sims
	@$(PYTHON) $(RACE_SCRIPT) judge --run $(RACE_RUN) --name $(RACE_NAME) --layout $(RACE_LAYOUT) $(RACE_SIMS)
