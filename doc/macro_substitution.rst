Macro substitution
==================

Each partition's delay line was planned on two ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
macros, which the SG13G2 memory release withdraws. It is now built on four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks. The depth stays at 5,632 samples
(1,408 packed words of four samples) and the input-to-output latency at 5,648
``clk_smp`` cycles, so nothing changes at the ports. The architecture is
otherwise as planned.

Banks and interleave
--------------------

Word j is held in bank j%4 at row (j/4)%512, so the four banks hold 2,048
words, as the two withdrawn macros did. A word is written in the cycle after
it is packed. Because 1,408 is a multiple of four, the word read back in the
same four-cycle slot lies in the bank just written, and its read is issued two
cycles after the write. No bank is ever read and written in one cycle, and an
assertion in ``pbl_dly`` says so.

Read path
---------

The banks' clock-to-output is 6.4 to 6.7 ns at the slow corner in the kit's
Liberty, which leaves no time for a mux in the same cycle. We therefore
register ``A_DOUT`` next to each bank (``g_hold[N].data``, behind a clock
gate) one edge after the read. The four-way bank mux, selected by
``bank_prior``, is registered into ``merged`` two edges later and holds the
word while the unpacker takes its four samples.
The read is issued early enough that these two stages cost no latency. Until
the first delayed word reaches ``merged`` the outputs are held at zero, so the
never-initialized SRAM contents cannot reach a port.

The table gives the worst path of each group in the partition's sign-off
timing reports (``func`` mode, extracted parasitics, 5% OCV). The reports keep
one path per endpoint, and at the mux register that is the path from the
select.

.. list-table:: Read-path slack, run signoff-all-1 (ns)
   :header-rows: 1

   * - path
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - bank ``A_DOUT`` to bank read register
     - +1.830
     - +6.030
     - +5.552
     - +1.985
   * - bank read register and select to mux register
     - +3.227
     - +6.567
     - +0.818
     - +0.263
   * - packer, row and enables to the bank pins
     - +5.407
     - +7.234
     - +0.220
     - +0.055

In the same run the partition's worst setup path (+0.714 ns) runs from the Mode S detection
flag into a counter of the register file, not through the read path. Its
worst hold path is the one into bank 0's ``A_DIN`` (the table's last row).

Area, floorplan and power grid
------------------------------

.. list-table:: Delay-line macros per partition
   :header-rows: 1

   * - macros
     - size (um)
     - area (um2)
   * - 2 x ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (withdrawn)
     - 784.48 x 336.46 each
     - 527,892
   * - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34 each
     - 600,410

The banks take 72,517 um2 (14%) more than the withdrawn pair in each
partition, 0.29 mm2 over the four partitions, because each macro carries its
own periphery. They fill 29.6% of the partition's 2.032 mm2 die
(signoff-all-1).

Banks 0 and 1 lie side by side along the north edge and banks 2 and 3 along
the south edge, with their Metal2 pins facing the logic band between them.
Two banks and the 40.32 um gap between them set the core width, 1,609.44 um
on the site grid. The core height of 1,247.40 um follows from 53% starting
utilization and leaves a band of 864.72 um between the bank rows. Each bank has a 10 um
keep-out on its pin side and 5 um on its gap side. A bank blocks Metal1 to
Metal4 and partition signals end at Metal5, so the partition's pins sit on
its west and east edges within the band, and its clock pins in the gap
between banks 0 and 1.

Each bank's supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``, the last joined
to ``VDD``) run upright on Metal4. The power grid crosses them with Metal5
straps 2.0 um wide at a 12.0 um pitch over every bank, joined down to Metal4
and up to the partition's TopMetal1 straps (2.2 um at a 75.6 um pitch).
Static IR drop stays far inside the partition's 2% share, as the table in
``doc/integration.rst`` shows.

Macro set and the withdrawn-shape check
---------------------------------------

``flow/macros.py list`` lists the SRAM macros of the installed kit by their
LEF files, drops every name in its ``WITHDRAWN`` table, and writes
``build/macros/macros.json`` with each macro's LEF, GDS, Liberty and Verilog
views. Every later stage takes its macro views through ``flow/macros.py
views``, which refuses a withdrawn name, so the flow cannot read a view of
the withdrawn shape.

``flow/check_withdrawn.py`` reads RTL, Verilog netlists and DEF files, plain
or gzipped. It fails on an instance of a withdrawn macro, on a kit macro
missing from the macro list, and on a file that is empty, unreadable or not a
netlist. ``make check-withdrawn`` runs it on every RTL file, on the
synthesized and placed netlists of both levels and on the partition's routed
netlist. ``make check-withdrawn-routed``, which ``make signoff`` runs, takes
the routed netlists and DEF files of both levels. Before that target existed
we ran the script on them once by hand (run withdrawn-1).
``make check-withdrawn-selftest`` shows that it passes a banked delay line
(``tests/cases/banked_512x64.v``) and fails on the withdrawn shape
(``tests/cases/withdrawn_bank.v``) and on a missing file.

.. list-table:: Checks of the substitution
   :header-rows: 1

   * - check
     - result
     - run
   * - withdrawn shape in the RTL, synthesized and placed netlists
     - none found
     - ci-3
   * - withdrawn shape in the routed netlists and DEF files
     - none found
     - withdrawn-1, and ``make check-withdrawn-routed`` in signoff-all-3
   * - self-test of the check on its bad inputs
     - fails on both, passes the banked line
     - ci-3
   * - latency at the ports against the reference model
     - 5,648 cycles, every output cycle equal in 12 bench runs
     - signoff-all-1
   * - sign-off of ``pbl_stream`` and ``pbl_top``
     - SIGNOFF PASS at both levels, and at the release bars
     - signoff-all-3, release-stream-2, release-top-2 (release 1.1);
       signoff-all-7, release-stream-6, release-top-6 (release 1.2)
