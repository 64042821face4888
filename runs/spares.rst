Spare cells
===========

The spare stage (``flow/spare.py``) lays out groups of 16 cells on free row
sites of both levels, and placement inserts them after global placement
(doc/plan.rst, Spare cells). Release 1.4 placed them before it. This note
records how the pattern was set, what the first layouts with spares showed,
the checks that had to learn about spare cells, and where the setup slack
of release 1.4 went.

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

Where the setup slack went
--------------------------

Release 1.4 lost setup slack at both levels and added repair cells (Cost,
above). We placed each level with and without its groups on one flow, so
that the groups, the top's netlist and the flow's own scatter could be told
apart. ``SPARE_LEVELS`` in ``flow/layout.mk`` leaves a level's groups out.
The top was placed with its netlist of release 1.3 (6,859 cells, synthesized
again from 92e4ccb against that release's partition view, cause-synth-13)
and that of release 1.4 (6,712 cells), both against the partition views of
release 1.4. Every run went on through the clock tree, routing, the ECO round
and the finish. Repair cells are the class "setup and slew repair" of
``flow/cell_classes.py``, as in the Cost table, and slack is the flow's setup
slack at func slow. Without its groups the partition gave release 1.3's
layout exactly (25,566 placed cells, 1,994 repair cells, +1.211 ns).

.. list-table::
   :header-rows: 1

   * - run
     - level, netlist
     - groups
     - WNS (ns), place / CTS / final
     - repair cells, place / final
     - placed cells, final
     - worst path at placement
   * - cause-top-13-nospare
     - top, 1.3
     - none
     - +1.766 / +1.395 / +1.634
     - 1,560 / 1,647
     - 10,215
     - ``u_tsc.tsc[2]`` to ``u_tsc.tsc[47]``, 37 cells
   * - cause-top-13-spare
     - top, 1.3
     - before global placement
     - +1.523 / +0.633 / +1.675
     - 1,639 / 1,796
     - 11,766
     - ``u_ctrk.queue_count[9]`` to ``u_ctrk.op_entry_valid``, 31 cells
   * - cause-top-14-nospare
     - top, 1.4
     - none
     - +1.394 / +0.707 / +1.543
     - 1,550 / 1,764
     - 10,256
     - ``u_tsc.tsc[11]`` to ``u_amap.gen_message[0].index[6]``, 35 cells
   * - release 1.4 build
     - top, 1.4
     - before global placement
     - +0.416 / +1.166 / +0.385
     - 1,732 / 1,798
     - 11,655
     - ``u_rst_smp`` reset to ``u_xchg.to_end[45]`` (recovery), 40 cells
   * - cause-fix-top-14
     - top, 1.4
     - after global placement
     - +1.088 / +1.789 / +1.559
     - 1,689 / 1,472
     - 11,504
     - ``u_ctrk.entry[27]`` to ``u_amap.gen_message[0].index[5]``, 36 cells
   * - cause-fix-top-13
     - top, 1.3
     - after global placement
     - +1.523 / +1.044 / +1.263
     - 1,584 / 1,681
     - 11,837
     - ``u_ctrk.entry[15]`` to ``u_amap.gen_map[5].bits[13]``, 34 cells
   * - cause-fix-chain
     - top, 6,834 cells
     - after global placement
     - +1.314 / +1.329 / +1.197
     - 1,686 / 1,408
     - 11,462
     - ``u_tsc.tsc[1]`` to ``u_tsc.tsc[47]``, 37 cells
   * - release 1.4 build
     - partition
     - before global placement
     - +0.974 / +0.828 / +1.100
     - 2,018 / 2,321
     - 26,600
     - ``u_mf.slot[3]`` to ``u_mf.gap_box[17]``, 41 cells
   * - cause-stream-nospare
     - partition
     - none
     - +1.113 / +1.181 / +1.211
     - 2,039 / 1,994
     - 25,566
     - SRAM bank 2 to ``u_dly.g_hold[2]``, 2 cells
   * - cause-fix-stream
     - partition
     - after global placement
     - +1.118 / +1.169 / +1.106
     - 2,035 / 2,084
     - 26,411
     - SRAM bank 2 to ``u_dly.g_hold[2]``, 2 cells

The release 1.4 build was made again with ``make place-stream place-top``
and nothing was redone. cause-fix-chain runs the whole flow from the
partition with the groups inserted after global placement, so its top
netlist is synthesized against a new partition view. Its partition equals
cause-fix-stream.

A single run does not separate the causes. We moved the place density from
0.60 to 0.59 and 0.61 (runs ``cause-*-d59`` and ``cause-*-d61``), which
changes nothing but the spread of global placement, and the final slack
moved further than any difference in the table above.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - final WNS (ns), density 0.59 / 0.60 / 0.61
     - repair cells, final
   * - partition
     - before global placement
     - +1.117 / +1.100 / +1.121
     - 2,121 / 2,321 / 2,035
   * - partition
     - none
     - +0.937 / +1.211 / +1.335
     - 2,037 / 1,994 / 2,236
   * - partition
     - after global placement
     - +1.131 / +1.106 / +1.215
     - 2,043 / 2,084 / 2,084
   * - top, 1.4 netlist
     - before global placement
     - +0.998 / +0.385 / +1.800
     - 1,852 / 1,798 / 1,371
   * - top, 1.4 netlist
     - none
     - +1.873 / +1.543 / +0.895
     - 1,702 / 1,764 / 1,624
   * - top, 1.4 netlist
     - after global placement
     - +1.123 / +1.559 / +1.190
     - 1,340 / 1,472 / 1,360

The release 1.4 top, at +0.385 ns, is the lowest of the 13 top layouts that
we ran at the flow's own margin. The same netlist with the same groups gave
+0.998 and +1.800 ns at the next densities. The top's worst paths are a few
long ones above the flow's repair margin of 50 ps, which repair leaves alone:

- the tracker into the active-channel map (``u_ctrk`` to ``u_amap``), whose
  ends lie about 850 um apart, with an INV_8 and a NOR2 driving 330 and
  440 um of wire at placement;
- the carry of the time-stamp counter ``u_tsc.tsc``;
- the sample reset from ``u_rst_smp`` to the exchange registers, which ran
  through 40 repeaters around ``u_stream2`` and ``u_stream3`` in release 1.4
  (24 cells and +1.864 ns in cause-top-14-nospare).

Which of them is worst, and by how much, follows where global placement puts
their ends. In release 1.4 the reset path fell to -0.690 ns at 13 endpoints
before the clock-tree stage's repair, and the tracker path ended the flow at
+0.385 ns.

In the partition the extra repair cells of release 1.4 were all added at the
routing stage, and they do not sit by the groups. After global routing one
endpoint, the matched filter's gap counter (``u_mf.gap_box[17]``), missed by
15 ps. The stage's setup repair then worked on the whole partition, resizing
886 cells and inserting 296 buffers, and ended at +0.883 ns. Of the 391
buffers that routing added, 34 (8.7%) stand within 40 um of a spare cell,
against 12.2% of all repair buffers in the layout. Without
groups, or with the groups inserted after global placement, routing found no
endpoint below the margin and added only the 94 to 96 buffers of the
``scan_en`` tree. The gap counter was also the partition's worst path at
placement in release 1.4, where a decoding NAND2 drove four loads across
314 um (+0.974 ns).

So no single cause explains the lost slack, and no insertion point alone
restores it. Over the three densities, the groups placed before global
placement lowered the mean final slack by 0.05 ns in the partition and
0.38 ns in the top against no groups, and added 70 repair cells in the
partition. The top's netlist also changes with every partition view. One
density step moves the slack further than either effect. The stage reports
of the release 1.4 top and of the whole flow with the groups after global
placement show the two ends of that range:

.. code-block:: text

   release 1.4 build, pbl_top/layout/6_final.rpt
   slow  setup  slack    0.385 tns      0.000 failing 0
   slow  hold   slack    0.282 tns      0.000 failing 0
   cause-fix-chain, pbl_top/layout/6_final.rpt
   slow  setup  slack    1.197 tns      0.000 failing 0
   slow  hold   slack    0.259 tns      0.000 failing 0

Groups after global placement
-----------------------------

Placement now inserts the groups LOCKED right after global placement, on the
sites that the spare stage finds on the power grid's database, and the
legalizer moves design cells off them before the scan stitch and the
``scan_en`` tree (``flow/place.tcl``). In cause-fix-chain, where both levels
are placed this way, the 2,080 spare cells of ``3_place.def`` have release
1.4's masters, places and orientations, the chains hold 80 and 180 spare
flops, ``make check-targets`` passes, and ``make spare-distance`` passes
with the farthest sites 176.49 and 175.17 um from a whole group, as before.
The first legalization moves cells 2.1 um on average in the partition and
12.7 um in the top, about as much as without groups (2.0 and 12.8 um). The
flow as committed (cause-commit) gave the same placed and final DEFs as
cause-fix-chain at both levels.

We chose this arrangement because it gave the fewest and steadiest repair
cells at both levels (2,043 to 2,084 in the partition, 1,340 to 1,472 in the
top), and because at density 0.60 it put the partition within 12 ps of the
layout without groups at placement and after the clock tree. Its final slack
still varies from run to run, from +1.106 to +1.215 ns in the partition,
which misses the partition's bar of +1.12 ns at density 0.60, and from
+1.123 to +1.559 ns in the top.

A repair margin works towards the bar instead. With ``setup_margin`` at
1.20 ns in the partition and 1.25 ns in the top (cause-margin-stream,
cause-margin-top-14, each at the three densities) the final slack was
+1.374 to +1.448 ns in the partition and +1.995 to +2.333 ns in the top.
From the partition on (cause-margin-chain) it was +1.428 and +2.085 ns, with
a top netlist of 6,837 cells. The partition paid 600 to 715 more repair
cells and about 1,000 to 1,160 more placed cells, while the top's repair
cells ranged from 40 fewer to 378 more. A margin of 1.15 ns in the partition
failed at density 0.60 (cause-margin115-stream-d60). Placement repair could
not reach it and left -0.617 ns on the reset path from ``rst_smp_n`` to
``u_wgen``, and the ECO round then stopped because its result timed worse.
The same margin gave +1.206 and +1.346 ns at the other two densities. We
left the margin out of the flow, because its power has not been measured
against the power bar, and the failure shows that the value needs more
trials.

Not run: the sign-off command, the power run, CI and the early sign-off
check, on any of these layouts. The figures are the flow's own, from
estimated parasitics at placement and the clock tree and extracted ones at
the finish. The release 1.3 top netlist was placed against the partition
views of release 1.4, not those of release 1.3. Global placement gave the
same result at three and four threads, so the place density was the only
perturbation tried, and three densities are a small sample.

Setup repair toward the bars
----------------------------

With the spare gates of release 1.5 (runs/spare-gates.rst) and the groups
after global placement, the whole flow (int-1, 0a90325) ended at +1.079 ns
in the partition and +1.067 ns in the top, both under their bars of +1.12
and +1.18 ns. The partition's worst paths were SRAM reads into the delay
line's hold registers (+1.079 to +1.118 ns) and one matched-filter sum
(+1.111 ns). The top's were the time-stamp counter's carry (+1.067 ns) and
its fan-out into the tracker and the channel map (+1.107 ns). Every one of
them lies far above the flow's repair margin of 50 ps at every stage, so
repair never saw them.

We set the margins from the bars and tried them on the int-1 layouts. The
figures are the flow's own after the ECO round, and sign-off's where named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition setup / hold
     - top setup / hold
     - setup and slew repair cells
     - power (sign-off)
   * - int-1
     - none
     - +1.079 / +0.059
     - +1.067 / +0.100
     - 2,053 / 1,697
     - 9.726 / 5.723 mW
   * - tb-1
     - top margin 1.25 ns; ECO setup margin 1.17 and 1.23 ns
     - +1.098 / +0.050
     - +2.242 / +0.100 (sign-off +2.242 / +0.093)
     - 2,053 / 1,498
     - top 5.781 mW
   * - tc-1
     - tb-1 with 80 ECO changes in place of 40
     - +1.098 / +0.073
     -
     -
     -
   * - tp2-1
     - partition margin 0.30 ns
     - +1.184 / +0.067 (sign-off +1.191 / +0.066)
     -
     - 2,102
     - 9.868 mW
   * - tp3-1
     - partition margin 1.20 ns
     - +1.227 / +0.064 (sign-off +1.229 / +0.064)
     -
     - 2,812
     - 9.649 mW

The ECO round alone does not reach the partition's bar. It resized the
buffer behind each SRAM output (+1.079 to +1.214 ns), but the resized sum
gate of the matched filter lost 13 ps (+1.111 to +1.098 ns), and its 15
setup changes took places of the round's 40 that hold needed, so fast hold
fell from +0.059 to +0.050 ns. With 80 changes, hold rose to +0.073 ns.
A margin of 0.30 ns repairs nothing at placement, where the partition's
worst slack is +1.09 ns, and its gain is scatter. A margin of 1.20 ns
repairs every path under the bar at each stage, as in the density trials
above, and cost 759 repair cells but no power. The top pays nothing for its
margin of 1.25 ns, and it has 199 fewer repair cells.

The flow now repairs setup under 1.20 ns in the partition and 1.25 ns in
the top, and the ECO round takes up to 80 changes, with setup margins of
1.17 and 1.23 ns.
