Placement of both levels at 8.695 ns
====================================

Runs place-1 and place-2 placed both levels at the slow corner with 5%
derates, clock uncertainty and ideal clocks, from the flow's own floorplans.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ns)
     - TNS (ns)
     - utilization
   * - place-1 (no scan)
     - ``pbl_stream``
     - +1.333
     - 0
     - 52.98% at the floorplan
   * - place-1 (no scan)
     - ``pbl_top``
     - +2.169
     - 0
     - 62%
   * - place-2 (scan)
     - ``pbl_stream``
     - +0.637
     - 0
     - 52.99% start, 54.47% placed
   * - place-2 (scan)
     - ``pbl_top``
     - +1.524
     - 0
     - 62%

Both are inside the target of -0.43 ns. Scan costs the top 0.6 ns: its worst
path, in ``u_ctrk``, now ends on a scan flop with 0.43 ns clock-to-output and
0.38 ns setup. In the partition the outline was first sized from the
synthesized flops, so scan took the placed utilization above 53%; the
floorplan now counts each flop with its scan twin's area and the die grew
from 1,171.8 to 1,254.96 um tall. The partition's worst path after placement
runs from a bank's ``A_DOUT`` (6.8 ns clock-to-output at the slow corner)
into its read register, as planned.

Scan stitching gave three ``clk_smp`` chains of 1,570 to 1,571 flops and one
``clk_ring`` chain of 189 in the partition, and 506, 506, 506 and 194 own
flops in the top ahead of the partitions' chains. The shift simulation passed
every chain at both levels and failed, as it must, on a netlist with chain 1
cut. The equivalence check proved the placed, stitched partition equal to its
RTL with ``scan_en`` held low.

The placed partition holds 24,831 standard cells and the top 10,942, so the
placed total is about 110,000 against the plan's 77,000. Buffers for
``scan_en`` (4,955 loads in a partition), repair and the larger function
(see ``sizing.rst``) make the difference.
