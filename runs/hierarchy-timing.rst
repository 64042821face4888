Flat timing against the partition alone
=======================================

Run flat-1 found the worst flat setup path 0.17 ns below the partition's own
sign-off, on a path that lies wholly inside ``u_stream0`` and must time the
same in both. From flat-1:

.. code-block:: text

   Startpoint: u_stream0/u_mf.modes_valid$_DFF_PN0_
   Endpoint: u_stream0/u_regs.count[30]$_DFFE_PN0P_
      0.216   11.129   clock reconvergence pessimism
   ...
               0.545   slack (MET)

From the partition's sign-off in signoff-all-1:

.. code-block:: text

   Startpoint: u_mf.modes_valid$_DFF_PN0_
   Endpoint: u_regs.count[30]$_DFFE_PN0P_
                                 0.0544    9.8076   clock reconvergence pessimism
   ...
                                           0.7144   slack (MET)

Cause
-----

The flat run read the kit's own standard-cell Liberty, revision 0.1.4. The
layout flow and the sign-off command read the open flow platform's copy,
revision 0.1.3, in which the same cells are faster. This alone costs the path
0.289 ns. The flow's extraction (2 ohm vias, no capacitance scaling) gains it
0.121 ns against the sign-off command's own (20 ohm on Via1 to Via4, C times
1.12 at the slow corner). Together they make the 0.17 ns.

Run hier-path-1 reported this one path with each combination of Liberty,
parasitics and level (the top with all four copies, or ``pbl_stream`` alone on
its own constraints), by hand and outside make. Times are in ns, the clock
terms from the partition's clock pin on for the partition alone and from the
top's clock port for flat.

.. list-table::
   :header-rows: 1

   * - cells, parasitics
     - level
     - launch clock
     - data
     - capture clock
     - CRPR
     - setup
     - slack
   * - kit 0.1.4, flow SPEF (flat-1)
     - flat
     - 2.7987
     - 7.4518
     - 2.4774
     - 0.2162
     - 0.3329
     - 0.5452
   * - kit 0.1.4, flow SPEF
     - alone
     - 1.4018
     - 7.4518
     - 1.2319
     - 0.0648
     - 0.3329
     - 0.5452
   * - platform 0.1.3, flow SPEF
     - flat
     - 2.7737
     - 7.1847
     - 2.5051
     - 0.1843
     - 0.3316
     - 0.8343
   * - platform 0.1.3, flow SPEF
     - alone
     - 1.3860
     - 7.1847
     - 1.2495
     - 0.0521
     - 0.3316
     - 0.8343
   * - platform 0.1.3, sign-off SPEF
     - flat
     - 2.9002
     - 7.3024
     - 2.6208
     - 0.1915
     - 0.3316
     - 0.7131
   * - platform 0.1.3, sign-off SPEF
     - alone
     - 1.4604
     - 7.3024
     - 1.3182
     - 0.0544
     - 0.3316
     - 0.7131

With the same cells and parasitics the path times exactly the same flat and
alone. The 0.1692 ns between flat-1 and the partition's sign-off is, term by
term:

.. list-table::
   :header-rows: 1

   * - term
     - slack (ns)
   * - partition sign-off (openroad, database)
     - 0.7144
   * - the same views timed from the routed netlist by the layout tool
     - -0.0013
   * - flow extraction instead of the sign-off command's (data path 0.1177
       shorter, clock term 0.0034 better)
     - +0.1212
   * - kit Liberty 0.1.4 instead of the platform's 0.1.3 (data path 0.2671
       longer, clock term 0.0207 and setup time 0.0013 worse)
     - -0.2891
   * - flat-1
     - 0.5452

The other candidates were ruled out:

- Clock reconvergence pessimism removal is on in the flat session, in the
  layout tool's default analysis, and in the sign-off command's
  (``on_chip_variation``). Flat, it credits 0.216 ns, the 5% derates on the
  whole shared clock path down to ``u_stream0/clkbuf_2_0__f_clk_smp``, which
  includes the top's insertion of about 1.35 ns to the partition's pin. Alone
  it credits 0.065 ns on the partition's share of the same path. The net
  clock term (capture - launch + CRPR) is -0.1051 ns both in flat-1 and alone
  with the same views.
- The clock input transition at the partition pin is 0.056 ns alone (the
  ``sg13g2_buf_4`` driving cell of the constraints) and 0.053 ns flat (the
  top's leaf buffer). It changes only the root buffer's delay, which launch and
  capture share.
- The derates are the same 5% in both levels' constraints. The partition's
  Liberty view does not enter a flat run.

Fix
---

``make flat-timing`` now reads the platform's cell Liberty
(``FLAT_CELL_LIB_slow`` and ``FLAT_CELL_LIB_fast`` in ``flow/layout.mk``), as
the layout's views and the sign-off command do. The constraints and the
partition's views did not need a change. Each corner's parasitics are named by
``FLAT_TOP_SPEF_<corner>`` and ``FLAT_STREAM_SPEF_<corner>``, which both flat
checks pass to their scripts as ``FLAT_TOP_SPEF`` and ``FLAT_STREAM_SPEF``.
Until the extraction writes one SPEF a corner they name ``final.spef``, and run
flat-hier-2 set them to the sign-off command's SPEFs on the command line.

Worst slack of the flat design in ns, flat-1 before and flat-hier-1 after the fix,
and flat-hier-2 after the fix on the sign-off command's parasitics, against the two
levels' own sign-off (signoff-all-1):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat-1 setup / hold
     - flat-hier-1 setup / hold
     - flat-hier-2 setup / hold
     - partition alone
     - top alone
   * - func, slow
     - +0.545 / +0.137
     - +0.834 / +0.175
     - +0.713 / +0.190
     - +0.714 / +0.220
     - +1.250 / +0.190
   * - func, fast
     - +3.612 / +0.052
     - +3.639 / +0.069
     - +3.715 / +0.055
     - +2.113 / +0.055
     - +3.709 / +0.098
   * - shift, slow
     - +3.105 / +0.137
     - +3.233 / +0.175
     - +2.985 / +0.190
     - +2.634 / +0.220
     - +2.986 / +0.190
   * - shift, fast
     - +6.397 / +0.052
     - +6.469 / +0.069
     - +6.576 / +0.055
     - +4.165 / +0.055
     - +6.577 / +0.098

On the sign-off parasitics the flat worst paths now match the partition's
sign-off (func slow setup, fast hold) within 1 ps. The partition's fast setup
figure is worse than flat because alone its worst path is a port path on the
5.8 ns budget.

The hierarchy check
-------------------

``make hierarchy-timing`` (``flow/hierarchy_timing.tcl``,
``flow/hierarchy_compare.py``) times each mode at the slow and fast corners
three ways: flat, the partition alone on ``constraints/pbl_stream.<mode>.sdc``,
and the top on the partition's Liberty view of that corner. Only paths launched
inside the design are kept, each level's launch points searched on their own.

- Internal paths: every endpoint inside each copy is compared with the same
  endpoint alone. It fails when flat is worse by more than 5 ps.
- Boundary paths: each path through a partition port is named by that port,
  and the worst slack of each port and copy is compared. It fails when the
  Liberty view is better than flat by more than 5 ps, or does not time the
  port at all.
- Paths to the top's own ports are left out, because their budgets count from
  the mean clock arrival at the registers, which differs between the views.
  The top's sign-off judges them.

Run hier-1, a first version of the check that the layout tool timed, failed
on one endpoint, ``u_stream3/u_mf.acc[25]$_DFF_PN0_/D`` (func slow hold 0.799
ns flat, 0.878 alone). The layout tool gives one ``sg13g2_xor2_1`` arc there 0.026 ns where
OpenSTA, and the layout tool itself in the other three copies, give 0.100 ns.
The check now runs in OpenSTA, as the sign-off command does
(``tools/README.rst`` has the report lines).

Run hier-2 passes at both corners and modes on the flow's parasitics. Apart
from the two endpoints below, every internal endpoint of every copy times
within 0.1 ps of the partition alone, and every endpoint timed alone is timed
in each of the four copies (its tables, judged again after that rule was
added, still pass).

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - internal endpoints
     - worst flat / alone (ns)
     - ports of the four copies
     - worst flat / Liberty (ns)
     - largest Liberty optimism (ns)
   * - func, slow, setup
     - 40,360
     - 0.8343 / 0.8343
     - 536
     - 1.3500 / 1.3489
     - +0.0034
   * - func, slow, hold
     - 40,352
     - 0.1744 / 0.1744
     - 618
     - 0.4867 / 0.4879
     - +0.0028
   * - func, fast, setup
     - 40,360
     - 5.3297 / 5.3297
     - 536
     - 5.5114 / 5.5107
     - +0.0020
   * - func, fast, hold
     - 40,352
     - 0.0689 / 0.0689
     - 618
     - 0.1617 / 0.1620
     - +0.0012
   * - shift, slow, setup
     - 40,360
     - 4.6644 / 4.6644
     - 528
     - 33.0858 / 33.0851
     - +0.0035
   * - shift, slow, hold
     - 40,352
     - 0.1744 / 0.1744
     - 610
     - 0.4868 / 0.4880
     - +0.0028
   * - shift, fast, setup
     - 40,360
     - 7.0221 / 7.0221
     - 528
     - 36.6711 / 36.6713
     - +0.0020
   * - shift, fast, hold
     - 40,352
     - 0.0690 / 0.0690
     - 610
     - 0.1616 / 0.1620
     - +0.0011

Two endpoints time better flat than alone and are listed, not failed:
``u_regs.u_regif.read_data[1]`` in ``u_stream0`` and ``u_stream1``, by 0.084
ns at the slow corner and 0.031 ns at the fast one. A side input of the
``sg13g2_a221oi_1`` on that path (``_20866_/B1``) is held at 0 in those copies
and at 1 in the others by the node identity that the top ties to
``cfg_node_id``. The partition's own sign-off leaves ``cfg_node_id`` free.

The self-test (``make hierarchy-timing-selftest``, run hier-selftest-1) must
see the check fail on three bad inputs, kept in
``tests/cases/hierarchy_timing/``:

- the flat view on the kit's own Liberty, as flat-1 did: 36,896 internal setup
  misses, the worst 0.42 ns at ``u_mf.acc[25]``, and ``count[30]`` 0.29 ns,
- a copy of the slow view whose ``out_valid`` arcs are 0.3 ns fast
  (``optimistic_view.py``): a boundary miss of +0.32 ns on ``out_valid`` of
  each copy,
- a flat table that ends early (``truncated.tsv``).

On the sign-off parasitics
--------------------------

Run hier-3 repeated the check with the sign-off command's SPEFs of each level
and corner in ``FLAT_TOP_SPEF_<corner>`` and ``FLAT_STREAM_SPEF_<corner>``.
Inside the copies flat and alone still agree to 0.2 ps, but the boundary fails
at 1,982 port checks, because the partition's Liberty views are written from the
flow's own extraction. Against flat timing on the sign-off parasitics the views
are optimistic by up to:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst port, setup
   * - func, slow
     - +0.156
     - +0.070
     - ``out_i[5]``
   * - func, fast
     - +0.022
     - +0.035
     - ``xw_out_end[2]``
   * - shift, slow
     - +0.156
     - +0.070
     - ``out_i[5]``
   * - shift, fast
     - +0.022
     - +0.035
     - ``xw_out_end[2]``

.. code-block:: text

   MISS boundary func slow setup: u_stream2/out_i[5] (leaves) Liberty 6.5301 flat 6.3741 (+0.1560)
   MISS boundary func fast hold: u_stream0/ring_out_valid (leaves) Liberty 1.3150 flat 1.2811 (+0.0339)

The top's sign-off reads these views with its own parasitics, so its boundary
figures carry this optimism. The worst boundary paths keep positive slack flat
(setup +1.249 ns slow, hold +0.135 ns fast), and flat-hier-2 passes, so no path
fails. The views should be written from the same per-corner parasitics that
sign-off extracts, once the flow's extraction writes them, and
``make hierarchy-timing`` will then judge them on those.

Late output arcs
----------------

Once the port registers were held at their pins (port-reg-1,
``runs/port-registers.rst``), the scan path from ``u_stream0/scan_out[2]``
into ``u_stream1/scan_in[2]`` timed better on the views than flat, in both
modes, at the fast corner::

   MISS boundary func fast setup: u_stream0/scan_out[2] (leaves) Liberty 6.9931 flat 6.9844 (+0.0087)
   HIERARCHY TIMING FAIL: 4 misses, internal tolerance 0.005 ns, boundary tolerance 0.005 ns

The guard band had covered input setup and early output arcs only. It now
moves late output arcs 10 ps later as well. In port-reg-2 and signoff-all-3
the check passes and no boundary path times better on the views than flat:

.. list-table:: Boundary paths, Liberty slack minus flat slack, signoff-all-3
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - -0.0059
     - -0.0001
   * - func, fast
     - -0.0053
     - -0.0004
   * - shift, slow
     - -0.0060
     - -0.0001
   * - shift, fast
     - -0.0052
     - -0.0008

Left open
---------

- Synthesis times against the kit's Liberty 0.1.4, which is 0.29 ns slower on
  this path than the platform's 0.1.3 that layout and sign-off read. This is
  kept as margin: in lib-trial-1, synthesis against 0.1.3 cost the top 0.77 ns
  of routed setup slack.
- hier-3 found the views up to 0.156 ns optimistic against flat timing on the
  sign-off parasitics, when the flow still extracted with the wrong via
  resistance. The views are now written from the flow's OpenRCX extraction,
  which agrees with sign-off within 1 ps at the worst endpoints
  (``runs/correlation.rst``), but the check was not repeated on the sign-off
  command's own SPEFs, since its run keeps only the top's fast-corner SPEF.
- ``make hierarchy-timing-selftest`` is not part of ``make signoff`` and was
  run by hand (hier-selftest-1, and hier-selftest-2 on the port-reg-2
  layouts, where each bad input failed as it must).
- The typical corner and crosstalk are not timed flat.
