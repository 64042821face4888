Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. A second review of the plan
and requirements added N1 to N3, and the top's first global route found N4,
which changed the floorplan and was reviewed in the same way. The change
that closes W1 in release 1.3 was reviewed in the same way and added C1 to C5,
and the spare-cell change of release 1.4 added D1 to D5, and the spare-power
change of release 1.5 added E1 to E5. F1 and F2 are faults of the release
1.5 RTL against the plan, mended in release 1.6. Each finding below has its failing case, its
severity, the fix now in the specification, and the testbench run or flow run
that covers it. Bench runs are the ``+test=NAME`` runs of ``tb/pbl_tb.sv``.
The status column says what the latest run showed; the runs are listed in
``runs/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Pulses at 0, 6 and 36 us pair in one test and give three windows and
       three records in one cycle; a record is lost and the third window is
       late at the partner.
     - serious
     - Nearest match per spacing (at most four pulses), windows and records
       leave the partition one per edge, four-deep top queues with counted
       drops, four-cycle exchange.
     - bench ``exchange``
     - passes (ci-2)
   * - R2
     - A depth set from the cell count leaves the model undefined before the
       RTL; 17 unpaired candidates in 36 us differ between model and RTL.
     - serious
     - ``PPL_DEPTH`` is a parameter of the specification, model and tests; the
       full-list rule overwrites the oldest entry and counts it.
     - bench ``overflow``
     - passes (ci-2)
   * - R3
     - A flipped bit before ``u_stream0`` is counted there, re-signed, and
       written by the top with good status.
     - serious
     - Only the acting node rewrites a frame; a node finding a bad CRC sends
       its complement, which later nodes neither count nor act on.
     - bench ``ring``; a corrupted byte can enter only at ``ring_in``, so
       the run corrupts a frame addressed to each node in turn, and nodes 1
       to 4 see the marked frame
     - passes (ci-2)
   * - R4
     - The east-edge pins of ``u_stream0`` and ``u_stream3`` face the outline
       with no room to route about 116 signals.
     - serious
     - A band between the notch and ``u_stream0``/``u_stream1``, and an east
       band beside ``u_stream3`` sized to keep the notch a quarter.
     - top floorplan and global route with the target check
     - passes: no overflow, target check clean (route-top-2)
   * - R5
     - ``u_stream0``'s clock pin lies on the die's north edge, 2,675 um from
       the clock entry.
     - serious
     - ``u_stream0`` is mirrored; ``clk_smp`` enters on a notch edge.
     - top clock tree run
     - passes: partition pins reached at 1.29 to 1.42 ns, port skew 0.132 ns (route-top-2)
   * - R6
     - The tracker SRAM starts unknown; the first record spreads X to a blank
       flag.
     - serious
     - A 230-bit entry-valid register cleared by the sample and time-stamp
       resets.
     - four-state simulation from reset; bench ``rst_both``
     - passes: bench ``rst_both`` and ``make four-state`` (signoff-all-1)
   * - R7
     - A sample reset between the ring side's synchronizer edges returns
       reset values as good data.
     - serious
     - Held request fields and read data are not reset; an access waiting at
       a sample reset is answered not-ready.
     - bench ``rst_smp``, ``rst_ring``
     - passes (ci-2)
   * - R8
     - Reading in the write's slot phase hits the bank being written.
     - minor
     - The read is issued two cycles after the write in its slot.
     - bench latency check; assertion in ``pbl_dly``
     - passes (ci-2)
   * - R9
     - 48 + 12 + 3 bits leave one bit for the count.
     - minor
     - Arrival in units of 1,024 cycles, fields in the specification.
     - bench ``active``
     - passes (ci-2)
   * - R10
     - A registered ``scan_en`` arrives a cycle late and drives ring-domain
       flops from the sample domain.
     - minor
     - ``scan_en`` and ``scan_mode`` stay unregistered.
     - scan shift simulation
     - passes at both levels (signoff-all-1)
   * - R11
     - The first frame after a ring reset loses its first bytes.
     - minor
     - Frames start on a rising edge of ``ring_in_valid``, from the third ring
       edge with ``rst_ring_n`` high.
     - bench ``rst_ring``
     - passes (ci-2)
   * - N1
     - Noise peaks on an active channel are blanked, send records and renew
       the entry, so the channel never ages out.
     - serious
     - A pulse blanked only because its channel is active sends no record;
       its record is sent if a pair confirms it later.
     - bench ``active``
     - passes (ci-2)
   * - N2
     - The window list has no depth, merge rule or full behaviour; a 16-entry
       list loses windows that an unbounded model blanks.
     - serious
     - Separate local and partner lists of 16, merge into the last written
       window, widen it when full, count full and cut events.
     - bench ``overflow``
     - passes (ci-2)
   * - N4
     - The plan puts ``u_stream2`` and ``u_stream3`` side by side across a
       plain channel of at most 30 um, into which 165 partition pins open;
       the top's global route overflowed there by 3,266 tracks.
     - serious
     - A band of top rows between the pair, 74.88 um wide from the tracks it
       needs, holding that pair's exchange registers; the east band narrows
       so the notch stays a quarter. Only the channels of the west leg stay
       plain.
     - top global route (route-top-2) and the target check
     - passes (route-top-2)
   * - N3
     - A frame one idle cycle behind a frame that a node acts on collides with
       it, and the second write is lost.
     - serious
     - At least four idle cycles between frames; a frame arriving while the
       node holds or sends one is dropped and counted.
     - bench ``ring``
     - passes (ci-2)

Weaknesses found while testing
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - case
     - severity
     - status
     - test or run
   * - W1
     - Two DME pulses of one stream pass the Mode S preamble test, because
       the four pulse boxes fall on their flanks while the gap boxes stay
       low, and a window of 122 us is blanked without need. In the model the
       pair lay 1.2 to 8.1 us apart (median 5 us), and the weaker pulse went
       down to 11 LSB beside a strong one. The rate, with no Mode S present:
       33 and 53 windows a second at the typical load, blanking 0.36% and
       0.58% of samples that no DME window covers; 1,182 and 2,219 a second
       at the heavy load, blanking 12.4% and 21.7% (two seeds each).
     - minor at the typical load, serious at the heavy load
     - closed in release 1.3 by the edge term: one of the edge boxes B[k-37]
       and B[k+5] must lie below P / 2^MODES_EDGE (reset 4), decided at
       e_k + 88. No false window on six seeds of each load, and detection
       in traffic at least as good as release 1.2.
     - w1-rate-1 (``runs/w1-rate.rst``); w1-change-1 and w1-change-2
       (``runs/w1-change.rst``); bench case ``pairs``

Review of the W1 change
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - C1
     - A 32 LSB reply with a 64 LSB DME pulse peaking 3 us after its fourth
       pulse fills a quiet-after term with four times P, so a test that asks
       for quiet there misses a reply that release 1.2 detects.
     - serious
     - No quiet-after term, and one sharp edge of two is enough. Detection
       in traffic is a pass or fail against release 1.2 on the same streams.
     - w1-change-1 traffic runs; bench case ``sides`` (a DME pulse before,
       after, and on both sides of a preamble)
     - model passes (w1-change-1); bench passes (signoff-all-8)
   * - C2
     - Quiet levels tuned on pulses on the decimation grid; a reply at the
       tolerance limits at a bad phase leaves 0.17 to 0.20 of P in the box
       beside its pulse, which a strong DME flank also reaches.
     - serious
     - Each edge box lies one decimated sample clear of its pulse box;
       replies drawn over every tolerance corner and all 16 phases; margins
       in the specification.
     - w1-change-1 alone run (largest E/P 0.0099 against 0.0625); bench
       cases ``edges`` and ``sides`` (preambles on each side of every
       threshold, and a reply at its worst decimation phase)
     - model passes (w1-change-1); bench passes (signoff-all-8)
   * - C3
     - A term compared when its box completes uses the T_MODES of that time,
       while the model compares at the decision, so a write 100 cycles
       before a delayed decision gives the RTL and the model different
       outcomes.
     - minor
     - Every term is compared within the 16 cycles before the decision edge,
       so the 64-cycle rule for register writes holds unchanged.
     - bench case ``pairs`` (writes of T_MODES, MODES_EDGE and CTRL 64 to 80
       edges before a decision and 1 to 12 edges after one)
     - passes (signoff-all-8)
   * - C4
     - A rule tuned to the target on the seeds that chose it can miss it on
       others, since the released rate moves by 1.6 to 1.9 times between
       seeds.
     - minor
     - The rule was chosen on seeds 1 and 2; seeds 3 to 6 ran once after the
       rule and its reset value were fixed.
     - w1-change-2
     - model passes: no false window on seeds 3 to 6
   * - C5
     - The change reaches the partition's wiring and register file, so the
       partition is not equal to release 1.2, and a look-ahead to k + 25
       needs some 300 more flops in a frozen outline.
     - minor
     - The changed modules are the correlator in ``pbl_mf``, ``pbl_regs`` and
       ``pbl_stream``; the look-ahead stops at k + 5 (three more history
       words); the cell estimate is stated before the flow runs.
     - ``make equiv-release``; the placed cell count and utilization of the
       partition
     - 19 modules and the filter's candidate outputs equal to release 1.2;
       20,549 cells synthesized, 25,566 placed, 53.33% at the floorplan
       (signoff-all-8, classes-5)
   * - D1
     - An exception for ``spare*`` in the frozen comparison of a metal-only
       fix passes a spare that the fix moves, resizes or removes, and a new
       cell given a ``spare_`` name.
     - serious
     - The rehearsal's ``frozen`` section starts from the release's final
       DEF with its fill and keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order`` and ``outline`` with no exception; a spare used where it
       stands passes it.
     - the rehearsal's ``frozen`` check (``make rehearsal``)
     - passes: 0 cells added, removed, resized or moved, 20 nets rerouted
       (rehearsal-2, signoff-reh-5)
   * - D2
     - Every way of tying a spare register's clock stops the project's
       scripts: a tied clock stops the scan stitch, the clock-gating trace and
       the scan target; on the free clock the gating report finds no hold
       share; a reset held active makes a chained spare shift only zeros.
     - serious
     - Spare registers on ``clk_smp`` (``clk_ring`` beside the ring ports),
       RESET_B tied high, SCE on ``scan_en``, stitched into the chains; the
       gating report counts them apart with the reason; the target check
       fails on a gated spare or one held in reset, and the scan shift fails
       on a spare held in reset.
     - ``make signoff`` (scan shift, clock-gating and clock-tree checks) and
       the selftests ``check-targets-selftest``, ``scan-sim-selftest`` and
       ``clock-gating-spare-selftest``
     - passes: 80 spare flops in the partition's chains and 180 in the
       top's, all four chains shift at each level, spare registers counted
       apart (signoff-all-9); each selftest fails its bad input
   * - D3
     - The spares take the top over 10,000 placed cells, where a release
       run leaves out the kit's extra DRC rules, and ``extra_rules = false``
       would drop them from ``make signoff`` too.
     - moderate
     - The extra rules keep running at the top in ``make signoff``; the
       README states which rule sets ran at each level in each run.
     - the top's DRC with the extra rules on the release 1.4 GDS
     - main and extra rules ran at both levels in ``make signoff``, no
       marker (signoff-all-9); 837 s at the top with the extra rules
       against 469 s without (extra-1-top, try-1-top-decks)
   * - D4
     - A metal-only fix cannot add or size a buffer, yet its wires run up to
       200 um from the smallest spares, every clock leaf drives eight sinks,
       and the partition's slow clock slew is 195 ps against 200 ps.
     - moderate
     - Every group holds a ``sg13g2_buf_4``; the rehearsal's configuration
       includes the locked limits and runs the logic, layout, timing, decks
       and project groups, with the clock-tree, clock-gating and scan shift
       checks beside them.
     - the rehearsal on its own configuration
     - logic, layout, timing and decks pass on the release build; ``record``
       fails on the fix's four new excepted endpoints, and the clock-gating
       check on the used spare register, which has no hold share
       (rehearsal-4, signoff-reh-7)
   * - D5
     - The repeater channels between ``u_stream0``, ``u_stream1`` and
       ``u_stream2`` are 1,620 um long with bands only at their ends, so a
       distance rule over every row would fail in their middle.
     - minor
     - The distance figure covers the rows where logic may stand; the channel
       rows are left out with the reason, and the distance reached there is
       stated.
     - ``make spare-distance`` at both levels, and
       ``make spare-distance-selftest`` (a layout with a group removed)
     - passes: 176.49 um in the partition and 175.17 um in the top, whose
       channel rows reach 916.47 um (signoff-all-9)
   * - E1
     - One clock gate a group leaves the free clock at the same 40 and 90
       sites with about the same pin load (4.98 fF against 2 x 2.94 fF), so
       the partition stays near 10.17 mW; the bars came from no single rule.
     - serious
     - Three quarters of each level's spare cost recovered: at most 9.87 mW
       per partition, 6.23 mW in the top's own cells, 45.71 mW for the block.
       Groups share region gates, ten groups a region, chosen from trial
       layouts; ``make power`` gives the spare cells' share and that of the
       clock cells that serve spares alone.
     - the trials gates-cts-14, gates-cts-1, gates-cts-10 and gates-cts-20;
       sign-off power at both levels in ``make signoff``
     - met: sign-off power at the workload 9.656 mW per partition and 44.346 mW for the block (signoff-all-14), 5.723 mW in the top's own cells (q-top-3, same layout); spares 0.011 and 0.102 mW (power-16)
   * - E2
     - The clock tree stage moves every ``sg13g2_slgcp_1`` to its sinks,
       splits a gate over spread sinks into free-running copies, each a
       ninth load on a ``dont_touch`` tie net, and repair may resize it.
     - serious
     - ``flow/gate_split.tcl`` and the tree skip ``spare_`` gates, which stay
       LOCKED and ``dont_touch``; the tree is built below them where they
       stand; no tie net carries more than 8 loads.
     - the spare check at the end of the clock tree stage, and
       ``make spare-check-selftest`` (a moved, resized, unlocked and copied
       spare)
     - passes: 688 and 1,548 spare cells keep the spare stage's master, place, orientation and LOCKED status after the tree (signoff-all-14); every tie net at 8 loads or fewer, counted once outside the flow on int-6's final netlists; the selftest fails its bad database
   * - E3
     - The top is synthesized against the partition's placed view, so its
       netlist changed with the spares (6,859 to 6,712 cells), and comparing
       the 1.3 and 1.4 placements cannot separate netlist from placement.
     - moderate
     - Four placements of the top (the 1.3 and 1.4 netlists, each with and
       without groups) and the partition with and without groups, at three
       place densities, before a fix is chosen.
     - cause-top-13-nospare, cause-top-13-spare, cause-top-14-nospare,
       cause-stream-nospare and the density runs (runs/spares.rst)
     - done: the lost slack is mostly scatter with placement (0.4 ns in the
       partition, 1.4 ns in the top) on paths above the 50 ps repair margin;
       groups before global placement cost 0.05 and 0.38 ns on average
   * - E4
     - Groups inserted after global placement find few clear runs and may
       miss the chains, if the stitch and the ``scan_en`` tree come first.
     - moderate
     - The spare stage finds the sites on the power grid's database;
       placement inserts the groups LOCKED after global placement, the
       legalizer moves design cells off them, and the stitch and the
       ``scan_en`` tree follow. Repair works toward the setup bars (margin
       1.20 ns in the partition, 1.25 ns in the top).
     - ``make check-targets`` and ``make spare-distance`` on the final
       layouts; trials tb-1, tc-1, tp2-1 and tp3-1 for the margins
     - passes: 80 and 180 spare flops in the chains, farthest site 182.43 um and 177.21 um (channel rows 913.11 um, left out) from a whole free group, setup +1.221 and +2.120 ns at func slow (signoff-all-14)
   * - E5
     - "Used" was defined only for the reach; the target check faulted a
       gated spare register, the clock-gating report failed a tied spare off
       the free clock, and the change-list writer took a gate's loaded GCLK
       for use.
     - serious
     - ``flow/spare_use.py`` defines a used spare per kind and is read by the
       change-list writer, the spare distance, the clock-gating report and
       both target checks; every free spare register must sit behind a free
       spare gate.
     - ``make spare-use-selftest``, ``check-targets-selftest``,
       ``clock-gating-spare-selftest``, ``spare-distance-selftest`` and
       ``eco-spares-selftest``: a register on the free clock, a used gate
       with a register still counted free, a GATE tied high
     - passes: no spare fault at either level, 40 and 90 groups whole (signoff-all-14); each selftest fails its bad layouts (ci-16)
   * - F1
     - TOL is written as 127 with EXT at 736 and GUARD at 287; a Y pair 36 us
       plus 113 samples apart is confirmed, and its first window is cut by 25
       samples at the oldest sample in the line. The latency budget held only
       up to TOL 74.
     - serious
     - A written TOL above 74 is stored as 74, as GUARD and EXT are stored at
       their limits; the latency budget takes 36 us plus 74 samples, and the
       partner's copy of the last window of a four-pulse confirmation then
       starts exactly at the oldest sample.
     - bench ``dme_y``: TOL written above 74 and read back, a pair beyond the
       limit, a four-pulse confirmation at the limit with EXT 736 and GUARD
       287
     - passes on the mended RTL at both levels (mend-bench-1); on release
       1.5's RTL ``dme_y`` fails, TOL read back as written and both pairs
       beyond 74 samples paired (mend-bench-2)
   * - F2
     - The sample reset alone is asserted within the setup window of the
       ``clk_ring`` edge after a node's decision; its ready synchronizer,
       cleared by the sample reset, lets ``tx_state``, ``reg_req`` and the
       status byte resolve apart, and the access is performed after the reset
       with the host told it failed.
     - serious
     - The ready synchronizer is cleared by the ring reset and samples the
       sample reset as data, so the assertion reaches the node's logic only
       from its second stage; the plan and the interface give the edges of
       the not-ready answers.
     - ``make reset-race``: timed gate-level simulation of the routed
       partition, the assertion stepped across the ring edges of the
       decision; bench ``rst_smp`` and ``rst_both``
     - passes: the mended partition never performs the access after a
       not-ready or status-less answer (reset-race-2, reset-race-4); release
       1.5's partition does in a window of 14 to 40 ps at each corner and edge
       (reset-race-1, reset-race-3), and its RTL fails ``rst_smp`` (mend-bench-2)
