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

Every slack is positive. Two things want work before margins get tight:

- The worst flat paths lie inside the partitions and are 0.17 ns (setup, from
  ``u_mf.modes_valid`` into a ``u_regs`` counter) and 3 ps (hold, into bank 0)
  worse than the partition's own sign-off. The cause was not found.
- The flow's extraction takes 2 ohm per via, the sign-off command 20 ohm on
  Via1 to Via4. Repeated on the sign-off runs' own parasitics (by hand, not in
  make), flat setup is +0.420 ns and fast hold +0.037 ns, still positive. The
  flow's figures are therefore about 0.125 ns optimistic in setup.

Left out: the typical corner, separate minimum and maximum extractions, and
crosstalk.
