Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. A second review of the plan
and requirements added N1 to N3, and the top's first global route found N4,
which changed the floorplan and was reviewed in the same way. Each finding below has its failing case, its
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
     - open; the test needs a pulse-width check (the preamble's pulses are
       0.5 us wide, a DME pulse 3.5 us), which changes the frozen RTL
     - w1-rate-1 (``model/w1_rate.py``, loads in ``runs/w1-rate.rst``);
       bench cases keep unrelated pulses 9.5 us apart
