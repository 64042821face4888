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

Rehearsal of a functional fix with spare cells (rehearsal-2)
------------------------------------------------------------

We made one functional fix of realistic size on a copy of the partition's
final database from the spare build (40 spare groups, fill included), in
the metal and via layers alone, and judged it with the sign-off command.
The fix adds bit 1 of CTRL (address 0x01), called MODES_HOLD here. It
resets to 0, is written from ``reg_wdata[1]`` and read back at
``read_value[1]`` like DET_EN, and MODES_CNT does not count while it is
set. The edit is ``tests/cases/rehearsal/modes_hold.patch`` against
``rtl/pbl_regs.sv``. It adds one register in ``u_regs`` and joins
``modes_valid`` of ``u_mf`` with it. ``make rehearsal`` repeats every step
below from the committed files, given the release's build
(``REHEARSAL_RELEASE``), and writes only into ``build/rehearsal/``. We ran
it with the release copied to ``build/release``. A second run from an empty
``build/rehearsal/`` at f072044 (rehearsal-3, 19 minutes) gave the same change
list, the same final DEF and the same verdicts.

Change list
~~~~~~~~~~~

The patched RTL is synthesized as the partition is, and
``flow/eco_spares.py`` compares the edited netlist with the released final
netlist register by register. Each register's next state on its free
clock (its data function where every clock gate on its path is open, its
own output where one is shut) is simulated over 32,768 patterns in both
netlists, with ``scan_en`` held low and every port, register and SRAM
output seeded by its name. Of 4,992 registers, 17 differed (the 16 bits of
MODES_CNT and ``u_regs.u_regif.read_data[1]``), and one was new
(``u_regs.modes_hold``). For the differing registers the script searches
the released netlist for a net whose loads toward them can be moved to a
new function, and builds that function from the spare group's masters
over the net itself, the new register and nets of the released netlist
that lie within 200 um. The new register gets a spare register on its
free clock, with its hold loop built from its clock gate's enable. The script
pairs the two netlists by register names and by what each net computes,
never by the edited netlist's net names, so the list names only instances
and nets of the released netlist. No part of the list was written by hand. The script then applies the list to the
released netlist and finds all 6,216 endpoints equal to the edited
netlist's.

.. code-block:: text

   metal-only
   net eco_spare_1
   net eco_spare_2
   net eco_spare_3
   net eco_spare_4
   net eco_spare_5
   connect spare_g020_nand1 A _00954_
   connect spare_g020_nand1 B _14782_
   connect spare_g020_nand1 Y eco_spare_1
   connect spare_g020_mux0 A0 u_rnode.frame[49]
   connect spare_g020_mux0 A1 spare_g020_reg1_scan_q
   connect spare_g020_mux0 S eco_spare_1
   connect spare_g020_mux0 X eco_spare_2
   connect spare_g020_reg1 D eco_spare_2
   connect spare_g020_reg1 RESET_B net3401
   connect spare_g026_mux0 A0 net7157
   connect spare_g026_mux0 A1 spare_g026_lo0
   connect spare_g026_mux0 S eco_spare_5
   connect spare_g026_mux0 X eco_spare_3
   connect _16539_ A eco_spare_3
   connect _21853_ A eco_spare_3
   connect _21869_ A2 eco_spare_3
   connect spare_g014_mux0 A0 eco_spare_5
   connect spare_g014_mux0 A1 _05848_
   connect spare_g014_mux0 S _05808_
   connect spare_g014_mux0 X eco_spare_4
   connect u_regs.u_regif.read_data[1]$_DFF_P_ D eco_spare_4
   connect spare_g020_buf0 A spare_g020_reg1_scan_q
   connect spare_g020_buf0 X eco_spare_5

The ``net`` lines are a kind of change that the ECO stage gained for this:
a new net that the later ``connect`` lines use. A metal-only round also
lifts ``dont_touch`` from a spare cell and its tie net for the edit alone.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - place (um)
     - role
   * - ``spare_g020_reg1``
     - ``sg13g2_sdfrbpq_1``
     - 954.72, 638.82
     - MODES_HOLD, on the free ``clk_smp``, reset by the partition's reset
   * - ``spare_g020_nand1``
     - ``sg13g2_nand2_1``
     - 954.72, 635.04
     - write strobe: the synchronized access and the CTRL write decode
   * - ``spare_g020_mux0``
     - ``sg13g2_mux2_1``
     - 954.72, 646.38
     - hold loop: ``reg_wdata[1]`` on a write, else its own output
   * - ``spare_g020_buf0``
     - ``sg13g2_buf_4``
     - 963.36, 646.38
     - drives the register's two loads in other groups
   * - ``spare_g026_mux0``
     - ``sg13g2_mux2_1``
     - 794.88, 808.92
     - ``modes_valid`` toward MODES_CNT and its clock gate, low while
       MODES_HOLD is set
   * - ``spare_g014_mux0``
     - ``sg13g2_mux2_1``
     - 794.88, 480.06
     - read-back: MODES_HOLD at address 0x01, else the released bit 1

A group holds one mux, so the three muxes come from three groups. The
register's group lies about 320 um from the other two, and its buffer takes
both far loads.

The fix leaves three groups short of a mux. ``flow/spare_distance.py``
counts a group as whole while its cells are present, so on the rehearsal's
``final.def`` it reads the release's figure again (176.49 um, 40 groups
whole). With those three groups removed from a copy of that DEF
(``tests/cases/spare/bad_def.py --drop``), it reads 332.19 um at (955.92,
652.05), beside ``spare_g020``, over the 200 um bar. One fix of this size
thus uses up the spare reach around it, and the measure does not show it.

The round and its wires
~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage ran on the released ``final.odb`` with its fill and wrote the
rehearsal's ``final.odb`` and ``final.def``. It reconnected 23 pins and
rerouted 20 nets, 5 of them new, with no router or antenna violation. The
base-layer check found the DEF unchanged:

.. code-block:: text

   eco: pbl_stream 28 changes, 0 router violations, 0 antenna violations
   eco base layers: unchanged, 98039 components with the same masters, places and orientations

Every net that the change list names, from ``changed_nets.rpt`` on the
rehearsal's extracted layout. The lengths before were read from the
released ``final.odb`` in a session of the layout tool. Slew is the worst on
the net over both corners, setup the worst slack through it at the slow
corner and hold the worst at either corner (none where no hold check
reaches it).

.. list-table::
   :header-rows: 1

   * - net
     - length before (um)
     - after (um)
     - loads
     - slew (ns)
     - setup (ns)
     - hold (ns)
   * - ``eco_spare_1`` (write strobe)
     - new
     - 10.6
     - 1
     - 0.133
     - 1.976
     - 0.624
   * - ``eco_spare_2`` (register input)
     - new
     - 9.5
     - 1
     - 0.070
     - 1.976
     - 0.263
   * - ``eco_spare_3`` (gated ``modes_valid``)
     - new
     - 164.5
     - 3
     - 0.221
     - 2.717
     - 0.424
   * - ``eco_spare_4`` (read-back bit)
     - new
     - 103.9
     - 1
     - 0.126
     - 4.873
     - 0.316
   * - ``eco_spare_5`` (buffered MODES_HOLD)
     - new
     - 512.4
     - 2
     - 0.160
     - 3.364
     - 0.316
   * - ``spare_g020_reg1_scan_q``
     - 24.4
     - 42.2
     - 3
     - 0.119
     - 3.364
     - 0.130
   * - ``net7157`` (``modes_valid``)
     - 612.5
     - 721.1
     - 3
     - 0.607
     - 2.717
     - 0.383
   * - ``_00954_`` (access)
     - 160.9
     - 169.4
     - 4
     - 0.286
     - 1.849
     - 0.624
   * - ``_14782_`` (CTRL write decode)
     - 14.2
     - 176.1
     - 3
     - 0.474
     - 5.258
     - none
   * - ``u_rnode.frame[49]`` (``reg_wdata[1]``)
     - 164.9
     - 257.6
     - 5
     - 0.348
     - 5.097
     - 0.251
   * - ``_05808_`` (CTRL read decode)
     - 12.4
     - 227.7
     - 3
     - 0.431
     - 5.258
     - none
   * - ``_05848_`` (released read bit 1)
     - 62.0
     - 157.5
     - 1
     - 0.546
     - 4.873
     - 0.383
   * - ``net3401`` (reset)
     - 126.0
     - 132.9
     - 7
     - 0.337
     - 2.411
     - 0.761
   * - ``spare_g026_lo0`` (tie)
     - 36.2
     - 40.8
     - 9
     - 0.003
     - none
     - none

The new nets hold 801 um of wire and the nets that existed grew by 712 um.
The slowest edge is on ``modes_valid``'s own net, which already ran 612 um
from its repair buffer. Its slack did not fall below 2.7 ns.

Before and after
~~~~~~~~~~~~~~~~

The round's own figures come from ``eco.rpt``. The sign-off figures come
from signoff-reh-6 (the release, ``--only placement,power,slack,exceptions,record``
on a scratch configuration of the copied release) and signoff-reh-5 (the
rehearsal, ``make rehearsal``).

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - rehearsal
   * - round: slow setup (ns)
     - +1.100
     - +1.101
   * - round: fast hold (ns), endpoints under the 0.10 ns margin
     - +0.066, 52
     - +0.067, 52
   * - sign-off setup (ns)
     - +1.107
     - +1.107
   * - sign-off hold (ns)
     - +0.066
     - +0.067
   * - sign-off power (mW)
     - 10.56
     - 10.56
   * - cell area (um2)
     - 538,470
     - 538,470
   * - excepted endpoints
     - 1,488
     - 1,492

Four more endpoints lie under the constraints' bounds between ``clk_ring``
and ``clk_smp``. The new register's data input, reached from the ring
node's frame register as DET_EN's is, is one of them. The others were not
traced.

Verdicts
~~~~~~~~

The sign-off command ran on ``signoff/rehearsal/pbl_stream.toml``, which
includes the locked limits, reads the patched RTL and the rehearsal's
netlists and layout, and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` of the released ``final.def`` with no
exception (signoff-reh-5, ``--only logic,layout,timing,decks,project`` into
``build/rehearsal/signoff``, about 16 minutes on 8 threads):

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - verdict
   * - logic
     - ``size``, ``equiv`` (4,993 registers' next states, clocks and resets
       proved equal to the patched RTL's netlist), ``rtl``, ``structure``,
       ``crossings``, ``frozen`` (0 cells added, removed, resized or moved,
       20 nets rerouted)
     - pass
   * - layout
     - ``placement``, ``macros``, ``grid``, ``routing`` (0 violations, no
       open or short), ``antenna``, ``power``, ``ir`` (0.046%)
     - pass
   * - timing
     - ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
       ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - decks
     - ``drc`` (density not checked), ``lvs``
     - pass
   * - project
     - ``lock``, ``goals``
     - pass
   * - project
     - ``rebuilt``, ``levels``, ``faults``
     - N/A: no view, hardened block or fault is listed
   * - project
     - ``record``
     - FAIL

``record`` fails on cell area (538,470 against 526,930 um2), power (10.56
against 9.64 mW) and excepted endpoints (1,492 against 1,488), because
``runs/signoff.csv`` still holds release 1.3's figures. The release with its
spares fails the same first two items (signoff-reh-6). The rehearsal's own
share is the four excepted endpoints. The run ends in ``SIGNOFF FAIL``, 25
passed.

The project's checks ran on the rehearsal's files (``make rehearsal``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - clock tree, func and shift at slow, typical and fast
     - 173 gates, enables at least +1.209 ns setup and +0.204 ns hold; worst
       tree slew 0.173 ns at slow against 0.200
     - pass
   * - clock gating
     - 4,993 registers, 94.8% behind gates; 79 spare registers counted apart;
       ``spare_g020_reg1`` has no hold share
     - FAIL
   * - scan shift
     - 4 chains of 1,625, 1,625, 1,626 and 193 flops, 80 of them spare flops
     - pass

The clock-gating report first counted every register of ``spares.json``
apart, also ``spare_g020_reg1``, which the fix made the design's
MODES_HOLD, and passed with 4,992 registers where the design now has
4,993, one more of them ungated. That was a fault of the spare accounting,
and ``flow/clock_gating.py`` now counts a spare register apart only while
its data input is on its group's tie net (``make
clock-gating-spare-selftest`` fails a spare put to use). On the rehearsal
the report then fails:

.. code-block:: text

   clock gating: 1 ungated groups fail: pbl_stream spare_g020_reg1 plain (1): no hold share in the activity report

The register runs on the free clock with its own hold mux, because a spare
register has no clock gate, and the activity run knows it only as
``u_regs.modes_hold`` of the patched RTL. A real fix would need that run on
its RTL, a map from the spare's name to the RTL register, and a reason for
the ungated bit. The rehearsal leaves the failure standing.

On the release build (rehearsal-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rehearsal REHEARSAL_RELEASE=...`` ran once more on the release 1.4
build itself (signoff-all-9 at bfdd36c, made by ``make`` from a clean
checkout), after ``runs/signoff.csv`` held release 1.4's figures. It wrote
the same change list and the same final DEF as rehearsal-2, and the sign-off
run (signoff-reh-7, 20.5 minutes in all) gave the same verdicts but one:
``record`` now fails on the rehearsal's own share alone.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 126 s
   FAIL  record       13 of 14 items passed, 0 s
           fail excepted_endpoints: 1492, recorded as 1488 (within 0.02)
   SIGNOFF FAIL pbl_stream (not signed off): 25 passed; failed: record; not applicable: rebuilt, levels, faults; not run: design, bench, coverage, mutants, gatesim
   clock gating: 1 ungated groups fail: pbl_stream spare_g020_reg1 plain (1): no hold share in the activity report
   SCAN PASS 4 chains

The four new excepted endpoints are the fix's own paths between ``clk_ring``
and ``clk_smp`` (above). The clock-tree check passed at every mode and
corner with the figures of rehearsal-2.

Bench, gate simulation and activity on the edited RTL (rehearsal-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rehearsal`` now also runs the sign-off command's ``design``,
``bench`` and ``gatesim`` checks of the rehearsal configuration (``make
rehearsal-function``, into ``build/rehearsal/signoff_function``). The
register activity is simulated on the top's RTL with the edited file in all
four partitions (``build/rehearsal/activity``), and the rehearsal's
clock-gating report reads it in place of the release's. ``REHEARSAL_JOBS``
sets the thread count of both sign-off runs.

We ran ``make rehearsal REHEARSAL_JOBS=4`` on a copy of the release 1.4
build with the change list of rehearsal-4. It took 29.7 minutes, after the
activity run that we had made just before:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - activity, workload and noise-only cases
     - both end in BENCH PASS, and ``u_regs.modes_hold`` of each partition
       is listed, behind ``u_cg_config`` in the RTL, holding at 100%
     - 71 s
   * - ``design``
     - pass, 14 of 14 items
     - 1 s
   * - ``bench`` on the patched RTL
     - pass, 12 of 12 runs
     - 42 s
   * - ``gatesim`` on the rehearsal's synthesized and final netlists
     - pass, 12 runs on each, from three random starts and from all ones
     - 333 s
   * - groups run (signoff-reh-8)
     - as rehearsal-4: 25 pass, ``record`` fails on 1,492 excepted
       endpoints against 1,488
     - 24 min
   * - clock gating
     - FAIL, as in rehearsal-4
     - 13 s

No case of the bench writes 1 to bit 1 of a partition's CTRL (the case
generators write only 1 and 0 there), and the new register did not change
in either activity case. These runs therefore show that the fix leaves
every other behaviour as the reference model gives it, in the RTL and in
both netlists, and not that MODES_HOLD stops MODES_CNT.

The clock-gating report still fails with the line of rehearsal-4. The
activity names the register ``u_regs.modes_hold``, and the report looks up
the netlist's ``spare_g020_reg1``. Only the change-list writer's report
holds the pair:

.. code-block:: text

   register u_regs.modes_hold$_DFFE_PN0P_: spare_g020_reg1

The clock-tree and scan-shift reports were up to date from rehearsal-4 and
were not made again.

First attempt (rehearsal-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the spare build before (41 groups), the change-list writer took any
copy of a net in the released netlist. For the MODES_CNT point it chose a
NOR2 fed by a copy of the inverted ``modes_valid`` that lay 700 um away,
because the near copy sits behind the moved loads and would have closed a
loop. That net was rerouted to 708.5 um with a 0.562 ns edge, and the
round's slow setup fell from +1.233 to +0.947 ns. The sign-off command
still passed every check of the logic, timing, layout and decks groups on
it (signoff-reh-1 to signoff-reh-4). The writer now takes a net only where
a copy lies within 200 um of the point's loads, and chose the mux of
rehearsal-2, which cost no setup.

Not checked
~~~~~~~~~~~

- Coverage and mutants of the patched RTL are not part of the rehearsal.
  The bench and gate simulation (rehearsal-5) never write MODES_HOLD, so
  no simulation read back or held it. Its function rests on ``equiv`` and
  ``rtl`` against the patched RTL and on the writer's own comparison,
  which is by random simulation only.
- The top was not judged with the rehearsal's partition: no top sign-off,
  flat or hierarchy timing, four-state simulation, target checks or
  partition views. The clock-gating check read the release's top netlist.
- The decks did not check density.
- ``make check-targets`` was not run on the rehearsal. It reads the placed
  DEF, and it would fault a spare register whose D and RESET_B have left
  their tie nets, as the used one has.
- rehearsal-2 and rehearsal-3 ran on a copy of a build whose final DEF
  equals release 1.4's; rehearsal-4 ran on the release build itself.
- The release's own sign-off (signoff-reh-6) ran only the checks whose
  figures the table above compares.

Rehearsal on release 1.5 (rehearsal-6)
--------------------------------------

The fix of rehearsal-2 (MODES_HOLD, bit 1 of CTRL, stops MODES_CNT) was
made again on the partition of release 1.5, whose spare registers sit behind
a group gate0 and, in a region of groups, a region gate1. The release is
the layout that ``make`` built from 0a90325. We ran ``make rehearsal
REHEARSAL_JOBS=4 SYNTH_THREADS=4`` on a copy of that build. The used register
now takes its enable from its own gate0, so the fix needs no hold mux.

Change list
~~~~~~~~~~~

The writer again found 17 registers that differ and one new register, and
the patched released netlist matched the edited one at all 6,216 endpoints.
The list has 25 lines:

.. code-block:: text

   connect spare_g027_gate1 GATE spare_g027_hi0
   connect spare_g020_reg1 D u_rnode.frame[49]
   connect spare_g020_nor0 A _00953_
   connect spare_g020_nor0 B _14783_
   connect spare_g020_nor0 Y eco_spare_1
   connect spare_g020_gate0 GATE eco_spare_1
   connect spare_g020_reg1 RESET_B net4779
   connect spare_g026_mux0 A0 net4358
   connect spare_g026_mux0 A1 spare_g026_lo0
   connect spare_g026_mux0 S eco_spare_4
   connect spare_g026_mux0 X eco_spare_2
   ...
   register u_regs.modes_hold$_DFFE_PN0P_: spare_g020_reg1 behind spare_g020_gate0
   region gate spare_g027_gate1 opened

The last two lines are from ``changes.rpt``. The rest of the list moves
the three loads of ``modes_valid`` to ``eco_spare_2``, adds the read-back
mux of ``spare_g014`` and drives MODES_HOLD to both muxes through
``spare_g020_buf0``, as in rehearsal-2.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - role
   * - ``spare_g020_reg1``
     - 954.72, 638.82
     - MODES_HOLD, D on ``reg_wdata[1]`` (``u_rnode.frame[49]``)
   * - ``spare_g020_gate0``
     - 954.72, 646.38
     - its enable, GATE on the CTRL write strobe
   * - ``spare_g020_nor0``
     - 967.68, 635.04
     - write strobe, a NOR2 of two released nets
   * - ``spare_g020_buf0``
     - 954.72, 635.04
     - drives MODES_HOLD to the two muxes
   * - ``spare_g027_gate1``
     - 1123.20, 808.92
     - region gate of ``spare_g020``, opened by its own group's tie-high net
   * - ``spare_g026_mux0``
     - 803.04, 808.92
     - ``modes_valid`` toward MODES_CNT, low while MODES_HOLD is set
   * - ``spare_g014_mux0``
     - 803.04, 480.06
     - read-back of bit 1 at address 0x01

The fix takes cells of four groups. ``spare_g020_reg0`` has no new
connection, but it sits behind the opened gate0 and now counts as used.
Compared with rehearsal-2, one NOR2 and the gate0 replace the NAND2 and
the hold mux.

The round and the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reconnected 21 pins and rerouted 20 nets, 4 of them new, with
no router or antenna violation, and the base layers were unchanged (97,534
components). Lengths before were read from the released ``final.odb`` in a
session of the layout tool. The other columns are from ``changed_nets.rpt``.

.. list-table::
   :header-rows: 1

   * - net
     - length before (um)
     - after (um)
     - loads
     - slew (ns)
     - setup (ns)
     - hold (ns)
   * - ``eco_spare_1`` (gate0 enable)
     - new
     - 23.5
     - 1
     - 0.162
     - 2.837
     - 0.465
   * - ``eco_spare_2`` (gated ``modes_valid``)
     - new
     - 171.1
     - 3
     - 0.229
     - 2.719
     - 0.465
   * - ``eco_spare_3`` (read-back bit)
     - new
     - 119.7
     - 1
     - 0.138
     - 5.186
     - 0.318
   * - ``eco_spare_4`` (buffered MODES_HOLD)
     - new
     - 497.4
     - 2
     - 0.147
     - 3.530
     - 0.318
   * - ``net4358`` (``modes_valid``)
     - 616.7
     - 727.9
     - 2
     - 0.596
     - 2.719
     - 0.699
   * - ``_00953_`` (write strobe input)
     - 196.2
     - 257.3
     - 5
     - 0.765
     - 2.066
     - 0.465
   * - ``_14783_`` (write strobe input)
     - 4.0
     - 200.7
     - 2
     - 0.202
     - 5.982
     - none
   * - ``_05808_`` (CTRL read decode)
     - 7.5
     - 194.7
     - 3
     - 0.361
     - 5.982
     - none
   * - ``_05848_`` (released read bit 1)
     - 78.4
     - 135.2
     - 1
     - 0.459
     - 5.186
     - 0.411
   * - ``u_rnode.frame[49]`` (``reg_wdata[1]``)
     - 197.4
     - 301.3
     - 5
     - 0.389
     - 5.422
     - 0.251
   * - ``net4779`` (reset)
     - 211.2
     - 217.1
     - 7
     - 0.206
     - 1.851
     - 0.718
   * - ``spare_g020_reg1_scan_q``
     - 15.4
     - 25.2
     - 2
     - 0.093
     - 3.530
     - 0.139
   * - ``spare_g026_lo0`` (tie)
     - 39.4
     - 45.3
     - 9
     - 0.004
     - none
     - none
   * - ``spare_g027_hi0`` (tie)
     - 17.5
     - 18.4
     - 3
     - 0.001
     - none
     - none

The new nets hold 812 um of wire and the nets that existed grew by 739 um.
The slowest edge, 0.765 ns, is on ``_00953_``, which gained the NOR2 as a
fifth load. Its setup slack stays at +2.07 ns.

The used register's clock runs from ``clk_smp`` through three tree buffers
to ``spare_g027_gate1``, three buffers of the region tree (the last of them
drives four gate0 pins over 863 um) and ``spare_g020_gate0``. We read it in
a scratch session of the layout tool on the rehearsal's extracted layout,
with the functional constraints:

.. list-table::
   :header-rows: 1

   * - point
     - slow
     - fast
   * - clock arrival at ``spare_g020_reg1/CLK``, late / early (ns)
     - 1.540 / 1.393
     - 0.656 / 0.594
   * - gate0 enable, setup / hold (ns)
     - +2.837 / +1.321
     - +4.209 / +0.465
   * - from ``spare_g020_reg1``, setup / hold (ns)
     - +3.530 / +0.436
     - +6.451 / +0.139

The worst slew over both corners is 0.134 ns at ``spare_g027_gate1/GCLK``,
0.074 ns at ``spare_g020_gate0/CLK`` and 0.065 ns at the register's CLK,
against the 0.200 ns limit at slow. The worst enable setup starts at
``rst_smp_n`` and passes ``_00953_``. The register's D comes from the ring
node's frame register and is timed by the crossing's maximum delay alone
(+7.662 ns at slow).

Before and after
~~~~~~~~~~~~~~~~

The release's figures are from signoff-reh-11 (``--only
placement,power,exceptions,record``) and signoff-reh-12 (``--only
slack,electrical``) on the copied build. The rehearsal's are from
signoff-reh-9.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - rehearsal
   * - round: slow setup (ns)
     - +1.079
     - +1.079
   * - round: fast hold (ns), endpoints under the 0.10 ns margin
     - +0.059, 63
     - +0.059, 62
   * - sign-off setup / hold (ns)
     - +1.094 / +0.059
     - +1.094 / +0.059
   * - sign-off power (mW)
     - 9.726
     - 9.853
   * - cell area (um2)
     - 538,260
     - 538,260
   * - exceptions, excepted endpoints
     - 17, 1,488
     - 17, 1,496
   * - whole groups, farthest site from a whole group (um)
     - 40, 182.43
     - 36, 329.49

Power rose by 0.126 mW (1.3%). We expect most of it comes from the region
tree below ``spare_g027_gate1``, which now clocks the gate0 pins of its nine
groups. ``make power`` was not run on the rehearsal, so the split has not
been measured. The eight new excepted endpoints are crossings from
``clk_ring`` into the fix (``spare_g020_reg1/D`` and the gate0 enable among
them). The others were not traced.

The spare distance script (``flow/spare_distance.py`` with the release's
views and ``spares.json``) on the rehearsal's ``final.def`` counts
``spare_g014``, ``spare_g020``, ``spare_g026`` and ``spare_g027`` as no
longer whole, and fails:

.. code-block:: text

   spare distance: pbl_stream farthest site 329.49 um from a whole group at (981.84, 667.17); channel rows none; 36 groups whole
   spare distance: pbl_stream FAIL farthest site 329.49 um is over the bar of 200 um

As in rehearsal-2, one fix of this size uses up the reach around
``spare_g020``. The measure now shows it.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - sign-off groups logic, layout, timing, decks, project (signoff-reh-9)
     - 25 pass, ``rebuilt``, ``levels`` and ``faults`` N/A, ``drc`` without
       density, ``frozen`` with 0 cells added or moved and 20 nets rerouted
     - FAIL on ``record``
   * - ``design``, ``bench``, ``gatesim`` on the edited RTL (signoff-reh-10)
     - 14, 16 and 24 items
     - pass
   * - clock tree, func and shift at slow, typical and fast
     - 216 gates, enables at least +1.236 ns setup and +0.203 ns hold; worst
       tree slew 0.194 ns at slow against 0.200
     - pass
   * - clock gating, without the change-list report
     - the used register is rejected
     - FAIL
   * - clock gating, with it
     - 4,994 registers, 4,734 behind 174 gates (94.8%); 78 free spare
       registers apart
     - pass
   * - scan shift
     - 4 chains of 1,625, 1,625, 1,626 and 193 flops, 80 of them spare flops
     - pass
   * - spare distance
     - 329.49 um against 200 um
     - FAIL

``record`` fails on three items:

.. code-block:: text

   fail excepted_endpoints: 1496, recorded as 1488 (within 0.02)
   fail exceptions: 17, recorded as 16 (within 0.02)
   fail power_mw: 9.8525, recorded as 10.56 (within 0.211)

``runs/signoff.csv`` still holds release 1.4's figures. The release fails
the exceptions and power items too (signoff-reh-11). Against the release's
own figures only the excepted endpoints would fail, because the fix's
0.126 mW lies inside the 2% tolerance on power.

The clock-gating check now takes the RTL name of each used spare register
from the writer's report (``--spare-map``). ``make rehearsal`` had read the
rehearsal rules before they passed that option, so its run of the new check
had no report and failed:

.. code-block:: text

   clock gating: 1 spare faults: pbl_stream used spare register spare_g020_reg1 (D on u_rnode.frame[49]) implements no register of the change-list report

``make build/rehearsal/clock_gating.rpt`` then passed with the report:

.. code-block:: text

   pbl_stream spare_g020_reg1 as u_regs.modes_hold$_DFFE_PN0P_: hold 100.0% at the workload, behind spare_g020_gate0

The register counts with the design, gated. ``spare_g020_reg0``, idle
behind the same gate, counts with it too, which is why the count is 4,994
and not 4,993. ``make clock-gating-spare-selftest`` fails the small fix
without its report and with reports that map another spare register, a
register the netlist holds already, or one the activity run lacks.

In functional mode the clock-tree report gives ``-inf`` or ``inf`` for the
arrival and spread of both clocks' gated registers. We take the cause to be
the free spare gates, whose GATE is tied low, so that the timer gives their
registers no clock. Shift mode, whose constraints hold those gates open,
gives finite figures. The check still passes, but it does not measure the
arrival spread in functional mode.

``spare_g026_lo0`` now carries nine loads, one over the library's
``default_max_fanout`` of 8. The writer ties a constant input of a spare
cell to the first tie cell of its group and does not apply its own load
limit there. The sign-off fanout check does not count the outputs of tie
cells, so it passed. This is a fault of the writer, and it is not mended
here.

The whole ``make rehearsal`` took 26.5 minutes on four threads: synthesis
and the change list 43 s, the round, views and GDS 61 s, the sign-off groups
19.4 minutes (the decks finished last), ``design``, ``bench`` and
``gatesim`` 4.4 minutes, and the project's checks 59 s. The release's two
sign-off runs took 3.0 and 1.4 minutes.

Not checked
~~~~~~~~~~~

- The bench and gate simulation never write MODES_HOLD, as in rehearsal-5.
  Coverage and mutants were not run.
- The top was not judged with the rehearsal's partition. The clock-gating
  check read the release's top netlist.
- The decks did not check density. ``make check-targets`` and the spare
  check after the clock tree were not run on the rehearsal.
- The clock-tree reports of the release were not made on this build, so
  the ``-inf`` arrival lines were not compared with the release's.
- The clock and length figures above come from a scratch session that is
  not part of the flow.
