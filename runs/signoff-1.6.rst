Sign-off of release 1.6
=======================

Release 1.6 mends two faults of the release 1.5 RTL, with the flow, the
outlines, the pins, the macro places, the power grid and the spare cells of
release 1.5.

- TOL had no limit. With EXT at 736 and GUARD at 287 the latency budget holds
  only up to TOL 74, and at TOL 127 the first window of a Y pair 36 us plus 113
  samples apart was cut by 25 samples. ``pbl_regs`` now stores a written TOL
  above 74 as 74, as it stores GUARD and EXT at their limits
  (doc/design_review.rst, F1).
- The ring node's ready synchronizer was cleared by the sample reset, so the
  reset's assertion reached ``tx_state``, ``reg_req`` and the status byte
  within one ``clk_ring`` edge. An assertion inside that edge's window could
  leave the request high after the answer, and the access was then performed
  once the reset ended. The synchronizer is now cleared by the ring reset and
  samples the sample reset as data (F2, ``reset-race.rst``).

Both levels were synthesized and laid out again from the mended RTL.
signoff-all-15 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty ``build/`` at feb040a, beside the locked limits, so ``lock``
ran at both levels. It took 42 minutes, with CI (ci-17) beside it for the
first half. Every project check passed, and both sign-off runs ended in
SIGNOFF OPEN on the same items as release 1.5. Excerpt of its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 71 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  crossings    7 of 7 items passed, 146 s
   PASS  power        4 of 4 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 289 s
   OPEN  mutants      1 of 2 items passed, 649 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 830 s
   figures: ... synth_cells=20679 ... power_mw=9.6669 period_ns=8.695 setup_slack_ns=1.3786 hold_slack_ns=0.082972 ...
   SIGNOFF OPEN pbl_stream (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   PASS  crossings    9 of 9 items passed, ...
   PASS  mutants      2 of 2 items passed, 661 s
   PASS  drc          3 of 3 items passed, 766 s
   figures: ... synth_cells=6698 ... power_mw=44.856 period_ns=8.695 setup_slack_ns=2.534 hold_slack_ns=0.097082 ...
   SIGNOFF OPEN pbl_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The crossing that the mend changed, from the partition's
``crossings/crossings.tsv``:

.. code-block:: text

   func	rst_smp_n	clk_smp	u_rnode.u_sync_ready.sync_q1	clk_ring	synchroniser/rst_smp_n

Tests of the mends
------------------

The bench's ``dme_y`` writes TOL above 74 at every node (75, 0x85, 127 and
0xFFFFFFFF) and reads 74 back, sends pairs 36 us plus 75 and plus 120 samples
apart, which stay unpaired, and a four-pulse confirmation at 36 us plus 74
with EXT 736 and GUARD 287, whose lowest window margin is 6 samples, on the
partner's copy. On the RTL of 7405f02 it fails with 2,323 sample and 30 ring
mismatches, the first a TOL read of 0x4B (mend-bench-2). ``rst_smp`` fails
there too, with 321 ring mismatches in 26 answers of node 1, because the old
node answers not-ready two ring edges earlier and answers some accesses made
just before the reset as not-ready. The sign-off command's crossing check does
not judge reset-domain crossings, and a zero-delay bench cannot place a reset
inside a setup window, so ``make reset-race`` steps the assertion across the
ring edges of a decision on the routed partition with its SDF. The old
partition performed the access after a status-less answer in a window of 14
to 40 ps at each corner and edge, and the mended one never did
(``reset-race.rst``).

Expected outputs regenerated from the mended model:

.. list-table::
   :header-rows: 1

   * - case
     - changed
     - why
   * - ``dme_y``
     - stimulus and both expected files: 78 frames (69 before), every TOL read
       74, WIN_CUT 0 on all four streams (1 on stream 2 before), 28
       confirmations (29), streams 2 and 3 no longer blanked around the pairs
       beyond the limit
     - the case now tests the TOL limit
   * - ``rst_smp``
     - ``exp_ring`` only, 321 lines in 26 answers of node 1: 18 not-ready
       answers two ring edges later, and 8 answers done where they were
       not-ready, whose access came just before the reset
     - the node sees the reset's assertion through its synchronizer
   * - ``rst_both``
     - nothing
     - no frame is in flight when a sample reset falls, and the release
       timing is unchanged

The model now also counts PULSE_CNT at edge e_k + 29 and PPL_OVF at e_k + 48,
as the RTL does. No case reads or clears a counter at those edges, so no
other case changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (signoff-all-14)
     - release 1.6 (signoff-all-15)
   * - partition setup / hold, func, slow / fast
     - +1.221 / +0.087 ns
     - +1.379 / +0.083 ns
   * - top setup / hold, func, slow / fast
     - +2.120 / +0.100 ns
     - +2.534 / +0.097 ns
   * - power, partition
     - 9.656 mW
     - 9.667 mW (bar 9.87)
   * - power, top's own cells / block
     - 5.723 / 44.346 mW
     - 6.188 / 44.856 mW (bars 6.23 and 45.71)
   * - synthesized cells, partition / top
     - 20,549 / 6,828
     - 20,679 / 6,698
   * - placed cells, partition / top
     - 27,482 / 11,770
     - 27,438 / 12,262
   * - clock arrival at the partition pins, spread
     - 0.055 ns
     - 0.108 ns (at most 0.150)
   * - bench, RTL, partition / top
     - 25.2 / 35.0 s
     - 20.4 / 21.5 s
   * - mutants, partition / top
     - 25 of 30, 18 of 20 / 26 of 30, 19 of 20
     - the same, with the same survivors

The top's own cells take 0.465 mW more than at release 1.5 and stay under
their bar by 0.04 mW. The top was synthesized against the new partition's
view and placed again, and it has 492 more placed cells. Release 1.5's top,
rebuilt from 7405f02 on this machine, gives the same 5.069 mW in the
project's power run as power-16 did (power-18), so the two runs compare:

.. code-block:: text

   release 1.5: power: pbl_top own cells 5.069 mW, clock tree 2.735 mW (53.9%): 88 gates 0.172 mW, 511 buffers 2.563 mW
   release 1.6: power: pbl_top own cells 5.533 mW, clock tree 3.189 mW (57.6%): 88 gates 0.171 mW, 518 buffers 3.018 mW

The rise is the top's clock tree buffers, 0.454 of 0.464 mW. The top's clock
also reaches the partition pins 0.28 to 0.33 ns later than at release 1.5. Why the
tree was built longer was not found.

Release runs and hand-off
-------------------------

From the same checkout and build, ``signoff run --release`` ran for each
level. A release admits no open item, so the partition's run fails on its
mutant row alone, and the top's on ``levels``, which reads it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 510 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pbl_stream (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 578 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pbl_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

``make handoff`` (handoff-17) then wrote every view of both levels:

.. code-block:: text

   pbl_stream IR: worst drop 1.232 mV (0.1027%) at _27799_ VDD Metal1 1283.0400 537.2530
   pbl_top IR: worst drop 3.525 mV (0.2938%) at clkbuf_leaf_16_clk_smp VSS Metal1 1719.6000 782.0700
   pin check: 168 LEF pins, 170 labels, passes
   model minus the own timing: -0.0123 to -0.0006 ns over 312 checks
   model check: func slow against sign-off's parasitics passes

The project's checks inside signoff-all-15:

.. code-block:: text

   spare use: pbl_stream 40 groups, 40 whole; register 80 free of 80, gate 44 free of 44, logic 400 free of 400; 0 faults
   spare use: pbl_top 90 groups, 90 whole; register 180 free of 180, gate 99 free of 99, logic 900 free of 900; 0 faults
   pbl_top: 1719 registers, 1440 behind 88 clock gates (83.8%); with 4 x pbl_stream: 21687 registers, 20368 gated (93.9%); ...
   HIERARCHY TIMING PASS: 0 misses, internal tolerance 0.005 ns, boundary tolerance 0.005 ns
   FOUR-STATE PASS 11147 clk_smp edges after R
   PASS clock-tree       clk_smp at slow: u_stream0 1.278, u_stream1 1.278, u_stream2 1.205, u_stream3 1.170 ns late, spread 0.108 ns (at most 0.150)
   signoff targets: PASS

``make proofs`` ran on the same RTL in another build (proofs-16, 66
minutes) and passed 29 of its 32 items, the same 29 as on release 1.3's RTL.
Not run on this build: ``make rehearsal``, which runs on release 1.5's build,
and the timed reset simulation, which ran on another build of the same RTL
(``reset-race.rst``).
