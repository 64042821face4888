Register activity
=================

Run activity-1 measured, for every register group of the RTL of ``pbl_top``
(the frozen RTL of 66b6ad0, at commit f878ad7), the share of its clock's
edges at which it keeps its value. The bench ran unchanged on its workload
and on the noise-only case, and ``make activity`` wrote
``build/activity/activity.tsv`` and ``activity.rpt``. A group is one RTL
variable in one instance, and the partition's groups are also summed over the
four instances (``u_stream*.u_regs.x``).

Method
------

- The register list comes from the RTL. Yosys elaborates ``pbl_top`` flat
  with ``read_slang`` and ``proc``, with ``pbl_cg`` kept as a box and the
  kit's cells and SRAMs read from their Liberty as boxes. Every flip-flop
  cell is a register, and the variable that holds its output names the
  group. Its clock is traced back to a port of the top, and a register whose
  clock passes the ``gclk`` of a ``pbl_cg`` counts as gated.
- An array, unpacked or packed with dimensions above its word, is reported
  whole and word by word, with the types taken from slang's syntax tree.
- The simulator runs ``pbl_tb`` under a top (``activity_dump``) that only
  adds a VCD dump of the clocks, the resets and every register variable. The
  run folder links ``tests/cases/vectors/NAME`` to the bench's cases and to
  ``tests/cases/noise_only``.
- An edge counts once the reset port of its clock is high. A group changes
  at an edge when its value after that edge's time step differs from its
  value after the previous edge. A change between edges counts at the next
  edge, and a value that returns within one step is no change. The hold
  share is 1 - changes / edges.

The run stops on a latch, on a memory with a write port, on a falling-edge
register, and on a clock that reaches no port. A measurement fails when the
bench log does not end in BENCH PASS, when the dump lacks a register or ends
before the bench's last check, and on a line it cannot read.

The noise-only case
-------------------

``tests/cases/gen_noise.py`` builds the case from ``gen_cases.py`` and the
reference model. It has the workload's 30,000 sample and 6,521 ring cycles,
the same complex noise of 1 LSB per component, the same register writes and
read cycle on the ring, and no pulse and no latency marker. The model blanks
nothing in it and confirms no pulse. The bench passed on it in the simulator
and, run by hand, in Verilator (with ``tests/proofs/cg_model.sv`` as the gate
cell and the kit's SRAM models).

Results
-------

Edges counted after reset were 29,977 of ``clk_smp`` and 6,517 of
``clk_ring`` in both cases. Gated means behind a ``pbl_cg`` of the RTL, so the
gated share is 60.3% as in gating-1, and the gates that synthesis infers in
the released netlists (73.3%) are not seen. The last column is the gated
share if every group that holds at 25% or more were gated.

.. list-table:: Bits in groups that hold at 25% or more of their edges, workload
   :header-rows: 1

   * - level
     - bits
     - gated
     - holding
     - holding, not gated
     - gated then
   * - ``u_stream0``, ``u_stream1``, ``u_stream3``
     - 4,907
     - 3,218
     - 4,730
     - 1,512
     - 96.4%
   * - ``u_stream2``
     - 4,907
     - 3,218
     - 4,709
     - 1,491
     - 96.0%
   * - top, own registers
     - 1,719
     - 0
     - 1,607
     - 1,607
     - 93.5%
   * - block
     - 21,347
     - 12,872
     - 20,506
     - 7,634
     - 96.1%

On the noise-only case each partition has 4,795 bits holding (1,577 of them
not gated) and the block 20,787 (7,915), which gives 97.4% for the block.
Counted by array word, the top has 1,671 bits holding on noise against 1,607
by group, and every other figure is the same.

The largest groups without a gate:

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - words
     - clock
     - hold, workload
     - hold, noise
   * - ``u_stream*.u_amap.active``
     - 460
     -
     - ``clk_smp``
     - 100.0%
     - 100.0%
   * - ``u_stream*.u_regs.count``
     - 320
     - 5 x 16
     - ``clk_smp``
     - 99.6%
     - 100.0%
   * - ``u_stream*.u_regs.ext``
     - 320
     - 8 x 10
     - ``clk_smp``
     - 100.0%
     - 100.0%
   * - ``u_amap.map``
     - 230
     -
     - ``clk_smp``
     - 100.0%
     - 100.0%
   * - ``u_ctrk.entry_valid``
     - 230
     -
     - ``clk_smp``
     - 100.0%
     - 100.0%
   * - ``u_stream*.u_rnode.frame``
     - 224
     - 7 x 8
     - ``clk_ring``
     - 89.4%
     - 90.5%
   * - ``u_ctrk.queue_amp``
     - 192
     - 16 x 12
     - ``clk_smp``
     - 99.5%
     - 100.0%
   * - ``u_ctrk.queue_index``
     - 128
     - 16 x 8
     - ``clk_smp``
     - 99.9%
     - 100.0%
   * - ``u_stream*.u_regs.u_regif.read_data``
     - 128
     -
     - ``clk_smp``
     - 99.9%
     - 100.0%
   * - ``u_stream*.u_rnode.rx_crc``, ``tx_crc``
     - 128 each
     -
     - ``clk_ring``
     - 56.8%
     - 56.8%
   * - ``u_stream*.u_mf.acc``
     - 108
     -
     - ``clk_smp``
     - 37.1%
     - 48.6%
   * - ``u_stream*.u_fe.acc_re``
     - 84
     -
     - ``clk_smp``
     - 25.1%
     - 39.4%
   * - ``u_stream*.u_fe.acc_im``
     - 80
     -
     - ``clk_smp``
     - 26.7%
     - 39.5%
   * - ``u_stream*.u_fe.acc_power``
     - 80
     -
     - ``clk_smp``
     - 8.6%
     - 13.6%
   * - ``u_stream*.u_cfe.x``
     - 76
     -
     - ``clk_smp``
     - 97.0%
     - 100.0%

The large gated groups hold at 79.7% (``u_dly.merged``) to 100%, and the
filter histories (``u_mf.hist``, ``u_cfe.hist_re``, ``hist_im``) at 93.8%,
since they load once in 16 edges. The matched filter's decimation counter
``u_mf.dec_count`` holds at 93.8% too.

Eighteen groups of the summed table hold at less than 25% of the workload's
edges: the front end's power, lag and input registers, the partition's input
samples, ``u_mf.pulse_box``, the counters (``sample_count``, ``u_tsc.tsc``,
``u_mf.slot``, ``u_dly.phase``, ``u_fe.prod_phase``, ``u_wgen.judged`` and
``judged_next``) and the top's input registers ``in_i`` and ``in_q``. By
instance they are 841 bits of the block, because ``u_fe.acc_re`` holds at
24.3% in ``u_stream2`` and at 25.3 to 25.5% in the other partitions. Other
groups near the bar are ``u_fe.lag_re`` (23.5%), ``u_fe.lag_im`` (22.3%),
``sample_i``, ``sample_q``, ``u_fe.prev_i`` and ``prev_q`` (24.2%), and
``u_fe.acc_im`` (26.7%).

For five groups (``u_mf.dec_count``, ``u_rnode.frame[3]``,
``u_ctrk.queue_amp``, ``u_fe.acc_re`` and ``u_stream2.u_regs.count``) the
change counts were read a second time from a full dump of the bench with
``pbl_tb`` as its top, by a separate script that was not kept, and agreed
exactly.

``make activity`` took 25 to 35 seconds, most of it in the two simulations
and in reading their dumps (about 55 MB each).

Self-test
---------

``make activity-selftest`` gave:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``tests/cases/activity/small.vcd``, counted by hand
     - 7 counts as expected
   * - the workload's dump cut after half its lines
     - fails: the dump ends at 129443770 ps, before the bench's last check at
       260851205 ps
   * - the workload's dump without ``u_stream0.u_regs.t_low``
     - fails: 1 register signals are not in the dump
   * - a register list with ``u_stream0.u_regs.no_such_register``
     - fails in the measurement, and the simulation of its dump top stops on
       the name
   * - the dump top on ``tests/cases/bench_bad``
     - fails on the bench's MISMATCH lines

The gated RTL
-------------

Run activity-2 measured the gated RTL (2f78463) with the same cases. Behind
the RTL's gates are 4,642 of each partition's 4,907 bits (94.6%), 1,440 of the
top's own 1,719 (83.8%) and 20,008 of the block's 21,347 (93.7%). Of the bits
in groups that hold at 25% or more, 519 over the block stay ungated: the
partition's partner window and channel map input registers, the top's
partner exchange, and groups of fewer than 4 bits. ``make clock-gating``
counts the same registers in the final netlists, with the gates that
synthesis adds (runs/clock-gating.rst).

Not measured
------------

- Gates that synthesis infers are not in the RTL and are not counted.
- The two edges after each reset release, in which the synchronized resets
  still clear their registers, count as edges.
- Arrays are split into words whatever index writes them. Vectors of one
  dimension written a bit at a time (``u_amap.active``, ``u_amap.map``,
  ``u_ctrk.entry_valid``, ``u_ppl.valid``) are not split, and hold at 99.8%
  or more whole.
- Only the workload and the noise-only case ran. Both carry the same ring
  traffic, so the ring node's shares differ little between them.
- The Verilator run of the noise-only case was made by hand and has no
  target.
