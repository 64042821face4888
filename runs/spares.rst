Spare cells
===========

The spare stage (``flow/spare.py``) places groups of 16 cells on free row
sites of both levels before global placement (doc/plan.rst, Spare cells).
This note records how the pattern was set, what the first layouts with
spares showed, and the checks that had to learn about spare cells.

Pattern and count
-----------------

The partition's logic band is one block of rows, 1,610 um by 839 um, with
two 30 um gaps between the banks. A diamond lattice covers a block of rows
with one group per 2r\ :sup:`2` of area, twice as many sites per group as a
square grid, so we set the partition's groups on a lattice and chose its
radius for a share of about 2%. The first trials (spare-1, on the release
1.3 floorplan) snapped every lattice point within a radius of a free site.
Points outside the band then landed on its edge in pairs, and the count
varied from 39 to 79 groups with the radius and the lattice's offset. The
stage now searches the offset in steps of a quarter radius and moves a
point at most 40 um (``spare_snap``). A radius of 160 um gives 29 lattice
groups and 11 more from the sweep at the band's ends and in the gaps, 40 in
all.

The top's rows are bands 11 to 135 um wide around the partitions and a
logic area above ``u_stream3``. A lattice there left a sliver of each band
uncovered between points 2r apart and then filled it with a second group
beside the first (117 to 125 groups at radii 160 to 190 um). A greedy
sweep that always covered the most open sites did little better (123),
because it left the corners it passed. The sweep now takes the first open
site in a diagonal order, holds every open site within 150 um of it, and
picks among the candidates within reach the one that covers the most open
sites. At a reach of 160 um this gives 90 groups, one every 300 um or so
along a band.

.. list-table::
   :header-rows: 1

   * - trial
     - partition groups
     - top groups
     - note
   * - spare-1, lattice r 127 um, snap r
     - 62
     - 119
     - 3.2% of the partition
   * - spare-2, offset search, snap 40 um, sweep
     - 39 to 44
     - 108 to 123
     - top: pairs of groups in every band
   * - spare-3, sweep holds 150 um, reach 160/165 um
     - 40
     - 90
     - released

Groups scattered across the die
-------------------------------

The first layouts with spares (spare-2) failed the distance check by far:
287.73 um in the partition and 1,836.33 um in the top. The check measures
from each site to the farthest cell of the nearest whole group, and the
stage had packed a group's cells into the rows nearest its anchor without
a bound on the distance along the row. Where those rows were blocked near
the anchor, cells went to free sites millimetres away (top group
``spare_g042`` had cells at x = 4.8, 1,731, 2,162 and 3,359 um). A group's
cells now stand within 30 um of its anchor, or within 45 to 90 um in a band
of two or three rows, where the span of row is stretched, and the stage
stops if a group does not fit. The reach of the pattern is the 200 um bar
less that extent.

.. code-block:: text

   spare distance: pbl_stream farthest site 176.49 um from a whole group at (408.24, 1045.17); channel rows none; 40 groups whole
   spare distance: pbl_top farthest site 175.17 um from a whole group at (3493.20, 1808.73); channel rows 916.47 um (left out); 90 groups whole

Checks that stopped on spares
-----------------------------

The sign-off command's logic, layout and timing groups passed on both
levels with spares at the first try (try-1-stream and try-1-top, 20 checks
each), and so did DRC with the extra rules and LVS of the partition
(try-1-stream-decks) and DRC with the main rules and LVS of the top
(try-1-top-decks). The project's checks stopped in four places, and each
change has a bad input that fails:

- Flat timing, hierarchy timing and the power run stopped on 2,507 drivers
  without parasitics against a limit of 8: 2,500 of them are the open
  outputs of the block's spare cells, which carry no net.
  ``flow/annotation.tcl`` counts outputs of ``spare_`` cells on no net
  apart. The timer and the router's timer report such a pin's net
  differently (NULL and nothing), and the first version missed the timer's
  form. ``make flat-timing-selftest`` wires one spare output to a new net and
  sees the count rise by one.
- The clock-gating report counts spare registers apart while their data
  input is on their group's tie net. A spare put to use by a fix counts with
  the design (the rehearsal found the first version counting it apart).
- The target check finds the spare flops in the chains (80 in the partition,
  180 in the top) and fails a gated spare, one held in reset or one whose
  data input is not tied low.
- The cell classes give the spares a class of their own.

The activity run measures the RTL, which has no spares, and the clock-gating
report is the one place where netlist registers meet its register names, so
the activity scripts needed no change. Scan stitching needed none either: the spare registers are found by their SCD
pin and their clock traces to ``clk_smp`` or ``clk_ring`` like any other
register. Each register's SCD loops to its own Q until the stitch, because
a pin on no net stopped placement's constraint check (82 unconstrained
endpoints).

Extra DRC rules at the top
--------------------------

With its spares the top has 11,655 placed cells. Its configuration had
``extra_rules = false``, which takes effect over 10,000 cells, so ``make
signoff`` would have left the kit's extra rules out just as the spare cells
and their tie nets arrived. We measured both rule sets once on the top's
GDS with spares: the main rules alone took 469 s (try-1-top-decks) and the
main and extra rules 837 s (extra-1-top), both with no marker. The partition
is a black box in the top's run, so the time follows the top's own cells,
not the die. The key is gone from ``signoff/pbl_top.toml`` and ``make
signoff`` runs the extra rules at both levels. A ``--release`` run over
10,000 cells still leaves them out by the command's own rule.

Cost
----

The figures below are from the layouts of the spare stage at 9672cf5
(spare-3), and for release 1.3 from classes-5 and from its layouts rebuilt
at 93d3a20 on the same machine (layout-13, whose slack and power equal
signoff-all-8's).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbl_stream`` 1.3
     - ``pbl_stream`` spares
     - ``pbl_top`` 1.3
     - ``pbl_top`` spares
   * - spare groups, cells, area
     - none
     - 40, 640, 10,233 um2
     - none
     - 90, 1,440, 23,025 um2
   * - setup and slew repair cells
     - 1,994
     - 2,321
     - 1,438
     - 1,798
   * - worst setup, func slow (flow)
     - +1.211 ns
     - +1.100 ns
     - +1.276 ns
     - +0.385 ns
   * - sign-off power at the workload
     - 9.64 mW
     - 10.56 mW
     -
     -

The partition's power rises by 0.92 mW, 0.53 mW of it in the clock tree and
0.36 mW in the registers: the 80 spare registers run on the free clock, and
they add a third to the 260 design registers of the partition that are not
behind a gate.

The top's worst setup falls to +0.385 ns. The top's synthesis is timed
against the partition's placed view, and with the spares that view gives a
netlist of 6,712 cells, release 1.2's count, where release 1.3's view gave
6,859. Its worst path runs from the tracker's operation index through a
NAND2 whose five loads lie 330 um away in the logic area (1.1 ns). The
flow's repair stops at a margin of 50 ps, so nothing buffered it.
