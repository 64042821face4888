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

Every figure comes from release 1.0 (see Release below) unless its row names
another run. signoff-all-2 is one `make signoff` in a fresh clone with an
empty `build/`, release-stream-1 and release-top-1 are the `signoff run
--release` of each level on that build, and classes-2 and gating-3 are the
cell-class and clock-gating reports of its final layouts. Runs are listed in
[runs/README.rst](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; `--release` PASS, 30 checks with the record | signoff-all-2, release-stream-1 | c70a511, 8be785f |
| sign-off of `pbl_top` | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; `--release` PASS, 31 checks with the record | signoff-all-2, release-top-1 | c70a511, 8be785f |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-2 | c70a511 |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in 12 runs | signoff-all-2 | c70a511 |
| setup and hold, both modes, slow and fast, extracted, 5% OCV | no negative slack | partition +1.186 / +0.102 ns, top +1.535 / +0.104 ns (func slow setup, fast hold) | signoff-all-2 | c70a511 |
| flow against sign-off, worst slack | aim: within 30 ps | setup at slow -0.3 ps (partition) and -0.4 ps (top), hold at fast -0.2 and -0.5 ps; no endpoint within 1 ns of the worst more than 3.8 ps optimistic; fast-corner setup 30 and 40 ps pessimistic | signoff-all-2 (`make correlation`) | c70a511 |
| flat timing across the hierarchy | no negative slack | func slow setup +1.175 ns, fast hold +0.095 ns; shift +3.382 / +0.095 ns | signoff-all-2 | c70a511 |
| flat against the partition alone | equal inside, the partition's Liberty never optimistic | 40,800 internal endpoints within 0.1 ps; boundary paths on the views at most 2.8 ps optimistic, within the check's 5 ps | signoff-all-2 (`make hierarchy-timing`) | c70a511 |
| partition size | 24,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 19,738 synthesized at `PPL_DEPTH` 8, 24,601 placed | classes-2 | 8be785f |
| top size | 10,600 placed cells, corrected from 13,000 | 7,591 synthesized, 10,580 placed | classes-2 | 8be785f |
| placed total | 109,000 cells, corrected from 77,000 | 108,984 (4 x 24,601 + 10,580), by class in [runs/sizing.rst](runs/sizing.rst) | classes-2 | 8be785f |
| clock gating | throughout | 15,644 of 21,335 registers behind gates (73.3%): partition 78.7%, the top's own 11.9% | gating-3 | 8be785f |
| partition outline | fixed at RTL freeze from 53% starting utilization | die 1,619.04 x 1,254.96 um (2,031,830 um2, locked goal met); 52.77% at the floorplan with the current netlist | signoff-all-2 | c70a511 |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um bounding box (13,540,708 um2, locked goal met), notch exactly a quarter, 10.156 mm2 | signoff-all-2 | c70a511 |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-2 | c70a511 |
| static IR drop, default feed | 2% partition, 1% top, 3% per rail | VDD 0.041% + 0.121%, VSS 0.041% + 0.074%, every top strap a source | signoff-all-2 | c70a511 |
| static IR drop, stated feed points | as above | partition VDD 0.141%, VSS 0.128%; top VDD 0.382%, VSS 0.399%, fed at both ends of every top strap | handoff-8 | 8be785f |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-2 | c70a511 |
| clock arrival at the partition pins | within 150 ps, slow corner | 0.724 to 0.732 ns, spread 0.008 ns | signoff-all-2 | c70a511 |
| DRC | no marker | none; rule sets below | signoff-all-2, release-stream-1, release-top-1 | c70a511, 8be785f |
| LVS, antennas | none | none at both levels | signoff-all-2 | c70a511 |
| power at the workload | none set | partition 12.95 mW, top with its partitions 63.97 mW | signoff-all-2 | c70a511 |
| scan shift simulation | every chain | 4 chains at each level pass; a cut chain fails | signoff-all-2 | c70a511 |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-2 | c70a511 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 19 of 20, top 28 of 30 and 18 of 20; every survivor in [tb/README.rst](tb/README.rst) | release-stream-1, release-top-1 | 8be785f |
| coverage | 90% of lines and branches | partition 99.2% / 98.2%, top 99.4% / 98.2% | release-stream-1, release-top-1 | 8be785f |
| withdrawn 1024x64 macro | in no netlist | none in the RTL, synthesized, placed and routed netlists and DEF of both levels | signoff-all-2, ci-4 | c70a511 |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports | all written with a manifest; LEF pins equal the GDS labels | handoff-8 | 8be785f |
| top's Liberty against its own timing | within 50 ps, never optimistic | never optimistic (at least 0.5 ps pessimistic at all 312 port checks); within 50 ps at typical and fast, 52 ps at slow on `ddc_s3_q[0]` setup | handoff-8 | 8be785f |
| ECO stage | scripted, metal-only capable | partition 22 delay cells and top 1 at the hold margin, 0 router violations; a metal-only round keeps the base layers ([runs/eco.rst](runs/eco.rst)) | signoff-all-2, eco-metal-2 | c70a511, 6428260 |
| CI | passes, about 20 minutes | 13 passed, 0 failed, 12.6 minutes | ci-4, ci-5 | c70a511, e41da26 |

DRC rule sets. The partition's `make signoff` run ran the kit's main and extra
rules (862 rules). Its release run and both runs of the top ran the main rules
alone (590 rules): the sign-off command leaves the extra rules out of any
release of over 10,000 cells, and `signoff/pbl_top.toml` sets
`extra_rules = false` because on a die of the top's size they run on one core
for hours. The kit's density rules ran at neither level, since the flow places
no metal fill. Each level checks its own cells; the top takes the partition as
a black box that passed its own run.

## Release

Release 1.0 is commit 8be785f. From a fresh clone with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--record` ran at c70a511 (signoff-all-2, 41
minutes) and gave SIGNOFF PASS at both levels with every project check, and
its record became `runs/signoff.csv`. The commits from c70a511 to 8be785f
change that record, documents, the cell-class report, the picture target and
the hand-off scripts, none of them an input of the layout or of the sign-off
runs. On the same build at 8be785f, `make handoff` (handoff-8) wrote every
view and `signoff run --release` gave SIGNOFF PASS for `pbl_stream`
(release-stream-1) and then `pbl_top` (release-top-1). `signoff/pending` is
empty. `make handoff` itself ends in a failure, for the one port named under
Open below.

## Closed and open

Closed: both levels pass sign-off and its release bars, with the frozen
outlines as locked goals, and the project's own checks pass (scan shift,
four-state, flat and hierarchy timing, targets, withdrawn macro, LEF against
GDS). The flow extracts with OpenRCX, the kit's rules and cut resistances
and a corner scale on capacitance, as the sign-off command does, and its
slack agrees with sign-off within 1 ps at the worst endpoints
([runs/correlation.rst](runs/correlation.rst)).

Open, none of which a locked limit covers:

- The top's timing model is 52 ps pessimistic at `ddc_s3_q[0]` setup at the
  slow corner, 2 ps over the check's 50 ps, so `make handoff` fails. The
  port registers of the `ddc_s3` inputs are placed next to `u_stream3`, about
  1.1 mm from their pins, repair drives that wire with a repeater at its far
  end, and a Liberty pin holds the wire as one load. Two trials that held the
  port buffers at their pins (port-trial-1 and -2) did not help; holding the
  registers in the west band, as the plan places them, is the next fix
  ([runs/handoff.rst](runs/handoff.rst)).
- Clock gating covers 73.3% of the registers. The top's own registers are
  11.9% gated, and 458 registers of each partition and 1,076 of the top keep a
  load enable without a gate, each group with its reason
  ([runs/clock-gating.rst](runs/clock-gating.rst)). Gating them needs RTL
  changes after the freeze.
- The partition's Liberty views are at most 2.8 ps optimistic against flat
  timing on paths that leave a partition, where the late output arcs carry no
  guard band ([runs/hierarchy-timing.rst](runs/hierarchy-timing.rst)).
- Mutants 24 (partition) and 106 (top) survive with no proof; the proof of 106
  was undecided after 17 minutes (`make proofs`, 11 of 12). Mutants 95 and 15
  sit on counters that no bench run can fill and are caught by properties
  outside the bench ([tb/README.rst](tb/README.rst)).
- W1: two DME pulses 1.2 to 8.1 us apart can open a Mode S window without
  need. The model gives 0.4 to 0.6% extra blanking at a typical load and 12 to
  22% at a heavy one ([runs/w1-rate.rst](runs/w1-rate.rst)). A fix changes the
  detection rule and the frozen RTL, and needs a review of its own.
- Static IR drop is judged on the default feed and on feed points at the strap
  ends, not on bump or pad positions, which the plan does not give.
- Synthesis reads the kit's cell Liberty (revision 0.1.4), while layout,
  flat timing and sign-off read the open flow platform's copy (0.1.3).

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
placement, the equivalence of that placed netlist with the RTL, `signoff run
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
| `make clock-gating`, `make clock-skew` | registers behind clock gates with the reason for each ungated group; skew and arrival by gate |
| `make proofs` | the proofs and properties for the surviving mutants (about 30 minutes, outside CI) |
| `make pictures` | the layout pictures in `runs/` |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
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
