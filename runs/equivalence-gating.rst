Equivalence of the gated RTL
============================

The clock gates that the RTL takes after the freeze must leave every
register's contents as they were. We prove this at both levels against the
RTL of the freeze (commit 66b6ad0), with each clock gate of the kit read as
the load enable of the registers behind it. A gate added since the freeze
must therefore open at every edge at which the frozen RTL loads its
registers. It may open at other edges only where the registers then take
the value they already hold.

Method
------

- ``make equiv-frozen-stream`` and ``make equiv-frozen-top`` read the RTL and
  the design files of ``FROZEN_RTL`` (``flow/equiv_frozen.mk``) from the
  commit into ``build/frozen/``, never from the work tree. The file list of
  each level is the one that ``designs/<level>.json`` gave at that commit.
- The golden side is the reference that synthesis writes from the frozen
  sources. The candidate is the synthesized netlist of the current RTL with
  the stages and gating hints beside it, so it holds the RTL's gates and the
  inferred ones alike.
- Both clocks are listed, ``scan_en`` is held low, and the scan outputs are
  compared on neither side, as in ``make equiv-stream``.
- The top is compared with ``pbl_stream`` as a box, as its synthesis has it.
  The partition's pins are compared, and its inside is left to the
  partition's own proof.
- Only a proof passes. A difference, no answer within the budget of 3,600 s,
  or a refused input fails the target.

``make equiv-stream`` still proves the placed partition equal to the current
RTL, which closes the chain from the frozen RTL to the placed partition.

Self-test
---------

``make equiv-frozen-selftest`` copies the partition's current RTL into
``build/equiv_frozen_selftest/``, applies
``tests/cases/equiv_frozen/ppl_entry_gate.patch``, synthesizes the result and
runs the same check. The patch drops the index term from the enable of the
pulse list's entry gates (``u_ppl.g_entry[].u_cg``), so every insert
overwrites all eight entries. The check must end in a difference (exit 1).
A patch that no longer applies, a pass or any other exit fails the
self-test. The patch is written against the current ``rtl/pbl_ppl.sv`` and
must be renewed if those lines change.

.. list-table::
   :header-rows: 1

   * - run
     - target
     - result
     - wall clock
   * - eqv-clean-1
     - the three targets in a fresh clone with an empty ``build/`` (fb0dbd3)
     - both levels equivalent, the self-test ends in a difference and passes
     - 96 s in all, of which the self-test about 70 s

Trial eqv-trial-1
-----------------

Until the gated RTL of both levels lands, we gated two groups in an
uncommitted tree on fb0dbd3 and reverted them afterwards:

- partition: ``u_amap.active`` (115 bits) in 15 words of 8 bits, the last of
  3 bits, each behind a ``pbl_cg`` that opens on a valid update to its word;
- top: ``u_amap.amap_index`` and ``amap_active`` of each sub-band (8 bits per
  sub-band) behind a ``pbl_cg`` that opens during the flush and on a change
  in its sub-band, and stays shut at ``stamp_clear``.

Synthesis kept 69 gates of the RTL in the partition (54 before) and 2 in the
top (none before). It inferred 122 and 37 gates as before, and its count of
bits left ungated in small sets fell from 156 to 41 in the partition.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - wall clock
   * - ``make equiv-frozen-stream equiv-frozen-top``, with synthesis of both
       levels and the partition's layout up to its timing views
     - both equivalent
     - 35 s
   * - the equivalence run alone, partition and top
     - equivalent
     - 15.5 s and 1.0 s
   * - ``make equiv-stream``: the placed partition, with 69 RTL gates and
       122 inferred, against the trial RTL
     - equivalent
     - 8.7 s
   * - ``make equiv-frozen-stream`` with the word enable of ``u_amap.active``
       missing its ``update_valid`` term (the equivalence run alone)
     - no answer (fails)
     - 7.3 min

The misgated map shows that a real fault can end without a difference
trace. The check still fails, because only a proof passes. With both resets
held low for the first two edges, the same run found the difference in
116 s. The targets do not name the reset, so that a pass covers every
start state and not only those after a reset.

Cloned gates
------------

The clock-tree stage copies a gate whose registers spread over more than
300 um (runs/clock-gating.rst). The copies are made after placement, so
``make equiv-stream`` proves the placed netlist before them, and the sign-off
command's ``equiv`` and ``rtl`` checks cover the final netlist with its
copies: both passed on a trial layout with 324 copies (so-eq-split). In run
eqv-clone-1 we cloned two gates of the placed partition by hand and moved
half of each gate's registers to the copy. A copy of an inferred gate was
proved equal by ``make equiv-stream`` as its job stands. A copy of an RTL gate
left the check without an answer until the job started from a reset, and the
setting meant for cloned gates made no difference (``tools/README.rst``).

The gated RTL
-------------

The gated RTL was proved equal to the frozen RTL at both levels once every
job held the clock edge at which a clear ends (``race: hold`` in the job,
``tools/README.rst``). Without it, the release of the synchronized reset
landed on a clock edge at which each side could load values of its own, and
the top ended in a difference at ``u_ctrk.u_ram.u_ram.A_DIN[10]`` that the
design does not have. Enables that copy other state into a register of their
own could not be proved from every power-up and were replaced by decodes of
the state itself. On 2f78463 ``make equiv-frozen-stream`` and ``make
equiv-frozen-top`` end in exit 0, and ``make equiv-frozen-selftest`` still ends
in a difference.
