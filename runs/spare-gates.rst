Spare clock gates
=================

Release 1.4 clocked its 500 spare registers straight from the free clock,
which cost 0.92 mW in each partition and 2.4 mW in the top's own cells at
the workload. Each spare group now holds a clock gate (``gate0``) in front
of its two registers, and the head group of a region holds a second one
(``gate1``) that clocks the region's group gates (doc/plan.rst, Spare
cells). This note records the trial layouts that set the size of a region,
two faults that the gates brought to light in shift mode, and the figures
of the layouts built with the chosen arrangement.

Trial layouts
-------------

We built four arrangements through the clock tree stage: release 1.4 as a
reference, one gate a group on the free clock (``spare_region_groups`` 1),
and regions of 10 and 20 groups. The partition was built with its own
settings, and the top from the same netlist and the release 1.4 partition
views, so that only the spares differ. For power, the netlist of each clock
tree database was written out, its typical parasitics were estimated from
global routes, and ``make power`` ran the workload on that pair of netlists
(runs gates-cts-14, gates-cts-1, gates-cts-10 and gates-cts-20). The
figures sit below sign-off's, as in runs/power.rst, but the four trials
share the method. The spare share is the spare cells and the clock cells
whose fanout holds spare cells alone, as ``make power`` now reports it.
In the trials the report still missed the buffers below a closed region
gate, which draw nothing at the workload. The trials repaired hold in func
mode alone, as the flow did then.

.. list-table:: Power at the workload on the clock tree databases, mW
   :header-rows: 1

   * - arrangement
     - partition
     - partition, spare share
     - top's own cells
     - top's own cells, spare share
     - whole block
   * - release 1.4
     - 9.025
     - 0.299
     - 7.147
     - 1.123
     - 43.247
   * - one gate a group
     - 8.620
     - 0.152
     - 6.504
     - 0.562
     - 40.985
   * - regions of 10
     - 8.377
     - 0.016
     - 5.474
     - 0.071
     - 38.977
   * - regions of 20
     - 8.499
     - 0.016
     - 5.307
     - 0.038
     - 39.298

The spare share of release 1.4 leaves out the load that its registers put
on clock buffers shared with the design, which the totals include. One gate
a group saves about half of the spare share, as expected from a clock pin
of 4.98 fF in place of two of 2.94 fF. The tree still branches to every
group, and at the top 33 buffers serve spare gates alone. With regions, the
free clock reaches 4 region gates in the partition and 9 at the top, and
the spare share falls below 0.1 mW at both levels. Regions of 20 save a
further 0.03 mW at the top and nothing in the partition. The totals between
the region trials differ by more than that, because each trial places the
design anew.

A fix that needs an enabled register in a region opens the region gate and
starts the region's spare tree. We measured each tree's power with its gate
open, on the same databases at the typical corner with the clock's own
activity.

.. list-table:: Power of one region's spare tree when its gate is opened, mW
   :header-rows: 1

   * - arrangement
     - partition
     - top
   * - regions of 10
     - 0.078 to 0.085 (9 or 10 groups, 4 regions)
     - 0.047 to 0.110 (7 to 13 groups, 9 regions)
   * - regions of 20
     - 0.107 and 0.151 (17 and 21 groups)
     - 0.152 to 0.342 (14 to 28 groups, 4 regions)

The clock trees differ little between the arrangements. In the partition,
``clk_smp`` had 957 buffers, latency 1,449 to 1,559 ps and skew 110 ps at
release 1.4, against 968 buffers (17 of them below region gates), 1,415 to
1,549 ps and 135 ps with regions of 10. The top's regions of 20 spread over
bands up to 3.5 mm long and took 62 buffers below their gates, against 34
for regions of 10. We chose regions of 10 groups at both levels: they keep
nearly all of the saving, and a fix that starts a region costs a third to a
half of what it costs with regions of 20.

Shift-mode hold
---------------

A spare register gets no clock in func mode, so the flow's hold repair,
which read the func constraints alone, never saw the scan link from a spare
register into the next register of its chain. In shift mode that link
starts one or two spare gates later than its capture register's clock.
Timed in both modes on each trial's clock tree database, shift hold at the
fast corner fell where the arrangement put a spare register ahead of a
design register:

.. list-table:: Worst hold at the fast corner on the clock tree databases, ns
   :header-rows: 1

   * - trial
     - partition func
     - partition shift
     - top func
     - top shift
   * - release 1.4
     - +0.097
     - +0.097
     - +0.089
     - +0.089
   * - one gate a group
     - +0.068
     - +0.034
     - +0.068
     - +0.025
   * - regions of 10
     - +0.101
     - +0.101
     - +0.077
     - +0.077
   * - regions of 20
     - +0.100
     - +0.100
     - +0.098
     - +0.004

.. code-block:: text

   spare_g051_gate0/GCLK (sg13g2_slgcp_1)      1.201 ^
   spare_g051_reg1/Q (sg13g2_sdfrbpq_1)        1.331 v
   u_ctrk.gen_queue[2].gen_slot[0].index[2]$_DFF_PP0_/SCD
   ...
   0.025   slack (MET)                          (one gate a group, top, shift, fast)

The clock tree and routing stages now add a shift scene for each corner
(``flow/shift_scenes.tcl``), and hold repair covers all four scenes. On the
partition with regions of 10 it found 108 endpoints under the margin and
added 75 buffers, and shift hold at the fast corner came to +0.101 ns.

Spare gates in the shift constraints
------------------------------------

The sign-off command's constrained check failed the first final partition
with regions of 10 (gates-so-constrained-stream-1):

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 136 s
       fail endpoints/func: 38 endpoints are unconstrained: partner_end[0]$_DFF_PN0_/SCD, scan_out[3], ...
       fail endpoints/shift: 38 endpoints are unconstrained: partner_end[0]$_DFF_PN0_/SCD, scan_out[3], ...

The timer takes a spare gate's GCLK as constant 0 in both modes. With GATE
on a tie-low net it evaluates the gate as closed, and it does not read from
the cell's state table that SCE opens it in shift mode. The layout tool's
timer propagates the clock through the open gate in shift mode, so the
flow's own reports did not show it. The shift constraints now set GATE to 1
on every spare gate whose GATE lies on a spare tie-low net, as SCE does in
that mode. A gate that a fix uses has left the tie net and keeps the timing
of its enable. With that line the partition passed constrained, exceptions
and sdc (gates-so-shiftcase-stream-1).

The top then failed constrained on four endpoints in both modes
(gates-so-timing-top-1):

.. code-block:: text

   fail endpoints/func: 4 endpoints are unconstrained: scan_out[3], u_stream1/scan_in[3], u_stream2/scan_in[3], u_stream3/scan_in[3]

The partition's ring chain (chain 3) ended on ``spare_g036_reg0`` and
``spare_g036_reg1``, the group nearest ``ring_out``. The partition's timing
views are written in func mode, where that register has no clock, so they
gave ``scan_out[3]`` no arc, and the top could time the link into the next
partition in neither mode. The scan stitch now moves the nearest design
register to a chain's end, and to its start, wherever spare registers would
stand there.

Final layouts
-------------

Both levels were built from the floorplan to GDS with regions of 10 and all
of the changes above (gates-flow-2). Every stage check passed: no overflow
beyond the limit, no router or antenna violation, and the spare check after
each clock tree stage.

.. code-block:: text

   spare: pbl_stream 40 groups (11 beyond the lattice), 688 cells, 11619 um2, ..., 2 on clk_ring, 4 region gates over 38 groups
   spare: pbl_top 90 groups (90 beyond the lattice), 1548 cells, 26144 um2, ..., 1 on clk_ring, 9 region gates over 89 groups
   spare check: pbl_stream/4_cts.odb PASS, 688 spare cells, 0 faults
   spare check: pbl_top/4_cts.odb PASS, 1548 spare cells, 0 faults
   scan stitch: chain 3 on clk_ring, 193 flops, 8.9 mm between cell centres

The sign-off command ran power, slack, clocks, constrained, exceptions and
sdc on each level (gates-so-stream-2 and gates-so-top-2), and all passed.

.. list-table:: Sign-off figures, release 1.3, 1.4 and regions of 10
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
     - regions of 10
     - bar
   * - power at the workload, partition
     - 9.64 mW
     - 10.56 mW
     - 9.78 mW
     - 9.87 mW
   * - power at the workload, top's own cells
     - 5.64 mW
     - 8.00 mW
     - 5.77 mW
     - 6.23 mW
   * - power at the workload, whole block
     - 44.20 mW
     - 50.24 mW
     - 44.90 mW
     - 45.71 mW
   * - partition, worst setup func / shift, slow
     - +1.224 / +3.105 ns
     - +1.107 / +2.968 ns
     - +1.286 / +5.077 ns
     - +1.12 ns func
   * - partition, worst hold func / shift, fast
     - +0.069 / +0.069 ns
     - +0.066 / +0.066 ns
     - +0.063 / +0.063 ns
     -
   * - top, worst setup func / shift, slow
     - +1.276 / +2.744 ns
     - +0.385 / +2.649 ns
     - +1.443 / +3.357 ns
     - +1.18 ns func
   * - top, worst hold func / shift, fast
     - +0.101 / +0.101 ns
     - +0.103 / +0.103 ns
     - +0.100 / +0.094 ns
     -

The whole block is four partitions and the top's own cells, as for the
earlier releases. ``make power`` on the same layouts (gates-power-2) gives
a spare share of 0.014 mW in the partition, where the 17 buffers below its
region gates draw nothing, and 0.080 mW in the top's own cells, of which
0.061 mW is the 6 buffers of the free clock that feed region gates alone and
the 34 below them. Release 1.4's own run gave the partition 9.067 mW and the
top's own cells 6.906 mW, against 8.493 and 5.108 mW here. The same layouts before the stitch change (gates-flow-1)
gave 9.69 and 5.71 mW and a block of 44.46 mW, so the partition's margin to
its bar, 0.09 mW here, moves by about 0.1 mW with placement alone. The
partition's worst hold, +0.063 ns at the fast corner in both modes, is a
delay line register into an SRAM data input, the same path as release 1.3's
+0.069 ns, and no spare link. At the top the worst shift hold is a spare
register's link into ``u_ctrk``, at +0.094 ns.

Not checked
-----------

- The rest of sign-off (logic, layout, decks, levels and record) did not run
  on these layouts, and neither did flat timing, the handoff views' checks,
  the rehearsal or CI.
- ``make check-targets`` misses scan_chains at both levels on the spare
  flops behind a clock gate (80 and 180), because it still follows release
  1.4's spare rules (gates-checks-2). The clock-gating report and the
  change-list writer follow the same rules and were not run.
- The trials' power rests on estimated parasitics at the clock tree stage,
  and the top's trials on the release 1.4 partition views.

The release layouts differ from gates-flow-2 in three ways that came later:
the groups are inserted after global placement (runs/spares.rst), setup is
repaired under 1.20 ns in the partition and 1.25 ns in the top, and the top
repairs its ``scan_en`` tree for slew with the tree's case lifted. With
those, and with the target, clock-gating and change-list rules of
``flow/spare_use.py``, the release's own figures are in the README (Release)
and runs/signoff-1.5.rst.
