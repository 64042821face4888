Clock gating
============

The requirements ask for clock gating throughout. The RTL gates registers
only through ``pbl_cg``, which wraps the kit's ``sg13g2_slgcp_1``, and
synthesis infers no gates of its own. ``make clock-gating``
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

Open
----

The design does not meet "clock gating throughout". Each partition holds
1,100 registers and the top 1,280 whose load enable synthesis found but
which have no gate, 5,680 over the chip. The largest groups are in
the top: the tracker's entry valid bits (230) and queue (192 amplitude and
128 index bits), and the channel map (230). In the partition they are the
register file (``u_regs``, 259), the ring node (160), the pulse list's
working registers (131) and the channel map (115). The top has no
``pbl_cg`` at all. Gating them needs either gates in the RTL, which is
frozen, or gates inferred by synthesis, which the flow does not run. Either
change must be proved equal to the RTL again and needs the clock tree's skew
checked behind the new gates.
