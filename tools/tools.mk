# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>/dev/null | head -1; done)

# PLACE AND ROUTE
# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it,
# and the registers at the ports must stay near the mean clock arrival.
PNR_CTS_OPTIONS := -max_skew 0.15

# laypnr's hold repair also pads ends that already meet -hold_margin. At the
# top's global route that took 133 buffers for ends at 0.077 ns against a
# margin of 0.1 ns, so repair is kept to the ends that miss the margin.
PNR_HOLD_OPTIONS := -hold_missed_only

# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

# Pads, holders, fillers and antenna diodes never belong in the logic. Scan flops are
# swapped in after the floorplan, and clock gates are only instantiated. The open flow's
# platform for this kit bars sg13g2_dfrbp_2, and we follow it.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Both levels take the same reset ports.
SYNTH_RESET_INPUTS := rst_smp_n rst_ring_n

# $(1) top, $(2) output folder, $(3) sources, $(4) Liberty files, $(5) LEF files,
# $(6) SDC, $(7) black boxes
define synthesize
SYNTH_TOP='$(strip $(1))' SYNTH_OUT='$(strip $(2))' SYNTH_SOURCES='$(strip $(3))' \
SYNTH_LIBERTY="$(strip $(4))" SYNTH_LEF="$(strip $(5))" SYNTH_SDC='$(strip $(6))' \
SYNTH_BLACKBOXES='$(strip $(7))' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE_CELL)' SYNTH_RESET_INPUTS='$(SYNTH_RESET_INPUTS)' \
$(SYNTH) $(SYNTH_SCRIPT) > $(strip $(2))/synth.log 2>&1 || { tail -n 30 $(strip $(2))/synth.log; exit 1; }
endef

# EQUIVALENCE
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 3600
EQUIV_JOB := tools/eqcheck_job.py

# $(1) top, $(2) reference file, $(3) Liberty files, $(4) outputs left out, $(5) sources,
# $(6) black boxes, $(7) parameters of the top as NAME=VALUE
define equivalence_reference
$(SYNTH) ref --top $(strip $(1)) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	$(addprefix --blackbox ,$(6)) $(addprefix -G ,$(7)) --findings $(strip $(2)).findings -o $(strip $(2)) $(5) \
	> $(strip $(2)).log 2>&1 || { tail -n 30 $(strip $(2)).log; exit 1; }
endef

# $(1) run folder, $(2) top, $(3) reference, $(4) netlist, $(5) stages folder,
# $(6) Liberty files, $(7) clocks, $(8) outputs left out, $(9) inputs held as PORT=VALUE,
# $(10) as_enables where every library clock gate must be read as its registers' enable,
# $(11) resets as PORT=LEVEL, which compare both designs from that reset on
define equivalence_job
$(PYTHON) $(EQUIV_JOB) --run $(1) --top $(2) --reference $(3) --netlist $(4) --stages $(5) \
	$(addprefix --lib ,$(6)) $(addprefix --clock ,$(7)) $(addprefix --remove-port ,$(8)) \
	$(addprefix --constant ,$(9)) $(addprefix --clock-gates ,$(10)) \
	$(if $(strip $(11)),--mode reset $(addprefix --reset ,$(11))) \
	--budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input.
# The status is also left in the run folder's file exit for the self-tests.
define equivalence_check
run="$$(realpath $(1))" && cd "$$run" && { rm -f exit; $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	echo $$status > exit; tail -n 3 run.log; if [ $$status -ne 0 ]; then \
	echo "equivalence of $(strip $(2)) failed with exit $$status, see $$run/run.log"; exit 1; fi; }
endef

# EQUIVALENCE OF TWO TEXTS
# eqcheck reads a gatesyn reference only as the golden, so two texts of a module
# are each proved against one plain netlist of the newer text, register by
# register. The netlist keeps every register under its name and gets no gates
# of its own, and both proofs together give the two texts as equal.
EQUIV_TEXT_BUDGET_S := 900

PLAIN_SCRIPT := tools/synth_plain.tcl

# $(1) top, $(2) output folder, $(3) sources, $(4) Liberty files, $(5) black boxes,
# $(6) parameters of the top as NAME=VALUE
define synthesize_plain
PLAIN_TOP='$(strip $(1))' PLAIN_OUT='$(strip $(2))' PLAIN_SOURCES='$(strip $(3))' PLAIN_LIBERTY="$(strip $(4))" \
PLAIN_BLACKBOXES='$(strip $(5))' PLAIN_PARAMETERS='$(strip $(6))' PLAIN_THREADS='$(EQUIV_THREADS)' \
PLAIN_CLOCK_GATE='$(CLOCK_GATE_CELL)' $(SYNTH) $(PLAIN_SCRIPT) > $(strip $(2))/synth.log 2>&1 \
	|| { tail -n 30 $(strip $(2))/synth.log; exit 1; }
endef

# $(1) run folder, $(2) top, $(3) reference, $(4) plain netlist folder, $(5) Liberty files, $(6) clocks,
# $(7) either where registers that reset to one are held inverted
define equivalence_text_job
$(PYTHON) $(EQUIV_JOB) --run $(1) --top $(2) --reference $(3) --netlist $(strip $(4))/net.v \
	--stages $(strip $(4))/stages $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) --mode strict \
	$(addprefix --polarity ,$(7)) --budget $(EQUIV_TEXT_BUDGET_S) --threads $(EQUIV_THREADS)
endef

# The verdict of a run of equivalence_check as one word: equal, different,
# undecided (no answer within the budget), refused, or error where no run ended.
define equivalence_verdict
$$(case "$$(cat $(strip $(1))/exit 2>/dev/null)" in 0) echo equal;; 1) echo different;; 2) echo undecided;; \
	3|4|5) echo refused;; *) echo error;; esac)
endef

# SIMULATION
# Netlists run in four states from unknown, with the kit's cell models and
# without their specify blocks.
SIM_THREADS := 4

# $(1) run folder holding files.f, $(2) top module, $(3) log
define simulate_netlist
cd $(strip $(1)) && $(SIM) sim -f files.f --top $(strip $(2)) -nospecify --timescale 1ns/1ps \
	--threads $(SIM_THREADS) > $(strip $(3)) 2>&1
endef

# Four-state runs of the top start from unknown, RTL and netlists alike, and end
# with a time-out instead of hanging. Cell models run without their specify blocks.
FOUR_STATE_BUDGET_S := 1800

# $(1) run folder holding files.f, $(2) top module, $(3) log
define simulate_four_state
cd $(strip $(1)) && timeout $(FOUR_STATE_BUDGET_S) $(SIM) sim -f files.f --top $(strip $(2)) -nospecify \
	--timescale 1ns/1ps --threads $(SIM_THREADS) > $(strip $(3)) 2>&1
endef

# The bench on the RTL, four-state from unknown and ended by a time-out.
BENCH_BUDGET_S := 300

# $(1) run folder holding files.f, $(2) top module, $(3) plusargs, $(4) log
define simulate_bench
cd $(strip $(1)) && timeout $(BENCH_BUDGET_S) $(SIM) sim -f files.f --top $(strip $(2)) -nospecify \
	--timescale 1ns/1ps --threads $(SIM_THREADS) $(3) > $(strip $(4)) 2>&1
endef

# The bench's RTL runs under a top that names the signals to dump, and the
# simulator dumps an unpacked array only when +vcd_arrays is given.
# $(1) run folder holding files.f, $(2) top module, $(3) plusargs, $(4) log
define simulate_dump
cd $(strip $(1)) && $(SIM) sim -f files.f --top $(strip $(2)) -nospecify --timescale 1ns/1ps \
	--threads $(SIM_THREADS) +vcd_arrays $(3) > $(strip $(4)) 2>&1
endef

# SWITCHING ACTIVITY
# The bench runs on the netlists without specify blocks, so glitches are left
# out, and the activity of the design's nets is written as SAIF from a start
# time in ps on. Poppy writes no pins of cells, whose models are library cells.
ACTIVITY_BUDGET_S := 1800

# $(1) run folder holding files.f, $(2) bench module, $(3) design instance as
# bench.dut, $(4) start in ps, $(5) plusargs, $(6) SAIF file, $(7) log
define simulate_activity
cd $(strip $(1)) && timeout $(ACTIVITY_BUDGET_S) $(SIM) sim -f files.f --top $(strip $(2)) -nospecify \
	--timescale 1ns/1ps --threads $(SIM_THREADS) --activity $(strip $(6)) --activity-scope $(strip $(3)) \
	--activity-from $(strip $(4)) $(5) > $(strip $(7)) 2>&1
endef

# POWER
POWER_BUDGET_S := 900
POWER_THREADS := 4

# $(1) script, $(2) log; the script's inputs are named in the environment.
define power_analysis
timeout $(POWER_BUDGET_S) $(PNR) -threads $(POWER_THREADS) -exit $(strip $(1)) > $(strip $(2)) 2>&1
endef

# TIMED SIMULATION
# Routed netlists run with the kit's cell models, their specify blocks and
# delays from SDF. Each SDF holds one corner as its min and max, and max is
# taken. Every file runs at 1 ps, the cell models' 10 ps included, so that
# offsets of a few ps are kept.
# The timing checks report, with negative limits acting, but their notifiers
# are held. A register that misses its window then takes the value at its
# clock edge instead of X, since metastability is not modelled anyway.
# Eight simulations run side by side, so each takes one thread. Poppy names
# the SDF entries that it could not apply, and any one fails the run.
TIMED_THREADS := 1
TIMED_BUDGET_S := 1200

# $(1) run folder holding files.f, $(2) top module, $(3) plusargs, $(4) log
define simulate_timed
cd $(strip $(1)) && timeout $(TIMED_BUDGET_S) $(SIM) sim -f files.f --top $(strip $(2)) \
	--timescale-override 1ns/1ps -sdf_mtm max -neg_tchk +no_notifier --threads $(TIMED_THREADS) $(3) \
	> $(strip $(4)) 2>&1 && ! grep -q 'entries were not applied' $(strip $(4))
endef

# DELAYS OF A ROUTED NETLIST
SDF_THREADS := 4
SDF_BUDGET_S := 600

# $(1) script, $(2) log; the script's inputs are named in the environment.
define write_delays
timeout $(SDF_BUDGET_S) $(PNR) -threads $(SDF_THREADS) -exit $(strip $(1)) > $(strip $(2)) 2>&1
endef
