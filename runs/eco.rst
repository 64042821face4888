ECO rounds
==========

The ECO stage runs at both levels between routing and fill. It extracts
the routed database (``5_route.odb``) at the slow and fast corners with the
kit's figures (``extract_corner``: 20 ohm on Via1 to Via4, capacitance x1.12
at slow and x0.88 at fast), lists every endpoint under the flow's margins
(setup 0.05 ns, hold 0.10 ns, from ``flow/<level>.settings.tcl``), and
``flow/eco_changes.py`` turns that report into a change list of at most
``ECO_LIMIT`` (40) lines. ``flow/eco.tcl`` applies the list, legalizes only
new and resized cells, reroutes the touched nets, checks antennas, extracts
again and writes ``5_eco.odb`` with ``eco.rpt``. Fill reads ``5_eco.odb``.

Timing round on the routed levels (eco-2)
-----------------------------------------

With the kit's extraction the routed partition has 34 endpoints under the
0.10 ns hold margin at the fast corner, against 27 with the single
extraction that the flow used before (eco-1). Setup is far from its margin
at both corners. Most of the hold endpoints are data inputs of the
delay-line banks:

.. code-block:: text

   eco changes: pbl_stream fast hold worst 0.056 ns, 34 under the margin
   eco changes: pbl_stream slow setup worst 0.637 ns, 0 under the margin
   eco changes: pbl_stream 34 changes, 0 endpoints left

Every endpoint was short by 0.044 ns or less, so each got one
``sg13g2_dlygate4sd1_1`` in front of its pin. The endpoints had 1.8 ns or
more of setup slack, where the writer asks for 0.24 ns of room for the cell
at the slow corner. The partition's change list:

.. code-block:: text

   buffer net2317 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[61]
   buffer net2115 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[17]
   buffer net2157 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[23]
   buffer net2373 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[54]
   buffer net2397 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[57]
   buffer net4329 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[37]
   buffer net4314 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[29]
   buffer net2323 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[62]
   buffer net2352 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[51]
   buffer net4313 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[29]
   buffer net4362 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[54]
   buffer net2137 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[20]
   buffer net2395 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[57]
   buffer net2089 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[28]
   buffer net4338 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[59]
   buffer net2150 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[22]
   buffer net4611 sg13g2_dlygate4sd1_1 u_dly.g_hold[2].data[0]$_DFF_PN0_/SCD
   buffer net2316 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[61]
   buffer net2331 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[63]
   buffer net2135 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[20]
   buffer net2107 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[31]
   buffer net2047 sg13g2_dlygate4sd1_1 u_dly.u_bank3.u_ram/A_DIN[7]
   buffer net6800 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[63]
   buffer net6813 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[25]
   buffer u_dly.out_q[2] sg13g2_dlygate4sd1_1 u_dly.merged[7]$_DFF_PN0_/SCD
   buffer u_dly.out_q[7] sg13g2_dlygate4sd1_1 u_dly.merged[14]$_DFF_PN0_/SCD
   buffer net4640 sg13g2_dlygate4sd1_1 partner_start[3]$_DFF_PN0_/D
   buffer net1974 sg13g2_dlygate4sd1_1 u_dly.u_bank3.u_ram/A_DIN[11]
   buffer net4627 sg13g2_dlygate4sd1_1 partner_end[6]$_DFF_PN0_/D
   buffer net6635 sg13g2_dlygate4sd1_1 partner_start[1]$_DFF_PN0_/D
   buffer net6819 sg13g2_dlygate4sd1_1 u_dly.u_bank2.u_ram/A_DIN[44]
   buffer net4645 sg13g2_dlygate4sd1_1 partner_start[8]$_DFF_PN0_/D
   buffer net4325 sg13g2_dlygate4sd1_1 u_dly.u_bank0.u_ram/A_DIN[32]
   buffer u_dly.g_lane[3].sample[3] sg13g2_dlygate4sd1_1 u_dly.g_lane[0].sample[4]$_DFF_PN0_/SCD

The top had two endpoints under the margin, both input registers of the
down-converter samples (``in_q[24]``, ``in_i[31]``), and got one delay cell
each. The rounds' own figures, from ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - level, check
     - worst slack before (ns)
     - after (ns)
     - endpoints under the margin, before
     - after
   * - partition, slow setup
     - +0.637
     - +0.637
     - 0
     - 0
   * - partition, fast hold
     - +0.056
     - +0.101
     - 34
     - 0
   * - partition, slow hold
     - +0.229
     - +0.308
     - 0
     - 0
   * - top, slow setup
     - +1.141
     - +1.141
     - 0
     - 0
   * - top, fast hold
     - +0.097
     - +0.101
     - 2
     - 0

On the bank inputs the hold slack rose to between 0.124 and 0.180 ns and
setup fell by 0.15 to 0.26 ns, to no less than 7.3 ns. On the register
inputs hold rose to 0.17 to 0.19 ns and setup stayed at 1.6 ns or more. The
router reported no violation and ``check_antennas`` none. No cell that was
there before moved, and 68 nets (partition) and 4 (top) were rerouted. Each
round took 3 to 5 s of wall time on two threads.

The sign-off command's timing groups on the resulting layouts (signoff-eco-1,
``--only slack,electrical``) passed every item:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off setup (ns)
     - sign-off hold (ns), before the ECO (signoff-all-1)
     - after (signoff-eco-1)
   * - ``pbl_stream``
     - +0.714
     - +0.055
     - +0.098
   * - ``pbl_top``
     - +1.193
     - +0.098
     - +0.099

The partition's hold at sign-off rose by 43 ps and lies 3 ps below the
round's own figure. The top's setup moved from +1.250 to +1.193 ns because
its clock tree and routing were rebuilt against the partition's new views,
not because of its two delay cells.

The same layouts also passed ``placement``, ``routing`` and ``antenna`` at
both levels (signoff-eco-2), and the partition passed ``equiv`` (the 34
delay cells count as buffers), ``lvs`` and ``drc`` (signoff-eco-3, with the
note that density was not checked). The top passed ``equiv`` and ``lvs``,
with the partition a black box there. The partition's cell area grew from
511,285 to 511,780 um2.

Before ``flow/extract.tcl`` existed, run eco-kit-0 repeated the stage in a
scratch copy with its own extraction lines (20 ohm vias through
``set_layer_rc``, the SPEF's capacitance scaled by 1.12 and 0.88). It gave
the same 34 changes and the same figures as eco-2.

After clock gating (eco-3)
--------------------------

The stage was run again after the clock-gated netlists, the extraction by
OpenROAD's extractor on a DEF and the hold repair that mends only missed
endpoints had landed. Every endpoint under the margin was again a hold
endpoint at the fast corner, and each got one delay cell: 21 in the
partition, most of them bank data inputs, and 12 in the top, all of them
input registers of the down-converter samples.

.. list-table::
   :header-rows: 1

   * - level, check
     - worst slack before (ns)
     - after (ns)
     - endpoints under the margin, before
     - after
   * - partition, slow setup
     - +1.185
     - +1.185
     - 0
     - 0
   * - partition, fast hold
     - +0.055
     - +0.100
     - 21
     - 0
   * - top, slow setup
     - +1.371
     - +1.371
     - 0
     - 0
   * - top, fast hold
     - +0.089
     - +0.102
     - 12
     - 0

The router reported no violation and no antenna violation at either level,
and no cell that was there before moved. On the filled layouts the sign-off
command's timing groups passed (signoff-eco-4): setup +1.186 ns and hold
+0.097 ns on the partition, +1.372 and +0.108 ns on the top. The nearest
earlier sign-off of the gated partition (cg-pbl_stream-2) read +0.055 ns of
hold.

Fill's own report read the partition's fast hold as +0.096 ns, 4 ps under
the round's figure, at the scan input of the ring side's ready synchronizer
(``u_rnode.u_sync_ready.sync_q2``, launched from a port). Its port budget
counts from the register nearest the mean clock arrival, which is chosen
when the constraints are read, and the round had read them before the
parasitics. Both ECO sessions now read the constraints again on the
extracted wires, as fill does. In run eco-4 the partition's round found 22
endpoints under the margin, that input among them, and fill then read
+0.102 ns. The top, rebuilt against the partition's new views, had one
endpoint left under the margin (the scan data input of the register of
``in_i[12]``) and got one delay cell.

.. list-table::
   :header-rows: 1

   * - level
     - round, fast hold before -> after (ns)
     - fill's report (ns)
     - sign-off setup / hold (ns), signoff-eco-5
   * - ``pbl_stream``
     - +0.055 -> +0.102, 22 cells
     - +0.102
     - +1.186 / +0.102
   * - ``pbl_top``
     - +0.097 -> +0.103, 1 cell
     - +0.103
     - +1.535 / +0.104

Metal-only round (eco-metal-1)
------------------------------

A metal-only change keeps every instance with its master, place and
orientation. We ran one on a copy of the partition's ``5_route.odb`` with a
list of reconnections written by hand. Two gates on the worst setup path
trade the nets of a pair of inputs (``_21439_``, a NAND2, and ``_17528_``, an
AOI22, whose B inputs are interchangeable):

.. code-block:: text

   metal-only
   connect _21439_ A _02193_
   connect _21439_ B _05728_
   connect _17528_ B1 net1652
   connect _17528_ B2 u_mf.modes_end[1]

The round rerouted the four nets with no router or antenna violation, and
the base-layer check found nothing changed:

.. code-block:: text

   slow setup    0.637 ->   0.629      0 ->    0
   lower but above the margin: slow setup
   eco base layers: unchanged, 25816 components with the same masters, places and orientations

The sign-off command agreed on that DEF, with a scratch configuration whose
``[frozen]`` table starts from ``5_route.def`` and keeps ``base_layers``:
``frozen`` passed with 0 changes (``nets_rerouted=4``), and ``routing`` and
``antenna`` passed. The swap costs 8 ps of setup on that path, so the list
itself is only a demonstration. A list that asks for ``metal-only`` and
also holds a resize is refused before the database is read.

Run eco-metal-2 repeated this on a copy of the clock-gated partition at
6428260, with the inputs of the NAND2 ``_15176_`` exchanged
(``u_dly.bank[0]`` and ``u_dly.bank[1]``). Two nets were rerouted with no
violation, no slack moved, and the base-layer check found all 24,583
components unchanged.

Rounds that fail
----------------

Run eco-worse-1 applied a hand-written resize of ``rebuffer2317``, the last
inverter ahead of ``u_bank0``'s ``A_DIN[61]``, from ``sg13g2_inv_2`` to
``sg13g2_inv_4``. Fast hold there fell from 0.056 to 0.033 ns, the round
reported ``timing worse: fast hold`` and stopped, and no ``5_eco.odb`` was
written.

``make eco-selftest`` runs the change-list writer on a small report in
``tests/cases/eco/`` and compares the list with the one kept there (one
resize, two delay cells, one endpoint without setup room, one output port
and one endpoint left over the limit of three). It then shows the writer stopping on the same report cut
short, and the base-layer check failing on a DEF with one cell moved, one
turned and one of another master.

Not checked
-----------

- No whole sign-off was run on the ECO'd layouts, and the top's ``drc``
  was not run.
- The change-list writer fixes a hold shortfall of up to about 0.23 ns with
  one delay cell, and setup only by sizing one stage up. A larger shortfall
  is listed as "no change" for a later round or a hand-written list.
- The hold cells' delays in the writer are the kit's Liberty figures at
  1 fF. The round's figures after routing, not the writer, decide whether
  the change helped.
- The round times the functional constraints only, as the other layout
  stages do. Shift-mode hold was seen only at sign-off (signoff-eco-1:
  +0.099 ns at the fast corner at both levels).
- At eco-2, ``flow/finish.tcl`` still extracted with the single set of
  figures, and its ``6_final.rpt`` read the top's fast hold as +0.085 ns
  where the ECO round and the sign-off command gave +0.101 and +0.099 ns.
  From eco-3 on it extracts as the round does.
- The failing round and the deck checks were run on the layouts of eco-2,
  before clock gating, and were not repeated on eco-3 or eco-4. The
  sign-off ``frozen`` check of a metal-only round was run on eco-metal-1
  only.
