Port registers at their pins
============================

The plan registers every partition port next to its pin and gives the top a
register stage in the west band for the down-converter inputs and in the south
band for the channelizer outputs. The layouts up to release 1.0 did not hold
to it. Timed global placement pulled each port register toward the logic
behind it, and the long wire then ran between the pin and the register.

The hand-off model check found it first. The top's Liberty model was 52 ps
pessimistic at ``ddc_s3_q[0]`` setup against the 50 ps bound (handoff-8),
because a Liberty pin holds a 2 mm wire and its repeaters as one load. In the
placed database of the release the ``ddc_s3`` registers sat next to
``u_stream3``, and the other port registers were far from their pins too.

.. list-table:: Port register farthest from its pin, placed database
   :header-rows: 1

   * - level, ports
     - release 1.0 (8be785f)
     - port-reg-1 (32c8fb2)
   * - ``pbl_top``, ``ddc_s3_*``
     - 2,226 um (``ddc_s3_q[0]``)
     - 26.7 um
   * - ``pbl_top``, ``chn_*``
     - 1,953 um (``chn_s0_blank``)
     - 41.1 um
   * - ``pbl_stream``, ``ring_out_*``
     - 779 um (``ring_out_data[7]``)
     - 44.3 um
   * - ``pbl_stream``, ``rec_*``
     - 718 um (``rec_channel[1]``)
     - 43.5 um
   * - ``pbl_stream``, ``in_*``
     - 355 um (``in_q[2]``)
     - 29.1 um

The distances above run in x plus y from the pin's centre to the register's
origin, from a one-off query of the placed databases that is not part of the
flow. ``make
check-targets`` measures to the nearest edge of the register and reads
27.0 um in the partition and 29.9 um in the top (limit 60 um).

Fix
---

``flow/place.tcl`` now finds, by the netlist, each register whose D pin a
signal port drives or whose Q pin drives one, places it on the row and site
beside that pin, and holds it FIRM through global placement. The legalizer
spreads each group into the free sites next to it. Nothing is listed by
name: 150 registers in the partition and 143 in the top are found this way.
The floorplan targets now fail when a listed port has no register or its
register lies more than 60 um from the pin (``port_registers`` in
``flow/targets.toml``).

.. list-table:: Routed slack before and after, ns
   :header-rows: 1

   * - run
     - partition setup
     - partition hold (fast)
     - top setup
     - top hold (fast)
   * - release 1.0, signoff-all-2
     - +1.185
     - +0.102
     - +1.534
     - +0.103
   * - port-reg-1 (32c8fb2)
     - +1.359
     - +0.089
     - +1.729
     - +0.099
   * - port-reg-2 (2284f98)
     - +1.359
     - +0.089
     - +1.186
     - +0.087
   * - signoff-all-3, sign-off command (2284f98)
     - +1.360
     - +0.089
     - +1.186
     - +0.104

The release row is the sign-off command's figure for the layouts of
signoff-all-2. The other rows are the flow's own final timing, which agrees
with sign-off within 1 ps at the worst setup endpoints.

In port-reg-1 the top's model came within 4 ps of the top's own timing at
all 312 port checks and every corner, never optimistic.

Partition views
---------------

With the scan chains stitched again around the moved registers, ``make
hierarchy-timing`` on port-reg-1 failed: the scan path from
``u_stream0/scan_out[2]`` into ``u_stream1/scan_in[2]`` timed 8.7 ps better at
the fast corner on the partition's Liberty views than flat, against a 5 ps
tolerance, in both modes. The views' late output arcs carried no guard band,
and the same cause had left 2.8 ps of optimism at release 1.0. The guard band
of 10 ps now moves late output arcs later as well as early ones earlier
(``flow/handoff_model_finish.py``). In port-reg-2 the check passed, with no
boundary path better on the views than flat (closest -5.2 ps).

The top was laid out again on the new views and its setup slack fell from
+1.729 to +1.186 ns. The worst path is tracker logic
(``u_ctrk.queue_count[0]`` to ``u_ctrk.op_entry_valid``), not a port path.

Synthesis Liberty
-----------------

We also tried synthesis against the open flow platform's cell Liberty
(revision 0.1.3), which layout and sign-off read, in place of the kit's 0.1.4
(lib-trial-1, 32c8fb2 with the Makefile changed). Equivalence passed, but the
routed setup slack fell from +1.359 to +1.284 ns in the partition and from
+1.729 to +0.958 ns in the top, so synthesis keeps the kit's slower copy as
margin. The hand-off checks now read the platform's copies, as layout does.

Cost and side effects
---------------------

- Inputs now reach their registers through a short wire, so hold repair pads
  them: 208 hold buffers in a partition against 64, and 263 in the top
  against 225. With 6 more clock-tree buffers in the partition and 120 more
  in the top, which now clocks registers along the west and south edges, the
  placed total rose from 108,984 (classes-2) to 109,584 (classes-3), 0.5% over
  the planned 109,000.
- The mean clock arrival at the top's port registers rose from 2.061 to
  2.553 ns at the slow corner, and the spread between them from 0.081 to
  0.183 ns. The port budgets count from the arrival at the register, so
  sign-off's port checks include it.
- Power at the workload rose from 12.95 to 13.21 mW in a partition and from
  63.97 to 64.87 mW for the whole block (signoff-all-3).
