Whole sign-off of the partition
===============================

The partition was routed (run route-stream-1: one track of global overflow
inside the reserve, no router violation, no antenna violation) and signed
off three times.

signoff-stream-1 failed in eleven checks. The causes were in the project,
not the layout:

- ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir``
  failed because the cases were still built for ``PPL_DEPTH`` 16 while the RTL
  had 8: ``BENCH FAIL 0 sample and 140 ring mismatches`` on the PPL_OVF reads.
  The generator now takes the depth from the RTL.
- ``equiv`` and ``rtl``: ``4780 of 4904 registers' next states differ`` until
  ``[[inserted]]`` named the scan ports and held ``scan_en`` low.
- ``crossings``: ``5341 crossings with no [[crossing]] entry``. The register
  handshake, the sample reset into the ring side's ready synchronizer, the
  held request fields and read data, and the node address strap are now
  listed with their schemes.
- ``structure``: ``scan_mode`` is unread in the partition and is listed.

signoff-stream-2 then passed 27 checks and failed ``mutants`` (23 of 30,
bar 26). New stimulus in the ``modes`` and ``rst_smp`` cases caught four of
the survivors (27 of 30); the other three cannot reach a port, as the case
notes say.

signoff-stream-3 passed every check but ``record``, which needs a recorded
row in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.71436 hold_slack_ns=0.054908 power_mw=15.312
            clock_skew_ns=0.138 port_skew_ns=0.074 clock_slew_ps=62.29
            ir_drop_pct=0.0475 utilisation_pct=55.37 placed_cells=25812

Not checked by these runs: the IR drop with the top's real feed (the
partition is fed at its own TopMetal1 pins here) and density, which the
deck did not run.
