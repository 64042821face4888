Mode S edge term (W1)
=====================

Release 1.2 opened a Mode S window on pairs of DME pulses 1.2 to 8.1 us apart
(run w1-rate-1, ``w1-rate.rst``). Its test looked at the four pulse boxes and
the long gap, all inside the 4.5 us of the preamble, and a pair of wide pulses
fills the pulse boxes from its flanks while the gap falls in the dip between
them. Release 1.3 adds one term that only a preamble passes: at least one of
the two edge boxes, B[k-37] before the first pulse box and B[k+5] after the
last, each one decimated sample clear of its pulse box, must lie below
P / 2^MODES_EDGE, with MODES_EDGE = 4 at reset. The decision moves from
e_k + 8 to e_k + 88. The specification gives the rule and its reasons
(``doc/plan.rst``, "Mode S preamble correlator").

How the rule was chosen
-----------------------

The candidates were compared on DME seeds 1 and 2 only, first in a short
numerical sketch of the box terms, then in the model:

- both edges below P/R (R = 2 to 8, with and without the clear sample)
  removed every false window but lost 2.4 to 3.9 points of detection at
  24 LSB in traffic, because a DME pulse beside either side of a reply hides
  it (the case of C1);
- one edge of two below P/R (R = 8 to 32) removed every false window and
  detected more than release 1.2 in traffic, since no false hold-off blocks a
  real reply;
- without the clear sample the largest E/P of a corner reply was 0.29, with
  it 0.0099, so the clear sample stays.

We took one edge of two with the clear sample and R = 16 (MODES_EDGE = 4),
which lies in the middle of the margins below. A quiet-after term (the
3 us before the data block) was not taken. It would need the decision at
e_k + 344 and 300 more flops per partition, and it fails the C1 case that the
one-edge rule passes.

Loads
-----

The DME loads are those of ``w1-rate.rst`` (``model/w1_loads.toml``). The
Mode S loads are in ``model/modes_loads.toml``, and ``model/modes_detect.py``
runs them through the model's ``Partition`` with its reset register values:

- alone: 56 and 112 bit replies at 8, 12, 16, 24, 32, 64 and 100 LSB in 1 LSB
  noise, 200 us apart. Each amplitude has every corner of the reply
  tolerances (pulse width 0.45 and 0.55 us, rise 0.05 and 0.1 us, decay 0.05
  and 0.2 us, the first two preamble pulses 0.05 us early and the last two
  0.05 us late, the reverse, and neither) at each of the 16 decimation phases,
  768 replies. Carriers are drawn within 0.45 of the sample rate, data
  pulses move by up to 0.05 us.
- traffic: a DME load with Mode A/C replies (1,000 a second at the typical
  load, 5,000 at the heavy) and unmeasured Mode S replies (200 and 1,000 a
  second) at 10 to 100 LSB, which overlap the measured ones at random. The
  measured replies come every 250 us, the seven amplitudes in random order,
  about 571 each in one second.

A reply counts as detected when a detection falls within four decimated
samples of its nominal k.

.. code-block:: text

   python3 model/modes_detect.py model/modes_loads.toml alone --rule RULE
   python3 model/modes_detect.py model/modes_loads.toml LOAD --seed S --rule RULE
   python3 model/w1_rate.py model/w1_loads.toml LOAD --seed S --rule RULE

Detection alone
---------------

Run w1-change-1, seed 1, 768 replies per amplitude.

.. list-table::
   :header-rows: 1

   * - amplitude (LSB)
     - 8
     - 12
     - 16
     - 24
     - 32
     - 64
     - 100
   * - release 1.2
     - 0
     - 0
     - 0
     - 768
     - 768
     - 768
     - 768
   * - edge rule
     - 0
     - 0
     - 0
     - 768
     - 768
     - 768
     - 768
   * - largest E/P at a detection
     -
     -
     -
     - 0.0099
     - 0.0087
     - 0.0025
     - 0.0013

P stays below T_MODES = 1000 up to 16 LSB with either rule. The bar (at least
as many where release 1.2 detects 90% or more, 24 to 100 LSB) is met.

Detection in traffic
--------------------

Run w1-change-1, seeds 1 and 2 together, 1,142 to 1,144 replies per amplitude
on the same streams for both rules.

.. list-table::
   :header-rows: 1

   * - load, rule
     - 24 LSB
     - 32 LSB
     - 64 LSB
     - 100 LSB
   * - typical, release 1.2
     - 92.4%
     - 94.4%
     - 95.3%
     - 96.4%
   * - typical, edge rule
     - 92.6%
     - 94.9%
     - 96.0%
     - 97.5%
   * - heavy, release 1.2
     - 51.6%
     - 58.8%
     - 58.4%
     - 63.3%
   * - heavy, edge rule
     - 60.5%
     - 68.5%
     - 73.5%
     - 79.2%

At 8 to 16 LSB both rules detect under 1.3%. The worst single seed of the
edge rule against release 1.2 is typical seed 2 at 24 LSB, 92.5% against
92.8%. The bar (at most 2 points fewer) is met at every amplitude. The heavy
load loses replies with either rule because DME pulses cover about a third of
its time. Release 1.2 loses more, since its false windows hold the detector
off for 120 us each (3,677 and 4,234 detections a second against 2,580 and
2,586 for the edge rule).

False windows
-------------

``model/w1_rate.py``, no Mode S sent. Seeds 1 and 2 chose the rule (run
w1-change-1). Seeds 3 to 6 ran once, after the rule and MODES_EDGE = 4 were
fixed at commit b273689 (run w1-change-2).

.. list-table::
   :header-rows: 1

   * - load, seed
     - release 1.2, windows a second
     - release 1.2, blanked by them alone
     - edge rule, windows a second
     - edge rule, blanked by them alone
   * - typical, 1
     - 53
     - 0.575%
     - 0
     - 0.000%
   * - typical, 2
     - 33
     - 0.364%
     - 0
     - 0.000%
   * - heavy, 1
     - 1,182
     - 12.442%
     - 0
     - 0.000%
   * - heavy, 2
     - 2,219
     - 21.683%
     - 0
     - 0.000%
   * - typical, 3 to 6
     - not run
     - not run
     - 0 each
     - 0.000% each
   * - heavy, 3 to 6
     - not run
     - not run
     - 0 each
     - 0.000% each

The bars (0.05% typical, 1% heavy) are met on all six seeds. Release 1.2's
figures on seeds 1 and 2 equal w1-rate-1 exactly, so the model's
``modes_rule='released'`` is the released rule.

Margins
-------

From the same runs (``smallest E/P`` lines of ``w1_rate.py``, ``largest E/P``
of ``modes_detect.py``):

.. list-table::
   :header-rows: 1

   * - where
     - E/P
   * - largest at a detected corner reply, 24 to 100 LSB
     - 0.0099
   * - threshold at reset, 2^-4
     - 0.0625
   * - smallest on DME where both released terms pass, typical seeds 1 and 2
     - 0.480, 0.413
   * - smallest on DME where both released terms pass, heavy seeds 1 and 2
     - 0.338, 0.283
   * - smallest on DME where P > T_MODES alone, heavy seeds 1 and 2
     - 0.038, 0.048

The smallest DME figures with P > T_MODES alone lie below the threshold. Two
overlapping DME pulses on different channels beat, and their power can drop
sharply. The long-gap term rejects those positions.

Not run
-------

The traffic detection was run on seeds 1 and 2 only. Seeds 3 to 6 were run
for false windows alone, as the change plan asks. Release 1.2's rule was not
run on seeds 3 to 6.
