Fields case for gates on a new value
====================================

Many registers of the gated RTL load through a gate that opens only when the
incoming value differs from the held one. A fault in one field of such a
compare changes an output only when that field changes alone, which the
locked cases rarely do. We added one case, ``fields``, that makes those
changes and a few others that the locked cases miss. It runs as an extra
bench of ``pbl_tb`` at both levels (``[[extra_bench]]`` in
``signoff/pbl_stream.toml`` and ``signoff/pbl_top.toml``), with
``+test=../../tests/cases/vectors/fields``.

``tests/cases/gen_fields.py`` builds the stimulus on top of
``gen_cases.py``, runs the reference model for the expected outputs and
writes ``tests/cases/vectors/fields/``. The case has 12,000 sample cycles and
2,609 ring cycles. ``gen_cases.py`` is unchanged, so the locked cases are
untouched.

The case
--------

It has four parts, placed apart in time so that none disturbs another.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - part
     - stimulus
     - what the check asserts in the model's result
   * - window pair
     - Two single pulses on stream 0, 700 samples apart, with fitted
       amplitudes in octaves 1 and 2. Node 0 gets T_HIGH 300, T_MODES at its
       maximum (the pulses are close enough to pass the Mode S test), EXT of
       octave 1 set to 0 and EXT of octave 2 set to the distance between the
       fitted centres, read from the model before the writes are placed.
     - The first two decisions of stream 0 are single pulses whose windows
       share their start and differ in their end ((1489, 1719) and
       (1489, 3111)). Stream 1 blanks the samples between the two ends
       through its partner list and has no window of its own there.
   * - steps
     - On every stream, from sample 200, one triple of samples per bit of I
       and of Q: the bit clear, set, clear, with every other bit held.
     - Every such sample leaves unblanked, valid and unchanged.
   * - zero lag product
     - A pulse on stream 0 (channel 85) whose samples at phase 0 are set to
       zero from sample 3,600 to 5,100, so every block there starts with a
       zero lag product. Its record is read back through TRK_SEL, TRK_LO and
       TRK_HI.
     - The channel recomputed from the samples equals the model's. Recomputed
       with a real accumulator that keeps the previous block's sum whenever a
       block's first product is zero, it is 77 instead of 85. The probe reads
       the entry of the one record on channel 85.
   * - counter clears
     - One pulse on each of streams 1 to 3 below T_HIGH. Each node's
       PULSE_CNT is read, cleared by a write and read again.
     - Every first read is at least 1 and every second read is 0.

Mutants caught
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - mutant
     - level, draw
     - site
     - why the case catches it
   * - 4
     - partition, all
     - ``pbl_stream.sv:385``, ``local_end != xw_out_end`` inverted in the
       gate of the exchange register
     - the second window differs from the first only in its end, so the
       mutant keeps the old end on ``xw_out_*`` and stream 1 misses 1,392
       blanked samples
   * - 110
     - partition, control
     - ``pbl_fe.sv:85``, ``prod_phase == 0`` stuck at 0 in the gate of
       ``u_fe.acc_re``
     - the record goes to channel 77, so the probe of channel 85 reads an
       empty entry
   * - 30
     - top, all
     - ``pbl_dly.sv:289``, ``out_i[5]`` stuck at 0 in the compare of
       ``u_stream2.u_dly.u_cg_out``
     - I steps from 33 to 1 with Q held, which the mutant's compare takes as
       no change, so ``chn_s2_i`` keeps 33
   * - 105
     - top, control
     - ``pbl_regs.sv:65``, ``access`` stuck at 0 in the write strobe of
       ``u_stream3``
     - the write no longer clears PULSE_CNT of node 3

The steps part covers every bit of both fields, in both directions, on all
four streams, so it also answers the same fault at other bits and in the
partition's blank and output registers and the top's output registers,
which compare the same values.

Runs
----

Both runs are ``signoff run ... --only mutants -j 4`` at commit 5f0c13d,
with output folders ``build/so-mut-fld-stream`` (366 s) and
``build/so-mut-fld-top`` (696 s), on a machine shared with other jobs.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level, draw
     - last sign-off run (signoff-all-4)
     - so-mut-fld-*
     - bar
   * - partition, all
     - 21 of 30
     - 22 of 30
     - 26
   * - partition, control
     - 17 of 20
     - 18 of 20
     - 14
   * - top, all
     - 24 of 30
     - 25 of 30
     - 26
   * - top, control
     - 15 of 20
     - 16 of 20
     - 14

With no mutant, the run passed at both levels::

   bench1/test=fields.log (partition): BENCH PASS ... walltime 0.625 s
   bench1/test=fields.log (top):       BENCH PASS ... walltime 0.864 s

``signoff run signoff/pbl_stream.toml --only bench,coverage`` passed
(so-bench-fld-stream). The bench check runs the twelve locked runs only. With
the extra run, coverage reaches 99.547% of lines and 98.378% of branches,
against 99.3% and 98.1% from the locked runs. ``--only lock`` passed.

The generator's check was seen to fail once for each part.
``python3 tests/cases/gen_fields.py --bad PART`` leaves that part's stimulus
out, writes nothing and exits with 1:

.. code-block:: text

   --bad xw     fields: FAILED: stream 0 windows (1374, 1834) and (2012, 2588) do not share only their start
   --bad steps  fields: FAILED: stream 0: step of bit 0 of I reads (1, 0)
   --bad lag    fields: FAILED: a missed first product leaves channel 85
   --bad clear  fields: FAILED: node 0: PULSE_CNT not cleared

Survivors left
--------------

The survivors in the channel map (partition 6, 21, 22, 24, top 11, 98, 106)
are outside this case. The lost resets (partition 1, 23, 28, top 15), top 17
and the mutants proved harmless (partition 107, top 97, 100) were not
targeted. No case was written for the four below, because the reasoning
shows that no input at the ports reaches them within a run. None of this is
proved.

- 27 (partition, all), ``pbl_wgen.sv:34``, bit 11 of the 0x8000 limit in the
  hull start of the partner list. The compare changes only where the new
  start lies 32,768 to 34,815 samples after the base start in the modulo
  order. An overlap merge needs ``in_end + 1`` within 32,767 samples after
  L's start, so the new start can't be that far after it. A merge into a
  full list takes L's start only when it lies at or after J + 1, and then the case
  needs it 30,721 or more samples ahead of J + 1. No window starts more than
  about 5,263 samples after J of the edge at which the partner list takes it
  (tb/README.rst, partner window bounds). This is mutant 24 of release 1.1
  at the same site, and its proof ``stream_24_hull_start_bit11`` rests on that
  derived bound.
- 25 (top, all), ``u_ctrk.gen_queue[1].gen_slot[2].amp[11]`` stuck at 0.
  Bit 11 of a record's amplitude (a >> 4) is set only when a is 32,768 or more. With p at most
  2 x 128^2 = 32,768, pw is at most 32,768 and m at most
  1,601 x 32,768 >> 11 = 25,616. The fit adds at most m x 8 / 64, so a stays
  at or below 28,818. The bit is never set in any slot.
- 26 (top, all), ``rx_start`` stuck at 1 for ``rx_inverse`` in
  ``u_stream2``'s ring node. The mutant holds ``rx_inverse`` high, so node 2
  never counts or flags a bad CRC. A frame reaches node 2 only from node 1's
  transmitter, which always sends eleven bytes and computes the CRC over the
  bytes it sends, inverted exactly when the frame arrived bad. Frames from
  node 1 are separated by at least one idle cycle, and a ring reset clears
  all nodes together. Every frame that node 2 decides on therefore carries
  either the correct CRC or its complement, and no frame from ``ring_in``
  can make node 2 see a bad one.
- 94 (partition, control), saturation value 0xFFBF of a register counter.
  It needs 65,536 counts. Candidates come at least 32 edges apart, a
  candidate writes at most four windows to each list, and Mode S detections
  come 13,824 samples apart. Within 49,152 cycles no counter passes about
  12,300. The property ``regs_saturation`` of ``make proofs`` covers it.

Not run
-------

No full sign-off, release run, ``gatesim`` check or CI ran on these
commits. The mutant runs used fixed seeds, so other draws were
not tried. ``signoff/pending`` and the survivor table of ``tb/README.rst``
still give the counts before this case.
