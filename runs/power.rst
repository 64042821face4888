Power
=====

``make power`` gives the power of the final layouts on one bench case, as
the sign-off power check does, but from the project's own run. The figures
here are those of the build of 03427bc, whose layouts are the release 1.1
layouts: ``signoff run --only power`` gives 13.206 mW for the partition and
12.044 mW for the top's own cells on it, the figures of signoff-all-3.

Method
------

The bench ``tb/pbl_tb.sv`` runs unchanged on the top's final netlist with
the partition's final netlist in its four places, with the kit's cell models
and the SRAM models of the four-state run, without specify blocks. The bench
ties ``scan_en`` low and runs ``clk_smp`` at the period of
``designs/pbl_top.json``. The run must end with ``BENCH PASS``. It is made
in a folder under ``build/power/`` where ``tests/cases/vectors/NAME`` links to the
chosen case, so any folder in the bench's vector format can be used.

Activity is written from the release of both resets (200 ns in the workload)
to the end of the run. The simulator writes it by net, while the layout tool
reads it by pin, so ``flow/activity_pins.py`` gives every cell pin the
activity of its net. In the workload that is 408,438 pins of 109,601 cells,
none without a net in the file.

Power is reported by the layout tool as the sign-off check reports it: at
the typical corner (``typ_1p20V_25C`` cell and SRAM Liberty), in the func
mode with propagated clocks, and with the typical parasitics that the flow
extracts (``final_typ.spef``). We report two figures:

- ``u_stream0`` alone, from the partition's final database with the activity
  of ``pbl_tb/dut/u_stream0``.
- The whole block, with the partition's netlist linked into the top's and
  its parasitics read under each of the four instances, as the flat timing
  check does. The top's database holds the partition as an abstract and
  cannot be used here.

The clock tree is given twice. The first figure is ``report_power``'s Clock
group. The second sums the cells of which an output carries a clock: the
clock gates (``sg13g2_slgcp_1``) and the tree's buffers. The run stops when
more than 1% of the pins have no activity from the file, when more than 8
drivers lack parasitics, or when the cells do not add up to the groups within
0.1%. The registers' own clock pins are counted with the registers, in the
Sequential group.

Each part also has its spare share: the spare cells, and the clock cells
whose fanout holds spare cells alone. The timer takes a closed spare gate's
output as constant, so the buffers below a region gate carry no clock in
its view, and the run finds them by tracing from the spare gates.

.. list-table:: Variables of ``make power``
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``POWER_CASE``
     - ``tests/cases/vectors/workload``
     - case folder in the bench's vector format
   * - ``POWER_OUT``
     - ``build/power/`` and the case's name
     - folder of the reports, emptied first
   * - ``POWER_BUILD``
     - ``build``
     - build that holds both layouts, for a baseline in another folder
   * - ``POWER_STREAM_LAYOUT``, ``POWER_TOP_LAYOUT``
     - ``POWER_BUILD``'s layout folders
     - each level's final netlist, database and parasitics

``POWER_OUT/power.rpt`` holds the summary, and ``pbl_stream.rpt`` and
``pbl_top.rpt`` each level's annotation, groups and sums. Inputs in another
build are not rebuilt: a missing one stops the run.

Results on the workload
-----------------------

Run power-base-workload-1 took 1.7 minutes. It was made with ``POWER_BUILD``
set to the resolved path of ``build/``, so that make did not rerun the
flow's stages: their hashes include ``tools/tools.mk``, to which the power run
adds its functions, and the layouts measured are those of 03427bc.

.. list-table:: Power at the workload, mW
   :header-rows: 1

   * - figure
     - ``u_stream0`` alone
     - whole block
   * - total
     - 10.663
     - 51.666
   * - internal, switching, leakage
     - 7.226, 3.428, 0.008
     - 35.331, 16.301, 0.034
   * - Sequential group
     - 3.977
     - 19.583
   * - Combinational group
     - 1.857
     - 7.900
   * - Macro group
     - 0.932
     - 4.450
   * - Clock group
     - 3.896 (36.5%)
     - 19.733 (38.2%)
   * - clock gates
     - 176 cells, 0.343
     - 741 cells, 1.490
   * - clock buffers
     - 1,026 cells, 3.554
     - 4,673 cells, 18.244
   * - gates and buffers
     - 3.896 (36.5%)
     - 19.733 (38.2%)

In the whole block the copies of the partition take 10.649 to 10.688 mW, each
with its own activity, and the top's own cells 8.996 mW, of which 4.145 mW
(46.1%) is its clock tree (37 gates, 569 buffers). ``u_stream0`` in the block
takes 10.667 mW against 10.663 mW alone, where its outputs drive the
constraints' loads in place of the top's wires.

Against sign-off
----------------

The sign-off figures come from ``signoff run --only power`` on the same
build (so-power-stream-1 and so-power-top-1), which repeat signoff-all-3.

.. list-table:: Sign-off against this run, mW
   :header-rows: 1

   * - figure
     - sign-off
     - power-base-workload-1
     - difference
   * - partition
     - 13.206
     - 10.663
     - -2.543 (-19.3%)
   * - top's own cells
     - 12.044
     - 8.996
     - -3.048
   * - whole block
     - 64.868
     - 51.666
     - -13.202 (-20.4%)
   * - partition Clock group
     - 3.915
     - 3.896
     - -0.019
   * - partition switching power
     - 3.429
     - 3.428
     - -0.001

Sign-off's whole block is the top's own cells plus four times the partition's
run (12.044 + 4 x 13.206), so each copy counts with the activity of
``u_stream0``. Here the four copies add up to 42.669 mW against 4 x 10.667
mW, so that accounts for nothing measurable.

The rest lies in the registers. Compared instance by instance with sign-off's
``power/instances.tsv``, the 4,904 registers of the partition take 6.488 mW at
sign-off and 3.977 mW here, 2.511 of the 2.543 mW, and the top's 1,719
registers 6.748 mW against 3.720 mW, 3.028 of the 3.048 mW. Switching power,
the clock tree, the logic and the SRAMs agree within 0.02 mW, and so does
the registers' switching power (0.266 mW for the partition's 4,889
``sg13g2_sdfrbpq_1``), so their activity agrees. The difference is how the kit's flip-flop
Liberty is read: its clock pin power comes in groups conditioned on ``D``,
``Q`` and ``RESET_B`` and in one group without a condition. The layout tool
weighs the conditioned groups by their state. OpenSTA, on the same netlist,
parasitics and activity, adds the unconditioned group at every clock edge as
well, and its figures for single registers are sign-off's (6.111 uW for
``u_regs.u_regif.u_sync_request.sync_q1`` against 2.491 uW here). The
unconditioned group is worth 0.031 pJ a cycle, 3.6 uW at 115 MHz, for each
register on the free clock. ``tools/README.rst`` quotes both tools' lines.

This run's figures are therefore about a fifth below sign-off's. A saving
measured here is smaller than sign-off's would be by that group's power at
each register that a gate stops. Gated and free clock pins carry their own
activity here, so the saving of the gates themselves is counted.

Self-test
---------

``make power-selftest`` (power-selftest-1, 1.6 minutes) runs the workload,
passes ``u_stream0`` on the final layouts, and fails on each bad input:

.. code-block:: text

   power-selftest: the final layouts pass
   Error: power.tcl, 19 power: tests/cases/power/no_such.saif is missing
   power-selftest: a missing activity file fails, as it must
   Error: power.tcl, 228 power: pbl_top: 370928 of 408604 pins have no activity (90.78%, limit 1.00%); 99662 drivers lack parasitics, more than 8
   power-selftest: a netlist of other names fails, as it must
   Error: power.tcl, 19 power: tests/cases/power/no_such.spef is missing
   power-selftest: a missing SPEF fails, as it must

The netlist of other names is the partition's with every cell and wire
renamed (``tests/cases/power/rename_netlist.py``). With it the whole block
would have reported 132.0 mW, because pins without activity take a default
rate.

Gated RTL against its baseline
------------------------------

The layouts of the gated RTL (794f747, RTL as of 2f78463) are compared with a
baseline that ``make baseline`` builds from the same flow on the RTL of the
freeze. Both have the gate copies of the clock stage (runs/clock-gating.rst).

.. code-block:: text

   make baseline
   make power POWER_BUILD=build/baseline/build POWER_OUT=build/power/base-workload
   make power POWER_BUILD=build/baseline/build POWER_CASE=tests/cases/noise_only POWER_OUT=build/power/base-noise
   make power POWER_OUT=build/power/gated-workload
   make power POWER_CASE=tests/cases/noise_only POWER_OUT=build/power/gated-noise

.. list-table::
   :header-rows: 1

   * - run
     - case
     - ``u_stream0`` alone (clock tree)
     - top's own cells (clock tree)
     - whole block
   * - power-base-workload-2
     - workload
     - 11.097 mW (4.308)
     - 8.953 mW (4.095)
     - 53.363 mW
   * - power-gated-workload-1
     - workload
     - 8.252 mW (2.798)
     - 4.983 mW (2.716)
     - 38.011 mW
   * - power-base-noise-1
     - noise only
     - 11.069 mW (4.292)
     - 9.457 mW (4.095)
     - 53.895 mW
   * - power-gated-noise-1
     - noise only
     - 8.297 mW (2.787)
     - 5.721 mW (2.776)
     - 39.080 mW

The gates save 25.6% of the partition's power and 28.8% of the block's at the
workload, and 25.0% and 27.5% on noise alone. The noise-only case draws
slightly more in the top, where the channel outputs change at most edges.
Sign-off's own check on the same layouts gives 13.646 and 9.511 mW for the
partition and 11.999 and 5.622 mW for the top's own cells (so-base-power-stream and -top
and so-gated-power-stream and -top), a saving of 30.3% and 53.1%.

Open
----

- Glitches are left out, as at sign-off, because the netlists run without
  delays.
- ``make power`` needs the final layouts, so CI does not run it or its
  self-test.
