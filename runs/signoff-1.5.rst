Sign-off of release 1.5
=======================

Release 1.5 puts the spare registers behind spare clock gates
(``spare-gates.rst``), inserts the groups after global placement and repairs
setup toward the release's bars (``spares.rst``), with the RTL and the bench
of release 1.4. signoff-all-14 is ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone with an empty ``build/`` at 0e7b644, beside the locked limits,
so ``lock`` ran at both levels. It took 58 minutes, with CI beside it for the
first half. Every project check passed, and both sign-off runs ended in
SIGNOFF OPEN. Excerpt of its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 107 s
   PASS  slack        42 of 42 items passed, 107 s
   PASS  power        4 of 4 items passed, 329 s
   PASS  lvs          10 of 10 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 398 s
   OPEN  mutants      1 of 2 items passed, 1033 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 1114 s
   figures: ... power_mw=9.6558 period_ns=8.695 setup_slack_ns=1.2214 hold_slack_ns=0.086794 ...
   SIGNOFF OPEN pbl_stream (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, ...
   PASS  lvs          11 of 11 items passed, 622 s
   figures: ... synth_cells=6828 ... power_mw=44.346 period_ns=8.695 setup_slack_ns=2.1195 hold_slack_ns=0.10011 ...
   SIGNOFF OPEN pbl_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The project's checks inside it, with the lines that the spare gates touch:

.. code-block:: text

   PASS     scan_chains         chain 0: 1625 clk_smp; chain 1: 1625 clk_smp; chain 2: 1626 clk_smp; chain 3: 193 clk_ring; spare flops: 80, 80 in chains, 0 used; clock gates: 167; first synchronizer stages left out: 3
   PASS     placed_utilization  55.03% after placement, spare cells 0.58% beside it
   spare check: pbl_stream/4_cts.odb PASS, 688 spare cells, 0 faults
   spare check: pbl_top/4_cts.odb PASS, 1548 spare cells, 0 faults
   spare distance: pbl_stream farthest site 182.43 um from a whole group at (1614.00, 485.73); channel rows none; 40 groups whole
   spare distance: pbl_top farthest site 177.21 um from a whole group at (151.92, 5.67); channel rows 913.11 um (left out); 90 groups whole
   spare use: pbl_stream 40 groups, 40 whole; register 80 free of 80, gate 44 free of 44, logic 400 free of 400; 0 faults
   spare use: pbl_top 90 groups, 90 whole; register 180 free of 180, gate 99 free of 99, logic 900 free of 900; 0 faults
   pbl_stream: 4992 registers, 4732 behind 172 clock gates (94.8%); free spare registers apart: 80 of 80 listed, behind 44 free spare gates
   pbl_top: 1719 registers, 1440 behind 88 clock gates (83.8%); with 4 x pbl_stream: 21687 registers, 20368 gated (93.9%); free spare registers apart: 180 of 180 listed, behind 99 free spare gates, 500 with 4 x pbl_stream
   HIERARCHY TIMING PASS: 0 misses, internal tolerance 0.005 ns, boundary tolerance 0.005 ns
   signoff targets: PASS

The shift-mode hierarchy comparison now holds 41,804 internal endpoints
against 41,336 in func mode: the 468 scan inputs behind each partition's
spare registers are timed flat only since the shift constraints match the
spare tie nets through the hierarchy (signoff-all-10 stopped there).

The project's clock-tree report gives the arrival spread of gated pins in
func mode as infinite, because the free spare registers take no clock edge
there (``arrival clk_smp gated pins 4629 min -inf``). The check passes on
slew and the enables' slack, and the shift-mode lines give the spread of
every register (0.277 ns at slow in the partition).

.. code-block:: text

   arrival clk_smp gated pins 4629 min -inf mean -inf max 1.761 spread inf     (func slow)
   arrival clk_smp registers pins 4877 min 1.483 mean 1.581 max 1.761 spread 0.277   (shift slow)

The release runs read the same build from its checkout beside the locked
limits. A release admits no open item, so release-stream-9 fails on the
mutant bar, and release-top-9 reads release-stream-9 in its ``levels`` check.
Both levels have over 10,000 placed cells, so neither release run ran the
kit's extra DRC rules, which signoff-all-14 ran at both. ``record`` compares
each level with the figures that signoff-all-14 wrote, and passes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 372 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  mutants      1 of 2 items passed, 669 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pbl_stream (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 911 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbl_stream: build/signoff/pbl_stream/report.json says FAIL
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pbl_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

``make handoff`` on the same build (handoff-16) wrote every view and passed
both of its checks:

.. code-block:: text

   pbl_stream IR: worst drop 1.276 mV (0.1063%) at _19218_ VDD Metal1 1446.6120 537.0980
   pbl_top IR: worst drop 3.135 mV (0.2613%) at u_xchg.to_start\[55\]$_DFF_PP0_ VSS Metal1 1722.1830 661.8020
   pin check: 168 LEF pins, 170 labels, passes
   model check: func slow against sign-off's parasitics passes

Not run on this build: ``make proofs`` and the mutant proofs of the
'tool:' row, which stand from release 1.3 (the RTL and bench are
unchanged), and the top with the rehearsal's patched partition.
