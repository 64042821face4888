# Lurgan-PBL

Lurgan-PBL is the DME and ADS-B pulse detector and blanker of a radio
telescope's digitizer. It takes four complex 8-bit sample streams from the
digital down-converter at 115 MHz, finds DME pulse pairs and Mode S preambles,
and returns the streams 49 us later with every sample of an interference
window set to zero and flagged. It is built for IHP SG13G2 as four copies of
the partition `pbl_stream` and the top `pbl_top`, with seventeen SRAM macros:
four 512x64 delay-line banks in each partition, in place of the withdrawn
1024x64 macro, and a 256x64 channel tracker in the top.

![pbl_top routed](runs/pbl_top.final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Results

Every figure comes from release 1.1 (see Release below) unless its row names
another run. signoff-all-3 is one `make signoff` in a fresh clone with an
empty `build/`, release-stream-2 and release-top-2 are the `signoff run
--release` of each level on that build, handoff-9 is its `make handoff`, and
classes-3 and gating-4 are the cell-class and clock-gating reports of its
final layouts. Runs are listed in
[runs/README.rst](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; `--release` PASS, 30 checks with the record | signoff-all-3, release-stream-2 | 2284f98, c2e25f3 |
| sign-off of `pbl_top` | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; `--release` PASS, 31 checks with the record | signoff-all-3, release-top-2 | 2284f98, c2e25f3 |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-3 | 2284f98 |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in 12 runs | signoff-all-3 | 2284f98 |
| setup and hold, both modes, slow and fast, extracted, 5% OCV | no negative slack | partition +1.360 / +0.089 ns, top +1.186 / +0.104 ns (func slow setup, fast hold) | signoff-all-3 | 2284f98 |
| flow against sign-off, worst slack | aim: within 30 ps | setup at slow -1.0 ps (partition) and 0.0 ps (top), hold at slow +0.1 and +0.3 ps; no endpoint within 1 ns of the worst more than 10.4 ps optimistic; fast corner of the top 84 ps (setup) and 17 ps (hold) pessimistic | signoff-all-3 (`make correlation`) | 2284f98 |
| flat timing across the hierarchy | no negative slack | func slow setup +1.186 ns, fast hold +0.083 ns; shift +1.613 / +0.083 ns | signoff-all-3 | 2284f98 |
| flat against the partition alone | equal inside, the partition's Liberty never optimistic | 40,800 internal endpoints within 0.1 ps; no boundary path better on the views than flat (closest 0.1 ps pessimistic) | signoff-all-3 (`make hierarchy-timing`) | 2284f98 |
| partition size | 24,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 19,738 synthesized at `PPL_DEPTH` 8, 24,706 placed | classes-3 | c2e25f3 |
| top size | 10,600 placed cells, corrected from 13,000 | 7,605 synthesized, 10,760 placed | classes-3 | c2e25f3 |
| placed total | 109,000 cells, corrected from 77,000 | 109,584 (4 x 24,706 + 10,760), 0.5% over; by class in [runs/sizing.rst](runs/sizing.rst) | classes-3 | c2e25f3 |
| clock gating | throughout | 15,644 of 21,335 registers behind gates (73.3%): partition 78.7%, the top's own 11.9% | gating-4 | c2e25f3 |
| partition outline | fixed at RTL freeze from 53% starting utilization | die 1,619.04 x 1,254.96 um (2,031,830 um2, locked goal met); 52.77% at the floorplan with the current netlist | signoff-all-3 | 2284f98 |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um bounding box (13,540,708 um2, locked goal met), notch exactly a quarter, 10.156 mm2 | signoff-all-3 | 2284f98 |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-3 | 2284f98 |
| port registers | beside their pins ([plan](doc/plan.rst), Floorplan and clocking) | 150 per partition within 27.0 um, 133 in the top within 29.9 um (limit 60 um) | signoff-all-3 (`make check-targets`) | 2284f98 |
| static IR drop, default feed | 2% partition, 1% top, 3% per rail | VDD 0.051% + 0.079%, VSS 0.052% + 0.089%, every top strap a source | signoff-all-3 | 2284f98 |
| static IR drop, stated feed points | as above | partition VDD 0.139%, VSS 0.132%; top VDD 0.395%, VSS 0.411%, fed at both ends of every top strap | handoff-9 | 2284f98 |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-3 | 2284f98 |
| clock arrival at the partition pins | within 150 ps, slow corner | 0.988 to 1.043 ns, spread 0.055 ns | signoff-all-3 | 2284f98 |
| DRC | no marker | none; rule sets below | signoff-all-3, release-stream-2, release-top-2 | 2284f98, c2e25f3 |
| LVS, antennas | none | none at both levels | signoff-all-3 | 2284f98 |
| power at the workload | none set | partition 13.21 mW, top with its partitions 64.87 mW | signoff-all-3 | 2284f98 |
| scan shift simulation | every chain | 4 chains at each level pass; a cut chain fails | signoff-all-3 | 2284f98 |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-3 | 2284f98 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 19 of 20, top 28 of 30 and 18 of 20; every survivor in [tb/README.rst](tb/README.rst) | release-stream-2, release-top-2 | c2e25f3 |
| coverage | 90% of lines and branches | partition 99.2% / 98.2%, top 99.4% / 98.2% | release-stream-2, release-top-2 | c2e25f3 |
| withdrawn 1024x64 macro | in no netlist | none in the RTL, synthesized, placed and routed netlists and DEF of both levels | signoff-all-3 | 2284f98 |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports | all written with a manifest; LEF pins equal the GDS labels | handoff-9 | 2284f98 |
| top's Liberty against its own timing | within 50 ps, never optimistic | never optimistic, 0.7 to 4.1 ps pessimistic at all 312 port checks at slow, typical and fast, also against sign-off's parasitics | handoff-9 | 2284f98 |
| ECO stage | scripted, metal-only capable | partition 36 delay cells and top 5 at the hold margin, 0 router violations; a metal-only round keeps the base layers ([runs/eco.rst](runs/eco.rst)) | signoff-all-3, eco-metal-2 | 2284f98, 6428260 |
| CI | passes, about 20 minutes | 13 passed, 0 failed, 11.0 minutes | ci-6 | 4b4dfd8 |

DRC rule sets. The partition's `make signoff` run ran the kit's main and extra
rules (862 rules). Its release run and both runs of the top ran the main rules
alone (590 rules): the sign-off command leaves the extra rules out of any
release of over 10,000 cells, and `signoff/pbl_top.toml` sets
`extra_rules = false` because on a die of the top's size they run on one core
for hours. The kit's density rules ran at neither level, since the flow places
no metal fill. Each level checks its own cells; the top takes the partition as
a black box that passed its own run.

## Release

Release 1.1 is commit c2e25f3. From a fresh clone with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--record` ran at 2284f98 (signoff-all-3, 34
minutes) and gave SIGNOFF PASS at both levels with every project check, and
its record became `runs/signoff.csv` in c2e25f3, which changes nothing else.
On that build, `make handoff` (handoff-9, at 2284f98) wrote every view and
passed both of its checks, and at c2e25f3 `signoff run --release` gave
SIGNOFF PASS for `pbl_stream` (release-stream-2, 30 checks) and then
`pbl_top` (release-top-2, 31 checks). `signoff/pending` is empty.

Release 1.0 (8be785f, signoff-all-2) placed the port registers where timed
placement pulled them, up to 2.2 mm from their pins, and its `make handoff`
failed on one port of the top's timing model
([runs/port-registers.rst](runs/port-registers.rst)).

## Closed and open

Closed: both levels pass sign-off and its release bars, with the frozen
outlines as locked goals, and the project's own checks pass (scan shift,
four-state, flat and hierarchy timing, targets, withdrawn macro). `make
handoff` builds every view of both levels, and its two checks pass: the top's
LEF pins against its GDS labels, and the top's Liberty within 50 ps of its
own timing and never optimistic. Every port register lies beside its pin, as
the plan places it ([runs/port-registers.rst](runs/port-registers.rst)). The
flow extracts with OpenRCX, the kit's rules and cut resistances and a corner
scale on capacitance, as the sign-off command does, and its slack agrees
with sign-off within 1 ps at the worst slow-corner endpoints
([runs/correlation.rst](runs/correlation.rst)).

Open, none of which a locked limit covers:

- Clock gating covers 73.3% of the registers. The top's own registers are
  11.9% gated, and 458 registers of each partition and 1,076 of the top keep a
  load enable without a gate, each group with its reason
  ([runs/clock-gating.rst](runs/clock-gating.rst)). Gating them needs RTL
  changes after the freeze.
- Mutant 24 of the partition is proved equal at the ports only under a bound
  on the partner's windows. The bound is proved for Mode S windows, but for
  pulse windows it rests on a derivation from the plan, because its proof
  (`xw_bounds`) stays undecided at its 10-minute limit: `make proofs` passes
  18 of 19 items (proofs-all-2, -3 and -4). Mutant 106 of the
  top is proved equal. Mutants 95 and 15 sit on counters that no bench run can
  fill and are caught by properties outside the bench
  ([tb/README.rst](tb/README.rst)). The sign-off command still counts all of
  them as survivors.
- W1: two DME pulses 1.2 to 8.1 us apart can open a Mode S window without
  need. The model gives 0.4 to 0.6% extra blanking at a typical load and 12 to
  22% at a heavy one ([runs/w1-rate.rst](runs/w1-rate.rst)). A fix changes the
  detection rule and the frozen RTL, and needs a review of its own.
- Static IR drop is judged on the default feed and on feed points at the strap
  ends, not on bump or pad positions, which the plan does not give.
- The placed total is 109,584 cells, 0.5% over the corrected plan of 109,000,
  mostly hold buffers at the partition's inputs now that their registers sit
  at the pins ([runs/sizing.rst](runs/sizing.rst)).

Synthesis maps against the kit's cell Liberty (revision 0.1.4), while
layout, flat timing and sign-off read the open flow platform's copy (0.1.3).
Both hold the same cells, pins, functions and timing arcs at every corner, and
the tables of ten cells differ by 0.3% at most (lib-compare-1,
[runs/liberty-revisions.rst](runs/liberty-revisions.rst)), so the kit's
revision stays and is no timing margin (doc/plan.rst, Cell libraries).

## RTL freeze

The RTL is frozen at commit 66b6ad0, the last one to change `rtl/`, with 99.2%
of lines and 98.2% of branches covered by the bench (signoff-stream-4). From
here on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage. The outlines are frozen with it
(`frozen_core` in `flow/pbl_stream.settings.tcl`; both outlines are in
`doc/plan.rst` and in the locked limits).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking its tools.
It runs the model's self-tests, the withdrawn-macro check against its bad
input, the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the partition's flow through global
placement, the equivalence of that placed netlist with the RTL, the
equivalence of both levels with the frozen RTL and its self-test, `signoff run
--early` at both levels, the floorplan and scan target check, and the
self-tests of the ECO change list and the cell classes. It ends with a line
`N passed, N failed`.

`make` rebuilds every result from the committed files into `build/`: the
macro set, synthesis, floorplan, scan swap, power grid, placement with scan
stitching, clock trees, routing, the ECO stage, fill and GDS at both levels,
and the partition's views that the top uses. Stages rerun when the content of
their inputs changes. Other targets:

| target | what it does |
|---|---|
| `make layout-stream`, `make layout-top` | one level's layout |
| `make eco-stream`, `make eco-top` | the ECO stage alone; `eco/LEVEL.changes`, where present, replaces the change list |
| `make equiv-stream` | equivalence of the placed partition with its RTL |
| `make equiv-frozen-stream`, `make equiv-frozen-top` | equivalence of each level's synthesized netlist with the RTL of the freeze (66b6ad0), clock gates read as load enables; `make equiv-frozen-selftest` fails it on a misgated pulse list |
| `make check-withdrawn`, `make check-withdrawn-routed` | no RTL file, netlist or DEF instantiates the withdrawn 1024x64 macro |
| `make check-targets` | floorplan, pin, layer and scan-chain targets of both levels |
| `make scan-sim-stream`, `make scan-sim-top` | scan shift simulation through every chain |
| `make four-state` | four-state simulation from an unknown start, RTL and routed netlists |
| `make flat-timing` | timing of both levels' routed netlists together, per mode and corner |
| `make hierarchy-timing` | flat timing against the partition alone and against its Liberty views |
| `make signoff-targets` | IR-drop split, exchange bound, clock arrival at the partitions, outlines |
| `make correlation` | the flow's endpoint slacks against the last sign-off run of each level |
| `make signoff` | everything above from a clean checkout, then `signoff run` on both levels |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, with their checks |
| `make cell-classes` | every placed cell of both levels by class |
| `make clock-gating`, `make clock-skew` | registers behind clock gates, with every ungated group's hold share and reason; skew and arrival by gate ([runs/clock-gating.rst](runs/clock-gating.rst)) |
| `make clock-tree` | per level, mode and corner: every clock gate's enable timing, the slew at every pin of the tree against its limit, and the clock arrival behind gates, ungated, at SRAMs and at the partition pins |
| `make baseline` | the committed flow on the RTL of the freeze in `build/baseline`, the reference for the power saved by the gates |
| `make lib-compare` | the kit's cell Liberty against the open flow platform's copy at every corner both hold ([runs/liberty-revisions.rst](runs/liberty-revisions.rst)) |
| `make activity`, `make activity-selftest` | hold share of every register group of the RTL under the bench, on the workload and the noise-only case ([runs/activity.rst](runs/activity.rst)) |
| `make power` | power of `u_stream0` and of the whole block on a bench case (`POWER_CASE`, default the workload) at the typical corner, with the clock tree's share; `POWER_BUILD` measures another build ([runs/power.rst](runs/power.rst)) |
| `make proofs` | the proofs and properties for the surviving mutants (about 22 minutes, outside CI) |
| `make pictures` | the layout pictures in `runs/` |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 tests/cases/gen_noise.py` | regenerates the noise-only case in `tests/cases/noise_only` |
| `python3 model/w1_rate.py` | W1's rate on a stated DME load |

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. Synthesis, layout,
simulation and the equivalence check use the tools named in
[tools/README.rst](tools/README.rst), which also lists their versions and which
step each runs. Open tools take the rest: Verilator for the bench, OpenROAD
for extraction (OpenRCX), the hierarchy timing check and pictures, Yosys and
ABC for the mutant proofs, and KLayout for the GDS merge, with the IHP SG13G2
kit and the open flow's platform files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the Python reference model, bit- and cycle-exact at the top's ports |
| `tb/` | the testbench `pbl_tb` and its generated cases in `tb/vectors/` |
| `tests/` | the case generator, model self-tests, the CI driver and the bad inputs of the project's own checks |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | the layout stages, floorplan and scan scripts and the target checks |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records, pictures and report excerpts |
