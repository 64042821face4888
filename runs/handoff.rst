Hand-off views
==============

``make handoff`` writes the views of both routed levels into
``build/handoff/pbl_stream`` and ``build/handoff/pbl_top`` and then runs the
two checks of the top's views. Every figure below is from run handoff-2
(0fe00f5) on the layouts of signoff-all-1, unless a row names handoff-1.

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
       functional constraints without their ``set_driving_cell`` lines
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
     - +2.069 / +0.056
   * - ``pbl_stream`` shift
     - +2.622 / +0.229
     - +3.616 / +0.123
     - +4.161 / +0.056
   * - ``pbl_top`` func
     - +1.199 / +0.193
     - +3.136 / +0.127
     - +3.696 / +0.095
   * - ``pbl_top`` shift
     - +2.944 / +0.193
     - +5.279 / +0.127
     - +6.564 / +0.095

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
sign-off figures of the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-1
     - handoff-2
     - sign-off (signoff-all-1)
   * - ``pbl_stream`` func slow setup
     - +0.825
     - +0.637
     - +0.714
   * - ``pbl_stream`` func fast hold
     - +0.069
     - +0.056
     - +0.055
   * - ``pbl_top`` func slow setup
     - +1.360
     - +1.199
     - +1.250
   * - ``pbl_top`` func fast hold
     - +0.082
     - +0.095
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

The model check fails at every corner. The top's Liberty is linked in a
wrapper, timed with ``constraints/pbl_top.func.sdc`` as committed, and each
port delay is moved from the clock port to the budget's reference register by
that register's early or late arrival from the top's own timing (the
``reference`` lines above). Every one of the 312 port slacks is then compared
with the top's own slack, taken without the credit for clock path that the
port's register shares with the reference register.

.. list-table::
   :header-rows: 1

   * - corner
     - model minus own, range (ps)
     - optimistic by 2 to 3 ps
     - optimistic by more
     - sign-off items worse by over 50 ps
   * - slow
     - -25 to +23
     - 125
     - 17 (largest 23, ``ring_ts_reset`` hold)
     - 2 of 2
   * - typical
     - -21 to +20
     - 143
     - 5 (largest 20, ``ring_ts_reset`` hold)
     - 2 of 3
   * - fast
     - -18 to +15
     - 143
     - 5 (largest 15, ``ring_ts_reset`` hold)
     - 2 of 4

From ``build/handoff/checks/model_slow/check.rpt``::

    port                 check        own     model  model-own  own, shared
    ring_ts_reset        hold       1.588     1.611      0.023        1.588  OPTIMISTIC
    chn_s0_q[2]          setup      1.980     1.977     -0.004        2.162
    largest shared clock credit in the own timing: 0.182 ns at chn_s0_i[7] setup
    MISS output_hold/func/slow_1p08V_125C: model 0.463 ns at chn_s2_q[1], sign-off 0.710 ns, 0.247 ns worse

We see three causes:

- A Liberty pin holds the port's wire as one capacitance, so the driving cell
  of the constraints is slower into it than into the routed wire. Inputs with
  long wires (``ring_ts_reset``, ``ddc_s3_i[2]``, ``ddc_s3_q[2]`` and
  ``ddc_s3_q[3]``) then read 8 to 23 ps later in the model, which is
  optimistic for hold.
- Most other ports read 2 to 3 ps better in the model, and the clock port
  accounts for it. Its driving cell gives 28.0 ps into the model's clock pin
  at either edge, against 27.1 ps early and 30.0 ps late on the routed net,
  and the model's arcs through the clock tree differ from the routed paths
  by about 2 ps more (traced by hand on ``chn_s0_i[0]`` hold and
  ``ddc_s0_i[0]`` setup). The model is written with no driving cell on the
  clock port, so its arcs see an ideal clock edge there.
- The own timing, and sign-off, give an output up to 0.182 ns of credit for
  the clock path that its register shares with the reference register. A
  register outside the top shares none of it, and the model cannot carry it,
  so against the sign-off figures the model is 0.10 to 0.25 ns pessimistic at
  the outputs.

The check fails, as it must, on a model with the setup and hold of
``ddc_s0_i[0]`` eased by 150 ps and ``chn_valid`` made 150 ps slower, and on a
missing model.

Not checked
-----------

- The reset inputs ``rst_smp_n`` and ``rst_ring_n`` are bounded by
  ``set_max_delay -ignore_clock_latency`` and carry no port delay. Their
  bound is not in the model (it read 2.3 and 2.6 ns better than the top's own
  timing), so it is left out of the comparison.
- Only the functional mode has a timing model, and only the top's views are
  checked. The partition's are the ones that the top was laid out and signed
  off with.
- The 0.975 capacitance trim of the tool notes is not applied by
  ``extract_corner`` yet, so the SPEF here is not trimmed.
- The IR analysis spreads the power by the timer's default activity, not by
  the workload, and takes no current through the notch edge's synthesizer.
- Sign-off figures come from signoff-all-1, whose report names the same
  ``final.def`` as these views.
