Mode S windows opened by DME pulses (W1)
========================================

Run w1-rate-1 measured how often DME pulses alone open a Mode S window in
one stream of the reference model, and how much of the stream those windows
blank. ``model/w1_rate.py`` builds the stream from the loads in
``model/w1_loads.toml``, feeds it sample by sample to the model's
``Partition`` with its reset register values and ``PPL_DEPTH`` 8, and counts
every Mode S detection, since the load holds no Mode S signal. The stream was
followed by zeros until its last sample had been judged.

.. code-block:: text

   python3 model/w1_rate.py model/w1_loads.toml --seed 1
   python3 model/w1_rate.py model/w1_loads.toml --seed 2

Loads
-----

Each station replies with pulse pairs (Gaussian pulses of 3.5 us FWHM) on its
own 1 MHz channel of the sub-band, at Poisson arrival times. A station's
pulse amplitude is drawn once, log-uniform between the bounds, and its pair
spacing is drawn from the listed ones. Complex Gaussian noise of 1 LSB per
component is added, and the samples are rounded to 8 bits. The seed also
draws the stations, so the two seeds are two different sets of stations.

.. list-table::
   :header-rows: 1

   * - load
     - stations
     - pairs per second each
     - pair spacing
     - peak amplitude
     - length
   * - typical
     - 4
     - 1,000
     - 12 us (X)
     - 10 to 100 LSB
     - 1 s
   * - heavy
     - 12
     - 2,700
     - 12 us or 30 us (X or Y)
     - 10 to 100 LSB
     - 1 s

Results
-------

.. list-table::
   :header-rows: 1

   * - load, seed
     - Mode S windows per second
     - samples inside them
     - samples blanked by them alone
     - samples blanked in all
   * - typical, 1
     - 53
     - 0.65%
     - 0.58%
     - 3.16%
   * - typical, 2
     - 33
     - 0.40%
     - 0.36%
     - 2.11%
   * - heavy, 1
     - 1,182
     - 14.4%
     - 12.4%
     - 21.4%
   * - heavy, 2
     - 2,219
     - 27.1%
     - 21.7%
     - 36.6%

"Blanked by them alone" counts the samples inside a false Mode S window and
inside no DME window. Each window covers 13,800 samples plus twice the guard
(122 us), so the blanked share follows the rate closely.

Cause
-----

For each false window the script looks for the two pulses, centred from 1,100
samples before to 300 samples after the end of the last pulse box, whose
spacing is nearest the preamble's 4.45 us. Every false window in the four
runs had such a pair:

.. code-block:: text

   load typical: 4 stations, 1000 pairs/s each, spacing 12 us, ... seed 1, PPL_DEPTH 8
     Mode S windows, no Mode S sent     53 (53.0 per s)
     with two pulses near               53, 24 of them on one channel
     their spacing, min/median/max      2.7 / 5.0 / 7.3 us
     weaker pulse, min/median/max       20.5 / 25.7 / 67.3 LSB
   load heavy: 12 stations, 2700 pairs/s each, spacing 12/30 us, ... seed 2, PPL_DEPTH 8
     Mode S windows, no Mode S sent     2219 (2219.0 per s)
     with two pulses near               2219, 288 of them on one channel
     their spacing, min/median/max      1.2 / 5.4 / 8.0 us
     weaker pulse, min/median/max       12.8 / 32.4 / 92.8 LSB

This is W1 as the design review describes it, with two corrections. The pair
spacing spreads over 1.2 to 8.1 us, not only 4.5 to 8 us. Pairs under 4.5 us
are mostly two pulses on one channel, whose sum can cancel between them, so
that the gap boxes read low. A tally by hand on the typical runs found 18 of
the 21 pairs under 4.5 us on one channel, against 23 of the 65 pairs at
4.5 us or more. The weaker pulse goes down to about 11 LSB when the other is
strong, so 34 LSB is no lower bound. Each false detection blanks 122 us,
holds the detector off for 120 us and counts in MODES_CNT, so a busy stream
spends much of its time blanked.

We changed nothing: the model and the RTL stay as they are, and W1 stays
open with these figures.

Not covered
-----------

- The runs use the model, not the RTL. The bench shows the RTL equal to the
  model cycle for cycle on its own cases, not on these loads.
- One stream alone: no partner windows, no channel tracker and so no
  active-channel map, no aircraft interrogations and no Mode S traffic.
- Station amplitudes are fixed for the run, and the spread between seeds
  shows that the rate depends strongly on which stations are strong. Two
  seeds per load give no confidence interval.
- The attribution to a pulse pair is a search near each detection, not a
  proof that the pair alone fired it.

The script fails, with exit status 2 and the reason, on a load file it
cannot read, as on ``tests/cases/w1_bad_load.toml`` (``stations = "four"``).
