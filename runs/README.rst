Runs
====

One row per run that produced a figure used in the documents. Slack is setup
at the slow corner unless the stage says otherwise; hold is the worst of the
slow and fast corners. Commits name the state of the repository that the run
was made from; a run marked "tree" was made from uncommitted work on top of
that commit, which a later commit took in unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - synth-1
     - 94f8d61 tree
     - ``pbl_stream``
     - synthesis, ``PPL_DEPTH`` 8 to 24
     - +0.03 (estimate)
     - 0
     -
     -
     -
     - 20,627 cells at depth 8
   * - place-1
     - 5586a86
     - both
     - placement, no scan
     - +1.33 / +2.17
     - 0
     - -0.40 / -0.70 (no tree)
     -
     -
     - 52.98% / 62%
   * - place-2
     - b26d330
     - both
     - placement with scan
     - +0.637 / +1.524
     - 0
     - -0.272 / -0.621 (no tree)
     -
     -
     - 52.99% start, 54.5% placed / 62%
   * - route-stream-1
     - b26d330
     - ``pbl_stream``
     - final, extracted
     - +0.834
     - 0
     - +0.069
     - 1 track
     - 0
     - 2.03 mm2 die
   * - cts-top-1
     - b26d330
     - ``pbl_top``
     - clock tree
     - +1.363
     - 0
     - +0.102
     -
     -
     - 13.54 mm2 bounding box
   * - route-top-1
     - b26d330
     - ``pbl_top``
     - global route, stopped
     -
     -
     -
     - 3,266 tracks on 787 edges
     -
     -
   * - signoff-stream-1
     - 66b6ad0 tree
     - ``pbl_stream``
     - whole sign-off, SIGNOFF FAIL (18 passed)
     - +1.070
     -
     - +0.063
     -
     - 0
     - 511,285 um2 cells
   * - signoff-stream-2
     - 66b6ad0 tree
     - ``pbl_stream``
     - whole sign-off, SIGNOFF FAIL (27 passed)
     - +0.714
     -
     - +0.055
     -
     - 0
     - 511,285 um2 cells
   * - signoff-stream-3
     - b26d330
     - ``pbl_stream``
     - whole sign-off, SIGNOFF FAIL (28 passed, record)
     - +0.714
     -
     - +0.055
     -
     - 0
     - 511,285 um2 cells

   * - signoff-stream-4
     - b26d330
     - ``pbl_stream``
     - whole sign-off with ``--record``, SIGNOFF PASS (28 passed)
     - +0.714
     -
     - +0.055
     -
     - 0
     - 511,285 um2 cells
   * - route-top-2
     - 1b22b05
     - ``pbl_top``
     - final, extracted, GDS
     - +1.360
     - 0
     - +0.081
     - 0
     - 0
     - 13.54 mm2 bounding box
   * - signoff-top-1
     - 9c15764
     - ``pbl_top``
     - whole sign-off, SIGNOFF FAIL (28 passed; equiv, rtl, record)
     - +1.250
     -
     - +0.098
     -
     - 0
     - 13.54 mm2 die, 62.5% used
   * - signoff-top-2
     - 7915844
     - ``pbl_top``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +1.250
     -
     - +0.098
     -
     - 0
     - 13.54 mm2 die
   * - flat-1
     - c08a167 tree
     - both, flat
     - flat timing, func and shift, slow and fast
     - +0.545
     - 0
     - +0.052
     -
     -
     -
   * - four-state-1
     - c08a167 tree
     - ``pbl_top``
     - four-state simulation, RTL and routed netlists: pass
     -
     -
     -
     -
     -
     -
   * - targets-1
     - c08a167 tree
     - both
     - own targets: IR split 0.132% worst rail, exchange 4 edges, pin
       spread 0.128 ns: pass
     -
     -
     -
     -
     -
     -
   * - signoff-all-1
     - b74c976
     - both
     - ``make signoff`` from the sources: both levels SIGNOFF PASS with
       record, scan, four-state, flat-timing and target checks pass (27 min)
     - +0.714 / +1.250
     - 0
     - +0.055 / +0.098
     - 0
     - 0
     - 2.032 / 10.156 mm2
   * - ci-1
     - b26d330
     - both
     - ``make ci`` in a fresh clone: 11 passed, 0 failed
     -
     -
     -
     -
     -
     -
   * - ci-2
     - 9c15764
     - both
     - ``make ci`` in a fresh clone: 11 passed, 0 failed
     -
     -
     -
     -
     -
     -
   * - ci-3
     - b74c976
     - both
     - ``make ci`` in a fresh clone, with coverage: 11 passed, 0 failed
     -
     -
     -
     -
     -
     -
   * - withdrawn-1
     - 67dcbc8
     - both
     - withdrawn-macro check run by hand on the routed netlists and DEF
       files of signoff-all-1: none found
     -
     -
     -
     -
     -
     -
   * - w1-rate-1
     - 54c2af2
     - model
     - W1 rate in one stream, typical and heavy DME loads, seeds 1 and 2:
       33 to 2,219 Mode S windows a second with no Mode S present
     -
     -
     -
     -
     -
     -
   * - handoff-1
     - 67dcbc8 tree
     - both
     - ``make handoff`` with the scripts of 33cc03c, every corner extracted
       with the nominal rules: views written, pin check pass, model check
       fail
     - +0.825 / +1.360
     - 0
     - +0.069 / +0.082
     -
     -
     -
   * - handoff-2
     - 0fe00f5
     - both
     - ``make handoff`` with corner extraction: views written, pin check
       pass, model check fail at all three corners; ``handoff-selftest``
       pass
     - +0.637 / +1.199
     - 0
     - +0.056 / +0.095
     -
     -
     -
   * - rc-study-1
     - 1ccc005 tree
     - both
     - extraction study on the seeded layouts, by hand: kit minimum and
       maximum rules, corner scale, capacitance trims
     - -3.70 / -4.07 (maximum rules)
     -
     -
     -
     -
     -
   * - layout-rc-1
     - 07d7416 tree
     - ``pbl_stream``
     - final, extracted per corner, GDS, hand-off views
     - +1.139
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 55% utilization
   * - layout-rc-1
     - e0426a9
     - ``pbl_top``
     - final, extracted per corner, GDS
     - +1.376
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 62% utilization
   * - signoff-stream-rc-1
     - 07d7416 tree
     - ``pbl_stream``
     - ``--only parasitics,slack,electrical,clocks,sdc,constrained``: 6
       passed, SIGNOFF PARTIAL
     - +1.254
     -
     - +0.046
     -
     -
     -
   * - signoff-top-rc-1
     - e0426a9
     - ``pbl_top``
     - ``--only parasitics,slack,electrical,clocks,sdc,constrained``: 6
       passed, SIGNOFF PARTIAL
     - +1.470
     -
     - +0.093
     -
     -
     -
   * - flat-rc-1
     - e0426a9
     - both, flat
     - flat timing, func and shift, slow and fast, per-corner SPEFs
     - +1.050
     - 0
     - +0.024
     -
     -
     -
   * - size-1
     - 67dcbc8
     - both
     - final, rebuilt in a scratch build folder; cells by class
       (``make cell-classes`` at 1a8c5c0)
     - +0.834 / +1.360
     - 0
     - +0.069 / +0.081
     - 1 track / 0
     - 0
     - 25,812 / 11,708 cells
   * - size-trial-reset
     - a764f66 and a trial script
     - ``pbl_stream``
     - final, with the reset ports' trees also rebuilt at placement (not
       kept)
     - +1.418
     - 0
     - +0.065
     - 0
     - 0
     - 25,623 cells
   * - size-2
     - 619416e
     - both
     - final; cells by class at 1a8c5c0; placed partition proved equal to
       its RTL, scan shift and targets pass at both levels
     - +1.152 / +1.427
     - 0
     - +0.058 / +0.082
     - 0 / 0
     - 0
     - 25,527 / 11,493 cells
   * - size-trial-early-hold
     - 619416e and a trial script
     - both
     - final, with the placement stage's hold buffers removed after its
       setup repair (not kept)
     - +1.420 / +1.427
     - 0
     - +0.056 / +0.082
     - 0 / 0
     - 0
     - 25,670 / 11,493 cells
   * - gating-1
     - f078d4d
     - both
     - ``make clock-gating`` on the size-2 netlists: 60.3% of 21,335
       registers gated; the bypassed gate fails the check
     -
     -
     -
     -
     -
     -
   * - signoff-only-stream-1
     - 619416e
     - ``pbl_stream``
     - ``signoff run --only slack,electrical,clocks`` on size-2: 3 passed
     - +1.172
     -
     - +0.044
     -
     -
     -
   * - signoff-only-top-1
     - 619416e
     - ``pbl_top``
     - ``signoff run --only slack,electrical,clocks`` on size-2: 3 passed
     - +1.299
     -
     - +0.047
     -
     -
     -
   * - signoff-only-stream-2
     - 619416e
     - ``pbl_stream``
     - ``signoff run --only frozen,size,goals,record,placement`` on size-2:
       4 passed, frozen not applicable
     -
     -
     -
     -
     -
     - 510,750 um2 cells
   * - flat-2
     - 619416e
     - both, flat
     - flat timing of the size-2 layouts, func and shift, slow and fast
     - +0.923
     - 0
     - +0.042
     -
     -
     -
   * - four-state-2
     - 619416e
     - ``pbl_top``
     - four-state simulation of the size-2 routed netlists: pass
     -
     -
     -
     -
     -
     -
   * - handoff-3
     - cde2b0b
     - both
     - ``make handoff HANDOFF_GUARD=0``, with input loads as the driving cell
       sees them and no guard band. The model read at most 1.5, 0.9 and
       0.3 ps better than the own timing at slow, typical and fast. Model
       check fail
     - +0.637 / +1.199
     - 0
     - +0.056 / +0.095
     -
     -
     -
   * - handoff-probe-1
     - 1a781fe
     - ``pbl_top``
     - sessions by hand, outside the flow. Path reports of single ports on
       the handoff-2 views, pin-to-cell distances, the capacitance of each
       net in the flow's and sign-off's slow SPEF, and sign-off's port slacks
       against the handoff-4 timing on sign-off's parasitics
     -
     -
     -
     -
     -
     -
   * - handoff-4
     - 1a781fe
     - both
     - ``make handoff`` and ``handoff-selftest`` after merging main, with the
       layouts of signoff-all-1 held by ``make -o``. Pin check pass. The
       model is 0.4 to 29 ps worse than the own timing, and 119 ps worse to
       119 ps better than the top on sign-off's parasitics, so the model
       check fails. Self-test pass
     - +0.637 / +1.199
     - 0
     - +0.049 / +0.093
     -
     -
     -
   * - handoff-5
     - 64d8c51
     - both
     - as handoff-4, after the model session was made to stop on an early
       path without the driving cell's delay. The same Liberty files and
       check reports, byte for byte. Self-test pass
     - +0.637 / +1.199
     - 0
     - +0.049 / +0.093
     -
     -
     -
   * - hier-path-1
     - 67dcbc8 tree
     - ``pbl_stream``, flat and alone
     - one path (``u_mf.modes_valid`` to ``u_regs.count[30]``), func slow, by
       hand in eight views: flat equals alone in each
     - +0.545 (kit Liberty) / +0.834 / +0.713 (sign-off SPEF)
     -
     -
     -
     -
     -
   * - flat-hier-1
     - cd7d78e
     - both, flat
     - flat timing, func and shift, slow and fast, platform Liberty, flow
       SPEF: pass
     - +0.834
     - 0
     - +0.069
     -
     -
     -
   * - flat-hier-2
     - cd7d78e
     - both, flat
     - flat timing as flat-hier-1 on the sign-off command's SPEFs: pass
     - +0.713
     - 0
     - +0.055
     -
     -
     -
   * - hier-1
     - 67dcbc8 tree
     - both
     - first version of the hierarchy check, since changed, timed by the
       layout tool: FAIL, 4 misses at ``u_stream3/u_mf.acc[25]``
     - +0.834
     - 0
     - +0.069
     -
     -
     -
   * - hier-2
     - 1d64552
     - both
     - ``make hierarchy-timing``, func and shift, slow and fast: PASS, Liberty
       optimism at most 3.5 ps
     - +0.834
     - 0
     - +0.069
     -
     -
     -
   * - hier-3
     - cd7d78e
     - both
     - ``make hierarchy-timing`` on the sign-off command's SPEFs: FAIL, the
       partition's Liberty views up to 0.156 ns optimistic at 1,982 port checks
     - +0.714
     - 0
     - +0.055
     -
     -
     -
   * - hier-selftest-1
     - 48ce8a5
     - both
     - ``make hierarchy-timing-selftest``: the kit's Liberty, a fast view and
       a cut table fail, as they must
     -
     -
     -
     -
     -
     -

   * - gating-synth-trials
     - 97c3b8c, one synthesis setting changed
     - both
     - synthesis only, a 30 ns period and other gating settings, to find
       why load enables stay ungated
     -
     -
     -
     -
     -
     - 642 and 204 gated bits at 8.695 ns, 658 and 220 at 30 ns
   * - gating-base
     - bb4e8b9, ``flow/clock_skew.tcl`` of 39e361f
     - both
     - final, without inferred gates; ``make clock-gating``, ``clock-skew``,
       ``cell-classes``; flat timing stopped (9 drivers without parasitics)
     - +1.068 / +1.446
     - 0
     - +0.032 / +0.086
     - 0
     - 0
     - 113,135 placed cells
   * - cg-pbl_stream-1
     - 2d423b9
     - ``pbl_stream``
     - ``signoff run --only`` of nine checks: ``rtl``, ``structure``,
       ``crossings`` and ``equiv`` could not read the netlist, stopped
     -
     -
     -
     -
     -
     -
   * - gating-2
     - 9e58d1a
     - both
     - final with inferred gates; equivalence, scan shift, targets, flat
       timing (+0.666 / +0.037), four-state, ``make clock-gating`` (73.3% of
       21,335 registers), ``clock-skew``, ``cell-classes``
     - +1.067 / +1.286
     - 0
     - +0.054 / +0.073
     - 0
     - 0
     - 108,790 placed cells
   * - cg-pbl_stream-2
     - 9e58d1a
     - ``pbl_stream``
     - ``signoff run --only design,equiv,rtl,structure,crossings,gatesim,``
       ``slack,clocks,electrical`` on gating-2: 9 passed
     - +1.186
     -
     - +0.055
     -
     -
     - clock skew 0.143 ns
   * - cg-pbl_top-1
     - 9e58d1a
     - ``pbl_top``
     - the same nine checks on gating-2: 9 passed
     - +1.369
     -
     - +0.076
     -
     -
     - clock skew 0.208 ns
   * - targets-cg-1
     - 5cf6dcf
     - both
     - ``make check-targets`` and its self-test on gating-2's layouts, with
       the test enable of every clock gate checked: pass, the bad case fails
     -
     -
     -
     -
     -
     - 176 and 37 gates
   * - eco-1
     - adcb3fa
     - both
     - ECO round with the single extraction, then fill and GDS: 27 and 4 delay
       cells
     - +0.834 / +1.276
     - 0
     - +0.100 / +0.103
     -
     - 0
     - 27 / 4 cells added
   * - eco-kit-0
     - adcb3fa, own extraction lines in a scratch copy
     - ``pbl_stream``
     - ECO round with the kit's figures before ``flow/extract.tcl``: 34 delay
       cells
     - +0.637
     - 0
     - +0.101
     -
     - 0
     - 34 cells added
   * - eco-2
     - a05b6ae
     - both
     - ECO round with the kit's per-corner extraction, then fill and GDS: 34
       and 2 delay cells
     - +0.637 / +1.141
     - 0
     - +0.101 / +0.101
     -
     - 0
     - 34 / 2 cells added
   * - signoff-eco-1
     - a05b6ae
     - both
     - ``signoff run --only slack,electrical`` on eco-2's layouts: both pass
     - +0.714 / +1.193
     -
     - +0.098 / +0.099
     -
     -
     -
   * - eco-metal-1
     - a05b6ae
     - ``pbl_stream``, copy of ``5_route.odb``
     - metal-only round, 4 pins reconnected: base layers unchanged, sign-off
       ``frozen``, ``routing`` and ``antenna`` pass
     - +0.629
     - 0
     - +0.056
     -
     - 0
     - no cell changed
   * - eco-worse-1
     - a05b6ae
     - ``pbl_stream``, copy of ``5_route.odb``
     - hand-written resize on a hold path: the round fails, timing worse at
       fast hold
     - +0.637
     -
     - +0.033
     -
     - 0
     -
   * - signoff-eco-2
     - 5612626
     - both
     - ``signoff run --only placement,routing,antenna`` on eco-2's layouts:
       both pass
     -
     -
     -
     -
     - 0
     - 511,780 / 201,710 um2 cells
   * - signoff-eco-3
     - 5612626
     - both
     - ``signoff run --only equiv,lvs,drc`` on eco-2's partition: pass;
       ``--only equiv`` and ``--only lvs`` on the top: pass
     -
     -
     -
     -
     - 0
     -
   * - eco-3
     - 9ef28bf
     - both
     - ECO round after clock gating, with extraction by OpenROAD, then fill
       and GDS: 21 and 12 delay cells
     - +1.185 / +1.371
     - 0
     - +0.100 / +0.102
     - 0 / 0
     - 0
     - 21 / 12 cells added
   * - signoff-eco-4
     - 9ef28bf
     - both
     - ``signoff run --only slack,electrical`` on eco-3's layouts: both pass
     - +1.186 / +1.372
     -
     - +0.097 / +0.108
     -
     -
     -
   * - eco-4
     - 6428260
     - both
     - ECO round with the constraints read again on the extracted wires,
       then fill and GDS: 22 and 1 delay cells
     - +1.185 / +1.534
     - 0
     - +0.102 / +0.103
     - 0 / 0
     - 0
     - 22 / 1 cells added
   * - signoff-eco-5
     - 6428260
     - both
     - ``signoff run --only slack,electrical`` on eco-4's layouts: both pass
     - +1.186 / +1.535
     -
     - +0.102 / +0.104
     -
     -
     -
   * - eco-metal-2
     - 6428260
     - ``pbl_stream``, copy of ``5_route.odb``
     - metal-only round on the clock-gated partition, 2 pins reconnected:
       base layers unchanged
     - +1.185
     - 0
     - +0.055
     -
     - 0
     - no cell changed
   * - rehearsal-1
     - 007e756
     - ``pbl_stream``, copy of the spare build's ``final.odb`` (41 groups)
     - metal-only functional fix with spare cells (CTRL bit 1), a NOR2 fed
       from 700 um away: base layers unchanged
     - +0.947
     - 0
     - +0.066
     -
     - 0
     - 1 spare register and 5 spare cells used
   * - signoff-reh-1 to signoff-reh-4
     - 007e756
     - ``pbl_stream``, rehearsal-1
     - ``signoff run --only`` logic, decks, timing and layout on
       ``signoff/rehearsal/pbl_stream.toml``: every check passes
     - +0.947
     -
     - +0.066
     -
     - 0
     -
   * - rehearsal-2
     - cb98ffc
     - ``pbl_stream``, copy of the spare build's ``final.odb`` (40 groups)
     - ``make rehearsal``: the fix of rehearsal-1 with every net of the
       patch taken within 200 um: base layers unchanged
     - +1.101
     - 0
     - +0.067
     -
     - 0
     - 1 spare register and 5 spare cells used, 1.5 mm of new wire
   * - signoff-reh-5
     - cb98ffc
     - ``pbl_stream``, rehearsal-2
     - ``signoff run --only logic,layout,timing,decks,project``: SIGNOFF
       FAIL, 25 passed, ``record`` fails on release 1.3's figures; clock
       tree and scan shift pass, clock gating fails on the used spare
       register, which has no hold share
     - +1.107
     - 0
     - +0.067
     -
     - 0
     - 538,470 um2 cells
   * - signoff-reh-6
     - cb98ffc
     - ``pbl_stream``, the spare build that rehearsal-2 started from
     - ``signoff run --only placement,power,slack,exceptions,record``:
       ``record`` fails on cell area and power
     - +1.107
     - 0
     - +0.066
     -
     -
     - 538,470 um2 cells
   * - mut-pbl_stream-1
     - 0ee07cc
     - ``pbl_stream``
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 27 of 30, control 19 of 20; lines 99.2%, branches 98.2%
   * - mut-pbl_top-1
     - 0ee07cc
     - ``pbl_top``
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30, control 18 of 20; lines 99.4%, branches 98.2%
   * - proofs-all-1
     - a3488f0 tree
     - both
     - ``make -f tests/proofs.mk proofs``, 29 min on one core
     -
     -
     -
     -
     -
     - 11 of 12 items pass; the proof of top mutant 106 is undecided
   * - so-stream-x2
     - ddf7d2f tree
     - ``pbl_stream``
     - flow extraction by OpenRCX; ``--only parasitics,slack,electrical,clocks``: 4 passed
     - +1.138
     -
     - +0.038
     -
     -
     -
   * - so-top-x2
     - ddf7d2f tree
     - ``pbl_top``
     - as so-stream-x2; the flow's final report read +1.015 / +0.092
     - +1.016
     -
     - +0.092
     -
     -
     -
   * - signoff-all-2
     - c70a511
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build: every project check, SIGNOFF PASS at both levels (29 and 30 checks), record written; 41 minutes
     - +1.186 / +1.535
     - 0
     - +0.102 / +0.104
     - 0 / 0
     - 0
     - 24,601 / 10,580 cells
   * - ci-4
     - c70a511
     - both
     - ``make ci`` in a fresh clone: 13 passed, 0 failed, 12.6 minutes
     -
     -
     -
     -
     -
     -
   * - handoff-6
     - 3384d63
     - both
     - ``make handoff`` on the signoff-all-2 build: stopped at the manifest, which found the extractor's log beside a SPEF
     -
     -
     -
     -
     -
     -
   * - handoff-7
     - ebadea5
     - both
     - ``make handoff`` with the routed load for late timing too: the model up to 21 ps optimistic in setup at the ``ddc_s3`` inputs (not kept)
     -
     -
     -
     -
     -
     -
   * - port-trial-1
     - 8be785f and a trial change
     - ``pbl_top``
     - ``set_dont_touch`` on the input port buffers after ``buffer_ports``: the ``ddc_s3`` ports are still driven by repair's repeaters, top setup +0.789 ns, model 57 ps pessimistic at ``ddc_s3_q[2]`` (not kept)
     - +0.789
     - 0
     - +0.104
     - 0
     - 0
     -
   * - port-trial-2
     - a1b948a and a trial change
     - both
     - each input buffer moved onto its pin after ``buffer_ports``: the ``ddc_s3`` ports still driven by repair's repeaters at the end; top setup +0.869 ns (not kept)
     - +0.869
     - 0
     - +0.101
     - 0
     - 0
     -
   * - handoff-8
     - 8be785f
     - both
     - ``make handoff`` on the signoff-all-2 build: every view and manifest written, pin check pass, model check pass at typical and fast, fail at slow (``ddc_s3_q[0]`` setup 52 ps pessimistic, bound 50)
     -
     -
     -
     -
     -
     -
   * - release-stream-1
     - 8be785f
     - ``pbl_stream``
     - ``signoff run --release`` on the signoff-all-2 build: SIGNOFF PASS, 30 checks with the record
     - +1.186
     - 0
     - +0.102
     - 0
     - 0
     - 2,031,830 um2 die
   * - release-top-1
     - 8be785f
     - ``pbl_top``
     - ``signoff run --release`` after release-stream-1: SIGNOFF PASS, 31 checks with the record
     - +1.535
     - 0
     - +0.104
     - 0
     - 0
     - 13,540,708 um2 bounding box
   * - classes-2
     - 8be785f
     - both
     - ``make cell-classes`` on the signoff-all-2 build
     -
     -
     -
     -
     -
     - 24,601 / 10,580 cells, 108,984 placed over the chip
   * - gating-3
     - 8be785f
     - both
     - ``make clock-gating`` on the signoff-all-2 build: 73.3% of 21,335 registers gated
     -
     -
     -
     -
     -
     -
   * - ci-5
     - e41da26
     - both
     - ``make ci`` in a fresh clone: 13 passed, 0 failed, 12.6 minutes
     -
     -
     -
     -
     -
     -
   * - port-reg-1
     - 32c8fb2
     - both
     - layout to GDS with each port register held beside its pin: farthest 27.0 um (partition) and 29.9 um (top); top model within 4 ps of its own timing; ``make hierarchy-timing`` fails, scan path 8.7 ps optimistic on the views
     - +1.359 / +1.729
     - 0
     - +0.089 / +0.099
     - 0
     - 0
     -
   * - lib-trial-1
     - 32c8fb2 and a trial change
     - both
     - synthesis against the platform's cell Liberty 0.1.3 instead of the kit's 0.1.4: equivalence passes, 19,652 / 7,840 cells synthesized (not kept)
     - +1.284 / +0.958
     - 0
     - +0.098 / +0.094
     - 0
     - 0
     -
   * - port-reg-2
     - 2284f98
     - both
     - late output arcs of the views guarded: ``make hierarchy-timing`` passes, no boundary path better on the views than flat; top laid out again on the new views
     - +1.359 / +1.186
     - 0
     - +0.089 / +0.087
     - 0
     - 0
     -
   * - signoff-all-3
     - 2284f98
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 34 minutes: SIGNOFF PASS, 29 checks (partition) and 30 (top), every project check passes
     - +1.360 / +1.186
     - 0
     - +0.089 / +0.104
     - 0
     - 0
     - 2,031,830 / 13,540,708 um2
   * - handoff-9
     - 2284f98
     - both
     - ``make handoff`` on the signoff-all-3 build: every view written, pin check and model check pass at all three corners, the model 0.7 to 4.1 ps pessimistic
     -
     -
     -
     -
     -
     -
   * - classes-3
     - c2e25f3
     - both
     - ``make cell-classes`` on the signoff-all-3 build
     -
     -
     -
     -
     -
     - 24,706 / 10,760 cells, 109,584 placed over the chip
   * - gating-4
     - c2e25f3
     - both
     - ``make clock-gating`` on the signoff-all-3 build: 73.3% of 21,335 registers gated
     -
     -
     -
     -
     -
     -
   * - release-stream-2
     - c2e25f3
     - ``pbl_stream``
     - ``signoff run --release`` on the signoff-all-3 build: SIGNOFF PASS, 30 checks with the record
     - +1.360
     - 0
     - +0.089
     - 0
     - 0
     - 2,031,830 um2 die
   * - release-top-2
     - c2e25f3
     - ``pbl_top``
     - ``signoff run --release`` after release-stream-2: SIGNOFF PASS, 31 checks with the record
     - +1.186
     - 0
     - +0.104
     - 0
     - 0
     - 13,540,708 um2 bounding box
   * - ci-6
     - 4b4dfd8
     - both
     - ``.ci/run`` (``make ci``) in a fresh clone with an empty ``HOME``: 13 passed, 0 failed, 11.0 minutes
     -
     -
     -
     -
     -
     -
   * - hier-selftest-2
     - 2284f98
     - both
     - ``make hierarchy-timing-selftest`` on the port-reg-2 layouts: the kit's Liberty, the fast view and a truncated table each fail, as they must
     -
     -
     -
     -
     -
     -
   * - proofs-all-2
     - 8e5d1a2
     - both
     - ``make proofs``, 22 min wall clock (induction runs its base case and step side by side)
     -
     -
     -
     -
     -
     - 18 of 19 items pass; ``xw_bounds`` (the ages of pulse windows behind the proof of partition mutant 24) undecided at its 10-minute limit
   * - proofs-all-3
     - f01c3c8
     - both
     - ``make proofs`` after the merge, 21 min wall clock: the same verdicts as proofs-all-2
     -
     -
     -
     -
     -
     - 18 of 19 items pass; ``xw_bounds`` undecided at its 10-minute limit
   * - xw-pdr-1
     - 40c06e1
     - ``pbl_stream``
     - ``xw_bounds`` alone by ABC's PDR (``aigsmt z3``) with a 45-minute limit, outside ``make proofs``: undecided at frame 70
     -
     -
     -
     -
     -
     - 0 of its assertions proved
   * - proofs-all-4
     - 6b10206 tree
     - both
     - ``make proofs`` with the shared harness bodies (``xw_harness.svh``, ``mf_pair.svh``), 22 min wall clock: the same verdicts as proofs-all-3
     -
     -
     -
     -
     -
     - 18 of 19 items pass; ``xw_bounds`` undecided at its 10-minute limit

   * - lib-compare-1
     - dc86284
     - cell Liberty
     - ``make lib-compare``, the platform's 0.1.3 against the kit's 0.1.4 at six corners: PASS, the same 84 cells, pins, functions and arcs; delay ratios 0.9943 to 1.0050, mean 1.0000
     -
     -
     -
     -
     -
     -
   * - eqv-clean-1
     - fb0dbd3
     - both
     - ``make equiv-frozen-stream equiv-frozen-top equiv-frozen-selftest`` in a fresh clone with an empty ``build/``, 96 s: both levels equal to the frozen RTL, the misgated pulse list differs
     -
     -
     -
     -
     -
     -
   * - lib-selftest-1
     - dc86284
     - cell Liberty
     - ``make lib-compare-selftest``: the good case passes; a missing cell, a changed function, a missing pin, a missing arc, an unclosed group, an unknown group and a missing corner each fail, as they must
     -
     -
     -
     -
     -
     -
   * - activity-1
     - f878ad7
     - ``pbl_top`` RTL
     - ``make activity`` on the workload and the noise-only case: 20,506 of
       21,347 register bits in groups that hold at 25% or more of their
       edges, 7,634 of them without a gate
     -
     -
     -
     -
     -
     -
   * - eqv-trial-1
     - fb0dbd3 tree (reverted)
     - both
     - ``u_amap.active`` and the top's ``u_amap.amap_index`` and ``amap_active`` behind RTL gates: equal to the frozen RTL (35 s with synthesis), placed partition equal to the trial RTL; a misgated map undecided after 7.3 min
     -
     -
     -
     -
     -
     -
   * - eqv-clone-1
     - eqv-trial-1 tree
     - ``pbl_stream``
     - equivalence of the placed partition with gates cloned by hand: an inferred gate's copy proved, an RTL gate's copy undecided unless the job starts from a reset
     -
     -
     -
     -
     -
     -
   * - so-power-stream-1
     - 03427bc
     - ``pbl_stream``
     - ``signoff run --only power`` on the build of 03427bc: 13.206 mW, as signoff-all-3
     -
     -
     -
     -
     -
     -
   * - so-power-top-1
     - 03427bc
     - ``pbl_top``
     - ``signoff run --only power`` on the same build, without the partition's run: the top's own cells 12.044 mW
     -
     -
     -
     -
     -
     -
   * - power-base-workload-1
     - 4f8a316
     - both
     - ``make power`` on the build of 03427bc, workload: ``u_stream0`` 10.663 mW (clock tree 36.5%), whole block 51.666 mW (38.2%), 1.7 min
     -
     -
     -
     -
     -
     -
   * - power-selftest-1
     - 4f8a316
     - both
     - ``make power-selftest`` on the same build: a missing activity file, a netlist of other names and a missing SPEF each fail, as they must
     -
     -
     -
     -
     -
     -
   * - span-100, span-200, span-300
     - fedd28e, span edited
     - both
     - frozen RTL with the gate copies of the clock stage at a span of 100, 200 and 300 um, own power run at the workload: partition 12.268, 11.300 and 11.097 mW (10.663 without copies), 324, 126 and 55 copies
     - +1.281, +1.408, +1.435
     - 0.000
     - +0.063, +0.081, +0.079
     -
     -
     -
   * - baseline-2
     - ef6737a
     - both
     - ``make baseline``: the flow of HEAD on the RTL of 66b6ad0, to the final layouts
     - +1.435
     - 0.000
     - +0.079
     -
     -
     -
   * - power-base-workload-2, power-base-noise-1
     - ef6737a
     - both
     - ``make power`` on the baseline: partition 11.097 and 11.069 mW, block 53.363 and 53.895 mW (workload, noise only)
     -
     -
     -
     -
     -
     -
   * - so-base-power-stream, so-base-power-top
     - ef6737a
     - both
     - ``signoff run --only power`` on the baseline: 13.646 and 11.999 mW, block 66.58 mW
     -
     -
     -
     -
     -
     -
   * - activity-2
     - 2f78463
     - ``pbl_top`` RTL
     - ``make activity`` on the gated RTL: 20,008 of 21,347 register bits behind RTL gates (93.7%), 519 bits in groups that hold at 25% or more without a gate
     -
     -
     -
     -
     -
     -
   * - gating-5
     - 794f747
     - both
     - ``make clock-gating`` on the final layouts: partition 4,645 of 4,904 (94.7%), top's own 1,440 of 1,719 (83.8%), block 20,020 of 21,335 (93.8%); every ungated group listed with its hold share
     -
     -
     -
     -
     -
     -
   * - clock-tree-2
     - 794f747
     - both
     - ``make clock-tree``: gating checks met in both modes at three corners (worst setup +0.871 ns, hold +0.220 ns, partition), tree slew at most 0.176 ns against 0.200 ns at slow, partition clock pins within 0.041 ns
     - +0.871
     -
     - +0.220
     -
     -
     -
   * - power-gated-workload-1, power-gated-noise-1
     - 794f747
     - both
     - ``make power`` on the gated layouts: partition 8.252 and 8.297 mW, block 38.011 and 39.080 mW (workload, noise only)
     -
     -
     -
     -
     -
     -
   * - so-gated-power-stream, so-gated-power-top
     - 794f747
     - both
     - ``signoff run --only power`` on the gated layouts: 9.511 and 5.622 mW, block 43.67 mW
     -
     -
     -
     -
     -
     -
   * - proofs-gated-1
     - da94c78 tree
     - ``pbl_stream`` and ``pbl_top`` RTL
     - ``prove_mutant.py`` on the gated RTL's survivors, one item per run, reachability limit 300 s: 1, 107 and 97 equivalent in under 1 s each, 110 different in frame 26 (7 s), the four bad patches of these miters different (up to 232 s for ``bad_step_no_reset``), 23 undecided at the limit (456 s)
     -
     -
     -
     -
     -
     -
   * - proofs-gated-2
     - da94c78 tree
     - ``pbl_stream`` RTL
     - ``prove_mutant.py`` with the partition miter (16,206 latches), limit 600 s: 28 equivalent in 312 s, ``bad_rec_amp_reset_one`` different in frame 1, ``top_15_blank_q_no_reset`` equivalent in 418 s
     -
     -
     -
     -
     -
     -
   * - pdr-source-tc-1
     - da94c78 tree
     - ``pbl_stream`` RTL
     - ABC's PDR on the reduced miter of 23 that proofs-gated-1 left (1,191 latches), outside ``make proofs``, limit 600 s: undecided at frame 71
     -
     -
     -
     -
     -
     -
   * - so-mut-stream, so-mut-top
     - 2f78463
     - both
     - ``signoff run --only mutants,coverage`` on the gated RTL: partition 21 of 30 and 17 of 20, top 24 of 30 and 15 of 20 caught; coverage 99.3% / 98.1% and 99.5% / 98.1%
     -
     -
     -
     -
     -
     -
   * - so-mut-stream-p3
     - 2f78463 tree
     - ``pbl_stream``
     - the same with ``patience = 3`` in the partition's configuration: the same survivors, so the setting was not kept
     -
     -
     -
     -
     -
     -
   * - signoff-all-4
     - a3f2df5
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 38.5 min: every project check passes; SIGNOFF OPEN at both levels, 28 checks pass, mutants open (and ``levels`` at the top); record in 21d2af3
     - +0.872 / +1.321
     - 0.000
     - +0.070 / +0.102
     - 0
     - 0
     - 25,471 / 9,844 cells
   * - gating-6, clock-tree-3
     - a3f2df5
     - both
     - ``make clock-gating`` and ``make clock-tree`` inside signoff-all-4: 93.8% of the block's registers behind gates; every gating check and tree slew met
     -
     -
     -
     -
     -
     -
   * - handoff-10
     - a3f2df5
     - both
     - ``make handoff`` on the signoff-all-4 build: every view, LEF pins equal the GDS labels, the top's Liberty 1.3 to 12.0 ps pessimistic at all 312 port checks
     -
     -
     -
     -
     -
     -
   * - classes-4
     - a3f2df5
     - both
     - ``make cell-classes`` on the signoff-all-4 build: 25,471 and 9,844 placed cells, 111,728 over the chip
     -
     -
     -
     -
     -
     -
   * - release-stream-3, release-top-3
     - a3f2df5
     - both
     - ``signoff run --release`` on the signoff-all-4 build: SIGNOFF FAIL at both levels, 29 checks pass, the mutant bar fails (and ``levels`` at the top)
     -
     -
     -
     -
     -
     -
   * - ci-8
     - 21d2af3
     - both
     - ``.ci/run`` with an empty HOME in a fresh clone: 15 passed, 0 failed, 20.8 min
     -
     -
     -
     -
     -
     -
   * - proofs-gated-3
     - d3bb241
     - ``pbl_stream`` and ``pbl_top`` RTL
     - ``make proofs`` with the eight older patches rewritten for the gated RTL, stopped after its first eleven items, with the other twenty run beside it by ``prove_mutant.py`` in three processes of one item at a time, same limits: 97's enable of ``cand_tc`` undecided at 900 s (1,140 s), 11 equivalent in 879 s (undecided at the limit in the second run), 23 undecided (1,214 s), ``xw_bounds`` undecided (601 s), 28 in 524 s, 15 in 675 s, every other item under 6 minutes
     -
     -
     -
     -
     -
     - 27 of 31 items pass; misses ``stream_5_d_neg_inverted`` (no site in the gated RTL), ``top_97_cand_tc_enable_inverted``, ``stream_23_source_tc_no_reset``, ``xw_bounds``
   * - map-mut-stream-1, map-mut-top-1
     - 2b52e94 tree
     - both
     - ``signoff run --only mutants`` with the four channel-map cases as an extra bench (runs/cases-map.rst): 25 of 30 and 17 of 20 (partition), 25 of 30 and 17 of 20 (top); 6, 21, 22, 24, 11, 98 and 106 caught
     -
     -
     -
     -
     -
     -
   * - so-mut-fld-stream, so-mut-fld-top
     - 5f0c13d
     - both
     - ``signoff run --only mutants`` with the ``fields`` case as an extra bench (runs/cases-fields.rst): 22 of 30 and 18 of 20 (partition), 25 of 30 and 16 of 20 (top); 4, 110, 30 and 105 caught
     -
     -
     -
     -
     -
     -
   * - so-mut-both-stream, so-mut-both-top
     - 5f2271b
     - both
     - ``signoff run --only mutants -j 6`` with all five extra cases, both levels side by side: 26 of 30 and 17 of 20 (partition), 26 of 30 and 18 of 20 (top), both bars met; the pending rows had to be removed
     -
     -
     -
     -
     -
     -
   * - signoff-all-5
     - 22093e3
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 59 min, with the five extra cases: every project check passes; SIGNOFF PASS for ``pbl_stream`` (29 checks) and ``pbl_top`` (30), mutants 26 of 30 and 18 of 20 at each level; the same DEF and netlists as signoff-all-4 and the same record
     - +0.872 / +1.321
     - 0.000
     - +0.070 / +0.102
     - 0
     - 0
     - 25,471 / 9,844 cells
   * - release-stream-4, release-top-4
     - 22093e3
     - both
     - ``signoff run --release`` on the signoff-all-5 build: SIGNOFF FAIL at both levels, 29 checks pass; the locked bench alone catches 21 and 24 of 30 mutants, and ``levels`` fails at the top
     -
     -
     -
     -
     -
     -
   * - handoff-11
     - 22093e3
     - both
     - ``make handoff`` on the signoff-all-5 build, 1.3 min: every view, 168 LEF pins against 170 GDS labels, the top's Liberty 1.3 to 12.0 ps pessimistic at all 312 port checks, both checks pass
     -
     -
     -
     -
     -
     -
   * - ci-9
     - ce26eaf
     - both
     - ``.ci/run`` with an empty HOME in a fresh clone: 15 passed, 0 failed, 23.7 min; mutants pass at both levels with the extra cases
     -
     -
     -
     -
     -
     -
   * - so-p1-bench
     - 5a55ffc tree
     - ``pbl_stream``
     - ``signoff run --only bench`` with the twelve older cases read from ``tests/cases/vectors/``: 12 of 12 runs pass, 17.6 s of RTL simulation, other jobs on the machine
     -
     -
     -
     -
     -
     -
   * - hb-bench-stream, hb-bench-top
     - 4093c2e
     - both
     - ``signoff run --only lock,design,bench`` with all seventeen cases in twelve runs, other jobs on the machine: 12 of 12 runs pass at each level, 36.1 s (partition) and 26.5 s (top) of RTL simulation
     -
     -
     -
     -
     -
     -
   * - bench-selftest-1
     - 6e21b9d tree
     - bench
     - ``make bench-selftest``, 11 s: the control pair passes, and the six bad later cases and two bad names each end in their own ``BENCH FAIL``; with ``BENCH_CONTROL=first+flipped`` and ``BENCH_FLIPPED=first+second`` the target fails (at 4093c2e)
     -
     -
     -
     -
     -
     -
   * - so-b2-stream, so-b2-top
     - 6e21b9d tree
     - both
     - ``signoff run --only lock,design,bench`` after the unparsed-line check: 12 of 12 runs pass, 26.4 s and 27.3 s of RTL simulation, other jobs on the machine
     -
     -
     -
     -
     -
     -
   * - so-mut-b2-stream, so-mut-b2-top
     - 6e21b9d
     - both
     - ``signoff run --only coverage,mutants -j 6``, both levels side by side, no extra bench: 26 of 30 and 18 of 20 at each level, coverage 99.5 / 98.4% and 99.7 / 98.3%
     -
     -
     -
     -
     -
     -
   * - signoff-all-6
     - 6e21b9d
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 42 min, all seventeen cases in the bench's runs: every project check passes; SIGNOFF PASS for ``pbl_stream`` (29 checks) and ``pbl_top`` (30), mutants 26 of 30 and 18 of 20 at each level, bench 22.4 s of RTL simulation at each level; the same DEF, netlists and record as signoff-all-5
     - +0.872 / +1.321
     - 0.000
     - +0.070 / +0.102
     - 0
     - 0
     - 25,471 / 9,844 cells
   * - handoff-12
     - 6e21b9d
     - both
     - ``make handoff`` on the signoff-all-6 build, 1 min: every view, 168 LEF pins against 170 GDS labels, the top's Liberty 1.3 to 12.0 ps pessimistic at all 312 port checks, both checks pass
     -
     -
     -
     -
     -
     -
   * - release-stream-5, release-top-5
     - 6e21b9d
     - both
     - ``signoff run --release`` on the signoff-all-6 build: SIGNOFF PASS for ``pbl_stream`` (30 checks, 9 min) and then ``pbl_top`` (31 checks, 14 min); the bench alone catches 26 of 30 and 18 of 20 at each level, ``levels`` reads release-stream-5
     -
     -
     -
     -
     -
     -
   * - ci-10
     - 6e21b9d
     - both
     - ``.ci/run`` with an empty HOME in a fresh clone: 16 passed, 0 failed, 23.9 min; the bench's self-test passes in 5 s, and mutants pass at both levels on the bench's own runs
     -
     -
     -
     -
     -
     -
   * - so-top-nopat
     - 6e21b9d tree
     - ``pbl_top``
     - whole ``signoff run`` of the top on the signoff-all-6 build with ``patience`` removed from its configuration: SIGNOFF PASS, 31 checks, no time-out, the same mutant verdicts; b62883c removes the setting
     -
     -
     -
     -
     -
     -
   * - signoff-all-7
     - b62883c
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 51 min, its first half beside ci-11, the top without ``patience``: every project check passes; SIGNOFF PASS for ``pbl_stream`` (29 checks) and ``pbl_top`` (30), mutants 26 of 30 and 18 of 20 at each level, bench 34.3 s and 21.8 s of RTL simulation; the same DEF, netlists and record as signoff-all-6
     - +0.872 / +1.321
     - 0.000
     - +0.070 / +0.102
     - 0
     - 0
     - 25,471 / 9,844 cells
   * - handoff-13
     - b62883c
     - both
     - ``make handoff`` on the signoff-all-7 build, 1.2 min: every view, 168 LEF pins against 170 GDS labels, the top's Liberty 1.3 to 12.0 ps pessimistic at all 312 port checks, both checks pass
     -
     -
     -
     -
     -
     -
   * - release-stream-6, release-top-6
     - b62883c
     - both
     - ``signoff run --release`` on the signoff-all-7 build: SIGNOFF PASS for ``pbl_stream`` (30 checks, 11 min) and then ``pbl_top`` (31 checks, 17 min); the bench alone catches 26 of 30 and 18 of 20 at each level, ``levels`` reads release-stream-6
     -
     -
     -
     -
     -
     -
   * - ci-11
     - b62883c
     - both
     - ``.ci/run`` with an empty HOME in a fresh clone, beside signoff-all-7: 16 passed, 0 failed, 26.9 min; the top's mutant step passes without ``patience``
     -
     -
     -
     -
     -
     -
   * - w1-change-1
     - 769d93c; 7c8b9f8 for the margins
     - model
     - Mode S rule chosen on seeds 1 and 2: the edge rule opens no false window (release 1.2: 33 to 2,219 a second), detects every corner reply from 24 LSB as release 1.2 does, and detects 92.6 to 97.5% (typical) and 60.5 to 79.2% (heavy) in traffic against 92.4 to 96.4% and 51.6 to 63.3%
     -
     -
     -
     -
     -
     -
   * - w1-change-2
     - 769d93c
     - model
     - false windows of the edge rule on seeds 3 to 6, run once after the rule was fixed: none at either load
     -
     -
     -
     -
     -
     -
   * - so-mut-stream-1
     - b71fc4a
     - ``pbl_stream``
     - ``signoff run --only bench,coverage,mutants`` on the release 1.3 RTL: bench 16 of 16, mutants 25 of 30 (bar 26) and 18 of 20; five survivors, each later proved harmless (tb/README.rst)
     -
     -
     -
     -
     -
     -
   * - so-mut-top-1
     - c2198f1
     - ``pbl_top``
     - the same at the top: 25 of 30; survivor 13, a CTRL read that returns 0, shows that no case read CTRL
     -
     -
     -
     -
     -
     -
   * - so-mut-top-2
     - a7a1a13 tree
     - ``pbl_top``
     - with CTRL and MODES_EDGE read back in ``ring`` (committed in 7390c68): mutants 26 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
   * - preamble-bad-1
     - c2198f1
     - model
     - the checks of ``gen_preamble.py`` against six faulty model copies: each stopped the case that covers it (tb/README.rst)
     -
     -
     -
     -
     -
     -
   * - signoff-all-8
     - 92e4ccb
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 49 min: every project check passes, including ``make equiv-release``; SIGNOFF OPEN for ``pbl_stream`` (28 checks, ``mutants`` open on its 'tool:' row, 25 of 30) and ``pbl_top`` (29 checks, ``levels`` open); bench 32.2 s and 24.2 s of RTL simulation
     - +1.224 / +1.276
     - 0.000
     - +0.069 / +0.101
     - 0
     - 0
     - 25,566 / 9,881 cells placed
   * - handoff-14
     - 92e4ccb
     - both
     - ``make handoff`` on the signoff-all-8 build: every view, 168 LEF pins against 170 GDS labels, the top's Liberty 0.5 to 7.1 ps pessimistic at all 312 port checks, both checks pass
     -
     -
     -
     -
     -
     -
   * - classes-5
     - 92e4ccb
     - both
     - ``make cell-classes`` on the signoff-all-8 build: 25,566 placed cells per partition, 9,881 in the top, 112,145 in all
     -
     -
     -
     -
     -
     -
   * - release-stream-7, release-top-7
     - 11560fa
     - both
     - ``signoff run --release`` on the signoff-all-8 build: SIGNOFF FAIL for ``pbl_stream`` on ``mutants`` alone (29 checks pass, 25 of 30) and for ``pbl_top`` on ``levels`` alone (30 checks pass, mutants 26 of 30 and 19 of 20)
     -
     -
     -
     -
     -
     -
   * - ci-12
     - 11560fa
     - both
     - ``.ci/run`` with an empty HOME in a fresh clone, beside the release runs: 16 passed, 0 failed, 23.6 min; the partition's mutant step passes on its 'tool:' row
     -
     -
     -
     -
     -
     -
   * - proofs-13-all
     - 2c53ff7
     - both
     - ``make proofs`` on the release 1.3 RTL, 60 min: 29 of 32 items pass; ``stream_5_d_neg_inverted`` has no site, ``top_97_cand_tc_enable_inverted`` and ``xw_bounds`` are undecided
     -
     -
     -
     -
     -
     -

Records
-------

- ``sizing.rst``: the first synthesis and the choice of ``PPL_DEPTH``, then
  the placed cells by class, the two causes of excess and their fixes.
- ``clock-gating.rst``: the registers behind clock gates, and why the others
  are not, then the trial that has synthesis infer gates.
- ``placement.rst``: both levels placed at 8.695 ns, and what scan cost.
- ``stream-signoff.rst``: the partition from its first whole sign-off to one
  that fails only on the record.
- ``top-route.rst``: the top's global route overflow, its cause, and the
  route after the fix.
- ``flat-timing.rst``: both levels timed together, and the extraction's
  optimism against the sign-off command's.
- ``w1-rate.rst``: how often DME pulses alone open a Mode S window in the
  model (W1), at two loads.
- ``signoff-1.3.rst``: the sign-off of release 1.3, its open mutant bar, and
  the partition's figures before and after the change.
- ``modes-diff.txt``: each case's output cycles that differ from release 1.2,
  with the Mode S decision behind them (written by
  ``tests/cases/modes_diff.py``).
- ``w1-change.rst``: the Mode S edge term of release 1.3, how it was chosen,
  and its detection, false windows and margins in the model against release
  1.2.
- ``correlation.rst``: the flow's parasitics against sign-off's at each
  corner, before and after per-corner extraction, and with OpenRCX.
- ``hierarchy-timing.rst``: why flat timing trailed the partition's own
  sign-off, the fix, and the check of flat timing against the partition alone
  and against its Liberty views.
- ``handoff.rst``: the hand-off views, their checks, and the timing model's
  causes of error.
- ``eco.rst``: the ECO rounds, a metal-only round, a failing one, and the
  rehearsal of a functional fix with spare cells in the metal layers alone.
- ``activity.rst``: the hold share of every register group of the RTL on
  the workload and on the noise-only case, and how it is counted.
- ``equivalence-gating.rst``: the proof of the gated RTL against the frozen
  RTL, its self-test, a trial with two groups gated, and cloned gates.
- ``port-registers.rst``: the port registers placed far from their pins,
  holding them beside the pins, the views' guard band on late output arcs,
  and the trial of synthesis against the platform's cell Liberty.
- ``liberty-revisions.rst``: the kit's and the platform's cell Liberty
  compared at every corner, and why synthesis keeps the kit's revision.
- ``power.rst``: the project's power run on the final netlists, its results
  on the workload, and why it lies below the sign-off command's figure.
- ``signoff-1.2.rst``: excerpts of the whole sign-off and the release runs
  of release 1.2, with the mutant counts of each.
- ``cases-map.rst`` and ``cases-fields.rst``: the cases beyond the locked
  bench that answer the mutants surviving on the gated RTL, and the survivors
  left.

``pbl_top.final.png`` and ``pbl_stream.final.png`` are drawn by ``make
pictures`` (``flow/picture.tcl``) from the final DEF of the signoff-all-4
build. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote
in signoff-all-4, which later whole runs are held to.
