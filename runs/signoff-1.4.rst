Sign-off of release 1.4
=======================

Release 1.4 adds spare cells to both levels (``spares.rst``) and keeps the
RTL and bench of release 1.3. signoff-all-9 is ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/`` at bfdd36c.
It took 54 minutes, with CI and other runs beside it for part of the time.
Every project check passed, the spare-distance check among them, and both
sign-off runs ended in SIGNOFF OPEN. The clone had no locked limits beside
it, so ``lock`` was not applicable there. Excerpt of its log:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  lvs          10 of 10 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 406 s
   OPEN  mutants      1 of 2 items passed, 933 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 1036 s
   SIGNOFF OPEN pbl_stream (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 79 s
   PASS  lvs          11 of 11 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1043 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pbl_stream: build/signoff/pbl_stream/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN pbl_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

The project's checks inside it, with the lines that the spares touch:

.. code-block:: text

   PASS     scan_chains         chain 0: 1625 clk_smp; chain 1: 1625 clk_smp; chain 2: 1626 clk_smp; chain 3: 193 clk_ring; spare flops: 80, 80 in chains; clock gates: 123; first synchronizer stages left out: 3
   PASS     placed_utilization  54.79% after placement, spare cells 0.51% beside it
   spare distance: pbl_stream farthest site 176.49 um from a whole group at (408.24, 1045.17); channel rows none; 40 groups whole
   spare distance: pbl_top farthest site 175.17 um from a whole group at (3493.20, 1808.73); channel rows 916.47 um (left out); 90 groups whole
   pbl_stream: 4992 registers, 4732 behind 173 clock gates (94.8%); spare registers apart: 80 of 80 listed
   pbl_top: 1719 registers, 1440 behind 88 clock gates (83.8%); with 4 x pbl_stream: 21687 registers, 20368 gated (93.9%); spare registers apart: 180 of 180 listed, 500 with 4 x pbl_stream
   HIERARCHY TIMING PASS: 0 misses, internal tolerance 0.005 ns, boundary tolerance 0.005 ns
   signoff targets: PASS

The release runs read the same build from a checkout of bfdd36c beside the
locked limits, so ``lock`` ran there and passed. A release admits no open
item, so release-stream-8 fails on the mutant bar, and release-top-8 reads
release-stream-8 in its ``levels`` check. Both levels have over 10,000 placed
cells, so neither release run ran the kit's extra DRC rules, which
signoff-all-9 ran at both:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 536 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  mutants      1 of 2 items passed, 920 s
   SIGNOFF FAIL pbl_stream (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 692 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1082 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbl_stream: build/signoff/pbl_stream/report.json says FAIL
   SIGNOFF FAIL pbl_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - signoff-all-9
     - ``pbl_stream``
     - 25 of 30, 1 equivalent, 2 set aside
     - 18 of 20
     - SIGNOFF OPEN (mutants)
   * - signoff-all-9
     - ``pbl_top``
     - 26 of 30
     - 19 of 20
     - SIGNOFF OPEN (levels)
   * - release-stream-8
     - ``pbl_stream``
     - 25 of 30
     - 18 of 20
     - SIGNOFF FAIL (mutants)
   * - release-top-8
     - ``pbl_top``
     - 26 of 30
     - 19 of 20
     - SIGNOFF FAIL (levels)

handoff-15 (``make handoff`` on the same build) wrote every view of both
levels with the spare cells in their netlists, DEF and GDS, and passed both
checks: 168 LEF pins against 170 GDS labels, and the top's Liberty 0.4 to
6.1 ps pessimistic at all 312 port checks. CI (ci-13, ``.ci/run`` with an
empty HOME in a fresh clone at 6e77057) passed 19 of 19 steps in 34.3
minutes.
