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
the commit it was made from.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 4 samples per cycle | 4 (bench, `workload`) | ci-2 | 9c15764 |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in 12 runs | ci-2 | 9c15764 |
| placed timing at 8.695 ns, slow corner, scan, OCV | WNS no worse than -0.43 ns | partition +0.637 ns, top +1.172 ns | place-2, route-top-2 | b26d330, 1b22b05 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.714 ns, hold +0.055 ns over both modes and three corners | signoff-stream-4 | b26d330 |
| top setup and hold, routed and extracted | no negative slack | setup +1.360 ns, hold +0.081 ns (flow's own timing) | route-top-2 | 1b22b05 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +1.250 ns, hold +0.098 ns, 74 mW | signoff-top-2 | 7915844 |
| partition size | 16,000 cells planned | 20,672 synthesized at `PPL_DEPTH` 8, 25,812 placed | synth-1, signoff-stream-3 | b26d330 |
| top size | 13,000 cells planned | 8,376 standard cells synthesized, 10,942 placed | place-2 | b26d330 |
| placed total | 77,000 cells | 114,956 placed (4 x 25,812 + 11,708); 88,627 logic cells over all levels | signoff-stream-4, signoff-top-1 | b26d330, 9c15764 |
| partition starting utilization | 53% | 52.99% (1,619.04 x 1,254.96 um) | place-2 | b26d330 |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um, notch exactly a quarter | place-2 | b26d330 |
| channels between partitions | 30 um at most | 26.46 and 26.46 um in the west leg; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | route-top-2 | 1b22b05 |
| partition static IR drop | 2% | 0.05%, fed at its own TopMetal1 pins | signoff-stream-4 | b26d330 |
| top static IR drop | 1% | 0.09% on the default feed over all top straps | signoff-top-2 | 7915844 |
| partition DRC, LVS, antennas | none | none, LVS clean | signoff-stream-4 | b26d330 |
| top global route | no overflow | none, after a band replaced the `u_stream2` and `u_stream3` channel (3,266 tracks over before) | route-top-2 | 1b22b05 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 17 of 20, top 27 of 30 and 18 of 20 | ci-2 | 9c15764 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | signoff-stream-4 | b26d330 |
| withdrawn 1024x64 macro | in no netlist | in none of the RTL, synthesized, placed and routed netlists | ci-2 | 9c15764 |

## Closed and open

Closed: the specification, the reference model, the RTL of both levels at
full size (`PPL_DEPTH` = 8, set from the first synthesis), the testbench with
its twelve runs, scan insertion and the flow to GDS at both levels. The
partition's whole `signoff run` gives SIGNOFF PASS (signoff-stream-4), and its
figures are recorded in `runs/signoff.csv`. The top's whole `signoff run`
gives SIGNOFF PASS with 30 checks (signoff-top-2, recorded too), after its
first run had failed `equiv` and `rtl` only on `u_stream0`'s scan inputs
([runs/top-route.rst](runs/top-route.rst)).

The design is not yet signed off as a whole: `make signoff` must also run the
project's own checks, and not all of them are written. Open, with their rows
in `signoff/pending`:

- The short four-state simulation (no unknown control output after reset,
  review finding R6) was run by hand on both levels but is not a project
  script yet.
- Flat timing across the hierarchy, the check of the IR-drop split between the
  levels, the exchange bound on the routed top, and the clock-tree skew and
  insertion report are not written. The scan shift simulation
  (`make scan-sim-stream scan-sim-top`) exists and passes.
- Static IR drop is judged with the sign-off command's default feed over all
  top straps (0.05% in the partition, 0.09% in the top), not with the real
  bump or pad positions, which the plan does not give yet.
- The partition is 29% over its planned cell count at the smallest accepted
  `PPL_DEPTH` ([runs/sizing.rst](runs/sizing.rst)).
- Two DME pulses 4.5 to 8 us apart can open a Mode S window without need (W1 in
  [doc/design_review.rst](doc/design_review.rst)).
- The frozen outlines are in the specification but not yet in the locked
  limits, which only the lock's keeper can change.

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
