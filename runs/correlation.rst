Flow against sign-off parasitics
================================

The flow used to extract once, with the open flow platform's RC script still
in force. That script sets every via layer to 2 ohm (Via1 to Via4) and so
overrides the 20 ohm of the kit's technology LEF, which sign-off puts back
before it extracts. One SPEF then served the slow and fast corners, while
sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast.
The flow's worst setup slack at the slow corner was 0.11 to 0.12 ns
optimistic, and single endpoints were up to 0.32 ns optimistic.

The fix has three parts:

- ``flow/extract.tcl`` restores the LEF's cut resistances and writes one SPEF
  a corner from the nominal rules, with the sign-off corner scale on the
  capacitance. The finish stage reads each for its own corner and then reads
  the constraints again, so that the port budgets count from the extracted
  clock tree.
- The router's extractor reads 3 to 4% more capacitance than sign-off's on the
  same layout. That is kept at the slow corner and trimmed by 5% at the fast
  corner, in the tool layer.
- ``flow/wire_rc.tcl`` sets per-corner wire values for the estimates from the
  same LEF, in place of the platform's script.

Both levels were then rebuilt from synthesis (run layout-rc-1) and passed the
timing groups of sign-off (signoff-stream-rc-1, signoff-top-rc-1)::

    PASS  slack        42 of 42 items passed, 88 s
    figures: period_ns=8.695 setup_slack_ns=1.2539 hold_slack_ns=0.046095 timed_endpoints=30128
    PASS  slack        45 of 45 items passed, 33 s
    figures: period_ns=8.695 setup_slack_ns=1.47 hold_slack_ns=0.092756 timed_endpoints=9309

Both runs ended SIGNOFF PARTIAL with parasitics, slack, electrical, clocks,
sdc and constrained passed, and every other check left out. The top's run
times the partition by its hand-off Liberty views, and its own note says so.
It needs no finished partition run for these groups. Only the ``levels``
check asks for one.

Results
-------

Worst slack of the functional mode, from the finish stage's endpoint list
(``6_final_endpoints.tsv``) and the sign-off run's, compared by
``flow/correlate.py``. Before is the seeded layouts (route-stream-1 and
route-top-2, rebuilt from 67dcbc8 with the same stage reports) against
signoff-all-1. A negative difference means the flow is pessimistic.

.. list-table::
   :header-rows: 1

   * - level
     - corner, check
     - before: flow / sign-off (ns)
     - before: difference (ps)
     - after: flow / sign-off (ns)
     - after: difference (ps)
   * - ``pbl_stream``
     - slow setup
     - +0.834 / +0.714
     - +120
     - +1.139 / +1.254
     - -115
   * -
     - slow hold
     - +0.175 / +0.220
     - -46
     - +0.201 / +0.195
     - +5
   * -
     - fast setup
     - +2.028 / +2.114
     - -86
     - +2.123 / +2.154
     - -32
   * -
     - fast hold
     - +0.069 / +0.055
     - +14
     - +0.039 / +0.046
     - -8
   * - ``pbl_top``
     - slow setup
     - +1.360 / +1.250
     - +110
     - +1.376 / +1.470
     - -94
   * -
     - slow hold
     - +0.205 / +0.190
     - +15
     - +0.287 / +0.283
     - +3
   * -
     - fast setup
     - +3.641 / +3.709
     - -68
     - +3.750 / +3.781
     - -31
   * -
     - fast hold
     - +0.081 / +0.098
     - -18
     - +0.090 / +0.093
     - -3

The largest optimism of a single endpoint within 1 ns of the worst slack
fell as follows:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before (ps)
     - after (ps)
   * - ``pbl_stream``
     - slow setup
     - +257
     - +8
   * - ``pbl_stream``
     - fast hold
     - +68
     - +6
   * - ``pbl_top``
     - slow setup
     - +317
     - +7
   * - ``pbl_top``
     - fast hold
     - +92
     - +12

Flat timing (flat-rc-1) read func slow setup +1.050 ns and fast hold
+0.024 ns, against +0.545 ns and +0.052 ns in flat-1. Its hold is 15 ps
below the partition's own, which leaves less in hand than before.

What is left
------------

Setup at the slow corner is 94 to 115 ps pessimistic at the worst endpoint,
beyond the 30 ps we aimed for. We split the difference by timing the same
final netlist in the router with the sign-off SPEF in place of its own:

- In the partition the worst endpoints are ports (``scan_out[2]`` and the
  other outputs). With the sign-off SPEF the router reads ``scan_out[2]`` at
  +1.149 ns, where sign-off reads +1.254 ns, so about 105 ps comes from the
  timer and not the parasitics. The port budgets count from the register
  nearest the mean clock arrival, and the router's session picks another
  register than sign-off's does. Endpoints within 1 ns of the worst are a
  median 29 ps pessimistic.
- In the top the timers agree within 1 ps at the worst endpoint on the same
  SPEF. The extra capacitance is the cause: clock nets read a median 7% over
  sign-off's, other nets 3%, so endpoints within 1 ns of the worst are a
  median 88 ps pessimistic.

A trim of the slow corner would close the gap at the worst endpoint and open
it elsewhere. At 0.975 some register paths of the partition read 59 ps
optimistic, so we left the slow corner untrimmed.

Some endpoints are still slightly optimistic: up to 8 ps in slow setup and
12 ps in fast hold (``u_stream0/xw_in_start[7]`` at the top, +0.55 ns slack).
Hold at the slow corner, which never binds here, reads up to 28 ps (partition)
and 75 ps (top) optimistic, because the slow SPEF carries the extra
capacitance that helps hold. The repair margins cover these, and sign-off
decides.

The estimates before extraction moved too. At global route the partition
read +0.746 ns and the top +0.757 ns in slow setup, against +1.139 and +1.376
after extraction, and fast hold +0.101 and +0.102 against +0.039 and +0.090.
The estimates are pessimistic in setup and optimistic in hold by up to 62 ps,
which the hold margin of 0.10 ns absorbed. We kept the margins as they were.

Not compared: the shift mode, the typical corner, the hand-off views against
a view made from the sign-off SPEF, and crosstalk. No whole sign-off was run
on these layouts, so the record figures in ``signoff.csv`` still hold the
seeded layouts' values.

How the study was run
---------------------

Run rc-study-1 compared the choices on the seeded layouts, by hand, with
session scripts that are not in the repository. Each timed the final
database in the router, both corners loaded or one, with SPEFs from
``extract_corner``, from the kit's minimum and maximum rule files and from
signoff-all-1. It gave the rule choice in the plan (``doc/plan.rst``,
Parasitics) and the trims. On the rebuilt partition, the trims compared
for endpoints within 1 ns of the worst:

.. list-table::
   :header-rows: 1

   * - capacitance trim
     - slow setup WNS against sign-off (ps)
     - slow setup, most optimistic endpoint (ps)
     - fast hold WNS against sign-off (ps)
     - fast hold, most optimistic endpoint (ps)
   * - 1.0
     - -115
     - +8
     - 0
     - +18
   * - 0.975
     - -95
     - +59
     - -4
     - +11
   * - 0.95
     - -74
     - +112
     - -8
     - +5

The before endpoint lists were written the same way, by a session that
repeats the old finish stage's reading of one SPEF for both corners.

Worst endpoints
---------------

The ten worst endpoints by sign-off slack, setup at slow and hold at fast.

.. list-table:: ``pbl_stream`` before (route-stream-1 against signoff-all-1)
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +0.8343
     - +0.7144
     - +119.9
   * -
     - ``u_regs.count[30]$_DFFE_PN0P_/D``
     - +0.8343
     - +0.7144
     - +119.9
   * -
     - ``u_wgen.gen_list[0].gen_entry[3].u_cg.u_cell/GATE``
     - +0.9483
     - +0.7190
     - +229.3
   * -
     - ``u_mf.hist[666]$_DFF_PN0_/RESET_B``
     - +0.8531
     - +0.7568
     - +96.3
   * -
     - ``u_mf.hist[664]$_DFF_PN0_/RESET_B``
     - +0.8532
     - +0.7578
     - +95.4
   * -
     - ``u_regs.count[17]$_DFFE_PN0P_/D``
     - +0.8929
     - +0.7750
     - +117.9
   * -
     - ``u_dly.g_hold[0].data[36]$_DFF_PN0_/RESET_B``
     - +0.8671
     - +0.7799
     - +87.2
   * -
     - ``u_dly.g_hold[0].data[35]$_DFF_PN0_/RESET_B``
     - +0.8672
     - +0.7801
     - +87.1
   * -
     - ``u_dly.g_hold[0].data[37]$_DFF_PN0_/RESET_B``
     - +0.8672
     - +0.7801
     - +87.1
   * -
     - ``u_dly.g_hold[0].data[32]$_DFF_PN0_/RESET_B``
     - +0.8674
     - +0.7802
     - +87.2
   * -
     - ``u_dly.g_hold[0].data[33]$_DFF_PN0_/RESET_B``
     - +0.8674
     - +0.7802
     - +87.2
   * - slow hold
     - WNS
     - +0.1746
     - +0.2201
     - -45.5
   * - fast setup
     - WNS
     - +2.0277
     - +2.1135
     - -85.8
   * - fast hold
     - WNS
     - +0.0689
     - +0.0549
     - +14.0
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[61]``
     - +0.0689
     - +0.0549
     - +14.0
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[23]``
     - +0.0751
     - +0.0578
     - +17.3
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[17]``
     - +0.0740
     - +0.0603
     - +13.7
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[62]``
     - +0.0873
     - +0.0652
     - +22.1
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[57]``
     - +0.0806
     - +0.0662
     - +14.4
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[54]``
     - +0.0800
     - +0.0673
     - +12.7
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[37]``
     - +0.0785
     - +0.0678
     - +10.7
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[20]``
     - +0.0866
     - +0.0685
     - +18.1
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[29]``
     - +0.0799
     - +0.0690
     - +10.9
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[29]``
     - +0.0828
     - +0.0709
     - +11.9

.. list-table:: ``pbl_stream`` after (layout-rc-1 against signoff-stream-rc-1)
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +1.1394
     - +1.2539
     - -114.5
   * -
     - ``scan_out[2]``
     - +1.1394
     - +1.2539
     - -114.5
   * -
     - ``scan_out[1]``
     - +1.3011
     - +1.3888
     - -87.7
   * -
     - ``scan_out[0]``
     - +1.3011
     - +1.3890
     - -87.9
   * -
     - ``partner_end[15]$_DFF_PN0_/D``
     - +1.4898
     - +1.4908
     - -1.0
   * -
     - ``partner_end[13]$_DFF_PN0_/D``
     - +1.4871
     - +1.4910
     - -3.9
   * -
     - ``u_cfe.x[18]$_DFFE_PN0P_/D``
     - +1.3685
     - +1.4918
     - -123.3
   * -
     - ``partner_end[14]$_DFF_PN0_/D``
     - +1.4937
     - +1.4969
     - -3.2
   * -
     - ``u_wgen.gen_list[0].gen_entry[4].u_cg.u_cell/GATE``
     - +1.4828
     - +1.5046
     - -21.8
   * -
     - ``u_ppl.u_cg_result.u_cell/GATE``
     - +1.4854
     - +1.5099
     - -24.5
   * -
     - ``u_fe.acc_im[19]$_DFF_PN0_/D``
     - +1.4288
     - +1.5220
     - -93.2
   * - slow hold
     - WNS
     - +0.2005
     - +0.1954
     - +5.1
   * - fast setup
     - WNS
     - +2.1226
     - +2.1543
     - -31.7
   * - fast hold
     - WNS
     - +0.0386
     - +0.0461
     - -7.5
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[20]``
     - +0.0386
     - +0.0461
     - -7.5
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[34]``
     - +0.0420
     - +0.0492
     - -7.2
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[33]``
     - +0.0405
     - +0.0498
     - -9.3
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[19]``
     - +0.0453
     - +0.0506
     - -5.3
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[36]``
     - +0.0434
     - +0.0520
     - -8.6
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[31]``
     - +0.0520
     - +0.0574
     - -5.4
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[22]``
     - +0.0536
     - +0.0600
     - -6.4
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[38]``
     - +0.0530
     - +0.0620
     - -9.0
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[42]``
     - +0.0562
     - +0.0635
     - -7.3
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[22]``
     - +0.0599
     - +0.0648
     - -4.9

.. list-table:: ``pbl_top`` before (route-top-2 against signoff-all-1)
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +1.3600
     - +1.2503
     - +109.7
   * -
     - ``u_stream3/rst_smp_n``
     - +1.3600
     - +1.2503
     - +109.7
   * -
     - ``u_ctrk.op_entry_valid$_DFFE_PP0P_/D``
     - +1.4157
     - +1.3092
     - +106.5
   * -
     - ``u_amap.amap_index[0]$_DFFE_PP0P_/D``
     - +1.4576
     - +1.3978
     - +59.8
   * -
     - ``u_amap.amap_index[2]$_DFFE_PP0P_/D``
     - +1.4607
     - +1.4007
     - +60.0
   * -
     - ``u_amap.amap_index[4]$_DFFE_PP0P_/D``
     - +1.4725
     - +1.4189
     - +53.6
   * -
     - ``u_amap.amap_active[0]$_DFFE_PP0P_/D``
     - +1.4820
     - +1.4255
     - +56.5
   * -
     - ``u_amap.amap_index[3]$_DFFE_PP0P_/D``
     - +1.4963
     - +1.4392
     - +57.1
   * -
     - ``u_amap.amap_index[1]$_DFFE_PP0P_/D``
     - +1.4986
     - +1.4406
     - +58.0
   * -
     - ``u_amap.map[193]$_DFFE_PP0P_/D``
     - +1.4967
     - +1.4447
     - +52.0
   * -
     - ``u_amap.map[1]$_DFFE_PP0P_/D``
     - +1.5085
     - +1.4480
     - +60.5
   * - slow hold
     - WNS
     - +0.2045
     - +0.1898
     - +14.7
   * - fast setup
     - WNS
     - +3.6409
     - +3.7090
     - -68.1
   * - fast hold
     - WNS
     - +0.0805
     - +0.0983
     - -17.8
   * -
     - ``in_i[31]$_DFF_P_/D``
     - +0.0805
     - +0.0983
     - -17.8
   * -
     - ``u_ctrk.u_ram.u_ram/A_WEN``
     - +0.1105
     - +0.0990
     - +11.5
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[32]``
     - +0.0974
     - +0.0999
     - -2.5
   * -
     - ``in_q[30]$_DFF_P_/D``
     - +0.0861
     - +0.1034
     - -17.3
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[0]``
     - +0.1178
     - +0.1062
     - +11.6
   * -
     - ``in_q[24]$_DFF_P_/D``
     - +0.0943
     - +0.1100
     - -15.7
   * -
     - ``u_ctrk.sweep[3]$_DFFE_PP0P_/SCD``
     - +0.1071
     - +0.1107
     - -3.6
   * -
     - ``in_i[25]$_DFF_P_/D``
     - +0.0971
     - +0.1115
     - -14.4
   * -
     - ``u_amap.map[42]$_DFFE_PP0P_/SCD``
     - +0.1094
     - +0.1123
     - -2.9
   * -
     - ``u_ctrk.entry[0]$_DFFE_PP0P_/SCD``
     - +0.1182
     - +0.1139
     - +4.3

.. list-table:: ``pbl_top`` after (layout-rc-1 against signoff-top-rc-1)
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +1.3764
     - +1.4700
     - -93.6
   * -
     - ``u_ctrk.op_entry_valid$_DFFE_PP0P_/D``
     - +1.3764
     - +1.4700
     - -93.6
   * -
     - ``u_amap.map[108]$_DFFE_PP0P_/D``
     - +1.4238
     - +1.5277
     - -103.9
   * -
     - ``u_amap.map[137]$_DFFE_PP0P_/D``
     - +1.4270
     - +1.5326
     - -105.6
   * -
     - ``u_amap.map[136]$_DFFE_PP0P_/D``
     - +1.4325
     - +1.5394
     - -106.9
   * -
     - ``u_amap.map[172]$_DFFE_PP0P_/D``
     - +1.4838
     - +1.5890
     - -105.2
   * -
     - ``u_amap.map[73]$_DFFE_PP0P_/D``
     - +1.4972
     - +1.6022
     - -105.0
   * -
     - ``u_amap.map[76]$_DFFE_PP0P_/D``
     - +1.4984
     - +1.6042
     - -105.8
   * -
     - ``u_rst_smp.u_sync.sync_q2$_DFF_PN0_/RESET_B``
     - +1.5669
     - +1.6460
     - -79.1
   * -
     - ``u_rst_smp.u_sync.sync_q1$_DFF_PN0_/RESET_B``
     - +1.5672
     - +1.6462
     - -79.0
   * -
     - ``u_amap.map[122]$_DFFE_PP0P_/D``
     - +1.5472
     - +1.6498
     - -102.6
   * - slow hold
     - WNS
     - +0.2866
     - +0.2833
     - +3.3
   * - fast setup
     - WNS
     - +3.7498
     - +3.7805
     - -30.7
   * - fast hold
     - WNS
     - +0.0901
     - +0.0928
     - -2.7
   * -
     - ``u_ctrk.u_ram.u_ram/A_ADDR[3]``
     - +0.0901
     - +0.0928
     - -2.7
   * -
     - ``u_ctrk.u_ram.u_ram/A_WEN``
     - +0.0937
     - +0.1016
     - -7.9
   * -
     - ``u_amap.amap_index[0]$_DFFE_PP0P_/SCD``
     - +0.1147
     - +0.1178
     - -3.1
   * -
     - ``u_ctrk.queue_index[115]$_DFFE_PP0P_/SCD``
     - +0.1155
     - +0.1186
     - -3.1
   * -
     - ``u_amap.amap_index[6]$_DFFE_PP0P_/SCD``
     - +0.1185
     - +0.1215
     - -3.0
   * -
     - ``u_ctrk.sweep[6]$_DFFE_PP0P_/SCD``
     - +0.1226
     - +0.1220
     - +0.6
   * -
     - ``u_ctrk.u_ram.u_ram/A_ADDR[2]``
     - +0.1233
     - +0.1272
     - -3.9
   * -
     - ``u_ctrk.queue_amp[69]$_DFFE_PP0P_/SCD``
     - +0.1276
     - +0.1291
     - -1.5
   * -
     - ``u_ctrk.queue_amp[39]$_DFFE_PP0P_/SCD``
     - +0.1320
     - +0.1305
     - +1.5
   * -
     - ``u_ctrk.queue_index[117]$_DFFE_PP0P_/SCD``
     - +0.1289
     - +0.1308
     - -1.9

Extraction by OpenRCX
---------------------

With the capacitance trim, the top's timing model still read up to 119 ps
optimistic against the top timed on the sign-off parasitics (handoff-5),
because the layout tool's extractor put up to 30% more capacitance than
sign-off's on single nets. ``flow/extract.tcl`` now writes a DEF of the
loaded database and runs OpenRCX on it with the kit's rules and cut
resistances, then scales the capacitance per corner as before. The trim is
gone. The first runs on the merged flow (so-stream-x2, so-top-x2) agreed
within 1 ps at the worst endpoints, and they also found 707 nets of the
partition without parasitics: the ``scan_en`` tree had named each net like
its buffer. The nets now carry a suffix.

``make correlation`` compares each level's finish stage with its sign-off
run at the end of ``make signoff``. signoff-all-2 (c70a511) agreed within
0.5 ps at the worst setup and hold endpoints of both levels, and no endpoint
within 1 ns of the worst was more than 3.8 ps optimistic. From signoff-all-3
(2284f98), the build of release 1.1; a negative difference means the flow is
pessimistic::

    pbl_stream slow setup: flow +1.3590, sign-off +1.3600, difference -0.0010; most optimistic endpoint within 1 ns of the worst +0.0003 (1710 endpoints, 15174 in common)
    pbl_stream slow hold: flow +0.2985, sign-off +0.2984, difference +0.0001; most optimistic endpoint within 1 ns of the worst +0.0017 (10042 endpoints, 15167 in common)
    pbl_stream fast setup: flow +2.1615, sign-off +2.1610, difference +0.0005; most optimistic endpoint within 1 ns of the worst +0.0006 (138 endpoints, 15174 in common)
    pbl_stream fast hold: flow +0.0892, sign-off +0.0890, difference +0.0002; most optimistic endpoint within 1 ns of the worst +0.0013 (14830 endpoints, 15167 in common)
    pbl_top    slow setup: flow +1.1859, sign-off +1.1859, difference -0.0000; most optimistic endpoint within 1 ns of the worst +0.0104 (311 endpoints, 5473 in common)
    pbl_top    slow hold: flow +0.2784, sign-off +0.2781, difference +0.0003; most optimistic endpoint within 1 ns of the worst +0.0014 (3512 endpoints, 5471 in common)
    pbl_top    fast setup: flow +4.0978, sign-off +4.1814, difference -0.0836; most optimistic endpoint within 1 ns of the worst -0.0001 (133 endpoints, 5473 in common)
    pbl_top    fast hold: flow +0.0867, sign-off +0.1038, difference -0.0171; most optimistic endpoint within 1 ns of the worst +0.0013 (4782 endpoints, 5471 in common)

The worst setup and hold slacks at the slow corner agree within 1 ps at both
levels, and so do the partition's at the fast corner. At the fast corner the
top's flow is pessimistic, by 84 ps in setup and 17 ps in hold. The most
optimistic endpoint near the worst is now 10.4 ps optimistic: the reset
recovery checks of the top's exchange registers (``u_xchg.to_start[54]``
and its neighbours, +2.16 ns at sign-off, 0.98 ns above the worst). The ten
worst endpoints of each check follow, as
``flow/correlate.py`` wrote them in signoff-all-3.

Not compared: the shift mode, and the typical corner.

.. list-table:: pbl_stream
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +1.3590
     - +1.3600
     - -1.0
   * -
     - ``u_wgen.gen_list[0].gen_entry[5].u_cg.u_cell/GATE``
     - +1.3590
     - +1.3600
     - -1.0
   * -
     - ``u_wgen.gen_list[0].gen_entry[4].u_cg.u_cell/GATE``
     - +1.3741
     - +1.3751
     - -1.0
   * -
     - ``u_regs.count[21]$_DFFE_PN0P_/D``
     - +1.3918
     - +1.3926
     - -0.8
   * -
     - ``u_regs.count[29]$_DFFE_PN0P_/D``
     - +1.3982
     - +1.3990
     - -0.8
   * -
     - ``u_cfe.y[18]$_DFFE_PN0P_/D``
     - +1.3999
     - +1.4007
     - -0.8
   * -
     - ``u_fe.lag_re[15]$_DFF_PN0_/D``
     - +1.4091
     - +1.4095
     - -0.4
   * -
     - ``u_regs.count[30]$_DFFE_PN0P_/D``
     - +1.4115
     - +1.4122
     - -0.7
   * -
     - ``u_fe.lag_re[16]$_DFF_PN0_/D``
     - +1.4139
     - +1.4143
     - -0.4
   * -
     - ``u_regs.count[20]$_DFFE_PN0P_/D``
     - +1.4150
     - +1.4158
     - -0.8
   * -
     - ``u_regs.count[26]$_DFFE_PN0P_/D``
     - +1.4154
     - +1.4162
     - -0.8
   * - slow hold
     - WNS
     - +0.2985
     - +0.2984
     - +0.1
   * - fast setup
     - WNS
     - +2.1615
     - +2.1610
     - +0.5
   * - fast hold
     - WNS
     - +0.0892
     - +0.0890
     - +0.2
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[17]``
     - +0.0892
     - +0.0890
     - +0.2
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[36]``
     - +0.0971
     - +0.0969
     - +0.2
   * -
     - ``sample_i[7]$_DFF_PN0_/D``
     - +0.1028
     - +0.1032
     - -0.4
   * -
     - ``u_ppl.g_entry[6].amp[11]$_DFF_PN0_/SCD``
     - +0.1039
     - +0.1040
     - -0.1
   * -
     - ``u_wgen.gen_list[1].stop[244]$_DFF_PN0_/SCD``
     - +0.1040
     - +0.1040
     - -0.0
   * -
     - ``u_dly.u_bank2.u_ram/A_DIN[22]``
     - +0.1047
     - +0.1043
     - +0.4
   * -
     - ``u_dly.merged[38]$_DFF_PN0_/SCD``
     - +0.1045
     - +0.1045
     - +0.0
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[49]``
     - +0.1046
     - +0.1046
     - -0.0
   * -
     - ``u_dly.u_bank0.u_ram/A_DIN[51]``
     - +0.1063
     - +0.1062
     - +0.1
   * -
     - ``u_dly.merged[63]$_DFF_PN0_/SCD``
     - +0.1064
     - +0.1064
     - +0.0

.. list-table:: pbl_top
   :header-rows: 1

   * - corner, check
     - endpoint
     - flow (ns)
     - sign-off (ns)
     - flow - sign-off (ps)
   * - slow setup
     - WNS
     - +1.1859
     - +1.1859
     - -0.0
   * -
     - ``u_ctrk.op_entry_valid$_DFFE_PP0P_/D``
     - +1.1859
     - +1.1859
     - -0.0
   * -
     - ``u_rst_smp.u_sync.sync_q1$_DFF_PN0_/RESET_B``
     - +1.6130
     - +1.6146
     - -1.6
   * -
     - ``u_rst_smp.u_sync.sync_q2$_DFF_PN0_/RESET_B``
     - +1.6142
     - +1.6157
     - -1.5
   * -
     - ``u_amap.amap_index[0]$_DFFE_PP0P_/D``
     - +1.7396
     - +1.7402
     - -0.6
   * -
     - ``u_amap.amap_index[7]$_DFFE_PP0P_/D``
     - +1.7426
     - +1.7433
     - -0.7
   * -
     - ``u_amap.amap_index[5]$_DFFE_PP0P_/D``
     - +1.7532
     - +1.7538
     - -0.6
   * -
     - ``u_amap.amap_index[4]$_DFFE_PP0P_/D``
     - +1.7550
     - +1.7556
     - -0.6
   * -
     - ``u_amap.amap_index[2]$_DFFE_PP0P_/D``
     - +1.7690
     - +1.7697
     - -0.7
   * -
     - ``u_amap.amap_index[9]$_DFFE_PP0P_/D``
     - +1.7850
     - +1.7857
     - -0.7
   * -
     - ``u_amap.amap_index[6]$_DFFE_PP0P_/D``
     - +1.7865
     - +1.7872
     - -0.7
   * - slow hold
     - WNS
     - +0.2784
     - +0.2781
     - +0.3
   * - fast setup
     - WNS
     - +4.0978
     - +4.1814
     - -83.6
   * - fast hold
     - WNS
     - +0.0867
     - +0.1038
     - -17.1
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[43]``
     - +0.1040
     - +0.1038
     - +0.2
   * -
     - ``u_ctrk.op_amp[11]$_DFFE_PP0P_/SCD``
     - +0.1059
     - +0.1057
     - +0.2
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[32]``
     - +0.1065
     - +0.1063
     - +0.2
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[33]``
     - +0.1092
     - +0.1090
     - +0.2
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[30]``
     - +0.1094
     - +0.1092
     - +0.2
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[51]``
     - +0.1105
     - +0.1099
     - +0.6
   * -
     - ``u_ctrk.u_ram.u_ram/A_ADDR[6]``
     - +0.1151
     - +0.1147
     - +0.4
   * -
     - ``u_ctrk.u_ram.u_ram/A_ADDR[3]``
     - +0.1151
     - +0.1152
     - -0.1
   * -
     - ``u_ctrk.u_ram.u_ram/A_DIN[35]``
     - +0.1179
     - +0.1176
     - +0.3
   * -
     - ``u_ctrk.u_ram.u_ram/A_ADDR[1]``
     - +0.1178
     - +0.1181
     - -0.3
