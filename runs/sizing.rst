First synthesis and PPL_DEPTH
=============================

Run synth-1 synthesized the full partition at the slow corner with registers
kept, once for each pending-list depth, to set ``PPL_DEPTH`` by the plan's rule:
the depth from 8 to 24 that comes nearest 16,000 cells.

.. list-table::
   :header-rows: 1

   * - ``PPL_DEPTH``
     - cells
   * - 8
     - 20,627
   * - 12
     - 21,856
   * - 16
     - 23,241
   * - 24
     - 25,982

An entry costs about 335 cells. No depth reaches the plan, so we set the
nearest, 8, and changed no function to meet the count. The unit split at
depth 16 (from the same synthesis) shows where the rest lies:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``wgen`` (two lists of 16)
     - 4,686
   * - ``ppl`` (16 entries)
     - 6,239
   * - ``mf``
     - 4,283
   * - ``cfe``
     - 1,911
   * - ``fe``
     - 1,831
   * - ``regs``, ``rnode``, ``amap``
     - 2,866
   * - ``dly`` (without banks)
     - 866

The top synthesized to 8,124 cells with the partitions as black boxes, under
its 13,000. Both levels meet 8.695 ns on synthesis's own wire estimate, by
0.03 ns (partition) and 0.04 ns (top). Since then the tracker readout added
about 350 cells to the top; the partition is 20,672 cells at the commit of the
placement runs.

Placed size by class
====================

The placed total was 114,956 cells (4 x 25,812 + 11,708) against the plan's
77,000. ``make cell-classes`` (``flow/cell_classes.py``) now puts every cell of
both final layouts in one class. A cell that keeps its synthesized name is
function, and a new cell is classed by its master (ties, diodes, fill, macros)
or by the name that its repair step gives it (``clkbuf``, ``hold``,
``rebuffer``, ``fanout``, ``load_slew`` and so on). Repair buffers are counted
as a ``scan_en`` or reset tree where they are reached from that port through
repeaters alone, or where all their loads are reset pins. A cell that fits no
class stops the report, and ``make cell-classes-selftest`` shows that on a
buffer named ``spare_patch3``.

Run size-1 rebuilt both levels from the sources at 67dcbc8 in a scratch build
folder. It gave the same cell counts as signoff-all-1.

Causes
------

Two classes were larger than their cause needs.

- ``scan_en`` tree. The functional constraints hold ``scan_en`` at 0, so timed
  placement buffers it for the fanout limit of 8 alone. In the partition it
  left 850 buffers and inverters in a tree up to 16 stages deep, most of them
  driving fewer than eight loads, and 887 remained at the end. The 4,955
  ``SCE`` pins need 707 buffers at a fanout of 8. The placement stage now
  removes that tree after scan stitching and builds a balanced one
  (``flow/fanout_tree.tcl``), grouping the pins by halving the area along its
  wider side. The placement logs of the partition and the top:

  .. code-block:: text

     fanout tree: scan_en drives 4955 pins through 710 buffers in 4 levels, 850 earlier buffers and inverters removed
     fanout tree: scan_en drives 1716 pins through 246 buffers in 3 levels, 345 earlier buffers and inverters removed

- Hold padding at the top. The hold repair on global routes also padded ends
  that already met the 0.1 ns margin. In size-1 it found five ends, the worst
  at +0.077 ns, and added 136 buffers, 83 of them on the exchange registers
  behind the partitions' ``xw_out`` pins. Hold repair now mends only the ends
  that miss the margin (the option is set in ``tools/tools.mk``), and the same
  repair added 7 buffers in size-2. The margin itself is unchanged.

Results
-------

Run size-2 is the flow at 619416e, classed at 1a8c5c0. Both levels route
with no router or antenna violation and no global-route overflow.

.. list-table:: Placed cells by class (fill, macros and blocks apart)
   :header-rows: 1

   * - class
     - ``pbl_stream`` size-1
     - ``pbl_stream`` size-2
     - ``pbl_top`` size-1
     - ``pbl_top`` size-2
     - chip size-1
     - chip size-2
   * - function
     - 19,746
     - 19,707
     - 7,645
     - 7,718
     - 86,629
     - 86,546
   * - function rebuilt by repair
     - 84
     - 119
     - 137
     - 63
     - 473
     - 539
   * - ``scan_en`` tree
     - 887
     - 726
     - 315
     - 271
     - 3,863
     - 3,175
   * - reset trees
     - 1,011
     - 911
     - 495
     - 437
     - 4,539
     - 4,081
   * - clock tree
     - 854
     - 857
     - 417
     - 424
     - 3,833
     - 3,852
   * - hold buffers
     - 104
     - 98
     - 325
     - 177
     - 741
     - 569
   * - port buffers
     - 133
     - 129
     - 100
     - 97
     - 632
     - 613
   * - setup and slew repair
     - 2,163
     - 2,149
     - 1,731
     - 1,760
     - 10,383
     - 10,356
   * - tie cells
     - 830
     - 830
     - 231
     - 231
     - 3,551
     - 3,551
   * - antenna diodes
     - 0
     - 1
     - 312
     - 315
     - 312
     - 319
   * - placed standard cells
     - 25,812
     - 25,527
     - 11,708
     - 11,493
     - 114,956
     - 113,601
   * - fill (apart)
     - 72,756
     - 73,028
     - 117,711
     - 117,838
     - 408,735
     - 409,950

.. list-table:: Timing of the final layouts (flow's own report, extracted)
   :header-rows: 1

   * - run
     - level
     - slow setup (ns)
     - fast hold (ns)
     - overflow
     - DRC
   * - size-1
     - ``pbl_stream``
     - +0.834
     - +0.069
     - 1 track
     - 0
   * - size-2
     - ``pbl_stream``
     - +1.152
     - +0.058
     - 0
     - 0
   * - size-1
     - ``pbl_top``
     - +1.360
     - +0.081
     - 0
     - 0
   * - size-2
     - ``pbl_top``
     - +1.427
     - +0.082
     - 0
     - 0

The placed total falls by 1,355 cells (1.2%). Every class moves a little
because the placement after the new tree differs. The top resynthesizes
against the new partition view at 8,150 cells instead of 8,376. In size-2
the placed partition netlist is still proved equal to its RTL with
``scan_en`` held low, the scan shift passes every chain at both levels, and
the floorplan and scan targets pass.

The other classes follow from the design:

- Reset trees. ``rst_smp_n`` and ``rst_ring_n`` reach 4,865 reset pins in a
  partition, and the top's synchronized sample reset reaches 1,433 of its
  own. The partition's trees keep about 220 buffers over their fanout
  minimum of 693, because the recovery checks are timed at 8.695 ns. A trial
  (size-trial-reset) built the partition's reset trees like the ``scan_en``
  tree, with 698 buffers. The repairs that follow added about 190 back, and
  the partition ended at 25,623 cells, 96 more than size-2, so the trial was
  not kept.
- Clock tree. With the fanout limit of 8 the 4,713 ``clk_smp`` sinks need
  about 673 buffers, and the tree has 816 for ``clk_smp`` and 34 for
  ``clk_ring``.
- Tie cells. Each bank has 207 tied pins (142 BIST inputs low, 64 mask bits
  and ``A_DLY`` high), and the repair gives every tied pin a cell of its own.
  That is 828 of the partition's 830.
- Setup and slew repair. About 900 of the partition's 2,149 cells are
  needed by the fanout limit alone. Most of the rest are repeaters on the
  sample and address nets, which reach all four banks at the corners of the
  partition. In the top, 438 repeat the partitions' outputs across the die.
- Hold buffers. In the partition 27 protect the banks' data inputs, whose
  hold time at the fast corner is about 0.37 ns, and 67 the registers behind
  the input ports. In the top 127 protect the tracker SRAM, 72 of them on the
  timestamp bits. The flow repairs hold in the functional mode only, where
  ``scan_en`` is 0, so no hold buffer serves a shift path and chain order
  does not change the count. Four partition hold buffers lie on nets that
  also feed a scan input.

The sign-off command's ``slack``, ``electrical`` and ``clocks`` checks pass
on the size-2 layouts of both levels (signoff-only-stream-1 and
signoff-only-top-1), and its ``size``, ``placement``, ``goals`` and
``record`` checks on the partition (signoff-only-stream-2). Its hold slack
at the fast corner fell from +0.055 to +0.044 ns in the partition and from
+0.098 to +0.047 ns in the top, where the padding had been.

Flat timing of both size-2 layouts passes in both modes (flat-2: setup
+0.923 ns, hold +0.042 ns, against +0.545 and +0.052 ns in flat-1), and so
does the four-state run of the routed netlists (four-state-2).

The placement stage's setup repair also adds 17 hold buffers in the
partition against ideal clocks, at the banks' data inputs. A trial
(size-trial-early-hold) removed them right after that repair. The final
partition then had 75 hold buffers instead of 98, but its ``scan_en`` tree
grew back to 883 cells and the partition ended at 25,670, so the trial was
not kept.

Not checked: no whole sign-off run has judged the size-2 layouts.

With clock gating and the ECO stage
-----------------------------------

Synthesis now infers clock gates in place of enable multiplexers
(``runs/clock-gating.rst``), and the ECO stage adds delay cells where the
extracted hold slack is under the flow's margin (``runs/eco.rst``). Run
classes-2 classed the final layouts of the release build; the cell-class
report gives its own class to the ECO stage's cells.

.. list-table:: Placed cells by class, classes-2
   :header-rows: 1

   * - class
     - ``pbl_stream``
     - ``pbl_top``
     - chip
   * - function
     - 18,845
     - 7,087
     - 82,467
   * - function rebuilt by repair
     - 58
     - 36
     - 268
   * - ``scan_en`` tree
     - 748
     - 336
     - 3,328
   * - reset trees
     - 954
     - 387
     - 4,203
   * - clock tree
     - 1,020
     - 449
     - 4,529
   * - hold buffers
     - 64
     - 225
     - 481
   * - ECO cells
     - 22
     - 1
     - 89
   * - port buffers
     - 130
     - 101
     - 621
   * - setup and slew repair
     - 1,929
     - 1,413
     - 9,129
   * - tie cells
     - 830
     - 231
     - 3,551
   * - antenna diodes
     - 1
     - 314
     - 318
   * - placed standard cells
     - 24,601
     - 10,580
     - 108,984

The placed total falls from 113,601 cells (size-2) to 108,984. Most of it is
logic: the partition synthesizes to 19,738 cells instead of 20,672, and the
top to 7,591 instead of 8,150. The corrected plan in ``doc/plan.rst`` is
taken from this run.


With the port registers at their pins
-------------------------------------

Run classes-3 classed the final layouts of signoff-all-3, where every port
register is held beside its pin (``runs/port-registers.rst``).

.. list-table:: Placed cells by class, classes-3 against classes-2
   :header-rows: 1

   * - class
     - ``pbl_stream``
     - ``pbl_top``
     - chip
   * - function
     - 18,810 (18,845)
     - 7,081 (7,087)
     - 82,321
   * - function rebuilt by repair
     - 107 (58)
     - 128 (36)
     - 556
   * - ``scan_en`` tree
     - 752 (748)
     - 293 (336)
     - 3,301
   * - reset trees
     - 901 (954)
     - 410 (387)
     - 4,014
   * - clock tree
     - 1,026 (1,020)
     - 569 (449)
     - 4,673
   * - hold buffers
     - 208 (64)
     - 263 (225)
     - 1,095
   * - ECO cells
     - 36 (22)
     - 5 (1)
     - 149
   * - port buffers
     - 93 (130)
     - 95 (101)
     - 467
   * - setup and slew repair
     - 1,942 (1,929)
     - 1,371 (1,413)
     - 9,139
   * - tie cells
     - 830 (830)
     - 231 (231)
     - 3,551
   * - antenna diodes
     - 1 (1)
     - 314 (314)
     - 318
   * - placed standard cells
     - 24,706 (24,601)
     - 10,760 (10,580)
     - 109,584

The total is 584 cells, 0.5%, over the planned 109,000. Most of it is hold
buffers at the partition's inputs, whose registers now sit a short wire from
the pin, and clock-tree buffers that reach the top's port registers along the
west and south edges. The plan's figure is left as it is.

Release 1.2
-----------

The gates in the RTL change the cell mix (classes-4, on the layouts of
signoff-all-4). Release 1.1's counts (classes-3) are in brackets.

.. list-table::
   :header-rows: 1

   * - class
     - ``pbl_stream``
     - ``pbl_top``
     - chip
   * - function
     - 18,988 (18,810)
     - 6,264 (7,081)
     - 82,216
   * - function rebuilt by repair
     - 172 (107)
     - 104 (128)
     - 792
   * - scan_en tree
     - 774 (752)
     - 319 (293)
     - 3,415
   * - reset tree
     - 1,249 (901)
     - 350 (410)
     - 5,346
   * - clock tree
     - 980 (1,026)
     - 502 (569)
     - 4,422
   * - hold buffers
     - 130 (208)
     - 182 (263)
     - 702
   * - ECO cells
     - 40 (36)
     - 14 (5)
     - 174
   * - port buffers
     - 102 (93)
     - 94 (95)
     - 502
   * - setup and slew repair
     - 2,205 (1,942)
     - 1,466 (1,371)
     - 10,286
   * - tie cells
     - 830 (830)
     - 233 (231)
     - 3,553
   * - antenna diodes
     - 1 (1)
     - 316 (314)
     - 320
   * - placed standard cells
     - 25,471 (24,706)
     - 9,844 (10,760)
     - 111,728

The total is 2,728 cells, 2.5%, over the planned 109,000. In the partition
the compares of the gates on a new value and the decodes of the word gates
add function cells, and the reset tree grows because every new gate takes the
reset at its enable. The top loses 817 function cells, the load multiplexers
that its gates replace. The plan's figure is left as it is.

Release 1.3
-----------

The Mode S edge term adds three history words, an edge lane and the
MODES_EDGE register to each partition. Synthesis gave 20,549 cells against
19,894 before layout, and the plan expected about 26,300 placed cells from
release 1.2's ratio of placed to synthesized cells. ``make cell-classes`` on
the signoff-all-8 build (classes-5, 92e4ccb) counts fewer:

.. list-table::
   :header-rows: 1

   * - class
     - ``pbl_stream`` (release 1.2)
     - ``pbl_top`` (release 1.2)
     - block
   * - function
     - 19,539 (18,988)
     - 6,386 (6,264)
     - 84,542
   * - setup and slew repair
     - 1,994 (2,205)
     - 1,438 (1,466)
     - 9,414
   * - hold buffers
     - 151 (130)
     - 159 (182)
     - 763
   * - ECO cells
     - 40 (40)
     - 8 (14)
     - 168
   * - placed standard cells
     - 25,566 (25,471)
     - 9,881 (9,844)
     - 112,145

The partition places 95 cells more than in release 1.2: 551 more function
cells, and 211 fewer for setup and slew repair with the new netlist. The total is 2.9%
over the planned 109,000.
