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

Every figure comes from the release 1.2 build (see Release below) unless its
row names another run. signoff-all-4 is one `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone with an empty `build/` at a3f2df5, with the project checks inside
it (gating-6 is its `make clock-gating`, clock-tree-3 its `make clock-tree`).
handoff-10 is its `make handoff`, and classes-4 its `make cell-classes`.
signoff-all-7 is the same command in another fresh clone at b62883c, whose
bench plays all seventeen cases in its twelve runs: it rebuilt the same DEF
and netlists at both levels and wrote the same record, so the layout figures
of signoff-all-4 hold for it. release-stream-6 and release-top-6 are the
`signoff run --release` of each level on the signoff-all-7 build. Runs are
listed in [runs/README.rst](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | signoff-all-7, release-stream-6 | b62883c |
| sign-off of `pbl_top` | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks, `levels` on release-stream-6 | signoff-all-7, release-top-6 | b62883c |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-4 | a3f2df5 |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in all 17 cases (12 runs), on the RTL and on both netlists of each level | signoff-all-7 | b62883c |
| setup and hold, both modes, slow and fast, extracted, 5% OCV | no negative slack | partition +0.872 / +0.070 ns, top +1.321 / +0.102 ns (func slow setup, fast hold); the partition's worst setup check is a clock gate's enable | signoff-all-4 | a3f2df5 |
| flow against sign-off, worst slack | aim: within 30 ps | setup at slow -1.7 ps (partition) and -0.1 ps (top), hold at fast +0.3 and -3.4 ps; no endpoint within 1 ns of the worst more than 5.6 ps optimistic; fast-corner setup of the top 51 ps pessimistic | signoff-all-4 (`make correlation`) | a3f2df5 |
| flat timing across the hierarchy | no negative slack | func slow setup +1.280 ns, fast hold +0.070 ns; shift +2.533 / +0.070 ns; the partition's gating checks are timed at its own level (below) | signoff-all-4 | a3f2df5 |
| flat against the partition alone | equal inside, the partition's Liberty never optimistic | no miss at 5 ps tolerance, inside and on the boundary | signoff-all-4 (`make hierarchy-timing`) | a3f2df5 |
| partition size | 24,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 19,894 synthesized at `PPL_DEPTH` 8, 25,471 placed | classes-4 | a3f2df5 |
| top size | 10,600 placed cells, corrected from 13,000 | 6,712 synthesized, 9,844 placed | classes-4 | a3f2df5 |
| placed total | 109,000 cells, corrected from 77,000 | 111,728 (4 x 25,471 + 9,844), 2.5% over; by class in [runs/sizing.rst](runs/sizing.rst) | classes-4 | a3f2df5 |
| clock gating | throughout | 20,020 of 21,335 registers behind gates (93.8%): each partition 94.7%, the top's own 83.8%; every ungated group listed with its measured hold share and reason ([runs/clock-gating.rst](runs/clock-gating.rst)) | gating-6 | a3f2df5 |
| clock gates' enables, both modes, slow, typical and fast | no negative slack | partition +0.871 ns setup (slow) and +0.220 ns hold (fast), top +2.184 / +0.309 ns | clock-tree-3 | a3f2df5 |
| clock slew at every tree pin | 150 ps at typical (sign-off's clock pins), tree held to 150 ps at fast and 200 ps at slow | at most 110 / 72 / 176 ps (partition) and 106 / 83 / 159 ps (top) at typical, fast and slow, both modes | clock-tree-3 | a3f2df5 |
| partition outline | fixed at RTL freeze from 53% starting utilization | die 1,619.04 x 1,254.96 um (2,031,830 um2, locked goal met); 52.83% at the floorplan with the current netlist | signoff-all-4 | a3f2df5 |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um bounding box (13,540,708 um2, locked goal met), notch exactly a quarter, 10.156 mm2 | signoff-all-4 | a3f2df5 |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-4 | a3f2df5 |
| port registers | beside their pins ([plan](doc/plan.rst), Floorplan and clocking) | 150 per partition within 24.8 um, 133 in the top within 33.7 um (limit 60 um) | signoff-all-4 (`make check-targets`) | a3f2df5 |
| static IR drop, default feed | 2% partition, 1% top, 3% per rail | VDD 0.051% + 0.062%, VSS 0.043% + 0.080%, every top strap a source | signoff-all-4 | a3f2df5 |
| static IR drop, stated feed points | as above | partition VDD 0.097%, VSS 0.093%; top VDD 0.231%, VSS 0.263%, fed at both ends of every top strap | handoff-10 | a3f2df5 |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-4 | a3f2df5 |
| clock arrival at the partition pins | within 150 ps, slow corner | 1.136 to 1.176 ns, spread 0.041 ns | signoff-all-4 | a3f2df5 |
| DRC | no marker | none; rule sets below | signoff-all-4, release-stream-3, release-top-3 | a3f2df5 |
| LVS, antennas | none | none at both levels | signoff-all-4 | a3f2df5 |
| power at the workload, sign-off | none set | partition 9.51 mW, whole block 43.67 mW (release 1.1: 13.21 and 64.87 mW) | signoff-all-4 | a3f2df5 |
| power saved by the gates | measured on layouts that differ only in the gates | sign-off: partition 13.65 to 9.51 mW (30.3%), block 66.58 to 43.67 mW (34.4%); own run, workload: 11.10 to 8.25 mW and 53.36 to 38.01 mW; noise only: 11.07 to 8.30 mW and 53.90 to 39.08 mW ([runs/power.rst](runs/power.rst)) | baseline-2, so-base-power-*, so-gated-power-*, power-*-1 | ef6737a, 794f747 |
| scan shift simulation | every chain | 4 chains at each level pass; a cut chain fails | signoff-all-4 | a3f2df5 |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-4 | a3f2df5 |
| equivalence with the frozen RTL | gates read as enables, both levels | equal at both levels (`make equiv-frozen-stream`, `-top`); placed partition equal to the RTL | signoff-all-4 | a3f2df5 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 at each level, by the bench's own runs, also at the release; every mutant in [tb/README.rst](tb/README.rst) | signoff-all-7, release-stream-6, release-top-6 | b62883c |
| coverage | 90% of lines and branches | partition 99.5% / 98.4%, top 99.7% / 98.3% | signoff-all-7, release-stream-6, release-top-6 | b62883c |
| bench time | all runs under 40 s together | RTL simulation of the 12 runs 34.3 s (partition, with a CI run on the machine) and 21.8 s (top), 22.4 s at each level in signoff-all-6; gate-level check 354 s and 154 s for 96 runs each, longest run 13.5 s | signoff-all-7, signoff-all-6 | b62883c, 6e21b9d |
| withdrawn 1024x64 macro | in no netlist | none in the RTL, synthesized, placed and routed netlists and DEF of both levels | signoff-all-4 | a3f2df5 |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports | all written with a manifest; 168 LEF pins equal the GDS labels | handoff-10, handoff-13 | a3f2df5, b62883c |
| top's Liberty against its own timing | within 50 ps, never optimistic | never optimistic, 1.3 to 12.0 ps pessimistic at all 312 port checks at slow, typical and fast, also against sign-off's parasitics | handoff-10, handoff-13 | a3f2df5, b62883c |
| ECO stage | scripted, metal-only capable | partition 40 changes and top 14 at the hold margin, 0 router violations; a metal-only round keeps the base layers ([runs/eco.rst](runs/eco.rst)) | signoff-all-4, eco-metal-2 | a3f2df5, 6428260 |
| CI | passes, about 20 minutes | 16 passed, 0 failed, 26.9 minutes beside a `make signoff`, with the bench's self-test | ci-11 | b62883c |

DRC rule sets. The partition's `make signoff` run ran the kit's main and extra
rules; its release run ran the main rules alone, since the sign-off command
leaves the extra rules out of any release of over 10,000 cells. The top now
has 9,849 cells, so both of its runs ran the extra rules too, although
`signoff/pbl_top.toml` sets `extra_rules = false` (which holds only over
10,000 cells). The kit's density rules ran at neither level, since the flow
places no metal fill. Each level checks its own cells; the top takes the
partition as a black box that passed its own run.

## Release

Release 1.2 gates the block's registers in the RTL (doc/plan.rst, Scan and
clock gating), and is released at b62883c. From a fresh clone with an empty
`build/`, `make signoff SIGNOFF_FLAGS=--record` ran there (signoff-all-7, 51
minutes, the first half beside a CI run): every project check passed,
including `make clock-tree`, `make clock-gating` and the equivalence of both
levels with the frozen RTL, and the sign-off command gave SIGNOFF PASS for
`pbl_stream` (29 checks) and then `pbl_top` (30), with `signoff/pending`
empty. It rebuilt the DEF and the netlists of signoff-all-4 to signoff-all-6
and wrote the same record. On its build `make handoff` (handoff-13) wrote
every view and passed both of its checks, and `signoff run --release` gave
SIGNOFF PASS for `pbl_stream` (release-stream-6, 30 checks) and then
`pbl_top` (release-top-6, 31 checks, `levels` reading release-stream-6). CI
(`.ci/run` with an empty HOME, ci-11) passed 16 of 16 steps in a fresh clone
at b62883c. runs/signoff-1.2.rst has the excerpts.

A release counts only the bench of the design files. Its twelve runs now
play all seventeen cases of `tests/cases/vectors/`, five runs two cases each,
each case from both resets at the clock phases that it has alone
([tb/README.rst](tb/README.rst)). That bench alone catches 26 of 30 mutants
and 18 of 20 in control logic at each level. The same runs at 6e21b9d, where
the top's configuration still had `patience = 3`, passed as well
(signoff-all-6, handoff-12, release-stream-5, release-top-5, ci-10). A whole
sign-off of the top without it then ran into no time-out (so-top-nopat), so
b62883c removes it. Release 1.2's first sign-off, signoff-all-5 at 22093e3,
ran the five newer cases as an extra bench, which a release does not count,
and its release runs failed on the mutant bar (release-stream-4,
release-top-4).

The gates bring the registers behind a gate from 73.3% to 93.8% and cut
sign-off's power at the workload from 66.6 to 43.7 mW against a baseline of
the frozen RTL through the same flow. Function and latency are unchanged:
the bench passes at both levels and both levels are proved equal to the
frozen RTL. The new gates' RTL brought new mutants, which five new cases catch
(runs/cases-map.rst, runs/cases-fields.rst).

Release 1.1 is commit c2e25f3 (signoff-all-3, release-stream-2,
release-top-2), with SIGNOFF PASS at both levels and its release bars.
Release 1.0 (8be785f, signoff-all-2) placed the port registers where timed
placement pulled them, up to 2.2 mm from their pins, and its `make handoff`
failed on one port of the top's timing model
([runs/port-registers.rst](runs/port-registers.rst)).

## Closed and open

Closed: release 1.2, with SIGNOFF PASS at both levels in `make signoff` and
at the release bars (signoff-all-7, release-stream-6, release-top-6); clock
gating throughout, with the gating rule in the plan, 93.8% of the block's
registers behind gates and every ungated group listed by name with its
measured hold share and reason; the gates' enables timed at three corners in
both modes; the power saved measured on layouts that differ only in the
gates; the two cell Liberty revisions shown to hold the same cells, pins,
functions and arcs. The project's own checks of `make signoff` pass (scan
shift, four-state, flat and hierarchy timing, targets, withdrawn macro, clock
tree, clock gating, equivalence with the frozen RTL), and `make handoff`
builds every view of both levels with its two checks passing. The bench's
twelve runs hold all seventeen cases, and `make bench-selftest` shows it
failing on bad later cases.

Open, none of which a locked limit covers:

- The survivors left by the bench are listed with their reasons in
  [tb/README.rst](tb/README.rst): lost resets behind gates that are open
  during reset, a wrap limit that no window reaches, a time-stamp bit, an
  amplitude bit that no record can set and a CRC state that no frame at
  `ring_in` reaches. Three of these rest on reasoning, not proof.
- A case that is not first in its run starts from the state that the case
  before left, so the gate-level check's random and all-ones starts reach
  only the first case of each run, and the newer cases are no longer run
  from a random start there.
- The bench's RTL time is within its 40 s budget but depends on the load:
  22.4 s at each level in signoff-all-6, and 34.3 s at the partition in
  signoff-all-7, which ran beside a CI run. The four map cases take about
  46,000 sample cycles each and make most of the growth.
- `make proofs` passes 27 of its 31 items on the gated RTL (proofs-gated-3,
  run as a partial `make proofs` with the rest item by item): the patch of
  release 1.1's survivor 5 has no site left in the gated RTL, the
  rewritten survivor 97 of the top and the new survivor 23 are undecided at
  their limits, and `xw_bounds` stays undecided, so mutant 24 of the
  partition still rests on a derived bound. Item `top_11` passes with
  little of its 900 s limit to spare (tb/README.rst).
- The top's own registers are 83.8% gated. The partner exchange (132 bits)
  stays on the free clock, because its gate on a new value needs a 33-bit
  compare per stream, which overflowed the top's routing between partners
  in a trial.
- W1: two DME pulses 1.2 to 8.1 us apart can open a Mode S window without
  need. The model gives 0.4 to 0.6% extra blanking at a typical load and 12 to
  22% at a heavy one ([runs/w1-rate.rst](runs/w1-rate.rst)). A fix changes the
  detection rule, and needs a review of its own.
- Static IR drop is judged on the default feed and on feed points at the strap
  ends, not on bump or pad positions, which the plan does not give.
- The placed total is 111,728 cells, 2.5% over the corrected plan of 109,000:
  the partition carries 41 gate copies and the compares of its gates on a
  new value, and the top is 756 cells under its plan.

Synthesis maps against the kit's cell Liberty (revision 0.1.4), while
layout, flat timing and sign-off read the open flow platform's copy (0.1.3).
Both hold the same cells, pins, functions and timing arcs at every corner, and
the tables of ten cells differ by 0.3% at most (lib-compare-1,
[runs/liberty-revisions.rst](runs/liberty-revisions.rst)), so the kit's
revision stays and is no timing margin (doc/plan.rst, Cell libraries).

## RTL freeze

The RTL was frozen at commit 66b6ad0, with 99.2% of lines and 98.2% of
branches covered by the bench (signoff-stream-4). The one change since, for
a reason from a report, is the clock gates of release 1.2 (RTL as of
2f78463), which the release 1.1 clock-gating report asked for: both levels are
proved equal to the RTL of 66b6ad0 with each gate read as its registers'
enable (`make equiv-frozen-stream`, `make equiv-frozen-top`), and the bench
covers 99.5% of the partition's lines and 98.4% of its branches
(signoff-all-6). The outlines are frozen with the
RTL (`frozen_core` in `flow/pbl_stream.settings.tcl`; both outlines are in
`doc/plan.rst` and in the locked limits).

Release 1.3 changes the Mode S correlator in `pbl_mf`, adds MODES_EDGE to
`pbl_regs` and wires it in `pbl_stream`. Every other module of both levels is
proved equal to its RTL at release 1.2 (b62883c), and so are the candidate
outputs of `pbl_mf` with the Mode S outputs left out (`make equiv-release`).
The partition's frozen proof takes the three changed files from the work tree
and the other modules from the freeze. `pbl_fe`, `pbl_regif`, `pbl_rnode` and
`pbl_amap` have gained a `scan_en` port since the freeze, so the work tree's
connections to it are left out of the copies, and the proof holds `scan_en`
low as before. With `pbl_rnode` frozen as well the proof from any start state
ended undecided, so it runs twice: from any start state with `pbl_rnode` from
the work tree, and from the reset with every unchanged module frozen. The
top's frozen proof is unchanged.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking its tools.
It runs the model's self-tests, the withdrawn-macro check against its bad
input, the bench's self-test, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the partition's flow
through global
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
| `make equiv-frozen-stream`, `make equiv-frozen-top` | equivalence of each level's synthesized netlist with the RTL of the freeze (66b6ad0), clock gates read as load enables, the partition with the modules of release 1.3 from the work tree; `make equiv-frozen-selftest` fails it on a misgated pulse list |
| `make equiv-release` | equivalence of every module that release 1.3 leaves unchanged with its RTL at release 1.2 (b62883c), each module as its own top, and of the candidate outputs of `pbl_mf`; the verdicts go to `build/equiv_release/results.txt`, and `make equiv-release-selftest` fails it on a changed operator of `pbl_fe` and a moved filter tap |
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
| `make proofs` | the proofs and properties for the surviving mutants (about 80 minutes on the gated RTL, outside CI) |
| `make pictures` | the layout pictures in `runs/` |
| `make bench-selftest` | the bench on two cases in one run, and on six bad later cases and two bad names, each of which must end in its own `BENCH FAIL` ([tb/README.rst](tb/README.rst)) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 tests/cases/gen_noise.py` | regenerates the noise-only case in `tests/cases/noise_only` |
| `python3 tests/cases/gen_map.py`, `python3 tests/cases/gen_fields.py` | regenerate the channel-map and gate-field cases in `tests/cases/vectors/`; `--bad` shows each generator's check failing |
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
| `tb/` | the testbench `pbl_tb` and its README |
| `tests/` | the case generators and the bench's cases (`tests/cases/vectors/`), model self-tests, the CI driver and the bad inputs of the project's own checks |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | the layout stages, floorplan and scan scripts and the target checks |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records, pictures and report excerpts |
