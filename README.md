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

Every figure comes from the release 1.3 build (see Release below) unless its
row names another run. signoff-all-8 is one `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone with an empty `build/` at 92e4ccb, with the project checks
inside it (`make clock-gating`, `make clock-tree`, `make equiv-release` and the
rest). handoff-14 is its `make handoff`, classes-5 its `make cell-classes`, and
release-stream-7 and release-top-7 the `signoff run --release` of each level on
that build. Later commits change only documents, records, proofs and the
pending list, none of them an input of the build. Release 1.2's figures are
from signoff-all-4 (a3f2df5) and signoff-all-7 (b62883c). Runs are listed in
[runs/README.rst](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS, release bars | SIGNOFF OPEN: 28 checks pass, `mutants` open on a row that starts with 'tool:' (25 of 30 caught, bar 26; see Closed and open); `--release` SIGNOFF FAIL on `mutants` alone, since a release admits no open item (29 checks pass) | signoff-all-8, release-stream-7 | 92e4ccb |
| sign-off of `pbl_top` | SIGNOFF PASS, release bars | SIGNOFF OPEN: 29 checks pass, `levels` open because the partition's run is open; `--release` SIGNOFF FAIL on `levels` alone, which reads release-stream-7 (30 checks pass, mutants 26 of 30 and 19 of 20) | signoff-all-8, release-top-7 | 92e4ccb |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-8 | 92e4ccb |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in all 20 cases (12 runs), on the RTL and on both netlists of each level | signoff-all-8 | 92e4ccb |
| setup and hold, both modes, slow and fast, extracted, 5% OCV | no negative slack | partition +1.224 / +0.069 ns, top +1.276 / +0.101 ns (func slow setup, fast hold); release 1.2 +0.872 / +0.070 and +1.321 / +0.102 | signoff-all-8 | 92e4ccb |
| flow against sign-off, worst slack | aim: within 30 ps | setup at slow -13.6 ps (partition) and -0.3 ps (top), hold at fast 0.0 and -16.0 ps; no endpoint within 1 ns of the worst more than 5.1 ps optimistic; fast-corner setup of the top 91 ps pessimistic | signoff-all-8 (`make correlation`) | 92e4ccb |
| flat timing across the hierarchy | no negative slack | func slow setup +1.211 ns, fast hold +0.069 ns; shift +2.743 / +0.069 ns; the partition's gating checks are timed at its own level (below) | signoff-all-8 | 92e4ccb |
| flat against the partition alone | equal inside, the partition's Liberty never optimistic | no miss at 5 ps tolerance, inside and on the boundary | signoff-all-8 (`make hierarchy-timing`) | 92e4ccb |
| partition size | 24,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 20,549 synthesized at `PPL_DEPTH` 8, 25,566 placed (release 1.2: 19,894 and 25,471) | signoff-all-8, classes-5 | 92e4ccb |
| top size | 10,600 placed cells, corrected from 13,000 | 6,859 synthesized (the sign-off command's count; release 1.2 6,712, though the top's own RTL did not change), 9,881 placed | signoff-all-8, classes-5 | 92e4ccb |
| placed total | 109,000 cells, corrected from 77,000 | 112,145 (4 x 25,566 + 9,881), 2.9% over; by class in [runs/sizing.rst](runs/sizing.rst) | classes-5 | 92e4ccb |
| clock gating | throughout | 20,368 of 21,687 registers behind gates (93.9%): each partition 94.8%, the top's own 83.8%; every ungated group listed with its measured hold share and reason ([runs/clock-gating.rst](runs/clock-gating.rst)) | signoff-all-8 (`make clock-gating`) | 92e4ccb |
| clock gates' enables, both modes, slow, typical and fast | no negative slack | partition +1.404 ns setup (slow) and +0.210 ns hold (fast), top +1.995 / +0.289 ns | signoff-all-8 (`make clock-tree`) | 92e4ccb |
| clock slew at every tree pin | 150 ps at typical (sign-off's clock pins), tree held to 150 ps at fast and 200 ps at slow | at most 119 / 73 / 195 ps (partition) and 121 / 100 / 169 ps (top) at typical, fast and slow, both modes | signoff-all-8 (`make clock-tree`) | 92e4ccb |
| partition outline | fixed at RTL freeze from 53% starting utilization | die 1,619.04 x 1,254.96 um (2,031,830 um2, locked goal met), unchanged; 53.33% at the floorplan (release 1.2: 52.83%), 54.80% after placement | signoff-all-8 | 92e4ccb |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um bounding box (13,540,708 um2, locked goal met), notch exactly a quarter, 10.156 mm2 | signoff-all-8 | 92e4ccb |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-8 | 92e4ccb |
| port registers | beside their pins ([plan](doc/plan.rst), Floorplan and clocking) | 150 per partition within 25.3 um, 133 in the top within 29.9 um (limit 60 um) | signoff-all-8 (`make check-targets`) | 92e4ccb |
| static IR drop, default feed | 2% partition, 1% top, 3% per rail | VDD 0.043% + 0.067%, VSS 0.042% + 0.064%, every top strap a source | signoff-all-8 | 92e4ccb |
| static IR drop, stated feed points | as above | partition VDD 0.108%, VSS 0.099%; top VDD 0.235%, VSS 0.262%, fed at both ends of every top strap | handoff-14 | 92e4ccb |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-8 | 92e4ccb |
| clock arrival at the partition pins | within 150 ps, slow corner | 1.060 to 1.104 ns, spread 0.044 ns | signoff-all-8 | 92e4ccb |
| DRC | no marker | none; rule sets below | signoff-all-8 | 92e4ccb |
| LVS, antennas | none | none at both levels | signoff-all-8 | 92e4ccb |
| power at the workload, sign-off | none set | partition 9.64 mW, whole block 44.20 mW (release 1.2: 9.51 and 43.67 mW) | signoff-all-8 | 92e4ccb |
| power saved by the gates | measured on layouts that differ only in the gates | sign-off: partition 13.65 to 9.51 mW (30.3%), block 66.58 to 43.67 mW (34.4%); own run, workload: 11.10 to 8.25 mW and 53.36 to 38.01 mW; noise only: 11.07 to 8.30 mW and 53.90 to 39.08 mW ([runs/power.rst](runs/power.rst)); measured on release 1.2 | baseline-2, so-base-power-*, so-gated-power-*, power-*-1 | ef6737a, 794f747 |
| scan shift simulation | every chain | 4 chains at each level pass; a cut chain fails | signoff-all-8 | 92e4ccb |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-8 | 92e4ccb |
| equivalence with earlier RTL | gates read as enables, both levels | every unchanged module equal to release 1.2 (19 modules, and the filter's candidate outputs); both levels equal to the frozen RTL, the partition with its three changed files from release 1.3 (below, RTL freeze); placed partition equal to the RTL | signoff-all-8 | 92e4ccb |
| mutants caught | 85% of 30, 70% of 20 in control | partition 25 of 30 (open, 'tool:' row) and 18 of 20; top 26 of 30 and 19 of 20; every survivor in [tb/README.rst](tb/README.rst) | signoff-all-8 | 92e4ccb |
| coverage | 90% of lines and branches | partition 99.7% / 98.7%, top 99.7% / 98.6% | signoff-all-8 | 92e4ccb |
| bench time | all runs under 40 s together | RTL simulation of the 12 runs 32.2 s (partition) and 24.2 s (top) on a quiet machine; 38.2 s at the partition with other jobs running (so-mut-stream-1) | signoff-all-8 | 92e4ccb |
| withdrawn 1024x64 macro | in no netlist | none in the RTL, synthesized, placed and routed netlists and DEF of both levels | signoff-all-8 | 92e4ccb |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports | all written with a manifest; 168 LEF pins equal the GDS labels | handoff-14 | 92e4ccb |
| top's Liberty against its own timing | within 50 ps, never optimistic | never optimistic, 0.5 to 7.1 ps pessimistic at all 312 port checks at slow, typical and fast, also against sign-off's parasitics | handoff-14 | 92e4ccb |
| ECO stage | scripted, metal-only capable | partition 40 changes and top 8 at the hold margin, 0 router violations; a metal-only round keeps the base layers ([runs/eco.rst](runs/eco.rst)) | signoff-all-8, eco-metal-2 | 92e4ccb, 6428260 |
| CI | passes, about 20 minutes | 16 passed, 0 failed, 23.6 minutes beside the release runs, with the bench's self-test and the partition's mutant step on its 'tool:' row | ci-12 | 11560fa |

DRC rule sets. The partition's `make signoff` run ran the kit's main and extra
rules; its release run ran the main rules alone, since the sign-off command
leaves the extra rules out of any release of over 10,000 cells. The top now
has 9,881 cells, so both of its runs ran the extra rules too, although
`signoff/pbl_top.toml` sets `extra_rules = false` (which holds only over
10,000 cells). The kit's density rules ran at neither level, since the flow
places no metal fill. Each level checks its own cells; the top takes the
partition as a black box that passed its own run.

## Release

Release 1.3 replaces the Mode S preamble test (W1). It is built and checked
at 92e4ccb, and it is not signed off: the partition's mutant bar stays open on
a row of `signoff/pending` that starts with 'tool:' (below). The test now also asks that one of the two edge boxes outside the
preamble lie below P / 2^MODES_EDGE (doc/plan.rst, Mode S preamble
correlator; new register MODES_EDGE at 0x07, reset 4), and decides at
e_k + 88. The window keeps its place, the hold-off its length, and latency is
unchanged. Only `pbl_mf`, `pbl_regs` and `pbl_stream` changed; every other
module is proved equal to release 1.2 (`make equiv-release`).

In the model, with no Mode S present, the edge rule opens no false window on
six seeds of each DME load, where release 1.2 opened 33 to 53 a second at the
typical load and 1,182 to 2,219 at the heavy one. It detects every corner
reply from 24 LSB up, as release 1.2 does, and in traffic it detects 92.6 to
97.5% (typical) and 60.5 to 79.2% (heavy) at 24 to 100 LSB, against 92.4 to
96.4% and 51.6 to 63.3% for release 1.2 on the same streams (w1-change-1,
w1-change-2, [runs/w1-change.rst](runs/w1-change.rst)). Every output cycle of
the cases that changed is listed with the decision that moved it in
[runs/modes-diff.txt](runs/modes-diff.txt); only `modes` and `workload` change.
Three new cases (`pairs`, `edges`, `sides`) hold the DME pairs that fire
release 1.2's rule, preambles on each side of every threshold, DME pulses
beside a preamble, and register writes on both sides of the 64-cycle bound.

From a fresh clone with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`
ran at 92e4ccb (signoff-all-8, 49 minutes): every project check passed, and the
sign-off command gave SIGNOFF OPEN for `pbl_stream` (28 checks pass, `mutants`
open) and then for `pbl_top` (29 checks pass, `levels` open because the
partition's run is open). On that build `signoff run --release` failed for `pbl_stream` on `mutants` alone (release-stream-7, 29 checks pass), since a release admits no open item, and then for `pbl_top` on `levels` alone, which reads release-stream-7 (release-top-7, 30 checks pass). On the same build `make handoff`
(handoff-14) wrote every view and passed both of its checks. CI (`.ci/run` with an empty HOME, ci-12) passed 16 of 16 steps in a fresh clone at 11560fa, in 23.6 minutes.
runs/signoff-1.3.rst has the excerpts.

The partition's bench catches 25 of 30 drawn mutants against a bar of 26.
The edge term changed `pbl_mf.sv`, and the command drew the partition's
mutants again. Survivor 11 holds the edge lane's new clock gate open. It
loads values that nothing reads, and a proof by induction shows every port
equal after a reset (`make proofs`, item `stream_11_edge_gate_open`), but the
command's own proof differs at the gate cell's input pin, which it cuts out,
and counts it as a survivor. Its help says such a power-saving enable is
replaced. The other four survivors change no port after a reset either, and
each has a proof (tb/README.rst, Survivors of the edge term). No case can
catch any of them, so the row in `signoff/pending` starts with 'tool:', and
the proofs stand in for the check. The top's bench now catches 26 of 30, after
the `ring` case gained a read-back of CTRL and MODES_EDGE at every partition.

| partition | release 1.2 | release 1.3 |
|---|---|---|
| synthesized cells | 19,894 | 20,549 |
| placed cells | 25,471 (classes-4) | 25,566 (classes-5) |
| utilization at the floorplan, frozen outline | 52.83% | 53.33% |
| worst setup, func slow | +0.872 ns | +1.224 ns |
| worst hold, fast | +0.070 ns | +0.069 ns |
| power at the workload | 9.51 mW | 9.64 mW |
| whole block at the workload | 43.67 mW | 44.20 mW |

Release 1.2 (b62883c, signoff-all-7, handoff-13, release-stream-6,
release-top-6, ci-11) gave SIGNOFF PASS at both levels and at the release
bars, with the clock gates in the RTL: 93.8% of the block's registers behind
gates, and sign-off's power at the workload cut from 66.6 to 43.7 mW against a
baseline of the frozen RTL through the same flow. Its bench played all
seventeen cases of that release in twelve runs. Release 1.1 is commit c2e25f3
(signoff-all-3, release-stream-2, release-top-2), with SIGNOFF PASS at both
levels and its release bars. Release 1.0 (8be785f, signoff-all-2) placed the
port registers where timed placement pulled them, up to 2.2 mm from their
pins, and its `make handoff` failed on one port of the top's timing model
([runs/port-registers.rst](runs/port-registers.rst)).

## Closed and open

Closed: W1, in the model, with the figures above: the edge rule opens no
false Mode S window on six seeds of each load and detects at least as many
replies as release 1.2, alone and in traffic. The review of the change (C1 to
C5 in doc/design_review.rst) is met by the model runs, the new cases and
`make equiv-release`. The project's own checks of `make signoff` pass (scan
shift, four-state, flat and hierarchy timing, targets, withdrawn macro, clock
tree, clock gating, equivalence with the frozen RTL and with release 1.2), and
`make handoff` builds every view of both levels with its two checks passing.
All sign-off checks pass at both levels except the two open ones named below.

Open, none of which a locked limit covers:

- The partition's mutant bar: 25 of 30 caught against 26, on a row in
  `signoff/pending` that starts with 'tool:' (above). So neither level is
  signed off at release 1.3: the partition's run is open on `mutants`, and
  the top's on `levels`, which reads the partition's run.
- The survivors left by the bench are listed with their reasons in
  [tb/README.rst](tb/README.rst): lost resets behind gates that are open
  during reset, the edge lane's gate held open, a wrap limit that no window
  reaches, a time-stamp bit, an amplitude bit that no record can set and a CRC
  state that no frame at `ring_in` reaches. The wrap limit's proof rests on a
  derived bound on pulse windows, since `xw_bounds` stays undecided.
- The bench's RTL time is within its 40 s budget on a quiet machine (32.2 s at
  the partition in signoff-all-8), but reached 38.2 s with other jobs running
  (so-mut-stream-1), and the sign-off command noted 42 to 43 s in all, with
  compilation, in two runs beside other work. The three new cases add about
  30,000 sample cycles.
- A case that is not first in its run starts from the state that the case
  before left, so the gate-level check's random and all-ones starts reach
  only the first case of each run.
- `make proofs` passes 29 of its 32 items on the release 1.3 RTL
  (proofs-13-all, 60 minutes): `top_97_cand_tc_enable_inverted` is
  undecided at 900 s, `xw_bounds` at 600 s, and the patch of release 1.1's
  survivor 5 has no site in the gated RTL.
- The equivalence of the partition with the frozen RTL runs twice, since the
  proof from any start state with `pbl_rnode` frozen as well was undecided
  (see RTL freeze).
- The top's own registers are 83.8% gated. The partner exchange (132 bits)
  stays on the free clock, because its gate on a new value needs a 33-bit
  compare per stream, which overflowed the top's routing between partners
  in a trial.
- Static IR drop is judged on the default feed and on feed points at the strap
  ends, not on bump or pad positions, which the plan does not give.
- The placed total is 112,145 cells, 2.9% over the corrected plan of 109,000.
- The sign-off command counts 6,859 synthesized cells in the top against
  6,712 at release 1.2, although the top's own RTL did not change (`make
  equiv-release`). The cause was not looked for.
- In the model, the edge rule, like release 1.2's, can fire in the data block
  of a reply whose preamble fell in the hold-off of an earlier detection (the
  `workload` case shows one such window).

Synthesis maps against the kit's cell Liberty (revision 0.1.4), while
layout, flat timing and sign-off read the open flow platform's copy (0.1.3).
Both hold the same cells, pins, functions and timing arcs at every corner, and
the tables of ten cells differ by 0.3% at most (lib-compare-1,
[runs/liberty-revisions.rst](runs/liberty-revisions.rst)), so the kit's
revision stays and is no timing margin (doc/plan.rst, Cell libraries).

## RTL freeze

The RTL was frozen at commit 66b6ad0, with 99.2% of lines and 98.2% of
branches covered by the bench (signoff-stream-4). The first change since, for
a reason from a report, is the clock gates of release 1.2 (RTL as of
2f78463), which the release 1.1 clock-gating report asked for: both levels are
proved equal to the RTL of 66b6ad0 with each gate read as its registers'
enable (`make equiv-frozen-stream`, `make equiv-frozen-top`), and the bench
covers 99.5% of the partition's lines and 98.4% of its branches
(signoff-all-6). The outlines are frozen with the
RTL (`frozen_core` in `flow/pbl_stream.settings.tcl`; both outlines are in
`doc/plan.rst` and in the locked limits).

The second is the Mode S edge term of release 1.3, which the W1 rate report
(runs/w1-rate.rst) asked for and which was reviewed as a change of the plan
(doc/design_review.rst, C1 to C5). It changes the Mode S correlator in `pbl_mf`, adds MODES_EDGE to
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
self-tests of the ECO change list, the spare-cell change list, the cell
classes, the spare distance and the clock-gating count of spare registers.
It ends with a line `N passed, N failed`.

`make` rebuilds every result from the committed files into `build/`: the
macro set, synthesis, floorplan, scan swap, power grid, spare cells,
placement with scan stitching, clock trees, routing, the ECO stage, fill and GDS at both levels,
and the partition's views that the top uses. Stages rerun when the content of
their inputs changes. Other targets:

| target | what it does |
|---|---|
| `make layout-stream`, `make layout-top` | one level's layout |
| `make eco-stream`, `make eco-top` | the ECO stage alone; `eco/LEVEL.changes`, where present, replaces the change list |
| `make rehearsal` | the metal-only rehearsal on a copy of the partition's final database: the RTL patch in `tests/cases/rehearsal/`, its synthesis, the change list (`flow/eco_spares.py`), the round with spare cells, its sign-off on `signoff/rehearsal/pbl_stream.toml` and the clock-tree, clock-gating and scan shift checks; `REHEARSAL_RELEASE` names the release's build, and nothing is written there ([runs/eco.rst](runs/eco.rst)); `make eco-spares-selftest` stops the change list on a dropped register |
| `make equiv-stream` | equivalence of the placed partition with its RTL |
| `make equiv-frozen-stream`, `make equiv-frozen-top` | equivalence of each level's synthesized netlist with the RTL of the freeze (66b6ad0), clock gates read as load enables, the partition with the modules of release 1.3 from the work tree; `make equiv-frozen-selftest` fails it on a misgated pulse list |
| `make equiv-release` | equivalence of every module that release 1.3 leaves unchanged with its RTL at release 1.2 (b62883c), each module as its own top, and of the candidate outputs of `pbl_mf`; the verdicts go to `build/equiv_release/results.txt`, and `make equiv-release-selftest` fails it on a changed operator of `pbl_fe` and a moved filter tap |
| `make check-withdrawn`, `make check-withdrawn-routed` | no RTL file, netlist or DEF instantiates the withdrawn 1024x64 macro |
| `make check-targets` | floorplan, pin, layer and scan-chain targets of both levels |
| `make spare-distance` | per level, the farthest row site where logic may stand from every cell of a whole spare group (bar 200 um), and the distance reached in the top's channel rows, which are left out; `make spare-distance-selftest` fails it on a layout with a group removed |
| `make scan-sim-stream`, `make scan-sim-top` | scan shift simulation through every chain |
| `make four-state` | four-state simulation from an unknown start, RTL and routed netlists |
| `make flat-timing` | timing of both levels' routed netlists together, per mode and corner |
| `make hierarchy-timing` | flat timing against the partition alone and against its Liberty views |
| `make signoff-targets` | IR-drop split, exchange bound, clock arrival at the partitions, outlines |
| `make correlation` | the flow's endpoint slacks against the last sign-off run of each level |
| `make signoff` | everything above from a clean checkout, then `signoff run` on both levels |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, with their checks |
| `make cell-classes` | every placed cell of both levels by class |
| `make clock-gating`, `make clock-skew` | registers behind clock gates, with every ungated group's hold share and reason, and the spare registers counted apart; skew and arrival by gate ([runs/clock-gating.rst](runs/clock-gating.rst)) |
| `make clock-tree` | per level, mode and corner: every clock gate's enable timing, the slew at every pin of the tree against its limit, and the clock arrival behind gates, ungated, at SRAMs and at the partition pins |
| `make baseline` | the committed flow on the RTL of the freeze in `build/baseline`, the reference for the power saved by the gates |
| `make lib-compare` | the kit's cell Liberty against the open flow platform's copy at every corner both hold ([runs/liberty-revisions.rst](runs/liberty-revisions.rst)) |
| `make activity`, `make activity-selftest` | hold share of every register group of the RTL under the bench, on the workload and the noise-only case ([runs/activity.rst](runs/activity.rst)) |
| `make power` | power of `u_stream0` and of the whole block on a bench case (`POWER_CASE`, default the workload) at the typical corner, with the clock tree's share; `POWER_BUILD` measures another build ([runs/power.rst](runs/power.rst)) |
| `make proofs` | the proofs and properties for the surviving mutants (about 60 minutes on the release 1.3 RTL, outside CI) |
| `make pictures` | the layout pictures in `runs/`, and the spare groups of each level (`runs/LEVEL.spares.png`) |
| `make bench-selftest` | the bench on two cases in one run, and on six bad later cases and two bad names, each of which must end in its own `BENCH FAIL` ([tb/README.rst](tb/README.rst)) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 tests/cases/gen_noise.py` | regenerates the noise-only case in `tests/cases/noise_only` |
| `python3 tests/cases/gen_map.py`, `python3 tests/cases/gen_fields.py` | regenerate the channel-map and gate-field cases in `tests/cases/vectors/`; `--bad` shows each generator's check failing |
| `python3 tests/cases/gen_preamble.py` | regenerates the Mode S cases `pairs`, `edges` and `sides`; `--rule released` must stop each of them |
| `python3 model/w1_rate.py` | false Mode S windows on a stated DME load, for either rule (`--rule`) ([runs/w1-change.rst](runs/w1-change.rst)) |
| `python3 model/modes_detect.py` | Mode S replies detected alone over the tolerance corners, or in a DME load with fruit, for either rule |
| `python3 tests/cases/modes_diff.py` | each case's output cycles that differ from release 1.2, with the Mode S decision behind them ([runs/modes-diff.txt](runs/modes-diff.txt)) |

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
