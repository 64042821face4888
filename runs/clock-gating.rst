Clock gating
============

The requirements ask for clock gating throughout. The RTL gates registers
only through ``pbl_cg``, which wraps the kit's ``sg13g2_slgcp_1``. Until the
trial below, synthesis inferred no gates of its own. ``make clock-gating``
(``flow/clock_gating.py``) reads the final netlists of both levels, follows
each register's clock pin back through the clock tree's buffers, and counts
it as gated where it meets a gate's ``GCLK`` before the clock port. The top
is counted with its own registers and with the four partitions' registers
from the partition's final netlist.

Every ungated group of registers needs a reason in
``flow/clock_gating.reasons``, or the check fails. A group is one register
vector together with its kind: synthesis names a register whose load enable
it found ``$_DFFE_...`` (kind ``enable``) and one without ``$_DFF_...``
(kind ``plain``). The registers that the plan puts behind gates must be
there, and ``make clock-gating-selftest`` shows that the check fails when
the gate of bank 0's read registers is bypassed (64 registers) and when a
netlist is missing.

Gates in the RTL
----------------

Release 1.2 gates the registers in the RTL itself. Every register group of
4 bits or more that keeps its value at a quarter or more of the workload's
clock edges (``make activity``, runs/activity.rst) is behind a ``pbl_cg``
gate whose test enable is ``scan_en``, or is listed by name in
``flow/clock_gating.reasons`` with its measured hold share and its reason.
Bits written one at a time at a run-time index are grouped in words of 16
(the partition's channel map, the top's channel map and tracker valid bits),
and each word's gate opens on any write to that word. Registers that follow
their source at every edge but hold its value (the partition's output,
window and record pin registers, the top's channel outputs) have a gate that
opens when the new value differs from the held one. Synthesis still infers
gates where it finds a load enable that the RTL left, one in the partition
and six in the top.

The check now reads the reasons file line by line: level, group, kind, hold
share and reason, with no patterns. It fails on a group without a reason, on
a listed hold share that differs from the measured one by more than 0.05
points, on a reason that gives no cause, on a line that no netlist needs, and
on a load enable of 4 bits or more that holds at 25% or more and stays
ungated. ``make clock-gating-selftest`` shows a bypassed gate, a wrong hold
share, a catch-all line and a missing netlist failing.

Run gating-5 judged the final layouts of 794f747 (RTL as of 2f78463):

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - clock gates (RTL, inferred, copies)
     - behind gates
     - release 1.1 (gating-4)
   * - ``pbl_stream``
     - 4,904
     - 162 (120, 1, 41)
     - 4,645 (94.7%)
     - 3,860 (78.7%)
   * - ``pbl_top``, own registers
     - 1,719
     - 86 (76, 6, 4)
     - 1,440 (83.8%)
     - 204 (11.9%)
   * - block (top and 4 x ``pbl_stream``)
     - 21,335
     - 734
     - 20,020 (93.8%)
     - 15,644 (73.3%)

The 101 groups left ungated are 1,315 registers over the block:

- synchronizer stages and groups of fewer than 4 bits (valid flags, state
  bits, the ring node's handshake), 78 groups;
- counters and sample registers that load at every edge or hold at under
  25% (the time-stamp counter, the judged sample count, the front end's
  samples, lags and power sums, the filter's slot and pulse box), 17 groups;
- six groups that hold but stay ungated, each with its cause: the
  partition's partner window input registers (32 bits, 99.7%) and channel
  map index input register (7 bits, 100%), whose gate on a new value needs a
  compare inside the 2.6 ns that the input budget leaves, and the top's
  partner exchange (start, end and valid, 132 bits, 98.5 to 99.1%), whose gate on a new value
  needs a 33-bit compare for each stream and overflowed the top's routing
  between partners by 11 tracks in a trial.

The top's own share stays below 90% because of the partner exchange, which
is 7.7% of its registers. Over the block the share is 93.8%.

Gates beside their registers
----------------------------

At the start of the clock-tree stage ``flow/gate_split.tcl`` splits the
registers of each gate into compact groups, halving along the wider side
until a group fits in ``gate_span_um`` or holds fewer than 8 registers, and
gives every further group a copy of the gate on the same clock, enable and
test enable nets, placed at the group's centre. The tree is then built below
every gate. The span was chosen from trials on the frozen RTL, with the own
power run at the workload (runs/power.rst) and the flow's routed slack:

.. list-table::
   :header-rows: 1

   * - gate span
     - copies in the partition
     - partition power (mW)
     - of which clock tree (mW)
     - whole block (mW)
     - setup slack, slow (ns)
   * - no copies (release 1.1 layout)
     - 0
     - 10.663
     - 3.896
     - 51.666
     - +1.122
   * - 100 um
     - 324
     - 12.268
     - 5.468
     - 58.090
     - +1.281
   * - 200 um
     - 126
     - 11.300
     - 4.540
     - 54.019
     - +1.408
   * - 300 um
     - 55
     - 11.097
     - 4.308
     - 53.363
     - +1.435

Each copy adds a free-running clock pin and its branch of the tree, so the
flow uses 300 um: the gates whose registers run across the partition (the
pulse list entries spanned 530 by 385 um, the delay line's hold registers
750 um along the banks) are split, and the rest stay single. The copies
carry the clock tree's class in ``make cell-classes``. Equivalence of the
placed partition is proved before the copies are made, and the sign-off
command's ``equiv`` and ``rtl`` checks, which take copied gates as enables,
cover the final netlist.

Clock tree behind the gates
---------------------------

``make clock-tree`` (``flow/clock_tree.tcl``) runs each level in both modes
at the slow, typical and fast corners on the final layout with its extracted
parasitics and the constraints' 5% derates. It reports the setup and hold
slack of every gate's enable, the slew at every pin of the tree against the
settings' limit (150 ps at typical and fast, as sign-off holds register clock
pins at typical, and 200 ps at slow, the tree's own slow-to-typical slew
ratio of 1.36 applied to 150 ps), and the clock arrival at gated and ungated
registers, SRAMs and partition clock pins. A negative gating slack or a slew
over the limit fails the run, and ``make clock-tree-selftest`` shows a 50 ps
limit and a missing SPEF failing. Run clock-tree-2 on the layouts of 794f747:

.. list-table::
   :header-rows: 1

   * - level, corner
     - gates
     - gating setup / hold (ns), func
     - gating setup (ns), shift
     - worst tree slew / limit (ns)
     - ``clk_smp`` arrival, gated (ns)
     - ``clk_smp`` arrival, ungated (ns)
   * - ``pbl_stream`` slow
     - 162
     - +0.871 / +0.613
     - +5.920
     - 0.176 / 0.200
     - 1.474 to 1.621 (0.147)
     - 1.468 to 1.554 (0.086)
   * - ``pbl_stream`` typical
     - 162
     - +2.452 / +0.361
     - +7.037
     - 0.110 / 0.150
     - 0.933 to 1.028 (0.095)
     - 0.915 to 0.981 (0.067)
   * - ``pbl_stream`` fast
     - 162
     - +3.323 / +0.220
     - +7.660
     - 0.072 / 0.150
     - 0.558 to 0.618 (0.060)
     - 0.547 to 0.591 (0.044)
   * - ``pbl_top`` slow
     - 86
     - +2.184 / +0.869
     - +4.842
     - 0.159 / 0.200
     - 2.634 to 2.774 (0.140)
     - 2.557 to 2.766 (0.209)
   * - ``pbl_top`` typical
     - 86
     - +4.755 / +0.506
     - +6.414
     - 0.106 / 0.150
     - 1.645 to 1.743 (0.098)
     - 1.595 to 1.710 (0.115)
   * - ``pbl_top`` fast
     - 86
     - +6.213 / +0.309
     - +7.282
     - 0.083 / 0.150
     - 0.976 to 1.039 (0.063)
     - 0.947 to 1.011 (0.064)

The gating hold slack is the same in both modes. The partition's worst
setup check of all is the enable of a window list entry gate
(``u_wgen.gen_list[1].gen_entry[9]``), +0.871 ns at slow, because the clock
reaches the gate ahead of its registers. The ``clk_smp`` arrival at the four
partition clock pins spreads 0.041 ns at slow, 0.039 ns at typical and
0.029 ns at fast (target 150 ps). The top's ungated registers spread more
than its gated ones because they are mostly the port registers at the die's
edges.

Power
-----

The saving is measured on layouts that differ only in the RTL's gates:
``make baseline`` runs the committed flow of HEAD on the RTL of the freeze
(66b6ad0) in ``build/baseline``. Sign-off's figure is its ``power`` check at
the workload (``signoff run --only power``), and the own run is ``make
power`` at the workload and on the noise-only case
(``tests/cases/noise_only``), both at the typical corner (runs/power.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-all-3)
     - baseline, frozen RTL
     - gated RTL
     - saving against the baseline
   * - sign-off, ``pbl_stream``
     - 13.21 mW
     - 13.646 mW
     - 9.511 mW
     - 30.3%
   * - sign-off, top's own cells
     - 12.04 mW
     - 11.999 mW
     - 5.622 mW
     - 53.1%
   * - sign-off, whole block
     - 64.87 mW
     - 66.58 mW
     - 43.67 mW
     - 34.4%
   * - own run, workload, ``u_stream0`` alone
     - 10.663 mW
     - 11.097 mW
     - 8.252 mW
     - 25.6%
   * - own run, workload, whole block
     - 51.666 mW
     - 53.363 mW
     - 38.011 mW
     - 28.8%
   * - own run, noise only, ``u_stream0`` alone
     -
     - 11.069 mW
     - 8.297 mW
     - 25.0%
   * - own run, noise only, whole block
     -
     - 53.895 mW
     - 39.080 mW
     - 27.5%
   * - clock tree share, workload, ``u_stream0``
     - 36.5%
     - 38.8% (4.308 mW)
     - 33.9% (2.798 mW)
     -
   * - clock tree share, workload, top's own cells
     - 46.1%
     - 45.7% (4.095 mW)
     - 54.5% (2.716 mW)
     -

The sign-off whole-block figure is the top's own cells and four times the
partition's run. The own run lies below sign-off's because the two timers
weigh the flip-flops' clock-pin power groups differently (runs/power.rst);
the saving it shows is the smaller of the two for that reason. Most of the
saving is flip-flop clock-pin power: the top's own cells fall from 8.95 to
4.98 mW in the own run, and its clock tree's share rises because its
registers now draw less than the tree that still runs to every gate.

Before release 1.2
==================

Results
-------

Run gating-1 judged the size-2 layouts (619416e).

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - clock gates
     - gated registers
     - share
   * - ``pbl_stream``
     - 4,904
     - 54
     - 3,218
     - 65.6%
   * - ``pbl_top``, own registers
     - 1,719
     - 0
     - 0
     - 0%
   * - chip (top and 4 x ``pbl_stream``)
     - 21,335
     - 216
     - 12,872
     - 60.3%

In the partition the gates hold the lists and histories that the plan names:
the window list entries (``u_wgen``, 1,024 registers), the history and sums
of ``u_cfe`` (728), the filter history (``u_mf``, 672), the pulse list
entries and results (``u_ppl``, 410), and the delay line's read, lane and
merge registers (``u_dly``, 384).

.. list-table:: Ungated registers by reason
   :header-rows: 1

   * - reason
     - ``pbl_stream``
     - ``pbl_top``
   * - load enable found by synthesis, no gate in the RTL
     - 1,100
     - 1,280
   * - no load enable found by synthesis: rewritten every cycle, or the hold
       term lies inside the logic
     - 141
     - 112
   * - pipeline register that loads every cycle (ports, front end, matched
       filter, exchange, timestamp counter)
     - 439
     - 313
   * - synchronizer stage
     - 6
     - 14

The figures above are those of the flow before the trial.

Open before the trial
---------------------

The design did not meet "clock gating throughout". Each partition holds
1,100 registers and the top 1,280 whose load enable synthesis found but
which had no gate, 5,680 over the chip. The largest groups are in
the top: the tracker's entry valid bits (230) and queue (192 amplitude and
128 index bits), and the channel map (230). In the partition they are the
register file (``u_regs``, 259), the ring node (160), the pulse list's
working registers (131) and the channel map (115). The top has no
``pbl_cg`` at all. Gating them needs either gates in the RTL, which is
frozen, or gates inferred by synthesis, which the flow did not run. Either
change must be proved equal to the RTL again and needs the clock tree's skew
checked behind the new gates.

Trial: gates inferred by synthesis
==================================

Synthesis now turns load enables into gates of the same kit cell that
``pbl_cg`` uses, in both levels. Registers that a gate of the RTL already
drives get no second gate. The options and their reasons are in
``tools/README.rst``. The RTL is unchanged.

Two changes outside synthesis were needed:

- Synthesis ties the test enable (``SCE``) of an inferred gate low. The scan
  swap (``flow/scan_swap.tcl``) finds every gate by its ``GCLK`` pin and
  moves ``SCE`` to ``scan_en``, so every gate is open while the chains shift.
  Its log shows the count:

  .. code-block:: text

     scan swap: 176 clock gates, SCE of 122 moved to scan_en
     scan swap: 37 clock gates, SCE of 37 moved to scan_en

- The first synthesis of the trial (c3f93a6) gave the top no gate at all,
  because synthesis took the synchronized resets that clear the top's
  registers for untimed clears. With the reset ports named to synthesis the
  top takes 37 gates.

The equivalence job now reads the gating hints that synthesis writes beside
its stages, in which a gate of the library stands for the load enable of its
registers. The placed partition is proved equal to its RTL with ``scan_en``
held low (exit 0, ``tools/README.rst`` quotes the verdict).

The first sign-off run of the partition (cg-pbl_stream-1) could not run its
``rtl``, ``structure``, ``crossings`` and ``equiv`` checks. Its netlist reader
stopped on ``fanout_tree_scan_en_0_0``, which the ``scan_en`` tree gave to a
buffer and to its output net alike. That tree came with the placed-size work
and is not part of the trial, and the top's tree is named the same way. Its
nets now take the suffix ``_out``, and the final reports of both levels came
out the same after the rename.

Results
-------

Run gating-base is the flow at bb4e8b9 rebuilt from the sources without
inferred gates, and gating-2 is the trial at 9e58d1a. Both ran every stage
to the final layouts. Slack is the flow's own report of the final stage
(``6_final.rpt``), with the slow corner's setup and the fast corner's hold.
Arrival spread is the difference between the latest and the earliest clock
arrival at the registers of ``clk_smp`` at the slow corner, from ``make
clock-skew``, with the SRAMs left out (their clock is taken early on
purpose).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbl_stream`` base
     - ``pbl_stream`` trial
     - ``pbl_top`` base
     - ``pbl_top`` trial
   * - clock gates (RTL + inferred)
     - 54 + 0
     - 54 + 122
     - 0 + 0
     - 0 + 37
   * - registers behind gates
     - 3,218 (65.6%)
     - 3,860 (78.7%)
     - 0 (0%)
     - 204 (11.9%)
   * - synthesized cells
     - 20,676
     - 19,742
     - 8,163
     - 7,596
   * - placed standard cells
     - 25,422
     - 24,579
     - 11,447
     - 10,474
   * - of which clock tree
     - 910
     - 1,020
     - 391
     - 453
   * - setup slack, slow (ns)
     - +1.068
     - +1.067
     - +1.446
     - +1.286
   * - hold slack, fast (ns)
     - +0.032
     - +0.054
     - +0.086
     - +0.073
   * - ``clk_smp`` arrival spread (ns)
     - 0.122
     - 0.150
     - 0.293
     - 0.225
   * - ``clk_ring`` arrival spread (ns)
     - 0.030
     - 0.049
     - 0.028
     - 0.072

Over the chip (the top and four partitions), 15,644 of 21,335 registers are
behind gates, 73.3% against 60.3%. The placed total falls from 113,135 to
108,790 cells (3.8%), because each gate replaces the multiplexers of a set
of registers. Against the size-2 layouts of ``sizing.rst`` (113,601) the
trial is 4,811 cells smaller. The same counts taken on the synthesized
netlists give the same 3,860 and 204 gated registers.

Behind the new gates the tree stays close to the rest. In the partition at
the slow corner, the registers behind inferred gates arrive between 1.416
and 1.544 ns, those behind the RTL's gates between 1.445 and 1.566 ns, and
the ungated ones between 1.428 and 1.547 ns. The ring clock now passes a
gate to 84 of its 191 partition registers, which moves its mean arrival
from 0.579 to 0.814 ns and its spread from 0.030 to 0.049 ns.
``report_clock_skew`` is larger than these spreads, because it includes the
gating checks at the gates' ``CLK`` pins, which lie ahead of their own
branches:

.. code-block:: text

   Clock clk_ring
     0.813 source latency u_rnode.rx_active$_DFFE_PN0P_/CLK ^
    -0.400 target latency clockgate$_117/CLK ^
     1.000 clock uncertainty
    -0.029 CRPR
   --------------
     1.384 setup skew

The setup skew that it reports at the slow corner is 1.182 ns on
``clk_smp`` (base 1.133) and 1.384 ns on ``clk_ring`` (base 1.055) in the
partition, and 1.765 ns (base 1.900) and 1.928 ns (base 1.541) in the top,
where the partitions' clock pins are the early ends. Every such path still
meets setup.

The checks of the trial's layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make equiv-stream`` (placed partition against RTL)
     - equivalent, exit 0
   * - router and antenna violations, both levels
     - 0 and 0
   * - ``make scan-sim-stream scan-sim-top``
     - every chain shifts at both levels
   * - ``make check-targets``
     - both levels meet their targets, and every gate's ``SCE`` traces
       back to ``scan_en`` (176 and 37 gates, run targets-cg-1)
   * - ``make flat-timing``
     - setup +0.666 ns, hold +0.037 ns, func and shift
   * - ``make four-state``
     - pass
   * - ``make clock-gating``, ``make clock-gating-selftest``
     - pass, every ungated group has a reason
   * - sign-off ``design``, ``equiv``, ``rtl``, ``structure``,
       ``crossings``, ``gatesim``, ``slack``, ``clocks``, ``electrical``
     - all pass on both levels (cg-pbl_stream-2, cg-pbl_top-1)

The sign-off runs give setup +1.186 ns and hold +0.055 ns with a clock skew
of 0.143 ns on the partition, and setup +1.369 ns and hold +0.076 ns with a
clock skew of 0.208 ns on the top. The partition's ``rtl`` check notes that
36 of its 15,931 compare points rest on 20,000 random cycles rather than a
proof.

Ungated load enables
--------------------

Synthesis reports the enables that it leaves ungated only as counts, which
``tools/README.rst`` quotes. In the partition it gated 642 bits and left 156
bits in sets too small for a gate and 163 with a late or untimed enable. In
the top the counts are 204, 470 and 445.

Of the registers that synthesis names with a load enable, 458 in the
partition and 1,076 in the top stay ungated. These counts are larger than
the tool's, so some of these registers are not among its candidates at all,
and it does not say which. We gave each group its reason in
``flow/clock_gating.reasons`` from the RTL and from trial syntheses with one
option changed (gating-synth-trials):

- Bits written one at a time at a run-time index are sets too small for a
  gate: ``u_amap.map`` and ``u_ctrk.entry_valid`` in the top (460 bits), and
  ``u_amap.active`` and ``u_ppl.valid`` in the partition (123 bits).
- The register files' enables decode the address that crosses from
  ``clk_ring``, on a path under the crossing's max-delay exception, where
  synthesis puts no gate.
- At a 30 ns period only ``u_wgen.gen_list[].last_start`` (16 bits) and the
  top's ``u_amap.amap_index`` and ``amap_active`` (16) were gated as well, so
  these are the late enables.
- The tracker queue (376 bits) loads when a partition's ``rec_valid`` is high
  and stays ungated at 30 ns too, so synthesis counts it as untimed.
- For the ring node, the delay line's flags and the decimation counter no
  cause is reported, and the reasons say so.

Trials that gated sets of any size, that bounded the register unknowns less
strictly, or that let the resets shut the gates, gated no further bits.

Open
----

- The top's own registers are 11.9% gated. The largest groups left are in
  the tracker and the top's channel map (1,076 bits), which need gates in
  the RTL or a change of how their enables are written, and the RTL is
  frozen.
- The causes given for the ring node, the delay-line flags and the
  decimation counter are not known, because synthesis reports none per
  register.
- The saving of the new gates alone was not measured. At the bench's workload
  the partition draws 12.95 mW and the whole block 63.97 mW in signoff-all-2,
  against 15.3 and 74.0 mW in signoff-all-1, but the layouts differ in more
  than the gates.
- The base flow's flat timing (gating-base) stopped on nine drivers without
  parasitics (``rebuffer563/X`` and others, limit 8), so the trial's flat
  timing is compared with flat-2 only (+0.923 and +0.042 ns on the size-2
  layouts).

Release build
-------------

The flow with inferred gates passed a whole sign-off at both levels
(signoff-all-2) and the release bars (release-stream-1, release-top-1).
``make clock-gating`` on that build (gating-3) gives the same counts as
gating-2: 15,644 of 21,335 registers behind gates (73.3%).
