Sign-off of release 1.3
=======================

Release 1.3 adds the Mode S edge term (``w1-change.rst``). signoff-all-8 is
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
``build/`` at 92e4ccb. It took 49 minutes on a machine with no other long job.
Every project check passed, including the two new ones, ``make equiv-release``
(19 modules and the filter's candidate outputs equal to release 1.2) and its
self-test. Both sign-off runs ended in SIGNOFF OPEN. Excerpt of its log:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        42 of 42 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 375 s
   OPEN  mutants      1 of 2 items passed, 929 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 1018 s
   SIGNOFF OPEN pbl_stream (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 911 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pbl_stream: build/signoff/pbl_stream/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN pbl_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The edge term changed the text of ``pbl_mf.sv``, so the command drew the
partition's mutants again. Its bench catches 25 of 30. Four survivors sit
where release 1.2's sat, under new numbers. The fifth, 11, holds the new edge
lane's clock gate open. The command's proof of 11 fails in frame 5, and a
rebuilt miter shows that the difference there is the input pin of the gate
cell, which the proof cuts out, not a port. A proof by induction shows every
port equal after a reset (``tb/README.rst``, Survivors of the edge term). No
case can catch the five, so the item stands in ``signoff/pending`` on a row
that starts with 'tool:'. The top's `levels` check reads the partition's
report and is open with it.

The top's draw moved as well, since ``pbl_regs.sv`` gained a register.
so-mut-top-1 (bench, coverage and mutants at c2198f1) caught 25 of 30: its
survivor 13 reads CTRL as 0 at one partition, and no case read CTRL. The
``ring`` case now reads CTRL and MODES_EDGE at every partition, and
so-mut-top-2 caught 26 of 30.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - so-mut-stream-1
     - ``pbl_stream``
     - 25 of 30, 1 equivalent, 2 set aside
     - 18 of 20
     - FAIL (mutants; no pending row yet)
   * - so-mut-top-1
     - ``pbl_top``
     - 25 of 30
     - 19 of 20
     - FAIL (mutants)
   * - so-mut-top-2
     - ``pbl_top``
     - 26 of 30
     - 19 of 20
     - passes
   * - signoff-all-8
     - ``pbl_stream``
     - 25 of 30, 1 equivalent, 2 set aside
     - 18 of 20
     - SIGNOFF OPEN (mutants)
   * - signoff-all-8
     - ``pbl_top``
     - 26 of 30, 1 set aside
     - 19 of 20
     - SIGNOFF OPEN (levels)
   * - release-stream-7
     - ``pbl_stream``
     - 25 of 30
     - 18 of 20
     - SIGNOFF FAIL (mutants)
   * - release-top-7
     - ``pbl_top``
     - 26 of 30
     - 19 of 20
     - SIGNOFF FAIL (levels)

A release admits no open item, so release-stream-7 fails on the same
mutants, and release-top-7 reads release-stream-7 in its ``levels`` check.

Figures of the partition before and after the change:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-all-4, classes-4)
     - release 1.3 (signoff-all-8, classes-5)
   * - synthesized cells
     - 19,894
     - 20,549
   * - placed cells
     - 25,471
     - 25,566
   * - utilization at the floorplan
     - 52.83%
     - 53.33%
   * - worst setup, func slow
     - +0.872 ns
     - +1.224 ns
   * - worst hold, fast
     - +0.070 ns
     - +0.069 ns
   * - power at the workload
     - 9.51 mW
     - 9.64 mW
   * - RTL simulation of the twelve runs
     - 22.4 s (signoff-all-6)
     - 32.2 s

The flow's slack agrees with sign-off's within 13.6 ps at the partition and
16.0 ps at the top (``make correlation``). handoff-14 (``make handoff`` on the
same build) wrote every view: 168 LEF pins against 170 GDS labels, and the
top's Liberty 0.5 to 7.1 ps pessimistic at all 312 port checks. The stated
feed points give 0.108% (VDD) and 0.099% (VSS) of drop in the partition and
0.235% and 0.262% in the top.
