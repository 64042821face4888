Global route of the top
=======================

Run route-top-1 took the placed and clock-tree top (cts-top-1: setup +1.363
ns, hold +0.102 ns) into global route, which overflowed and stopped the
stage:

.. code-block:: text

   [WARNING GRT-9016] 1048 gcell edges exceed the adjusted capacity by 3266
   tracks, and 7 have more wires than free tracks; the tightest area is near
   (1641.6, 43.2) um.
   route: global routing overflow 3266 tracks on 787 gcell edges

3,194 of the overflowing tracks are on vertical edges of the 29.76 um channel
between ``u_stream2`` and ``u_stream3``, the rest at its south mouth. The
channel takes every east-edge pin of ``u_stream2`` (120: samples out,
exchange, records, ring) and every west-edge pin of ``u_stream3`` (45), about
165 wires, against about 80 vertical tracks after the router's reserves. A
lower Metal2 reserve in the top made it worse (GRT-0116) and was reverted.

The cause is the floorplan: the plan gives the pair ``u_stream0`` and
``u_stream1`` a band for its east-edge signals and exchange registers, but
puts ``u_stream2`` and ``u_stream3`` side by side across a plain channel. The
next floorplan needs a band of top rows between them, as wide as its wires
need (about 60 um), taken from the east band so that the notch stays a
quarter. That changes the plan's channel rule for this one gap, which needs
the same review as any change of the architecture. A scratch detailed route
also showed that the ``clk_smp`` pin touches the notch edge (DRT-9950), so
the pin must move off the corner.

Fix and second run
------------------

Run route-top-2 replaced the channel by a band of top rows 74.88 um wide,
sized from the 2.76 vertical tracks per um that the router leaves (165 wires
need 60 um; the band is for 80% use), and narrowed the east band from 180.48
to 135.36 um, so the notch stays exactly a quarter. The DRT-9950 short came
from the ``clk_smp`` pin shape touching the notch edge, not from the corner:
the pin now sits 0.5 um inside the edge and 20 um from its ends.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
     - overflow
     - DRC
   * - placement (ideal clocks)
     - +1.172
     - -0.661
     -
     -
     -
     -
   * - clock tree
     - +0.984
     - +0.292
     - +3.250
     - +0.101
     -
     -
   * - global route
     - +1.098
     - +0.248
     - +3.446
     - +0.112
     - 0
     -
   * - final, extracted
     - +1.360
     - +0.205
     - +3.641
     - +0.081
     - 0
     - 0

The tree already balances to the partitions' insertion from their timing
views. The 0.58 ns figure of the first run was the fast corner's; at the slow
corner the partition pins are reached at 1.29 to 1.42 ns, so the partitions'
registers see about 2.68 to 2.81 ns against a mean of 2.58 ns for the top's
own. The sign-off command's timing groups on this layout (``slack``,
``electrical``, ``clocks``) passed every item: setup +1.250 ns, hold
+0.098 ns, port skew 0.132 ns at the slow corner against 0.5 ns.

Whole sign-off of the top
-------------------------

signoff-top-1 ran every check on this layout, with the partitions as
hardened blocks by their routed views. It passed 28 checks, among them
``slack`` (45 items: setup +1.250 ns, hold +0.098 ns), ``clocks``, ``drc``,
``lvs``, ``ir`` (0.09%), ``levels`` and ``mutants`` (27 of 30, 18 of 20), and
failed three:

.. code-block:: text

   FAIL  equiv   fail macros: 4 of 602 macro inputs differ from the
                 synthesised netlist: u_stream0/scan_in[0] ... [3]
   FAIL  rtl     fail macros: 4 of 602 macro inputs differ from the RTL:
                 u_stream0/scan_in[0] ... [3]
   ERROR record  runs/signoff.csv has no row for pbl_top

The top's own scan chains end on ``u_stream0``'s scan inputs, which the RTL
wires to the top's ``scan_in``. The partition's scan flops read them only
while ``scan_en`` is high, so the comparisons now hold them at zero with
``scan_en``; ``--only equiv`` and ``--only rtl`` then pass. signoff-top-2
repeated the whole run with ``--record`` and gave SIGNOFF PASS with 30
checks.
