Integration notes
=================

Lurgan-PBL is delivered as one hard block, ``pbl_top``, for IHP SG13G2. It
holds four copies of the partition ``pbl_stream``, one per down-converter
stream, the channel tracker with its 256x64 SRAM, the partner exchange, the
time-stamp counter and the last node of the register ring. It has one supply
pair (``VDD``, ``VSS``) and two asynchronous clocks. Every output is
registered. The ports and registers are specified in ``doc/interface.rst``
and the function in ``doc/plan.rst``.

Figures name the run of ``runs/README.rst`` that measured them. Unless stated
otherwise this is signoff-all-4, the ``make signoff`` of the release 1.2
layouts, from commit a3f2df5. Release 1.2 was signed off at its release bars
on signoff-all-7 (b62883c), which rebuilt the same layouts and netlists
(release-stream-6, release-top-6).

Outline
-------

The block is an L. Its bounding box has its origin at the southwest corner,
and the northeast quarter of the box is cut away as a notch for the
sampling-clock synthesizer. The notch is no part of the die, so the block
holds no cell, wire or fill there.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 3,498.24 x 3,870.72 um (13.541 mm2)
   * - notch
     - 1,749.12 x 1,935.36 um, from (1,749.12, 1,935.36) to the northeast corner
   * - die area
     - 10.156 mm2
   * - die polygon (um)
     - (0, 0), (3,498.24, 0), (3,498.24, 1,935.36), (1,749.12, 1,935.36),
       (1,749.12, 3,870.72), (0, 3,870.72)
   * - core inset from the die edge
     - 3.78 um south and north, 4.80 um west and east, and the same along the notch

Pins
----

Signal pins lie on the die edges at a 3.36 um pitch. Pins on the west and
east edges are Metal3 shapes and pins on the north and south edges Metal4
shapes, each 0.72 um deep and 0.20 um wide. ``clk_smp`` alone sits on the
notch, as a 1.0 x 0.24 um Metal3 shape whose outer end lies 0.5 um inside the
notch edge. The positions below are pin centres in the top's final DEF.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - Metal3
     - ``ddc_s0_i``, ``ddc_s0_q``
     - y 3,246.18 to 3,296.58
   * - west
     - Metal3
     - ``ddc_s1_i``, ``ddc_s1_q``
     - y 1,867.32 to 1,917.72
   * - west
     - Metal3
     - ``ddc_s2_i``, ``ddc_s2_q``
     - y 585.90 to 636.30
   * - west
     - Metal3
     - ``ddc_s3_i``, ``ddc_s3_q``
     - y 7.14 to 57.54
   * - south
     - Metal4
     - ``chn_s0_*``, ``chn_valid``, ``chn_s1_*``, ``chn_s2_*``
     - x 1,633.92 to 1,805.28
   * - south
     - Metal4
     - ``chn_s3_*``
     - x 3,329.28 to 3,383.04
   * - north, west leg
     - Metal4
     - ``rst_smp_n``, ``rst_ring_n``, ``clk_ring``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_ts_reset``, ``ring_out_valid``,
       ``ring_out_data``, in that order from the west
     - x 10.56 to 81.12
   * - notch, west edge
     - Metal3
     - ``clk_smp``
     - y 1,955.52
   * - east, south leg
     - Metal3
     - ``scan_out``, ``scan_in``, ``scan_mode``, ``scan_en``, from the south
     - y 954.66 to 984.90

Every input is timed as driven by an ``sg13g2_buf_4`` and every output
into 20 fF.

Clocks
------

``clk_smp`` (115 MHz) and ``clk_ring`` (25 MHz) are asynchronous to each
other. Neither is divided or forwarded inside the block, and no clock leaves
it. Only synchronizers and handshake-held data cross between them, each
bounded by one ``clk_smp`` period. ``clk_smp`` enters on the notch edge at
the point from which the four partitions' clock pins are reached most evenly.

The table gives the mean clock arrival, counted from the clock pin, at the
top's port registers. The block's port budgets count from the register
nearest this mean, not from the pin, so a chip-level clock tree must treat it
as the pin's insertion delay.

.. list-table:: Clock arrival, run signoff-all-4
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_smp`` at the top's port registers
     - 2.577
     - 1.613
     - 1.060
   * - ``clk_ring`` at the top's port registers
     - 2.500
     - 1.590
     - 1.069
   * - ``clk_smp`` at the four partitions' clock pins
     - 1.136 to 1.176
     - 0.700 to 0.738
     - 0.452 to 0.484

The port registers sit beside their pins along the west, south and north
edges. The port skew that sign-off reports for the top is 0.078 ns
(``clk_smp``) and 0.049 ns (``clk_ring``) at the slow corner.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in the top on their own clock. The synchronized sample
reset reaches the four partitions as a timed net. Each pin is bounded at
8.695 ns to its synchronizer, and its hold is not timed.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - minimum length
     - first access after release
   * - ``rst_smp_n``
     - ``u_rst_smp``, on ``clk_smp``
     - 120 ns (three ``clk_ring`` periods)
     - the sample for the second ``clk_smp`` edge with the pin high is the
       first accepted (edge R)
   * - ``rst_ring_n``
     - ``u_rst_ring``, on ``clk_ring``
     - 120 ns
     - a frame's first byte at the third ``clk_ring`` edge with the pin
       high, ``ring_ts_reset`` from the fourth

The two resets may be asserted together or alone, in either order. A sample
reset leaves the ring running, and a ring reset leaves the detector running.
``chn_valid`` rises after edge R + 5,647, and every ``chn_*`` output is zero
while it is low. While ``scan_mode`` is high both internal resets are held
inactive, whatever the pins do.

Port budgets
------------

Each budget is the delay outside the block, counted from the clock arrival
above. Minimum delays are zero on every port, counted from the same arrival.

.. list-table:: External delay (ns)
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max
     - ``shift``, max
   * - ``ddc_*`` inputs
     - ``clk_smp``
     - 3.5
     - 3.5
   * - ``chn_*`` outputs
     - ``clk_smp``
     - 3.9
     - 3.9
   * - ``ring_in_*``, ``ring_ts_reset``, ``ring_out_*``
     - ``clk_ring``
     - 20.0
     - 20.0
   * - ``scan_in[0:2]``, ``scan_out[0:2]``
     - ``clk_smp``
     - hold only
     - 20.0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_ring``
     - hold only
     - 20.0
   * - ``rst_smp_n``, ``rst_ring_n``
     - none
     - 8.695 to the synchronizer
     - 8.695 to the synchronizer
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

In ``func`` the clock periods are 8.695 ns and 40 ns. In ``shift`` both clocks
run at 40 ns. The chains carry no data in ``func``, so only hold is timed on
the scan ports there.

Register ring
-------------

The host drives frames into ``ring_in_*``. A frame passes ``u_stream0`` to
``u_stream3`` (node addresses 0 to 3) and the top's node (address 4) and
leaves on ``ring_out_*``. The byte layout, the CRC and the node rules are in
``doc/interface.rst``. The rules that the host must keep:

- A frame is 11 bytes on consecutive ``clk_ring`` cycles with
  ``ring_in_valid`` high. It starts on a rising edge of ``ring_in_valid``.
- Frames are separated by at least four idle cycles of ``ring_in_valid``. With
  fewer, a frame behind one that a node acts on is dropped and counted in that
  node's OVR.
- The first frame after a ring reset may start at the third ``clk_ring`` edge
  with ``rst_ring_n`` high.
- ``ring_out_valid`` is low and ``ring_out_data`` zero between frames.

Scan
----

Every register is a scan flip-flop except the first stage of each
synchronizer. There are four chains, and no chain mixes the clocks, so no
lockup latch is needed. Chain j runs from ``scan_in[j]`` through the top's
own flops of that clock and then through chain j of ``u_stream0`` to
``u_stream3`` to ``scan_out[j]``.

.. list-table:: Scan chains, run signoff-all-4
   :header-rows: 1

   * - chain
     - clock
     - flops (top + 4 partitions)
     - shift at 25 MHz
   * - 0
     - ``clk_smp``
     - 6,786 (506 + 4 x 1,570)
     - 271.4 us
   * - 1
     - ``clk_smp``
     - 6,790 (506 + 4 x 1,571)
     - 271.6 us
   * - 2
     - ``clk_smp``
     - 6,790 (506 + 4 x 1,571)
     - 271.6 us
   * - 3
     - ``clk_ring``
     - 950 (194 + 4 x 189)
     - 38.0 us

A full load of all chains in parallel takes 6,790 shift cycles. The scan
shift simulation passed every chain on the placed and stitched netlists of
both levels.

.. list-table:: Test controls
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 115 MHz and 25 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

``scan_en`` and ``scan_mode`` are static and unregistered. ``scan_en`` forces
every clock gate open. Only these two modes are constrained. A capture cycle
(``scan_en`` low with ``scan_mode`` high) is not timed as a mode of its own.

Power
-----

The block has one supply at 1.2 V nominal. Each SRAM's array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

- The main supply pins are east-west TopMetal2 straps, 2.2 um wide with each
  rail's straps at a 75.6 um pitch and the two rails interleaved. They run to
  the west and east die edges. The chip can join them at their ends or from
  bumps placed on them.
- North-south TopMetal1 straps of the same width and pitch end in pin shapes
  of 2.2 x 1.64 um on the north and south die edges. They can be joined there
  but need not be, because the IR-drop runs fed the block from TopMetal2
  alone.
- Over the partitions the top has no TopMetal1 straps of its own, and its
  TopMetal2 straps join the partitions' TopMetal1 straps directly.

The static IR-drop limit of 3% per rail is shared as 2% inside the partition
and 1% in the top, since the drops add. Both were computed with every
TopMetal2 pin shape as an ideal source (the top) or every TopMetal1 pin shape
(the partition), not from bump or pad positions, which the specification
does not give.

.. list-table:: Static IR drop, run signoff-all-4
   :header-rows: 1

   * - rail
     - partition (limit 2%)
     - top (limit 1%)
     - sum (limit 3%)
   * - ``VDD``
     - 0.051%
     - 0.062%
     - 0.113%
   * - ``VSS``
     - 0.043%
     - 0.080%
     - 0.123%

``make handoff`` also computes the drop with stated feed points, both ends of
every top strap of each level (run handoff-10): the partition 0.097% on
``VDD`` and 0.093% on ``VSS`` from its TopMetal1 straps, and the top 0.231%
and 0.263% from its TopMetal2 straps, well inside the same shares.

At the bench's workload, at the typical corner, the whole block draws
43.67 mW, of which each partition draws 9.51 mW (signoff-all-4). Most
registers sit behind clock gates, so the power follows the activity: on an
input of noise alone the project's own power run gives 3% more than at the
workload (``runs/power.rst``).

Keep-outs and routing over the block
------------------------------------

Signals inside the block use Metal1 to TopMetal1 over the whole L, and the
power grid TopMetal1 and TopMetal2. The chip should therefore route no signal
across the block, and its own TopMetal2 there should only join the block's
supply straps. The notch is free for the synthesizer and its wiring. Pins and
supply straps reach the die edge, and the block's cells lie at least 3.78 um
inside it.

Hand-off views
--------------

``make handoff`` writes the views of each level (``pbl_stream`` and
``pbl_top``) into ``build/handoff/LEVEL/``, with a ``manifest.json`` that
names each file, the stage that wrote it and its sha256:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - routed layout, merged with the kit's cell and SRAM layouts
   * - ``LEVEL.lef``
     - abstract with the pins and their layers, and obstructions by layer
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models, one corner each
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - routed netlist without fill, and the same with supply connections
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics, maximum RC at slow and minimum RC at fast
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of both modes as the block was closed
   * - ``timing/MODE_CORNER/``
     - summary, the 20 worst setup and hold paths, clock latency and skew,
       slew, capacitance and fanout violations, slack at each port
   * - ``ir/``
     - static drop of ``VDD`` and ``VSS``, with the feed points of each

The LEF gives the bounding box as ``SIZE`` and marks the L itself on the
``OVERLAP`` layer as two rectangles, (0, 0) to (1,749.12, 3,870.72) and
(1,749.12, 0) to (3,498.24, 1,935.36). Every obstruction is cut to the same
L, so the notch is free on every layer. TopMetal2 carries only the supply
pins, so it is left open between them.

Each Liberty model was written in a session that had only its own corner
loaded, from the functional constraints without their driving cells. Its
input pins carry the smallest load that the routed net presents to an
``sg13g2_buf_4`` (used by early timing), and its input setup constraints and
output arcs carry a 2 ps guard band, early arcs earlier and late arcs later,
so that the model is never optimistic against the routed top. A stronger driver than ``sg13g2_buf_4``
makes the early arrival later again, so chip timing with another driver
should keep a few picoseconds of hold margin at the inputs. The model cannot
carry the credit that an output register shares with the block's own
reference register, which the port budgets count from, so it is up to
0.14 ns pessimistic at the outputs against the block's own sign-off
(handoff-10).

``make handoff`` checks that every LEF pin of the top has a label of the same
name and layer in the GDS, and the reverse, and that the top's models, read
back in a fresh session and timed with the port budgets, lie within 50 ps of
the top's own timing and are never optimistic against it.

For a flat timing run, read the top's and the partition's netlists without
supply pins, link ``pbl_top``, read the top's SPEF, and read the partition's
SPEF once for each of ``u_stream0`` to ``u_stream3`` with that instance
path.

Open items
----------

- Clock gating covers 93.8% of the registers; the top's own registers are
  83.8% gated, the partner exchange being on the free clock
  (``runs/clock-gating.rst``).
- IR drop is judged with top straps as sources, not with bump or pad
  positions, which the specification does not give.
