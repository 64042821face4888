Flat timing across the hierarchy
================================

Run flat-1 linked the top's and the partition's routed netlists, read the
top's parasitics and the partition's for each of the four copies
(``read_spef -path u_streamN``), and timed both modes at the slow and fast
corners, one corner a session. The flow extracts once, so the same parasitics
serve both corners, and each report says so.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup (ns)
     - flat hold (ns)
     - partition alone, setup / hold
     - top alone, setup / hold
   * - func, slow
     - +0.545
     - +0.137
     - +0.714 / +0.220
     - +1.250 / +0.190
   * - func, fast
     - +3.612
     - +0.052
     - +2.113 / +0.055
     - +3.709 / +0.098
   * - shift, slow
     - +3.105
     - +0.137
     - +2.634 / +0.220
     - +2.986 / +0.190
   * - shift, fast
     - +6.397
     - +0.052
     - +4.165 / +0.055
     - +6.577 / +0.098

Every slack is positive. Two things wanted work before margins got tight:

- The worst flat paths lay inside the partitions, 0.17 ns (setup, from
  ``u_mf.modes_valid`` into a ``u_regs`` counter) and 3 ps (hold, into bank 0)
  below the partition's own sign-off.
- The flow's extraction takes 2 ohm per via, the sign-off command 20 ohm on
  Via1 to Via4 and scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one.

Both are explained in ``hierarchy-timing.rst``. flat-1 read the kit's own cell
Liberty (revision 0.1.4), which times the setup path 0.29 ns slower than the
platform's copy (0.1.3) that the layout and the sign-off command read. The
flow's extraction gains it back 0.12 ns. The 3 ps of fast hold are the same two
terms, 0.017 ns lost to the kit's Liberty and 0.014 ns gained by the
extraction. ``make flat-timing`` now reads the
platform's Liberty and takes the parasitics of each corner from
``FLAT_TOP_SPEF_<corner>`` and ``FLAT_STREAM_SPEF_<corner>``.

After the fix, run flat-hier-1 (flow parasitics) gives func slow setup +0.834 ns and
fast hold +0.069 ns. Run flat-hier-2, the same on the sign-off command's SPEFs, gives
+0.713 ns and +0.055 ns, the partition's sign-off figures within 1 ps. The flow's
figures are therefore 0.121 ns optimistic in setup and 0.014 ns in fast hold.
Both runs pass in both modes at both corners, and ``hierarchy-timing.rst`` has
their table.

Left out: the typical corner, separate minimum and maximum extractions, and
crosstalk.
