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

Every figure comes from the release 1.6 build (see Release below) unless its
row names another run. signoff-all-15 is one `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone with an empty `build/` at feb040a, with the project checks
inside it (`make clock-gating`, `make clock-tree`, `make spare-distance`,
`make spare-use`, `make equiv-release` and the rest). handoff-17 is its
`make handoff`, classes-9 its `make cell-classes`, power-17 its `make power`,
and release-stream-10 and release-top-10 the `signoff run --release` of each
level on that build. Later commits change only documents and run records,
none of them an input of the build. Release 1.5's figures are from
signoff-all-14 (0e7b644), classes-8 and power-16. Runs are listed in
[runs/README.rst](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `pbl_stream` | SIGNOFF PASS, release bars | SIGNOFF OPEN: 28 checks pass, `lock` among them, `mutants` open on a row that starts with 'tool:' (25 of 30 caught, bar 26; see Closed and open); `--release` SIGNOFF FAIL on `mutants` alone, since a release admits no open item (29 checks pass, `lock` and `record` among them) | signoff-all-15, release-stream-10 | feb040a |
| sign-off of `pbl_top` | SIGNOFF PASS, release bars | SIGNOFF OPEN: 29 checks pass, `levels` open because the partition's run is open; `--release` SIGNOFF FAIL on `levels` alone, which reads release-stream-10 (30 checks pass, `lock` and `record` among them, mutants 26 of 30 and 19 of 20) | signoff-all-15, release-top-10 | feb040a |
| throughput | 4 samples per cycle | 4 (bench, `workload`) | signoff-all-15 | feb040a |
| input-to-output latency | 5,648 cycles, as the model | 5,648, and every output cycle equal to the model in all 20 cases (12 runs), on the RTL and on both netlists of each level | signoff-all-15 | feb040a |
| setup and hold, both modes, slow and fast, extracted, 5% OCV | no negative slack; release 1.5 bars +1.12 ns (partition) and +1.18 ns (top) at func slow | partition +1.379 / +0.083 ns, top +2.534 / +0.105 ns (func slow setup, fast hold); shift +3.230 / +0.083 and +3.299 / +0.097 ns; release 1.5 +1.221 / +0.087 and +2.120 / +0.100 | signoff-all-15 | feb040a |
| flow against sign-off, worst slack | aim: within 30 ps | setup at slow -0.3 ps (partition) and -7.1 ps (top), hold at fast +0.1 and -20.7 ps; no endpoint within 1 ns of the worst more than 2.5 ps optimistic; fast-corner setup of the top 92 ps pessimistic | signoff-all-15 (`make correlation`) | feb040a |
| flat timing across the hierarchy | no negative slack | func slow setup +1.378 ns, fast hold +0.075 ns; shift +3.299 / +0.076 ns | signoff-all-15 | feb040a |
| flat against the partition alone | equal inside, the partition's Liberty never optimistic | no miss at 5 ps tolerance, inside and on the boundary; 41,720 internal endpoints in shift mode, the partitions' spare scan links among them | signoff-all-15 (`make hierarchy-timing`) | feb040a |
| partition size | 24,600 placed cells, corrected from 16,000 ([plan](doc/plan.rst), Sizing) | 20,679 synthesized, 27,438 placed: 26,750 of the design and 688 spare (release 1.5: 26,794 and 688); 2,675 setup and slew repair cells from the margin of 1.20 ns (release 1.5: 2,812) | signoff-all-15, classes-9 | feb040a |
| top size | 10,600 placed cells, corrected from 13,000 | 6,698 synthesized (the sign-off command's count; release 1.5 6,828, see Closed and open), 12,262 placed: 10,714 of the design and 1,548 spare (release 1.5: 10,222 and 1,548) | signoff-all-15, classes-9 | feb040a |
| placed total | 109,000 cells, corrected from 77,000 | 122,014 (4 x 27,438 + 12,262), of them 117,714 of the design (8.0% over) and 4,300 spare; by class in [runs/sizing.rst](runs/sizing.rst) | classes-9 | feb040a |
| spare cells | every site where logic may stand within 200 um of a whole free group; about 2% of the placed standard-cell area ([plan](doc/plan.rst), Spare cells) | partition 40 groups, 11,619 um2, 2.13% of 545,133 um2, farthest site 182.43 um; top 90 groups, 26,144 um2, 11.6% of 226,176 um2, farthest site 177.21 um, channel rows 913.11 um (left out); block 3.02%; every spare register behind a free spare gate, 0 spare faults ([runs/spares.rst](runs/spares.rst)) | signoff-all-15 (`make spare-distance`, `make spare-use`), classes-9 | feb040a |
| metal-only fix with spares | rehearsed, not released | on release 1.5's build, with `make rehearsal` at 0e7b644: CTRL bit 1 stopping MODES_CNT, 1 spare register with its group's gate for the enable, 4 spare gates in 4 groups and one region gate opened, 18 pins moved, base layers unchanged; logic, layout, timing, decks, design, bench and gatesim pass, `record` fails on the fix's 8 new excepted endpoints, the project's clock-gating check passes on the used register, the reach left is 329.49 um ([runs/eco.rst](runs/eco.rst)) | rehearsal-7, signoff-reh-13, signoff-reh-14 | 0e7b644 |
| clock gating | throughout | 20,368 of 21,687 design registers behind gates (93.9%): each partition 94.8%, the top's own 83.8%; every ungated group listed with its measured hold share and reason; the 500 spare registers counted apart, each behind a free spare gate ([runs/clock-gating.rst](runs/clock-gating.rst)) | signoff-all-15 (`make clock-gating`) | feb040a |
| clock gates' enables, both modes, slow, typical and fast | no negative slack | partition +1.938 ns setup (slow) and +0.221 ns hold (fast), top +2.596 / +0.326 ns | signoff-all-15 (`make clock-tree`) | feb040a |
| clock slew at every tree pin | 150 ps at typical (sign-off's clock pins), tree held to 150 ps at fast and 200 ps at slow | at most 106 / 84 / 158 ps (partition) and 107 / 76 / 165 ps (top) at typical, fast and slow, both modes | signoff-all-15 (`make clock-tree`) | feb040a |
| partition outline | fixed at RTL freeze from 53% starting utilization | die 1,619.04 x 1,254.96 um (2,031,830 um2, locked goal met), unchanged; 53.41% at the floorplan, 55.05% after placement with the spare cells' 0.58% of the core beside it | signoff-all-15 | feb040a |
| top outline | L, notch a quarter at the northeast | 3,498.24 x 3,870.72 um bounding box (13,540,708 um2, locked goal met), notch exactly a quarter, 10.156 mm2 | signoff-all-15 | feb040a |
| channels between partitions | 30 um at most | 26.46 and 26.46 um; a 74.88 um band of top rows between `u_stream2` and `u_stream3` | signoff-all-15 | feb040a |
| port registers | beside their pins ([plan](doc/plan.rst), Floorplan and clocking) | 150 per partition within 32.6 um, 133 in the top within 27.2 um (limit 60 um) | signoff-all-15 (`make check-targets`) | feb040a |
| static IR drop, default feed | 2% partition, 1% top, 3% per rail | VDD 0.048% + 0.086%, VSS 0.052% + 0.115%, every top strap a source | signoff-all-15 | feb040a |
| static IR drop, stated feed points | as above | partition VDD 0.103%, VSS 0.097%; top VDD 0.253%, VSS 0.294%, fed at both ends of every top strap | handoff-17 | feb040a |
| partner exchange | 4 cycles, at most 5 | 4 edges, one top register on all 132 bits | signoff-all-15 | feb040a |
| sample reset against a node's decision | no access after a not-ready answer (interface, Node rules) | never in 4,020 trials of the routed partition, the assertion stepped in 2 ps across the ring edges of the decision at slow and fast; release 1.5's partition in a window of 14 to 40 ps at each corner and edge ([runs/reset-race.rst](runs/reset-race.rst)) | reset-race-1 to reset-race-4 | acb7271 |
| clock arrival at the partition pins | within 150 ps, slow corner | `clk_smp` 1.170 to 1.278 ns after the top's registers, spread 0.108 ns (release 1.5: 0.055 ns) | signoff-all-15 | feb040a |
| DRC | no marker | none; rule sets below | signoff-all-15 | feb040a |
| LVS, antennas | none | none at both levels | signoff-all-15 | feb040a |
| power at the workload, sign-off | release 1.5 bars 9.87 mW per partition, 6.23 mW in the top's own cells, 45.71 mW for the block | partition 9.667 mW, top's own cells 6.188 mW, block 44.856 mW (release 1.5: 9.656, 5.723 and 44.346 mW); the spares 0.010 and 0.088 mW in the project's power run (power-17) | signoff-all-15 | feb040a |
| power saved by the gates | measured on layouts that differ only in the gates | sign-off: partition 13.65 to 9.51 mW (30.3%), block 66.58 to 43.67 mW (34.4%); own run, workload: 11.10 to 8.25 mW and 53.36 to 38.01 mW; noise only: 11.07 to 8.30 mW and 53.90 to 39.08 mW ([runs/power.rst](runs/power.rst)); measured on release 1.2 | baseline-2, so-base-power-*, so-gated-power-*, power-*-1 | ef6737a, 794f747 |
| scan shift simulation | every chain | 4 chains at each level pass, with 80 spare flops in the partition's and 180 in the top's, each behind its spare gate; a cut chain and a spare held in reset fail | signoff-all-15 | feb040a |
| four-state simulation | no unknown output after reset | none, on the RTL and the routed netlists | signoff-all-15 | feb040a |
| equivalence with earlier RTL | gates read as enables, both levels | every module that release 1.3 leaves unchanged equal to release 1.2 (19 modules, `pbl_rnode` with release 1.6's ready synchronizer applied to its old text, and the filter's candidate outputs); both levels equal to the frozen RTL, the partition with its three changed files from release 1.3 and both levels' `pbl_rnode` with the same mend (below, RTL freeze); placed partition with its spares equal to the RTL | signoff-all-15 | feb040a |
| mutants caught | 85% of 30, 70% of 20 in control | partition 25 of 30 (open, 'tool:' row) and 18 of 20; top 26 of 30 and 19 of 20; the survivors of release 1.5, each in [tb/README.rst](tb/README.rst) | signoff-all-15 | feb040a |
| coverage | 90% of lines and branches | partition 99.7% / 98.7%, top 99.7% / 98.6% | signoff-all-15 | feb040a |
| bench time | all runs under 40 s together | RTL simulation of the 12 runs 20.4 s (partition) and 21.5 s (top) | signoff-all-15 | feb040a |
| withdrawn 1024x64 macro | in no netlist | none in the RTL, synthesized, placed and routed netlists and DEF of both levels | signoff-all-15 | feb040a |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports | all written with a manifest, the spare cells and gates in every netlist and layout; 168 LEF pins against 170 GDS labels | handoff-17 | feb040a |
| top's Liberty against its own timing | within 50 ps, never optimistic | never optimistic, 0.6 to 12.3 ps pessimistic at all 312 port checks at slow, typical and fast, also against sign-off's parasitics | handoff-17 | feb040a |
| ECO stage | scripted, metal-only capable | partition 80 changes and top 8 at the hold margin, 0 router violations, setup margins of 1.17 and 1.23 ns met before the round; a metal-only round with spare cells keeps the base layers ([runs/eco.rst](runs/eco.rst)) | signoff-all-15, rehearsal-7 | feb040a, 0e7b644 |
| CI | passes, about 20 minutes | 20 passed, 0 failed, 19.4 minutes beside signoff-all-15, with the spare-use, spare-check and clock-gating selftests and the partition's mutant step on its 'tool:' row | ci-17 | feb040a |

DRC rule sets. Both levels ran the kit's main and extra rules in `make
signoff` (signoff-all-15, whose log notes no rule set left out): the top has
12,262 placed cells, and its configuration does not set `extra_rules =
false`, which takes effect over 10,000 cells. The extra rules took 837 s at
the top against 469 s for the main rules alone, when measured once at release
1.4 (extra-1-top, try-1-top-decks). The release runs ran the main rules alone
at both levels, since the sign-off command leaves the extra rules out of any
release of over 10,000 cells. The
kit's density rules ran at neither level, since the flow places no metal
fill. Each level checks its own cells; the top takes the partition as a black
box that passed its own run.

## Release

Release 1.6 mends two faults of release 1.5's RTL and keeps its flow,
outlines, pins, macro places, power grid and spare cells
(doc/design_review.rst, F1 and F2; [runs/signoff-1.6.rst](runs/signoff-1.6.rst)).
A written TOL above 74 is now stored as 74, as GUARD and EXT are stored at
their limits, so no window of a confirmed Y pair is cut at any TOL that the
register accepts (doc/plan.rst, Latency budget). The ring node's ready
synchronizer is cleared by the ring reset and samples the sample reset as
data, so the reset's assertion reaches the node's request logic only from the
synchronizer's second stage, and an access is never performed after a
not-ready answer (doc/plan.rst, Sample-domain reset;
[runs/reset-race.rst](runs/reset-race.rst)). The bench's `dme_y` and
`rst_smp` were regenerated from the mended model, and `rst_both` came out
unchanged. Both levels were synthesized and laid out again.

From a fresh clone with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`
ran at feb040a (signoff-all-15, 42 minutes): every project check passed, and
the sign-off command gave SIGNOFF OPEN for `pbl_stream` (28 checks pass,
`mutants` open on its 'tool:' row) and then for `pbl_top` (29 checks pass,
`levels` open because the partition's run is open). The clone stands beside
the locked limits, so `lock` ran in it and passed, with the bench equal to its
locked copy. From that checkout and build, `signoff run --release` failed for
`pbl_stream` on `mutants` alone (release-stream-10, 29 checks pass, `lock` and `record` among them, 9 minutes), since a
release admits no open item, and then for `pbl_top` on `levels` alone, which
reads release-stream-10 (release-top-10, 30 checks pass, `lock` and `record` among them, 10 minutes). On the same build `make
handoff` (handoff-17) wrote every view and passed both of its checks. CI (`.ci/run` with an empty HOME, ci-17)
passed 20 of 20 steps in a fresh clone at feb040a, in 19.4 minutes beside
signoff-all-15. runs/signoff-1.6.rst has the excerpts.

| figure | `pbl_stream` 1.5 | `pbl_stream` 1.6 | `pbl_top` 1.5 | `pbl_top` 1.6 |
|---|---|---|---|---|
| power at the workload, sign-off | 9.656 mW | 9.667 mW (bar 9.87) | own cells 5.723 mW, block 44.346 mW | own cells 6.188 mW (bar 6.23), block 44.856 mW (bar 45.71) |
| worst setup, func / shift, slow | +1.221 / +3.087 ns | +1.379 / +3.230 ns (bar +1.12) | +2.120 / +3.317 ns | +2.534 / +3.299 ns (bar +1.18) |
| worst hold, func / shift, fast | +0.087 / +0.087 ns | +0.083 / +0.083 ns | +0.100 / +0.100 ns | +0.105 / +0.097 ns |
| synthesized cells | 20,549 | 20,679 | 6,828 | 6,698 |
| placed cells, design / spare | 26,794 / 688 | 26,750 / 688 | 10,222 / 1,548 | 10,714 / 1,548 |
| setup and slew repair cells | 2,812 | 2,675 | 1,474 | 1,633 |
| spares' power, `make power` at the workload | 0.011 mW | 0.010 mW, 0.12% of the run's 8.372 mW | 0.102 mW | 0.088 mW, 1.6% of the run's 5.533 mW (1,548 spare cells and 44 clock cells that serve spares alone) |

The top's own cells take 0.465 mW more than at release 1.5, 0.04 mW under
their bar. Release 1.5's top, built again from 7405f02 and measured with
`make power` (power-18), gives 5.069 mW against 5.533 mW now, and 0.454 mW of
the 0.464 mW lies in the top's clock tree buffers (2.563 to 3.018 mW, 511 to
518 buffers). Why the tree costs more was not found.

Release 1.5 (0e7b644, signoff-all-14, handoff-16, release-stream-9,
release-top-9, ci-16) put every spare register behind a spare clock gate and
kept the RTL, the bench, the outlines, the pins, the macro places and the
power grid of release 1.4. Each group of spares has its own gate
(`sg13g2_slgcp_1`, GATE tied low, SCE on `scan_en`), and a region gate on the
free clock feeds the group gates of ten groups, so that in func mode the free
clock reaches one spare pin a region and no clock edge reaches a spare
register (doc/plan.rst, Spare cells;
[runs/spare-gates.rst](runs/spare-gates.rst)). The groups are inserted after
global placement, and repair works toward the setup bars
([runs/spares.rst](runs/spares.rst)). The rehearsed fix of release 1.4 was
made again with a spare gate for its enable ([runs/eco.rst](runs/eco.rst)).
It is not part of a release, and its scripts and patch (`make rehearsal`,
`tests/cases/rehearsal/`, `signoff/rehearsal/`) run at 0e7b644 on release
1.5's build, outside the build and CI. Release 1.6's layout does not need
them.

| figure | `pbl_stream` 1.4 | `pbl_stream` 1.5 | `pbl_top` 1.4 | `pbl_top` 1.5 |
|---|---|---|---|---|
| power at the workload, sign-off | 10.56 mW | 9.656 mW (bar 9.87) | own cells 8.00 mW, block 50.24 mW | own cells 5.723 mW (bar 6.23), block 44.346 mW (bar 45.71) |
| spares' power at the workload | 0.92 mW over release 1.3 at sign-off | 0.011 mW, 0.13% of the run's 8.364 mW (`make power`: 688 spare cells and 17 clock cells below the region gates) | 2.36 mW over release 1.3 at sign-off | 0.102 mW, 2.0% of the run's 5.069 mW (`make power`: 1,548 spare cells and 46 clock cells that serve spares alone) |
| spare gate arrangement | none, registers on the free clock | a gate a group, 4 region gates over 38 groups, 2 groups on `clk_ring` | none | a gate a group, 9 region gates over 89 groups, 1 group on `clk_ring` |
| worst setup, func / shift, slow | +1.107 / +2.968 ns | +1.221 / +3.087 ns (bar +1.12) | +0.385 / +2.649 ns | +2.120 / +3.317 ns (bar +1.18) |
| worst hold, func / shift, fast | +0.066 / +0.066 ns | +0.087 / +0.087 ns | +0.103 / +0.103 ns | +0.100 / +0.100 ns |
| setup and slew repair cells | 2,321 | 2,812 | 1,798 | 1,474 |
| placed cells, design / spare | 25,960 / 640 | 26,794 / 688 | 10,215 / 1,440 | 10,222 / 1,548 |
| spare share of the placed standard-cell area | 1.90% | 2.12% | 10.5% | 11.8% |
| farthest site from a whole free group | 176.49 um | 182.43 um | 175.17 um (channel rows 916.47 um, left out) | 177.21 um (channel rows 913.11 um, left out) |
| DRC rule sets, `make signoff` | main and extra | main and extra | main and extra | main and extra |
| DRC rule sets, `--release` | main | main | main | main |

Release 1.4's figures are from signoff-all-9 and classes-6, and release 1.5's
from signoff-all-14, classes-8 and power-16. The block's power is four
partitions and the top's own cells. At release 1.4 the spare registers ran on
the free clock, and the spares' cost is given there as the rise over release
1.3 (9.64 mW per partition, 5.64 mW in the top's own cells).

The partition's bench still catches 25 of 30 drawn mutants against a bar of
26, and its run stays open on the 'tool:' row of `signoff/pending`, which the
locked pending list keeps as it is. The row says what the command's own proofs
of mutants 92 and 11 do (so-mut-15, so-mut-16). Both hold a clock gate open.
The command clears 92 in its model that takes each gate as its registers'
enable, where 92's extra loads reload the held values, so its full miter proof
never runs on 92. The extra loads of 11 change the edge lane's registers, that
model reaches a compared point in frame 12, and the full miter proof then
stops with its output asserted in frame 5. Neither log names the point
(tb/README.rst, Survivors of the edge term). A proof by induction shows every
port of the filter equal after a reset (`make proofs`, item
`stream_11_edge_gate_open`), and the other four survivors have proofs too. No
case can catch any of them, so the proofs stand in for the check.

Release 1.4 (bfdd36c, signoff-all-9, handoff-15, release-stream-8,
release-top-8, ci-13) added the spare groups with their registers on the free
clock, at 0.92 mW a partition and 2.36 mW in the top's own cells, and was
built and checked with the same two open items.
Release 1.3 (92e4ccb, signoff-all-8, handoff-14, release-stream-7,
release-top-7, ci-12) replaced the Mode S preamble test (W1) and was built and
checked with the same two open items. Release 1.2 (b62883c, signoff-all-7,
handoff-13, release-stream-6, release-top-6, ci-11) gave SIGNOFF PASS at both
levels and at the release bars, with the clock gates in the RTL: 93.8% of the
block's registers behind gates, and sign-off's power at the workload cut from
66.6 to 43.7 mW against a baseline of the frozen RTL through the same flow.
Release 1.1 is commit c2e25f3 (signoff-all-3, release-stream-2,
release-top-2), with SIGNOFF PASS at both levels and its release bars.
Release 1.0 (8be785f, signoff-all-2) placed the port registers where timed
placement pulled them, up to 2.2 mm from their pins, and its `make handoff`
failed on one port of the top's timing model
([runs/port-registers.rst](runs/port-registers.rst)).

## Closed and open

Closed: a written TOL above 74 is stored as 74, and the bench shows no window
of a confirmed Y pair cut with TOL, EXT and GUARD at their limits (F1 in
doc/design_review.rst). The ring node reads the sample reset only through its
ready synchronizer, which the ring reset clears, and a timed simulation of the
routed partition finds no access performed after a not-ready answer, where
release 1.5's partition performed one in a window of 14 to 40 ps at each
corner and edge (F2). Both levels were laid out again from the mended RTL,
meet the release 1.5 bars of power and setup, and keep every other target
(tables above). The project's own checks of `make signoff` pass, and all
sign-off checks pass at both levels except the two open ones named below.
The spare cells of release 1.5 are unchanged: every spare register sits
behind a spare clock gate that is closed in func mode and open in shift, and
`flow/spare_use.py` defines a used spare for every check that counts spares
(E1 to E5).

Open, none of which a locked limit covers:

- The partition's mutant bar: 25 of 30 caught against 26, on a row in
  `signoff/pending` that starts with 'tool:' (above). So neither level is
  signed off at release 1.6: the partition's run is open on `mutants`, and
  the top's on `levels`, which reads the partition's run. The row was tried
  again with sign-off 1.6d on the mended RTL and gave the same 25 of 30 with
  the same survivors (signoff-all-15; so-mut-16 at release 1.5).
- The survivors left by the bench are listed with their reasons in
  [tb/README.rst](tb/README.rst): lost resets behind gates that are open
  during reset, the edge lane's gate held open, a wrap limit that no window
  reaches, a time-stamp bit, an amplitude bit that no record can set and a CRC
  state that no frame at `ring_in` reaches. The wrap limit's proof rests on a
  derived bound on pulse windows, since `xw_bounds` stays undecided.
- The setup bars are met by repair margins (1.20 ns in the partition, 1.25 ns
  in the top), not by a placement that costs the spares nothing. The margin
  takes the partition's setup and slew repair cells from 2,053 to 2,675
  (2,812 at release 1.5, 2,321 at release 1.4), and its power stays under the
  bar. Final setup still scatters by 0.1 to 0.4 ns with placement alone
  (runs/spares.rst).
- The rehearsal on release 1.5's build (rehearsal-7, runs/eco.rst) fails the
  sign-off command's `record` check on the fix's 8 new excepted endpoints
  (1,496 against 1,488), and leaves the partition's farthest site 329.49 um
  from a whole free group, since the fix used cells of four groups, one of
  them a region gate. The bench never writes the new CTRL bit, so its pass
  shows only that nothing else changed, and the top was not judged with the
  patched partition. A real fix needs a case for the bit. Its scripts and
  patch run at 0e7b644 on release 1.5's build.
- The timer does not read from the gate cell's state table that SCE opens a
  spare gate whose GATE is tied low, so the shift constraints hold every free
  spare gate open by case analysis. A gate that a fix uses has left its tie
  net and is timed by its enable. Both modes hold `scan_en` constant, so the
  flow checks no slew on its tree; the top repairs it at placement with the
  case lifted, and the partition's tree meets the limit as built.
- The top's spare share is 11.6% of its placed standard-cell area,
  against about 2% in the plan, because its bands need 90 groups for the
  200 um reach whatever their size. The 46 clock cells between the top's tree
  and its region gates still run and take most of the top's spare power.
- The project's clock-tree report gives the func-mode arrival spread of
  gated pins as infinite, because the free spare registers take no clock edge
  there; the check passes on slew and the enables' slack, and only the
  shift-mode lines give every register's spread (runs/signoff-1.5.rst). The
  top's clock arrival at the partition pins spreads over 0.108 ns, against
  0.055 ns at release 1.5 and a limit of 0.150 ns.
- The flat timing check passed while the shift constraints left 468 scan
  inputs of each partition untimed at the top, since it compares no endpoint
  counts; the hierarchy check found them (signoff-all-10). The change-list
  writer's fix for tie nets over eight loads has no selftest case of its own;
  rehearsal-7 shows every tie net at eight loads or fewer.
- The bench's RTL time is 20.4 s (partition) and 21.5 s (top) in
  signoff-all-15, within its 40 s budget, but it follows the
  machine's load: at release 1.4, eight runs side by side, as the sign-off
  command runs them, gave 39.5 to 44.2 s at both levels (so-bench-*), and
  CI noted 45 s (ci-14). The command notes an overrun and passes.
- A case that is not first in its run starts from the state that the case
  before left, so the gate-level check's random and all-ones starts reach
  only the first case of each run.
- `make proofs` passes 29 of its 32 items on the release 1.6 RTL
  (proofs-16, 66 minutes), the same as on release 1.3's (proofs-13-all):
  `top_97_cand_tc_enable_inverted` is undecided at 900 s, `xw_bounds` at
  600 s, and the patch of release 1.1's survivor 5 has no site in the gated
  RTL.
- The equivalence of the partition with the frozen RTL runs twice, since the
  proof from any start state with `pbl_rnode` frozen as well was undecided
  (see RTL freeze).
- The top's own registers are 83.8% gated. The partner exchange (132 bits)
  stays on the free clock, because its gate on a new value needs a 33-bit
  compare per stream, which overflowed the top's routing between partners
  in a trial.
- Static IR drop is judged on the default feed and on feed points at the strap
  ends, not on bump or pad positions, which the plan does not give.
- The placed total is 122,014 cells, of them 117,714 of the design, 8.0% over
  the corrected plan of 109,000, mostly from the partition's setup repair
  toward its bar (2,675 repair cells against 2,053 at the flow's old margin).
  The top has 10,714 placed cells of the design against 10,600 in the plan.
- The top's synthesized cell count follows the partition's timing view, not
  the top's RTL alone. The sign-off command synthesizes nothing: its `size`
  check counts the project's netlist, whose synthesis times the top against
  the partition's slow view from its placed abstract. Release 1.3's RTL
  synthesized against release 1.2's view gave 6,712 cells, and release 1.2's
  RTL against release 1.3's view 6,859, each netlist byte for byte that of the
  release whose view it took (synth-swap-1). The 6,859-cell netlist had 195
  more inverters (616 against 421), 110 of them fed by another inverter, and
  34 fewer buffers. With the spares the view changed again: 6,712 cells at
  release 1.4, 6,828 at release 1.5 and 6,698 at release 1.6. Which pins of
  the view move the count was not isolated.
- No case of the bench cuts a window any more. With TOL, EXT and GUARD at
  their limits the earliest window of a Y confirmation starts at the oldest
  sample in the line, and the fit keeps the margin at 0 or above, so the cut
  and drop of `pbl_wgen` and WIN_CUT's increment are reached by no case. Line
  and branch coverage do not show this, and a mutant drawn there could only be
  answered by a proof.
- The timed simulation of the sample reset (runs/reset-race.rst) models no
  metastability and holds the timing checks' notifiers, so a register that
  misses its window keeps the value at its edge. It runs one case (a write of
  T_LOW), two phases of `clk_smp`, the slow and fast corners without OCV, and
  ideal pin edges without the top's reset synchronizer. The margin of the
  120 ns minimum reset length against the node's drop of its request at the
  third ring edge was not measured. It runs outside CI and `make signoff`.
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

The third is release 1.6, which mends two faults that the plan's rules show:
`pbl_regs` stores a written TOL above 74 as 74, and the ready synchronizer of
`pbl_rnode` is cleared by the ring reset and samples the sample reset as data
(doc/design_review.rst, F1 and F2). The old texts of `pbl_rnode`, at the
freeze and at release 1.2, take the synchronizer's mend
(`flow/ready_sync.patch`) before they are read, so both proofs still cover
the rest of the module, and `pbl_regs` comes from the work tree as before.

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
classes, the spare distance, the used-spare rules and the clock-gating count
of spare registers.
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
| `make rehearsal` | the metal-only rehearsal on a copy of the partition's final database: the RTL patch in `tests/cases/rehearsal/`, its synthesis, the change list (`flow/eco_spares.py`), the round with spare cells, its sign-off on `signoff/rehearsal/pbl_stream.toml` and the clock-tree, clock-gating and scan shift checks; `REHEARSAL_RELEASE` names the release's build, and nothing is written there ([runs/eco.rst](runs/eco.rst)); `make eco-spares-selftest` shows a fix taking a register with its group's gate0 and the next fix taking the next group, and stops the change list on a dropped register and on a released gate tied high |
| `make equiv-stream` | equivalence of the placed partition with its RTL |
| `make equiv-frozen-stream`, `make equiv-frozen-top` | equivalence of each level's synthesized netlist with the RTL of the freeze (66b6ad0), clock gates read as load enables, the partition with the modules of release 1.3 from the work tree; `make equiv-frozen-selftest` fails it on a misgated pulse list |
| `make equiv-release` | equivalence of every module that release 1.3 leaves unchanged with its RTL at release 1.2 (b62883c), each module as its own top, `pbl_rnode` with release 1.6's ready synchronizer applied to its old text (`flow/ready_sync.patch`), and of the candidate outputs of `pbl_mf`; the verdicts go to `build/equiv_release/results.txt`, and `make equiv-release-selftest` fails it on a changed operator of `pbl_fe` and a moved filter tap |
| `make check-withdrawn`, `make check-withdrawn-routed` | no RTL file, netlist or DEF instantiates the withdrawn 1024x64 macro |
| `make check-targets` | floorplan, pin, layer and scan-chain targets of both levels |
| `make spare-distance` | per level, the farthest row site where logic may stand from every cell of a whole spare group (bar 200 um), and the distance reached in the top's channel rows, which are left out; `make spare-distance-selftest` fails it on a layout with a group removed and on a small one with a group put to use |
| `make spare-use` | per level, the free and used spare cells of the final netlist by the rules of `flow/spare_use.py` ([plan](doc/plan.rst), Free and used spares), and the spare faults; `make spare-use-selftest` fails it on a spare register on the free clock, a free register behind a used gate0, a gate tied high and a used register behind a shut region gate |
| `make scan-sim-stream`, `make scan-sim-top` | scan shift simulation through every chain |
| `make reset-race` | timed simulation of the routed partition (`RACE_LAYOUT`) with its SDF at the slow and fast corners, the sample reset asserted in 2 ps steps across the ring edges of a node's decision; fails where an access is performed after a not-ready or status-less answer ([runs/reset-race.rst](runs/reset-race.rst)); outside CI and `make signoff` |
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
