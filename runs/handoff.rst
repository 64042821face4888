Hand-off views
==============

``make handoff`` writes the views of both routed levels into
``build/handoff/pbl_stream`` and ``build/handoff/pbl_top`` and then runs the
two checks of the top's views. Every figure below is from run handoff-5
(64d8c51) on the layouts of signoff-all-1, unless a row names another run.
handoff-5 wrote the same Liberty files and check reports as handoff-4.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the flow's GDS of the level, copied
   * - ``LEVEL.lef``
     - abstract with pins and their layers, obstructions by layer cut to the
       die outline
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - routed netlist without fill, and the same with supply connections
   * - ``LEVEL_CORNER.spef``
     - extraction at the slow (max RC), typical and fast (min RC) corner
   * - ``LEVEL_CORNER.lib``
     - timing model of one corner, written in a session of its own from the
       functional constraints without their ``set_driving_cell`` lines, with
       the input loads and guard band described under Checks
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of both modes
   * - ``timing/MODE_CORNER/``
     - summary, the 20 worst setup and hold paths, clock latency and skew,
       slew, capacitance and fanout violations, slack at each port
   * - ``ir/``
     - static drop of VDD and VSS with the feed points of each
   * - ``manifest.json``
     - each file with the stage that wrote it and its sha256

Outline
-------

The layout tool closes every layer in use over the bounding box, which would
cover the notch. We cut the obstructions to the DEF's die area and add the L as
two rectangles on the OVERLAP layer, which the kit's technology LEF defines.
The layer that holds only supply straps (TopMetal2 at the top, TopMetal1 in
the partition) is left open, since its straps are pins of the view.

::

    SIZE 3498.24 BY 3870.72 ;
    ...
        LAYER OVERLAP ;
          RECT 0 0 1749.12 3870.72 ;
          RECT 1749.12 0 3498.24 1935.36 ;

Timing
------

Both levels meet setup and hold in both modes at all three corners, with no
slew, capacitance or fanout violation. Worst slack of each level, in ns:

.. list-table::
   :header-rows: 1

   * - level, mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``pbl_stream`` func
     - +0.637 / +0.229
     - +1.708 / +0.123
     - +2.082 / +0.049
   * - ``pbl_stream`` shift
     - +2.622 / +0.229
     - +3.616 / +0.123
     - +4.170 / +0.049
   * - ``pbl_top`` func
     - +1.199 / +0.193
     - +3.136 / +0.127
     - +3.719 / +0.093
   * - ``pbl_top`` shift
     - +2.944 / +0.193
     - +5.279 / +0.127
     - +6.605 / +0.093

From ``pbl_top/timing/func_slow``::

    setup wns    1.199 tns      0.000 failing 0
    hold  wns    0.193 tns      0.000 failing 0
    max slew        violations 0
    reference clk_smp u_ctrk.entry[4]$_DFFE_PP0P_/CLK early 2.455435 late 2.713901

    Clock clk_smp   (partitions' own trees included)
      1.989   2.912 latency
              0.923 skew

The first version of the views (handoff-1) extracted every corner with the
kit's nominal rules and the database's 2 ohm cuts. With the corner extraction
of ``flow/extract.tcl`` the slow corner moved to the pessimistic side of the
sign-off figures of the same layouts (handoff-2), and the fast corner's
capacitance trim of 0.95 took fast hold there too (handoff-5):

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-1
     - handoff-2
     - handoff-5
     - sign-off (signoff-all-1)
   * - ``pbl_stream`` func slow setup
     - +0.825
     - +0.637
     - +0.637
     - +0.714
   * - ``pbl_stream`` func fast hold
     - +0.069
     - +0.056
     - +0.049
     - +0.055
   * - ``pbl_top`` func slow setup
     - +1.360
     - +1.199
     - +1.199
     - +1.250
   * - ``pbl_top`` func fast hold
     - +0.082
     - +0.095
     - +0.093
     - +0.098

IR drop
-------

Each rail is fed at both ends of every strap on its highest layer, as a ring
or a grid around the block would feed it. The points are written to
``ir/NET.vsrc`` and named in the report. Cell power comes from the timer at its
default activity and is scaled to the level's own sign-off power at the
workload. The top carries each partition at the partition's 15.31 mW.

.. list-table::
   :header-rows: 1

   * - level, rail
     - feed points
     - power (mW)
     - worst drop (mV)
     - worst drop (%)
   * - ``pbl_stream`` VDD
     - 42, ends of 21 TopMetal1 straps
     - 15.31
     - 4.153
     - 0.346
   * - ``pbl_stream`` VSS
     - 48, ends of 24 TopMetal1 straps
     - 15.31
     - 3.968
     - 0.331
   * - ``pbl_top`` VDD
     - 110, ends of 55 TopMetal2 straps
     - 73.99
     - 6.330
     - 0.528
   * - ``pbl_top`` VSS
     - 104, ends of 52 TopMetal2 straps
     - 73.99
     - 7.252
     - 0.604

::

    pbl_top VSS at 0.0 V, typical corner
    feed points: 104, both ends of 52 TopMetal2 straps, listed in VSS.vsrc
    power 73.99 mW: 129420 instances 12.75 mW (the timer's 17.12 mW times 0.7448), 4 blocks 61.25 mW
    worst drop 7.252 mV (0.6043%) at clkbuf_15_3__f_clk_smp VSS Metal1 1710.0000 253.6490

These drops are larger than the sign-off figures (0.048% and 0.090%), which
feed each rail over the whole length of its top straps. In the top the
partitions are fed from TopMetal2 every 75.6 um, so the partition's figure
here, fed only at its strap ends, is an upper bound.

Checks
------

The pin check passes: all 168 pins of the top's LEF have a label of their name
on their layer inside their shape, and the 170 labels of the top cell (VDD and
VSS have two each) name no other pin. It fails, as it must, on a LEF with one
pin renamed, one moved 10 um off its label and one put on Metal3, and on a
missing GDS.

Timing model
~~~~~~~~~~~~

The top's Liberty is linked in a wrapper and timed with
``constraints/pbl_top.func.sdc`` as committed. The constraints find no
register there, so each port delay is moved from the clock port by the early
or late arrival at the budget's reference register in the top's own timing
(the ``reference`` lines above). At each corner the model is held to three
figures, and must never read better than any of them nor more than 50 ps
worse:

.. list-table::
   :header-rows: 1

   * - basis
     - figures
     - shared clock credit
   * - own timing
     - the routed top on the flow's extraction, every port
     - left out by timing without clock reconvergence pessimism removal
   * - sign-off's parasitics
     - the routed top timed the same way on the sign-off run's SPEF, every
       port
     - left out as above
   * - sign-off items
     - the port items of the sign-off report
     - the spread between early and late arrival at sign-off's reference
       register, taken off each output item

``checks/model_CORNER/check.rpt`` holds the first comparison and
``check_signoff.rpt`` the other two. The model check fails at every corner,
on the sign-off basis alone:

.. list-table::
   :header-rows: 1

   * - corner
     - model minus own, handoff-2 (ps)
     - model minus own, handoff-5 (ps)
     - model minus sign-off's parasitics, handoff-5 (ps)
     - optimistic there, of 312 (over 50 ps)
     - sign-off items, model minus basis (ps)
   * - slow
     - -25 to +23, 142 optimistic
     - -29.2 to -0.4
     - -119 to +85
     - 134 (3)
     - ``chn_s0_q[2]`` setup +19, ``chn_s2_q[1]`` hold +6
   * - typical
     - -21 to +20, 148 optimistic
     - -25.8 to -1.1
     - -78 to +74
     - 108 (1)
     - ``ddc_s3_i[3]`` setup -14, ``chn_s0_q[2]`` setup +12,
       ``chn_s2_q[1]`` hold +2
   * - fast
     - -18 to +15, 148 optimistic
     - -21.8 to -1.7
     - -104 to +119
     - 113 (1)
     - ``ddc_s3_i[3]`` setup +20, ``chn_s0_q[2]`` setup +31,
       ``ddc_s3_i[7]`` hold -7, ``chn_s2_q[1]`` hold -4

The handoff-2 counts are of checks more than 1 ps optimistic, which that
version of the check allowed. The check now allows none. In handoff-2 two
output items at each corner also read 0.10 to 0.25 ns worse than sign-off,
whose figures still held their credit. From
``checks/model_slow``::

    model minus the own timing: -0.0292 to -0.0004 ns over 312 checks
    model check: func slow against the own timing passes
    model minus sign-off's parasitics: -0.1192 to +0.0854 ns over 312 checks
    chn_s3_i[3]          hold       0.490     0.576      0.085        0.552  OPTIMISTIC
    output_setup/func/slow_1p08V_125C    chn_s0_q[2]        2.214   0.256     1.958     1.977       0.019  OPTIMISTIC
    model check: func slow against sign-off's parasitics fails (141)

Shared clock credit
^^^^^^^^^^^^^^^^^^^

No register outside the top shares clock path with the top's registers, and
a Liberty model cannot carry such a credit, so it is taken out of every basis.
The two timers give it in different ways. The own timing takes an output's
reference register on the edge opposite to the launch and gives back the
shared part of the two clock paths as reconvergence pessimism, up to 0.182 ns
at the slow corner. Sign-off takes the reference register on the launch's own
edge and prints no reconvergence term, so its credit is the whole spread at
that register: 0.256, 0.161 and 0.108 ns at the slow, typical and fast
corner. Typical setup at ``chn_s0_q[2]``, in the own timing and in sign-off::

    10.233 ^ u_regs.u_regif.read_data[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.114   10.088   clock reconvergence pessimism

    10.3819 ^ u_ctrk.queue_amp[128]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     0.0000   10.1219   clock reconvergence pessimism

Inputs carry no credit in either, since both launch them from the reference
register's late arrival for setup and its early arrival for hold. The spread
is read from the arrivals at every register clock pin that the timing on
sign-off's parasitics writes (``clock_pins.tsv``), at the register that
sign-off's constraints as written name. We checked this basis on the
signed-off layout: the own timing on sign-off's parasitics, without the
credit, gives sign-off's port slack less the spread at all 312 port checks
within 2.2 ps (slow), 0.9 ps (typical) and 0.8 ps (fast). That comparison was
read from the sign-off run's list of port slacks (handoff-probe-1) and is not
part of the check.

Lumped pin loads
^^^^^^^^^^^^^^^^

A Liberty pin holds its routed net as one capacitance. The driving cell of
the constraints (``sg13g2_buf_4``) is slower into that than into the
resistive wire, and gives a slower edge. Early arrivals at the slow corner,
from path reports of the routed top and of the model as the layout tool wrote
it (handoff-probe-1):

.. list-table::
   :header-rows: 1

   * - port, edge
     - net (pF)
     - routed: delay / slew (ps)
     - model as written: delay / slew (ps)
   * - ``clk_smp`` rise
     - 0.0232
     - 27.1 / 60.3
     - 28.0 / 62.4
   * - ``ring_ts_reset`` fall
     - 0.1758
     - 146.1 / 241.2
     - 172.3 / 237.3

The earlier version of this record took the model session to leave the
driving cell's arc underated. It does derate it (28.0 ps early, 31.0 ps late
at ``clk_smp``). The own timing derates that arc with the net derate, not the
cell derate. At ``chn_s0_i[0]`` hold the model's clock reached the port
2.9 ps late, in three parts:

- 0.9 ps in the driving cell's arc.
- 1.1 ps in the model's arc from the slower edge (62.4 against 60.3 ps). At a
  ramp of the same slew at ``clk_smp`` the model's arc equals the routed path
  within 0.2 ps.
- 0.9 ps from the shape of the routed edge, which the driven wire gives and
  no single slew describes.

The same parts gave the 2 to 3 ps of optimism at most ports, and the lumped
load of the long inputs gave 8 to 23 ps.

The model session now writes the driving cell's delay on each routed input
net and edge, without derates (``work/pbl_top/drive_CORNER.tsv``).
``flow/handoff_model_finish.py`` finds, in the driving cell's Liberty table,
the load at which the cell has that delay, and writes it as the smallest
capacitance of the pin (``rise_capacitance_range`` and
``fall_capacitance_range``). Early timing of the model then uses it, and late
timing keeps the total, which is pessimistic for setup. The largest cut is at
``ring_ts_reset`` fall, 0.0295 of 0.1758 pF at the slow corner and 0.0500 at
the fast corner. Ports with no early path keep the total: the clocks' falling
edges, the resets, ``scan_en`` and ``scan_mode``.

What remains is the shape of the clock pin's edge. The model's arcs start
from one slew at the pin, where the routed port sees the driving cell's edge
through its wire. With the loads alone (handoff-3) the early clock still
arrived late, and input setup and output hold read at most 1.5, 0.9 and
0.3 ps better than the own timing at the slow, typical and fast corner. Each
hand-off Liberty therefore carries a guard band of 2 ps: every input's setup
constraints are 2 ps larger and every early clock-to-output arc is 2 ps
shorter than timed.
A comment at the head of the Liberty states both changes.

The layout makes the loads large. The four long inputs have their first cell
far from the pin (handoff-probe-1), where the flow's port buffer stood before
repair replaced it. The other inputs keep their ``input*`` buffer beside the
pin (``ddc_s0_i[0]`` at 7 um):

.. list-table::
   :header-rows: 1

   * - port
     - first cell
     - distance from the pin (um)
     - net, slow (pF)
   * - ``ring_ts_reset``
     - ``rebuffer531`` (``sg13g2_buf_2``)
     - 1090
     - 0.176
   * - ``ddc_s3_i[2]``
     - ``max_length3966`` (``sg13g2_buf_1``)
     - 1311
     - 0.121
   * - ``ddc_s3_q[2]``
     - ``rebuffer2617`` (``sg13g2_buf_1``)
     - 792
     - 0.099
   * - ``ddc_s3_q[3]``
     - ``rebuffer2618`` (``sg13g2_dlygate4sd3_1``)
     - 692
     - 0.091

Distances run from the pin's centre to the cell's origin, in x plus y.
Keeping the port buffers where ``buffer_ports`` puts them (a
``set_dont_touch`` on them in ``flow/place.tcl``) would cut these nets to the
pin's stub, and the pin loads would then hardly matter. The layout is not
changed here.

Extraction
^^^^^^^^^^

The model now agrees with the own timing, but the flow's extraction does not
agree with sign-off's, port by port. Against the top timed on sign-off's
parasitics the model reads up to 85 ps better (``chn_s3_i[3]`` hold, slow)
and up to 119 ps worse (``chn_s3_i[3]`` setup, slow). The model is within
29 ps of the own timing at every port, so the difference lies in the two
SPEFs. The net at ``chn_s3_i[3]``'s register output carries 0.0815 pF in the
flow's slow SPEF and 0.0649 pF in sign-off's, and the register's clock arrives
36 ps later. Over the 8,103 nets above 2 fF the flow's slow SPEF holds a
median 3.2% more capacitance than sign-off's, 12.3% more at the 95th
percentile and up to 29.5% more (``net5372``). These were read from the two
files by a one-off script (handoff-probe-1). The fast corner's trim of 0.95
lowers the median but not the spread. ``correlation.rst`` compares endpoints
within 1 ns of the worst slack, and most ports lie further out. The sign-off
items fail on the same cause, by 2 to 31 ps.

The model check fails on these, as it must. They are a property of the flow's
extraction, not of the model, and a guard band sized to them would hide it.

Self-test
^^^^^^^^^

``make handoff-selftest`` passes (handoff-5): the model check fails, as it
must, on a model with the setup and hold of ``ddc_s0_i[0]`` eased by 150 ps
and ``chn_valid`` made 150 ps slower, on the model as the layout tool wrote
it, and on a missing model::

    MISS chn_valid setup: model 2.129 ns, own 2.290 ns, 0.161 ns worse
    MISS ddc_s0_i[0] setup: model 3.880 ns, own 3.731 ns, optimistic
    MISS ring_ts_reset hold: model 1.611 ns, own 1.588 ns, optimistic

Not checked
-----------

- The reset inputs ``rst_smp_n`` and ``rst_ring_n`` are bounded by
  ``set_max_delay -ignore_clock_latency`` and carry no port delay. Their
  bound is not in the model (it read 2.3 and 2.6 ns better than the top's own
  timing), so it is left out of the comparison.
- Only the functional mode has a timing model, and only the top's views are
  checked. The partition's are the ones that the top was laid out and signed
  off with.
- The smallest pin loads hold for a driver like the budget's
  ``sg13g2_buf_4``. A stronger driver sees less of a long wire, and the model
  then reads its early arrival late.
- The sign-off comparison holds the model to sign-off's port items and to our
  own timing on sign-off's parasitics. Sign-off's own slack at every port is
  not read by the check.
- handoff-5 kept the layouts of signoff-all-1 (``make -o`` on both levels'
  ``final.def`` and ``final.gds`` and on the top's routed views), because the
  merged layout scripts would lay out both levels again and the sign-off
  reference judged these layouts. The views describe the signed-off layouts,
  not what the present scripts would make.
- The IR analysis spreads the power by the timer's default activity, not by
  the workload, and takes no current through the notch edge's synthesizer.
- Sign-off figures come from signoff-all-1, whose report names the same
  ``final.def`` as these views.

Release build (handoff-8)
-------------------------

With the flow extracting by OpenRCX, the model check's two columns, against
the top's own timing and against the top timed on the sign-off command's
parasitics, became one. handoff-8 ran ``make handoff`` at 8be785f on the
build of signoff-all-2. Every view and both manifests were written, and the
pin check passed. The model check never found the model optimistic, and
failed at one port at the slow corner:

.. code-block:: text

   pin check: 168 LEF pins, 170 labels, passes
   model minus the own timing: -0.0523 to -0.0005 ns over 312 checks
   model check: func slow against the own timing fails (1)
   model minus the own timing: -0.0435 to -0.0012 ns over 312 checks
   model check: func typ against the own timing passes
   model minus the own timing: -0.0320 to -0.0011 ns over 312 checks
   model check: func fast against the own timing passes
   MISS ddc_s3_q[0] setup: model 3.103 ns, own 3.155 ns, 0.052 ns worse

``ddc_s3_q[0]`` is one of the ``ddc_s3`` inputs whose port buffer repair
replaced with its own repeaters far from the pin, so the model holds the long
wire as one load and the driving cell is slower into it. Two fixes were
tried and not kept:

- The routed load for late timing as well as early (handoff-7, ebadea5). The
  smaller load also gives a faster edge into the model's arcs, and the model
  then read up to 21 ps optimistic in setup at ten ``ddc_s3`` inputs and
  ``ring_ts_reset``. It was taken back.
- ``set_dont_touch`` on the input port buffers right after ``buffer_ports``
  (port-trial-1, top only). The ``ddc_s3`` ports were still driven by
  repair's repeaters at the end of the flow, the top's setup slack fell to
  +0.789 ns, and the model was 57 ps pessimistic at ``ddc_s3_q[2]``.
- Each input buffer moved onto its pin right after ``buffer_ports``
  (port-trial-2, both levels). At the end of the flow the ``ddc_s3`` ports
  and ``ring_ts_reset`` were again driven by repair's repeaters
  (``rebuffer530``, ``max_length3644``), so the model check was not run.

In port-trial-2 the placement database already shows the cause: the
registers behind ``ddc_s3_i`` and ``ddc_s3_q`` are placed next to
``u_stream3``, about 1.1 mm east of their pins on the west edge, and repair
drives that wire from the pin with a repeater at its far end
(``max_length3644`` at x 1,072.8 um for ``ddc_s3_i[2]``). The plan puts the
input registers in the west band beside their pins. Holding them there in
placement, so that the long wire runs from the register to the partition
inside one clock cycle, is the fix we would try next; it changes the top's
layout and needs a new sign-off.

That fix is in release 1.1 (handoff-9 below).

The first run on this build (handoff-6) stopped at the manifest, which
refused the extractor's log that ``extract_corner`` leaves beside each SPEF.
The log now goes to the work folder.

.. list-table:: IR drop at the stated feed points, handoff-8 (typical corner)
   :header-rows: 1

   * - level, rail
     - feed points
     - power
     - worst drop
   * - ``pbl_stream`` VDD
     - 42, both ends of 21 TopMetal1 straps
     - 12.95 mW
     - 0.141%
   * - ``pbl_stream`` VSS
     - 48, both ends of 24 TopMetal1 straps
     - 12.95 mW
     - 0.128%
   * - ``pbl_top`` VDD
     - 110, both ends of 55 TopMetal2 straps
     - 63.97 mW
     - 0.382%
   * - ``pbl_top`` VSS
     - 104, both ends of 52 TopMetal2 straps
     - 63.97 mW
     - 0.399%

From ``build/handoff/pbl_top/timing/func_slow/summary.rpt``::

    setup wns    1.534 tns      0.000 failing 0
    hold  wns    0.233 tns      0.000 failing 0
    max slew        violations 0
    max capacitance violations 0
    max fanout      violations 0

Release 1.1 (handoff-9)
-----------------------

Each port register is now placed beside its pin and held there through
global placement (``runs/port-registers.rst``). handoff-9 ran ``make
handoff`` at 2284f98 on the build of signoff-all-3, and every check passed.
The model is never optimistic and at most 4.1 ps pessimistic against the
top's own timing, against the top timed on the sign-off run's parasitics and
against sign-off's port items:

.. code-block:: text

   pin check: 168 LEF pins, 170 labels, passes
   model minus the own timing: -0.0041 to -0.0009 ns over 312 checks
   model check: func slow against the own timing passes
   model minus sign-off's parasitics: -0.0041 to -0.0009 ns over 312 checks
   model check: func slow against sign-off's parasitics passes
   model minus the own timing: -0.0037 to -0.0010 ns over 312 checks
   model check: func typ against the own timing passes
   model minus the own timing: -0.0033 to -0.0007 ns over 312 checks
   model check: func fast against the own timing passes

.. list-table:: Before and after, slow corner
   :header-rows: 1

   * - figure
     - handoff-8
     - handoff-9
   * - ``ddc_s3_q[0]`` setup, model minus own
     - -52 ps
     - -4 ps
   * - model minus own, range over 312 checks
     - -52.3 to -0.5 ps
     - -4.1 to -0.9 ps
   * - ``pbl_top`` func slow setup / hold
     - +1.534 / +0.233 ns
     - +1.186 / +0.278 ns

.. list-table:: IR drop at the stated feed points, handoff-9 (typical corner)
   :header-rows: 1

   * - level, rail
     - feed points
     - power
     - worst drop
   * - ``pbl_stream`` VDD
     - 42, both ends of 21 TopMetal1 straps
     - 13.21 mW
     - 0.139%
   * - ``pbl_stream`` VSS
     - 48, both ends of 24 TopMetal1 straps
     - 13.21 mW
     - 0.132%
   * - ``pbl_top`` VDD
     - 110, both ends of 55 TopMetal2 straps
     - 64.87 mW
     - 0.395%
   * - ``pbl_top`` VSS
     - 104, both ends of 52 TopMetal2 straps
     - 64.87 mW
     - 0.411%

From ``build/handoff/pbl_top/timing/func_slow/summary.rpt``::

    setup wns    1.186 tns      0.000 failing 0
    hold  wns    0.278 tns      0.000 failing 0
    max slew        violations 0
    max capacitance violations 0
    max fanout      violations 0
