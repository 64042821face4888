Channel-map cases
=================

Each partition keeps its own copy of its sub-band's active-channel map, written
in words of 16 channels behind one clock gate each. The locked cases mark only
nine channels active, so a fault confined to another word or bit of a map
changes no output, and seven of the sign-off command's mutants survived there
(partition 6, 21, 22 and 24, top 11, 98 and 106). We added four cases that
test every map bit of every partition as a user of the block sees it: a
single pulse below T_HIGH on an active channel is blanked with no record, and
the same pulse on an inactive channel is not blanked.

The cases are written by ``tests/cases/gen_map.py`` into
``tests/cases/vectors/map_*/`` and run as an extra bench of the locked
testbench at both levels (``[[extra_bench]]`` in ``signoff/pbl_stream.toml``
and ``signoff/pbl_top.toml``), with ``+test=../../tests/cases/vectors/NAME``.
The sign-off command names the runs ``test=NAME``.

Cases
-----

Every case first writes the registers, then marks a set of channels active
in both sub-bands, then probes half of the channels in all four streams.

- ACT_COUNT is 1, so one record marks a channel.
- T_HIGH is 1,600 in every partition. Marking pulses (115 LSB, fitted
  amplitude about 2,600) are single pulses above it and each sends one
  record. Probes (70 LSB, about 970) lie between T_LOW and T_HIGH.
- T_MODES is at its maximum, because a train of short pulses passes the Mode
  S preamble test on their flanks.
- XCHG_EN is 0, so each partner's blanking shows its own map alone and both
  partners can probe different channels at the same time.

The marked set holds the channels of one index parity. A write that lands in
another word or another bit differs from its channel in one index bit, which
flips the parity, so the stray bit shows as a blanked probe on a channel that
must stay clear. All marks come before all probes, so a stray write is seen
whichever way it goes. Over the four cases every channel of both sub-bands is
probed once marked and once clear in each of the four partitions.

.. list-table::
   :header-rows: 1

   * - case
     - marked (per sub-band)
     - probed
     - sample cycles
   * - ``map_even_low``
     - 58 channels of even parity
     - 0 to 57
     - 46,508
   * - ``map_even_high``
     - 58 channels of even parity
     - 58 to 114
     - 46,048
   * - ``map_odd_low``
     - 57 channels of odd parity
     - 0 to 57
     - 46,508
   * - ``map_odd_high``
     - 57 channels of odd parity
     - 58 to 114
     - 46,048

Marks alternate between the two partners of a sub-band, so each stream sends
at most 29 marks, followed by 57 or 58 probes. Pulses of a stream are 460
samples apart. The first one is at sample 900, so that it is decided more
than 64 cycles after the last partition register write (edge 868).

Pulse spacing
-------------

Several hundred pulses must fit in four cases of at most 49,152 cycles, so the
pulses are placed as close as the detector resolves them. We tried spacings
in the model before writing the cases:

- 3.5 us pulses resolve at 500 samples, but below that they merge or split
  into two peaks, and a weak pulse 500 samples after a strong one loses its
  peak.
- Pulses of 1.2 us FWHM (sigma 60 samples) resolve cleanly at 450 to 470
  samples. At 430 and near 495 a false peak appears between two pulses, where
  the second pulse enters the matched filter's 41-tap window.

The cases therefore use 1.2 us pulses at 460 samples. The generator checks
every pulse in the model's result: exactly the planned channel and outcome
(single, active or pending) within 64 samples of each pulse, no candidate
elsewhere, no confirmation and no Mode S detection. The probes of one stream
are ordered so that no probe follows its own channel's mark by a pair spacing
within the tolerance plus 80 samples.

The check also reads the blank flags of 201 output samples around each
probe's centre, which must all be set for a marked channel and all clear for
the others, and reads MAP[0] to MAP[7] after the marks, which must hold exactly
the marked set in both sub-bands.

Self-test
---------

``python3 tests/cases/gen_map.py --bad`` builds ``map_even_low`` without the
marking pulse of channel 0 of sub-band 0 and writes nothing. Its check
stopped the generator as it must:

.. code-block:: text

   map_even_low without the mark of channel 0: FAILED as it must: stream 0: channel 0 at 14240 is pending, not active

Regenerating all four cases twice gave identical folders. ``gen_cases.py`` was
not changed.

Mutant runs
-----------

Runs map-mut-stream-1 and map-mut-top-1 are ``signoff run --only mutants -j 4``
on the gated RTL, made from 2b52e94 with the extra bench added, which a5b114d
took in unchanged. Run map-bench-stream-1 is ``signoff run --only
design,bench,coverage -j 4`` on the partition at a5b114d, and
map-mut-stream-0 is the partition's mutant check at 07cedbb, before the cases
(21 of 30 and 17 of 20, as in so-mut-stream).

.. code-block:: text

   pbl_stream  OPEN  mutants  1 of 2 items passed, 397 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: control: 85.0% by the design's own bench alone
   pbl_top     OPEN  mutants  1 of 2 items passed, 753 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: control: 75.0% by the design's own bench alone

.. list-table::
   :header-rows: 1

   * - level, draw
     - caught before (locked bench)
     - caught with the map cases
     - bar
   * - partition, all
     - 21 of 30
     - 25 of 30
     - 26
   * - partition, control
     - 17 of 20
     - 17 of 20
     - 14
   * - top, all
     - 24 of 30
     - 25 of 30
     - 26
   * - top, control
     - 15 of 20
     - 17 of 20
     - 14

Every targeted mutant is caught, and none of them by a locked run:

.. list-table::
   :header-rows: 1

   * - mutant
     - site
     - caught by
   * - partition 6
     - ``pbl_amap.sv:42``, ``active[42]`` inverted
     - ``test=map_even_low``
   * - partition 21
     - ``pbl_amap.sv:47``, ``update_index[0]`` inverted in a bit select
     - ``test=map_even_low``
   * - partition 22
     - ``pbl_amap.sv:37``, word 0's gate decode inverted
     - ``test=map_even_low``
   * - partition 24
     - ``pbl_amap.sv:48``, written value stuck at 0
     - ``test=map_odd_high``
   * - top 11
     - ``pbl_amap.sv:48`` in ``u_stream0``, written value stuck at 0
     - ``test=map_odd_high``
   * - top 98
     - ``pbl_amap.sv:47`` in ``u_stream1``, bit select inverted
     - ``test=map_even_low``
   * - top 106
     - ``pbl_amap.sv:47`` in ``u_stream1``, bit select stuck at 0
     - ``test=map_odd_low``

With no mutant on, all four map runs print BENCH PASS at both levels, and
map-bench-stream-1 passes the bench (16 of 16 runs, 32 s) and coverage
(unchanged at 99.3% of lines and 98.1% of branches). ``signoff run --only
lock`` still passes.

A map run takes 1.5 times as long as the workload run in the same check: 2.5
s against 1.6 s in map-mut-stream-1 and 3.4 s against 2.3 s in map-mut-top-1,
where other jobs shared the machine. Alone on a lightly loaded machine one map
run took 3.4 s and the workload 2.2 s.

Open
----

The bar over all modules is still missed by one mutant at each level. The
survivors lie outside the map and are described in ``tb/README.rst``:

- partition, all: 1 (``xw_valid`` loses its reset), 4 (a gate compare of
  ``xw_out_end`` inverted), 23 (``source_tc`` loses its reset), 27 (bit 11 of
  the hull compare's wrap limit), 28 (``rec_amp`` loses its reset);
- partition, control: 94, 107, 110;
- top, all: 15 (``blank_q`` loses its reset), 17 (``tsc[42]`` stuck at 0), 25
  (bit 11 of a queue slot's amplitude), 26 (``rx_start`` stuck at 1 in
  ``u_stream2``'s ring node), 30 (a bit of ``out_i`` left out of a gate
  compare);
- top, control: 97, 100, 105.

An extra bench does not count at a release, so the release bars are still
judged on the locked bench alone (partition 70% of the all draw, top 80%).

Not checked:

- The cases write only ones into the partitions' maps. Clearing a bit, by
  ageing or by the flush after a time-stamp reset, is left to the locked
  cases ``active`` and ``tsreset``, so a written value stuck at 1 in a word
  that those cases do not touch is not tested here.
- The gate-level simulation check was not run, since this worktree holds no
  netlists, so its time with four more runs was not measured.
