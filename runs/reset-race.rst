Sample reset against the ring node's decision
=============================================

The ring node learns from its ready synchronizer (``u_sync_ready`` in
``pbl_rnode``) whether the sample domain is out of reset. In release 1.5
(7405f02) both flops of that synchronizer were cleared by ``rst_smp_n``, so
the assertion of the sample reset pulled ``smp_ready`` low at once. From
there it went through ``not_ready`` and ``start_send`` to three capture
points at the same ``clk_ring`` edge: ``tx_state``, ``reg_req``, and the clock
gate and data of frame byte 2 (status). An assertion inside the window of
that edge can leave them on different sides. With ``tx_state`` at ``TxSend``
and ``reg_req`` still high, nothing clears the request. The node replies
without the done bit, returns to ``TxIdle`` with ``reg_req`` high, and the
sample side performs the stale access once its reset ends.

The mend (a553947) resets the synchronizer with ``rst_ring_n`` and samples
``rst_smp_n`` as its data, so the assertion reaches the request logic only
from the second stage, like the release.

We ran both routed partitions with the delays of their own parasitics and
stepped the assertion across the edges at which the node decides. The old
netlist performs the stale access in a window of 14 to 40 ps at each corner
and edge. The mended netlist never does.

Method
------

``make reset-race`` takes the layout folder (``RACE_LAYOUT``) and runs three
steps:

- ``flow/reset_race_sdf.tcl`` reads the corner's cell and SRAM Liberty, the
  routed ``final.v`` and the corner's SPEF, and writes an SDF. The timer
  leaves the registers' reset arcs out by default, and they would hold 0 in
  the SDF, so the script times them (``sta_preset_clear_arcs_enabled``).
  The rows that still hold 0 are arcs from inputs tied to a constant (1,554
  in the old netlist and 1,557 in the new), which never switch.
- The bench ``tests/cases/reset_race/reset_race_tb.sv`` runs the netlist with
  the kit's cell models and their specify blocks, the kit's SRAM model and
  the SDF. Sixteen simulations share the offsets, eight side by side.
- ``tests/cases/reset_race/reset_race.py judge`` reads every log and writes
  ``trials.tsv`` and ``summary.rpt`` in the run folder.

Each trial of the bench runs as follows. ``cfg_node_id`` is 5, and
``scan_en`` and ``scan_mode`` are low.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
   * - both resets
     - asserted 5 ns after a ``clk_ring`` edge for four ring periods.
       ``clk_smp`` restarts at a fixed phase behind ``clk_ring``
       (``RACE_SAMPLE_PHASE_PS``), so an offset gives the same result in
       whichever simulation it runs
   * - release
     - ``rst_ring_n`` 5 ns after a ring edge, ``rst_smp_n`` 3 ns after a
       ``clk_smp`` edge that lies at least 3 ns from every ring edge
   * - write
     - T_LOW (0x02) = 0xABC, ``ring_in`` driven 27 ns after each ring edge,
       CRC-32 as in ``doc/interface.rst``
   * - sample reset
     - ``rst_smp_n`` alone asserted at ring edge d or d + 1 plus the offset,
       held at least 120 ns and released as above
   * - reply
     - status byte, CRC, and ``reg_req`` and ``tx_state`` once the frame has
       left
   * - read-back
     - a read of T_LOW 12 ring periods later. 200 is the reset value, and
       0xABC (2748) means the write was performed after the reset

Every simulation begins with one trial without the sample reset, which must
reply done and read back 0xABC. This shows that the read-back sees a
performed write.

The port budgets count from the mean clock arrival inside the partition,
about 1.4 ns behind the ``clk_smp`` pin at the slow corner. Released only
0.5 ns after the edge, ``rst_smp_n`` missed the recovery time of sample
registers, so the release is 3.0 ns after the edge, inside the 3.4 ns budget.
Offsets count from the ideal edge at the ``clk_ring`` pin.

Timing checks
~~~~~~~~~~~~~

Delays are annotated and the timing checks run, with negative limits acting,
but their notifiers are held. A register that misses its window therefore
keeps the value present at its clock edge instead of going to X. This is how
the three capture points part in the old netlist, by the skew of their paths.
The simulator models no metastability, and X at a synchronizer's first stage
would only stop the run.

Every check is logged with its instance and time. The judge takes the checks
from 1 ns before the assertion to two ring periods after the release and
sorts them:

- first stages of synchronizers (``*.sync_q1``), expected on an asynchronous
  input and listed per range,
- other ring-node registers and clock gates, counted as a fault, since such
  a register would be metastable in silicon,
- everything else, counted in ``trials.tsv``. These are sample-domain
  registers whose data moves while their asynchronous reset is asserted.

Judgement
~~~~~~~~~

A run fails when any of these holds at any offset:

- the reply was not-ready or had no status bit, and T_LOW reads 0xABC after
  the reset,
- ``reg_req`` is high after the reply, with the node back in ``TxIdle``,
- a ring-node register other than a first stage reports a timing check,
- a trial cannot be judged: a missing or cut log, a missing reply, a bad
  CRC, an unknown value, a trial without reset that did not write T_LOW, an
  SDF entry that the simulator could not apply.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - ``clk_smp`` behind ``clk_ring``
     - result
   * - reset-race-1
     - old, ``/var/cache/lurgan-h-old/pbl_stream/layout`` (RTL of 7405f02)
     - 3.0 ns
     - FAIL, 245 of 4,020 trials
   * - reset-race-2
     - mended, a copy of the main build's layout (RTL of a553947)
     - 3.0 ns
     - PASS, 0 of 4,020
   * - reset-race-3
     - old
     - 7.5 ns
     - FAIL, 251 of 4,020
   * - reset-race-4
     - mended
     - 7.5 ns
     - PASS, 0 of 4,020

All four were made from acb7271 at the slow and fast corners, with offsets
from -1000 to +1000 ps in steps of 2 ps around edge d and around edge d + 1.
Each run took about 50 s, for 16 simulations of 251 or 248 trials and two
SDF files::

   make reset-race RACE_LAYOUT=/var/cache/lurgan-h-old/pbl_stream/layout RACE_NAME=reset-race-1
   make reset-race RACE_LAYOUT=build/layouts/new RACE_NAME=reset-race-2
   make reset-race RACE_LAYOUT=/var/cache/lurgan-h-old/pbl_stream/layout RACE_NAME=reset-race-3 RACE_SAMPLE_PHASE_PS=7500
   make reset-race RACE_LAYOUT=build/layouts/new RACE_NAME=reset-race-4 RACE_SAMPLE_PHASE_PS=7500

Results
-------

Outcomes at edge d + 1, slow corner (reset-race-1 against reset-race-2):

.. list-table::
   :header-rows: 1

   * - netlist
     - offsets (ps)
     - reply
     - ``reg_req`` after the reply
     - T_LOW after the reset
   * - old
     - -1000 to -796
     - not-ready
     - 0
     - 200
   * - old
     - -794 to -524
     - no status
     - 0
     - 200
   * - old
     - -522 to -484
     - no status
     - 1
     - 0xABC
   * - old
     - -482 to +1000
     - not-ready
     - 0
     - 200
   * - mended
     - -1000 to -458
     - not-ready
     - 0
     - 200
   * - mended
     - -456 to +1000
     - done
     - 0
     - 200

In the old netlist the clock gate of frame byte 2 has the longest path from
``rst_smp_n``, then ``reg_req``, then ``tx_state[0]``. As the assertion moves
later, the status byte is the first to miss the edge, then ``reg_req``, then
``tx_state``. Between the last two deadlines the node enters ``TxSend`` with
the request still high. The reply carries no status, the node goes idle with
``reg_req`` high, and T_LOW takes the written value after the reset.

In the mended netlist a done reply at edge d + 1 answers the access of the
write, which the request synchronizer's count puts at the third ``clk_smp``
edge after d, about 20 ns before the reset. Its acknowledge was sampled at
d + 1, and the reset then returned T_LOW to 200. ``doc/interface.rst`` counts an acknowledge and a reset at the same edge
as the acknowledge.

All corners and edges:

.. list-table::
   :header-rows: 1

   * - corner, edge
     - old, stale access and ``reg_req`` high (ps)
     - old, replies without status (ps)
     - mended
   * - slow, d
     - -508 to -468 (21 offsets)
     - -776 to -468 (155)
     - not-ready at every offset
   * - slow, d + 1
     - -522 to -484 (20)
     - -794 to -484 (156)
     - not-ready to -458, done from -456
   * - fast, d
     - -154 to -140 (8)
     - -264 to -140 (63)
     - not-ready at every offset
   * - fast, d + 1
     - -160 to -146 (8)
     - -272 to -146 (64)
     - not-ready to -172, done from -170

Runs 3 and 4, with ``clk_smp`` 7.5 ns behind, gave the same replies,
requests and read-backs at every offset. Only the ranges of the old
netlist's ring-node checks moved, which gave 251 faulty trials instead of
245. Every run's 16 trials without reset replied done and read back 0xABC.

In the mended netlist the first stages take the reset and the acknowledge
inside their windows at these offsets, where silicon would resolve them late:

.. list-table::
   :header-rows: 1

   * - first stage
     - slow (ps)
     - fast (ps)
   * - ``u_rnode.u_sync_ready.sync_q1``, edges d and d + 1
     - +564 to +692
     - +238 to +280
   * - ``u_rnode.u_sync_ack.sync_q1``, edge d + 1
     - -536 to -404
     - -198 to -152

In the old netlist the judge also counts ``tx_state[0]``, ``reg_req``,
``gen_frame[2].u_cg_frame`` and, at the fast corner, ``u_sync_ready.sync_q2``
as ring-node registers in their windows.

From the judge's report of reset-race-1:

.. code-block:: text

   slow d+1: 1001 offsets -1000 to 1000 ps
        -522 to   -484 ps    20  reply none       reg_req 1  access after reset yes  node checks 1 (u_rnode.tx_state[0] setup)  first stages u_rnode.u_sync_ack.sync_q1
   trials 4020, with a fault 245, not judged 0
   slow d+1 -522 to -484 ps (20 offsets): access performed after a none reply
   slow d+1 -522 to -484 ps (20 offsets): node idle with reg_req high
   reset race reset-race-1: FAIL

and of reset-race-2:

.. code-block:: text

   slow d+1: 1001 offsets -1000 to 1000 ps
      -1000 to   -458 ps   272  reply not-ready  reg_req 0  access after reset no   node checks 0  first stages u_rnode.u_sync_ack.sync_q1
       -456 to   1000 ps   729  reply done       reg_req 0  access after reset no   node checks 0  first stages u_rnode.u_sync_ack.sync_q1, u_rnode.u_sync_ready.sync_q1
   trials 4020, with a fault 0, not judged 0
   reset race reset-race-2: PASS

The judge also failed, as it must, on a run folder with a missing log and on
one with a log cut short, and the target stops when the layout folder has no
``final.v``.

What the run does not show
--------------------------

- Metastability. A register in its window takes the value at its clock edge.
  The resolution time of the first stages and the synchronizers' MTBF are
  not covered. In the old netlist the three capture points were in their
  windows too, so silicon may do worse than the clean split seen here.
- Other orders of the handshake. The clock phases were 3.0 and 7.5 ns, and
  with both the write reaches the sample side about 20 ns after d. At edge
  d + 1 it was therefore always performed before the sample reset, and at
  edge d never. A later acknowledge, a node in ``TxWaitIdle`` and other frame
  spacings were not tried.
- The length of the sample reset. Every reset lasted 120 ns plus the wait
  for a release edge. At edge d, with the reset just past the first stage's
  window, the mended node drops its request three ring periods after the
  assertion, which a 120 ns reset only just covers. The run passed there at
  both phases, but we did not measure the margin.
- Other registers, values and reads. Only a write of T_LOW at node 5 was
  tried.
- The chip around the partition. The pins are driven with ideal edges, and
  the top's reset synchronizer, clock trees and wires are not included. The
  SDF was written without constraints, so the pins have no input slew.
- Other delays. The typical corner, derates, on-chip variation and
  crosstalk were left out, and the SDF rows of tied inputs hold 0.
- Narrow windows. A window under 2 ps could fall between two offsets. The
  fault windows found are 14 to 40 ps wide.
- Sample-domain checks at the assertion are counted in ``trials.tsv`` (up to
  36 per trial in the old netlist and 19 in the new, at edge d) but not
  judged.
