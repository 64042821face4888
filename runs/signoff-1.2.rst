Sign-off of release 1.2
=======================

Release 1.2 gates the block's registers in the RTL. Its layouts were first
signed off in signoff-all-4 (a3f2df5), where both levels ended in SIGNOFF OPEN
because the locked bench catches too few of the mutants that the gated RTL
brings. Five cases beyond the locked bench now catch them (cases-map.rst,
cases-fields.rst), and the sign-off configurations run them as an extra bench.

signoff-all-5 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty ``build/`` at 22093e3. It took 59 minutes. It rebuilt the same DEF
and the same synthesized and routed netlists at both levels as signoff-all-4,
and wrote the same 15 figures to ``runs/signoff.csv``. The GDS files have the
same size and differ in 1,320 bytes, which lie in the date fields as far as we
read them. Every project check passed. Excerpt of its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1312 s
   SIGNOFF PASS pbl_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pbl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant items of its reports, with those of the release runs on the same
build, which count the locked bench alone:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - signoff-all-5
     - ``pbl_stream``
     - 26 of 30, 2 set aside
     - 18 of 20, 1 equivalent, 1 set aside
     - SIGNOFF PASS
   * - signoff-all-5
     - ``pbl_top``
     - 26 of 30, 1 set aside
     - 18 of 20, 1 equivalent, 1 set aside
     - SIGNOFF PASS
   * - release-stream-4
     - ``pbl_stream``
     - 21 of 30
     - 16 of 20
     - SIGNOFF FAIL (mutants)
   * - release-top-4
     - ``pbl_top``
     - 24 of 30
     - 15 of 20
     - SIGNOFF FAIL (mutants, levels)

.. code-block:: text

   release-stream-4  fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 2 set aside)
   release-top-4     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
                     fail pbl_stream: .../release-stream-4/report.json says FAIL

Mutant 91 of the partition's control draw (``u_ppl.pulse_high`` without a
reset) was set aside by the sign-off command's rule in signoff-all-5 and
stayed a survivor in release-stream-4, where that analysis did not finish.
The bars do not depend on it at either level.

The release bars therefore fail only on the mutants, and the top's ``levels``
with them. Both release runs pass every other check: 29 at each level.

Every case in the bench's runs
------------------------------

The bench now plays several cases in one run (tb/README.rst), so its twelve
runs hold all seventeen cases, and the extra bench is gone. The twelve older
cases moved from ``tb/vectors/`` to ``tests/cases/vectors/`` byte for byte
(``cases-moved.txt``, 72 of 72 files the same as at c2e25f3). RTL, layouts
and settings are unchanged.

signoff-all-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty ``build/`` at 6e21b9d, 42 minutes. Its DEF, synthesized and
routed netlists equal those of signoff-all-5 at both levels, and
``runs/signoff.csv`` came out unchanged. ``make handoff`` (handoff-12) and
then ``signoff run --release`` of each level (release-stream-5,
release-top-5) ran on its build. Excerpts:

.. code-block:: text

   signoff-all-6
   PASS  mutants      2 of 2 items passed, 747 s
   SIGNOFF PASS pbl_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pbl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   release-stream-5
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbl_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release-top-5
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbl_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - release-stream-5
     - ``pbl_stream``
     - 26 of 30, 2 set aside
     - 18 of 20, 1 equivalent, 1 set aside
     - SIGNOFF PASS
   * - release-top-5
     - ``pbl_top``
     - 26 of 30, 1 set aside
     - 18 of 20, 1 equivalent, 1 set aside
     - SIGNOFF PASS

The survivors are those of signoff-all-5: partition 1, 23, 27, 28, 94 and
107, top 15, 17, 25, 26, 97 and 100, each with its proof or reason in
tb/README.rst. Mutant 91 was set aside in all three runs of 6e21b9d. Bench and
gate-level times of signoff-all-6:

.. list-table::
   :header-rows: 1

   * - level
     - RTL, 12 runs
     - gate level, 96 runs
     - longest gate-level run
   * - ``pbl_stream``
     - 22.4 s
     - 318 s
     - 9.6 s
   * - ``pbl_top``
     - 22.4 s
     - 149 s
     - 3.9 s

The bench's RTL time was 17.6 s for the twelve older cases alone (so-p1-bench,
5a55ffc tree, with other jobs on the machine), so the five newer cases and the
reset gaps add roughly 5 s. With
other jobs on the machine the same check took up to 36.1 s (hb-bench-stream),
under the 40 s budget. No ``patience`` was needed at the partition.

The top's configuration had ``patience = 3``, which multiplies every tool's
time-out, and no log showed that it was needed. so-top-nopat ran the top's
whole sign-off on the signoff-all-6 build without it: SIGNOFF PASS with 31
checks and the same mutant verdicts, and no tool reached its time-out. b62883c
removes the setting, and the release was run again from a fresh clone there.

signoff-all-7 is ``make signoff SIGNOFF_FLAGS=--record`` at b62883c, 51
minutes, its first half beside a CI run (ci-11). It rebuilt the same DEF and
netlists again and left ``runs/signoff.csv`` unchanged. ``make handoff``
(handoff-13) passed both checks, and the release runs on its build passed:

.. code-block:: text

   signoff-all-7
   SIGNOFF PASS pbl_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pbl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   release-stream-6
   PASS  mutants      2 of 2 items passed, 643 s
   SIGNOFF PASS pbl_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release-top-6
   PASS  mutants      2 of 2 items passed, 977 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pbl_top: 31 passed; not applicable: frozen, rebuilt, faults

The mutant verdicts and survivors are those of release-stream-5 and
release-top-5, with 91 set aside at the partition. In signoff-all-7 the
partition's bench took 34.3 s of RTL simulation with the CI run on the
machine, and the top's 21.8 s. The gate-level check took 354 s (partition,
longest run 13.5 s) and 154 s (top, 4.5 s).
