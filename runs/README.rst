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

Records
-------

- ``sizing.rst``: the first synthesis and the choice of ``PPL_DEPTH``.
- ``placement.rst``: both levels placed at 8.695 ns, and what scan cost.
- ``stream-signoff.rst``: the partition from its first whole sign-off to one
  that fails only on the record.
- ``top-route.rst``: the top's global route overflow, its cause, and the
  route after the fix.
- ``flat-timing.rst``: both levels timed together, and the extraction's
  optimism against the sign-off command's.

``pbl_top.final.png`` and ``pbl_stream.final.png`` are drawn from the
routed databases of the runs route-top-2 and route-stream-1 by
``flow/picture.tcl``.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote from
signoff-stream-4 and signoff-top-2, which later whole runs are held to.
