Cell Liberty revisions
======================

Synthesis maps against the kit's cell Liberty (revision 0.1.4, in the kit's
``libs.ref/sg13g2_stdcell/lib``), while layout, flat timing and the sign-off
command read the open flow platform's copy (revision 0.1.3, in
``platforms/ihp-sg13g2/lib``). ``make lib-compare``
(``flow/liberty_compare.py``) reads both revisions at every corner that both
folders hold and writes ``build/liberty/compare.rpt``. It fails when the
cells, their pins, the pins' direction, function, ``three_state`` or clock
attribute, the ``ff``, ``latch`` or ``statetable`` groups, the clock-gating
attributes or the timing arcs (related pin, ``timing_type``,
``timing_sense``, ``when``) differ. Expressions are compared by truth table,
so ``RESET_B'`` and ``!RESET_B`` count as the same function. Area, footprints,
delay, transition and constraint tables, pin capacitance, leakage and
internal power are reported and never fail the check. A group that the reader
does not know, or a table whose size does not match its index, stops it.

Run lib-compare-1
-----------------

Run lib-compare-1 (dc86284) compared the six corners that both folders hold,
three of which the flow reads (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``). It passed:

.. code-block:: text

   lib-compare: PASS, same cells, pins, functions and arcs at 6 corners (build/liberty/compare.rpt)

Both revisions hold the same 84 cells, 285 pins and 384 timing arcs at every
corner, with the same functions. The text differs in three ways that change
no function and no arc:

- The flip-flops and latches with a reset or set write inversion as
  ``!RESET_B`` in 0.1.4 and ``RESET_B'`` in 0.1.3, in ``clear``, ``preset``,
  ``enable`` and the scan flip-flops' ``next_state``, also in their
  ``test_cell`` groups. Their truth tables are equal.
- 48 cells have a new ``cell_footprint`` (for example ``BU`` became ``buf`` and
  ``sgclk`` became ``slgcp``).
- 0.1.4 adds ``sdf_edges`` to 150 arcs and writes ``&&`` for ``&`` in 18
  ``sdf_cond`` strings.

Area, ``dont_use`` and ``dont_touch`` are the same in every cell.

Numbers
~~~~~~~

Ten cells have tables that changed, the same ten at every corner:
``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``, ``sg13g2_sdfrbp_1``,
``sg13g2_sdfrbp_2``, ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``,
``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand4_1`` and
``sg13g2_nor4_2``. At the slow corner 94 of 511 delay tables and 94 of 511
transition tables differ, and 13 of 177 constraint tables (setup, hold,
recovery, removal and pulse width). The ratios below are 0.1.4 over 0.1.3 at
each point of a table, and the shift is 0.1.4 minus 0.1.3.

.. list-table:: Ratio 0.1.4 / 0.1.3 over every table point (lib-compare-1)
   :header-rows: 1

   * - corner
     - delay
     - transition
     - constraint shift (ps)
     - pin capacitance
   * - ``slow_1p08V_125C``
     - 0.9977 to 1.0019
     - 0.9951 to 1.0068
     - -2.7 to +2.7
     - 0.9581 to 1.0082
   * - ``typ_1p20V_25C``
     - 0.9973 to 1.0015
     - 0.9963 to 1.0050
     - -3.0 to +2.8
     - 0.9999 to 1.0005
   * - ``fast_1p32V_m40C``
     - 0.9979 to 1.0018
     - 0.9960 to 1.0066
     - -2.8 to +2.7
     - 0.9993 to 1.0572
   * - other three corners
     - 0.9943 to 1.0050
     - 0.9923 to 1.0083
     - -3.0 to +2.8
     - 0.9999 to 1.0006

The mean ratio over every delay and transition table is 1.0000 at every
corner, and so is the mean over the 45 to 50 arcs whose tables changed. The
revisions move single points up and down by a few tenths of a percent, and
neither is slower. The large capacitance ratios belong to the ``RESET_B`` pin
of ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbp_2``, which the design does not
use. Every other pin is within 0.06%. Cell leakage changed in at most six
cells per corner by at most 0.01%. Internal power changed in 173 to 199 of
998 tables, up to 0.012 in the file's energy unit.

.. list-table:: Cells most affected, slow corner (lib-compare-1)
   :header-rows: 1

   * - cell
     - delay ratio (min, mean, max)
     - transition ratio (min, mean, max)
     - constraint shift (ps)
   * - ``sg13g2_dfrbpq_1``
     - 0.9992, 0.9999, 1.0007
     - 0.9955, 1.0002, 1.0068
     - -2.7 to +2.7
   * - ``sg13g2_a22oi_1``
     - 0.9978, 1.0000, 1.0008
     - 0.9951, 1.0000, 1.0039
     -
   * - ``sg13g2_a21oi_2``
     - 0.9977, 1.0000, 1.0018
     - 0.9973, 1.0000, 1.0038
     -
   * - ``sg13g2_sdfrbp_1``
     - 0.9984, 1.0000, 1.0019
     - 0.9983, 1.0000, 1.0048
     - -2.7 to +2.7
   * - ``sg13g2_slgcp_1``, ``sg13g2_sdfrbpq_1``, buffers, inverters, delay cells
     - equal
     - equal
     - equal

The clock gate ``sg13g2_slgcp_1``, the scan flip-flops ``sg13g2_sdfrbpq_1``
and ``_2`` that the scan swap puts in, every buffer, inverter and delay cell
are equal in both revisions at all six corners. We counted the changed cells
with grep in the netlists of the build that lib-compare-1 ran in, which hold
the release 1.1 counts (19,738 and 7,605 cells synthesized, 24,706 and 10,760
placed). They are 48.9% of the partition's and 52.1% of the top's synthesized
cells, most of them ``sg13g2_dfrbpq_1`` (4,892 and 1,718) and the AOI and OAI
gates. After the scan swap they are 19.2% and 21.0% of the placed cells.

What this means for synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

0.1.4 is not slower than 0.1.3, so it leaves no margin for the layout. The
Makefile's KIT comment and the README's last paragraph under Closed and open
still say that it does. In lib-compare-1 the delays differ by at most 0.3%
at the flow's corners (26 ps on a path that fills the 8.695 ns period), so
they cannot account for lib-trial-1, in which the top's routed setup slack
fell from +1.729 to +0.958 ns when synthesis mapped against 0.1.3. That trial
also gave another netlist (19,652 and 7,840 cells against 19,738 and 7,605),
and the slack changed with the netlist, not with the speed of its cells. What
steered synthesis to another netlist (the small table changes, the new
footprints or the SDF attributes) was not looked into.

Self-test
---------

``make lib-compare-selftest`` (run lib-selftest-1, dc86284) compares small
made-up libraries of three cells in ``tests/cases/liberty/``. The good
revision has one delay table 5% slower, a setup table 5 ps later, a leakage
change and the inverter's function written as ``!A`` in place of ``A'``. It
passes, with the delay ratios 1.0000 to 1.0500 reported. Every bad case
fails with its own message.

.. list-table:: Self-test cases (lib-selftest-1)
   :header-rows: 1

   * - case
     - message
   * - ``missing_cell``
     - ``cell lc_nand2_1: only in the old revision``
   * - ``changed_function``
     - ``pin lc_nand2_1/Y: function '!(A*B)' became 'A*B'``
   * - ``missing_pin``
     - ``pin lc_nand2_1/B: only in the old revision``, and its arc
   * - ``missing_arc``
     - ``arc lc_dff_1/D: CLK hold_rising only in the old revision``
   * - ``unclosed_group``
     - ``group cell (lc_dff_1) is not closed``
   * - ``unknown_group``
     - ``cannot read group output_noise_model in pin lc_inv_1/Y``
   * - ``--corner slow`` with no such file
     - ``corner slow is not in both folders``

Not compared
------------

- Wire loads, library defaults and units, and the capacitance ranges are not
  read.
- ``when`` is compared as text inside an arc's key, so a change of notation
  there would fail as a missing arc. None occurred.
- The SRAM macros' Liberty files were not compared. They come from the
  macro list alone.
- No synthesis or layout was run for this record, so the cause of the
  lib-trial-1 slack is unchecked.

The plan (doc/plan.rst, Cell libraries) states the result and why
synthesis keeps the kit's revision.
