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
