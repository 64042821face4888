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

Figures name the run in [runs/README.rst](runs/README.rst) that gave them and
the commit it was made from. signoff-all-1 is one `make signoff` from the
sources at b74c976: both levels rebuilt to GDS, the project's checks, and
`signoff run` on the partition and then the top.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record within 2% | signoff-all-1 | b74c976 |
| sign-off of `pbl_top` | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record within 2% | signoff-all-1 | b74c976 |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-1 | b74c976 |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in 12 runs | signoff-all-1 | b74c976 |
| placed timing at 8.695 ns, slow corner, scan, OCV | WNS no worse than -0.43 ns | partition +0.637 ns, top +1.172 ns | place-2, route-top-2 | b26d330, 1b22b05 |
| setup and hold, both modes, slow and fast, extracted | no negative slack | partition +0.714 / +0.055 ns, top +1.250 / +0.098 ns | signoff-all-1 | b74c976 |
| flat timing across the hierarchy | no negative slack | setup +0.545 ns (func, slow), hold +0.052 ns (fast) | signoff-all-1 | b74c976 |
| partition size | 25,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 20,672 synthesized at `PPL_DEPTH` 8, 25,527 placed | synth-1, size-2 | 619416e |
| top size | 11,500 placed cells, corrected from 13,000 | 8,150 synthesized, 11,493 placed | size-2 | 619416e |
| placed total | 113,900 cells, corrected from 77,000 | 113,601 placed (4 x 25,527 + 11,493), by class in [runs/sizing.rst](runs/sizing.rst) | size-2 | 619416e |
| clock gating | throughout | 12,872 of 21,335 registers gated (60.3%): partition 65.6%, the top's own 0%; 5,680 registers with an enable have no gate | gating-1 | 619416e |
| partition starting utilization | 53% | 52.99%, die 1,619.04 x 1,254.96 um | signoff-all-1 | b74c976 |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um, notch exactly a quarter, 10.156 mm2 | signoff-all-1 | b74c976 |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-1 | b74c976 |
| static IR drop | 2% partition, 1% top, 3% per rail | VDD 0.048% + 0.078%, VSS 0.042% + 0.090%, on the default feed | signoff-all-1 | b74c976 |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-1 | b74c976 |
| clock arrival at the partition pins | within 150 ps, slow corner | 1.288 to 1.416 ns, spread 0.128 ns | signoff-all-1 | b74c976 |
| DRC, LVS, antennas | none | none at both levels | signoff-all-1 | b74c976 |
| power at the workload | none set | partition 15.3 mW, top 74.0 mW | signoff-all-1 | b74c976 |
| scan shift simulation | every chain | 4 chains at each level pass; a cut chain fails | signoff-all-1 | b74c976 |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-1 | b74c976 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 17 of 20, top 27 of 30 and 18 of 20 | ci-3 | b74c976 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | signoff-all-1 | b74c976 |
| withdrawn 1024x64 macro | in no netlist | in none of the RTL, synthesized, placed and routed netlists | ci-3 | b74c976 |

## Closed and open

The design is signed off: `make signoff` at b74c976 rebuilt both levels from
the sources to GDS, passed the scan shift, four-state, flat-timing and target
checks, and gave SIGNOFF PASS for `pbl_stream` and then `pbl_top`.
`signoff/pending` is empty. CI (`make ci`, run ci-3 in a fresh clone) passes
11 of 11 steps.

Still open, none of which a limit covers:

- Clock gating covers 73.3% of the registers, with gates that synthesis
  infers beside those of the RTL. The top's own registers are 11.9% gated,
  and 458 registers of each partition and 1,076 of the top keep a load
  enable without a gate, each group with its reason
  ([runs/clock-gating.rst](runs/clock-gating.rst)). These layouts have had
  nine of the sign-off checks, not a whole run.
- The planned size was corrected to the placed layouts (113,900 cells
  against the first 77,000), after two causes of excess were removed
  ([runs/sizing.rst](runs/sizing.rst)). The sign-off rows above predate that
  change, and the layouts of size-2 have not had a whole sign-off run.
- Static IR drop is judged with the sign-off command's default feed over all
  top straps, not with bump or pad positions, which the plan does not give.
- The flow's extraction is about 0.125 ns optimistic in setup against the
  sign-off command's, and the worst flat paths lie 0.17 ns below the
  partition's own sign-off ([runs/flat-timing.rst](runs/flat-timing.rst)).
- Two DME pulses 4.5 to 8 us apart can open a Mode S window without need (W1 in
  [doc/design_review.rst](doc/design_review.rst)).
- The frozen outlines are in the specification and the flow, not yet in the
  locked limits, which only the lock's keeper can change.

## RTL freeze

The RTL is frozen at commit 66b6ad0, the last one to change `rtl/`, with 99.2%
of lines and 98.2% of branches covered by the bench (signoff-stream-4). From
here on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage. The outlines are frozen with it
(`frozen_core` in `flow/pbl_stream.settings.tcl`; both outlines are in
`doc/plan.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after checking its tools.
It runs the model's self-tests, the withdrawn-macro check against its bad
input, the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the partition's flow through global placement, the equivalence of
that placed netlist with the RTL, `signoff run --early` at both levels, and the
floorplan and scan target check. It ends with a line `N passed, N failed`.

`make` rebuilds every result from the committed files into `build/`: the
macro set, synthesis, floorplan, scan swap, power grid, placement with scan
stitching, clock trees, routing, fill and GDS at both levels, and the
partition's hand-off views that the top uses. Stages rerun when the content of
their inputs changes. Other targets:

| target | what it does |
|---|---|
| `make layout-stream`, `make layout-top` | one level's layout |
| `make equiv-stream` | equivalence of the placed partition with its RTL |
| `make check-withdrawn` | no netlist or RTL file instantiates the withdrawn 1024x64 macro |
| `make check-targets` | floorplan, pin, layer and scan-chain targets of both levels |
| `make scan-sim-stream`, `make scan-sim-top` | scan shift simulation through every chain |
| `make four-state` | four-state simulation from an unknown start, RTL and routed netlists |
| `make flat-timing` | timing of both levels' routed netlists together, per mode and corner |
| `make signoff-targets` | IR-drop split, exchange bound, clock arrival at the partitions, outlines |
| `make signoff` | everything above from a clean checkout, then `signoff run` on both levels |
| `make cell-classes` | every placed cell of both levels by class, into `build/cell_classes/` |
| `make clock-gating` | share of registers behind clock gates and the reason for each ungated group |
| `make clock-skew` | clock skew and the clock arrival at the registers by gate or port, slow and fast |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. Synthesis, layout,
simulation and the equivalence check use the tools named in
[tools/README.rst](tools/README.rst), which also lists their versions and which
step each runs. Open tools take the rest: Verilator for the bench, OpenROAD for
pictures and KLayout for the GDS merge, with the IHP SG13G2 kit and the open
flow's platform files.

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
