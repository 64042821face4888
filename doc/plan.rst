Lurgan-PBL specification
========================

Lurgan-PBL detects DME and ADS-B pulses in four complex sample streams from the
digital down-converter and returns the streams delayed by 49 us, with every
sample that falls in an interference window set to zero and flagged. It is
built for IHP SG13G2 at 115 MHz.

Stream k carries sub-band k/2 in polarization k%2, so streams 0 and 1 are
partners, as are streams 2 and 3. One partition, ``pbl_stream``, serves one
stream and is placed four times (``u_stream0`` to ``u_stream3``). The top,
``pbl_top``, holds the channel tracker, the partner exchange, the time-stamp
counter, its own ring node and the port registers.

This document is the specification that the reference model (``model/``), the
RTL and the testbench follow. Ports and registers are listed in
``doc/interface.rst``. Figures given here are exact unless they are called
estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - role
   * - ``clk_smp``
     - sample clock, 115 MHz (8.695 ns)
   * - ``clk_ring``
     - register ring clock, 25 MHz (40 ns), asynchronous to ``clk_smp``
   * - ``rst_smp_n``, ``rst_ring_n``
     - active-low resets, asserted asynchronously, released through a
       two-stage synchronizer in the top
   * - ``func``
     - functional mode, ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - scan shift, both clocks at 40 ns, ``scan_en`` = 1, ``scan_mode`` = 1

Each reset is synchronized once, in the top, and the synchronized reset is
distributed to the four partitions as a timed net. Every register of a domain
therefore leaves reset on the same edge, and partners count their samples
identically. ``scan_mode`` holds both internal resets inactive, and ``scan_en``
forces every clock gate open.

Edge R
~~~~~~

The first synchronizer stage samples ``rst_smp_n`` and the second samples the
first. We call R the ``clk_smp`` edge at which the second stage first loads a
one. The sample driven on ``ddc_*`` for edge R is the first sample accepted
after the reset and gets sample counter 0. Sample n is the one driven for edge
R + n. Samples driven before edge R are dropped.

All sample-domain timing below is given as edges after R. The same rule gives
the ring domain's release edge from ``rst_ring_n``.

Sample-domain reset
~~~~~~~~~~~~~~~~~~~

A sample-domain reset clears every sample-domain register except the delay
line's SRAM contents and the register-handshake read data. It empties the detection pipeline, the pending-pulse list,
both window lists, the record queues, the tracker's entry-valid register and
the active-channel map, sets the configuration registers to their defaults and
the counters to zero, and zeroes the time-stamp counter. Input samples are
dropped while it lasts. ``chn_valid`` is low and the sample and blank outputs
are zero from the moment the reset is asserted until the first accepted sample
reaches the outputs, after edge R + 5647. The ring keeps running.

Each ring node reads the sample reset through a two-stage synchronizer on
``clk_ring``, which the ring reset clears, so it sees both the assertion and
the release two ``clk_ring`` edges late. A node answers not-ready to every
frame for a sample-domain register that it decides from the third ``clk_ring``
edge after the assertion up to and including the second ``clk_ring`` edge
after edge R. A frame decided at one of the first two edges raises the request,
which the node drops again at the third edge (node rules in
``doc/interface.rst``). Where a ``clk_ring`` edge falls within the
synchronizer's setup and hold window of the assertion or of the release, that
change may be seen one edge later.

Ring-domain reset
~~~~~~~~~~~~~~~~~

A ring-domain reset clears the ring nodes, the ring pin registers, the error
and overrun counters and the ring side of both handshakes. A frame in flight
is lost. The detector keeps running with its current registers. A
register access whose request had already crossed completes on the sample side
and its acknowledge is later ignored.

The first byte of a frame may be sampled at the third ``clk_ring`` edge at
which ``rst_ring_n`` is high (the two synchronizer edges come first).
``ring_ts_reset`` may rise for the fourth such edge.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least three ``clk_ring`` periods (120 ns).
That covers the two-stage synchronizers of the slower clock plus one cycle, so
that both sides of every cross-clock handshake have seen the reset. Both
resets may be asserted together, in either order and in any cycle of a
cross-clock transfer.

Data path
---------

Latency
~~~~~~~

A sample driven on ``ddc_*`` for edge t is on ``chn_*`` after edge t + 5647,
so a receiver samples it at edge t + 5648. The input-to-output latency is 5,648
``clk_smp`` cycles: 5,632 samples (1,408 packed words, 48.97 us) of delay in
the line plus 16 port and pipeline registers.

.. list-table:: Register stages on the sample path
   :header-rows: 1

   * - stage
     - edge that loads sample n
   * - top input port register
     - R + n
   * - partition input register
     - R + n + 1
   * - packer, delay line, bank read register, bank mux, unpacker
     - R + n + 2 to R + n + 5644
   * - blank register (zeroing and flag)
     - R + n + 5645
   * - partition output register
     - R + n + 5646
   * - top output port register
     - R + n + 5647

The blank flag of sample n is decided from the window lists as they stand
after edge R + n + 5644. We write J(w) = w - R - 5644 (modulo 2^16) for the
counter of the sample judged from the list state after edge w.

Delay line
~~~~~~~~~~

Four samples are packed into one 64-bit word, sample 4j+i in bits 16i+15 to
16i (I in the upper byte of each half-word). Words are written every fourth
cycle and read every fourth cycle, and word j is read 1,408 words after it was
written. The banks are interleaved by word (bank j%4, row (j/4)%512), so the
four banks hold 2,048 words. Because 1,408 is a multiple of four, the word read
in a four-cycle slot lies in the bank being written in that slot, and the read
is issued two cycles after the write. No bank is ever read and written in the
same cycle.

The banks' clock-to-output is 6.4 ns at the slow corner. ``A_DOUT`` is
therefore registered next to each bank behind a clock gate, one edge after the
read. The four-way bank mux is registered two edges after that, when the
unpacker takes the word, and holds it for its four samples. The read is issued
early enough that these stages cost no latency. The SRAM contents are never initialized. During the
fill after a reset the output registers are held at zero, so unknown SRAM data
can never reach a port.

Front end (``fe``)
~~~~~~~~~~~~~~~~~~

For accepted sample n with I[n], Q[n] (8-bit two's complement):

* power p[n] = I[n]^2 + Q[n]^2 (16 bits unsigned);
* lag product, real part lr[n] = I[n] I[n-1] + Q[n] Q[n-1], imaginary part
  li[n] = Q[n] I[n-1] - I[n] Q[n-1] (17 bits signed). Sample -1 is zero.

Decimated sample k covers samples 16k to 16k+15:

* pw[k] = (sum of p[n]) >> 4, 16 bits unsigned;
* LR[k] = clamp((sum of lr[n]) >>> 8, -2048, 2047), 12 bits signed, and LI[k]
  the same from li[n].

Shifts of signed values round toward minus infinity. Decimated sample k is
complete after edge e_k = R + 16k + 16, when sample 16k+15 is in the partition
input register.

Matched filter and peak fit (``mf``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter is matched to a Gaussian pulse of 3.5 us FWHM, which is
sigma = 10.683 decimated samples. Its 41 taps are
h[j] = round(63 exp(-(j-20)^2 / (2 sigma^2))), symmetric about j = 20:

.. list-table::
   :header-rows: 1

   * - j (and 40-j)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - h[j]
     - 11
     - 13
     - 15
     - 18
     - 21
     - 24
     - 27
     - 30
     - 34
     - 37
     - 41
   * - j (and 40-j)
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     -
   * - h[j]
     - 44
     - 48
     - 51
     - 54
     - 56
     - 59
     - 61
     - 62
     - 63
     - 63
     -

The taps sum to 1,601. The filter output is

    y[k] = sum over j = 0..40 of h[j] pw[k-j],  m[k] = min(y[k] >> 11, 65535)

with pw of a negative index taken as zero. The filter is evaluated once per
decimated sample with time-shared multipliers.

At decimated sample k, m[k-1] is a peak when m[k-2] < m[k-1] and
m[k-1] >= m[k]. Its three-point fit uses y0 = m[k-2], y1 = m[k-1], y2 = m[k]:

* d = y2 - y0 (signed), den = 2 y1 - y0 - y2 (at least 1 at a peak);
* q = floor(8 abs(d) / den), which lies in 0 to 8; frac = q when d >= 0, else -q;
* amplitude a = min(y1 + ((abs(d) q) >> 6), 65535);
* peak time tc = 16k - 328 + frac (modulo 2^16), the sample counter of the
  pulse centre. The filter's group delay is 20 decimated samples (2.8 us).

A peak is a candidate when a > T_LOW and DET_EN is set. The candidate is
found at edge e_k + 28 and counted in PULSE_CNT at edge e_k + 29.

Carrier-frequency estimate (``cfe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lag products are summed over the 16 decimated samples around the pulse
centre: CR = sum of LR[i] and CI = sum of LI[i] for i = k-28 to k-13 (16 bits
signed each, with LR of a negative index zero). A CORDIC in vectoring mode
turns (CR, CI) into an angle z in units of 2^-12 turn:

1. x = CR, y = CI, z = 0. If x < 0, then x = -x, y = -y and z = 2048.
2. For i = 0 to 10: if y >= 0, then (x, y, z) = (x + (y >>> i), y - (x >>> i),
   z + A[i]); otherwise (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i]).
   A = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1 (round(4096 atan(2^-i) / 2 pi)).
   x and y are 19 bits signed and do not overflow.
3. z is taken modulo 4096 and read as a signed 12-bit value s.

The channel is c = ((s + 2048) x 115) >> 12, from 0 to 114. Channel 0 is the
lowest frequency of the sub-band, and each channel is 1 MHz wide.

Pair test and pending-pulse list (``ppl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending-pulse list has ``PPL_DEPTH`` entries. ``PPL_DEPTH`` is a parameter
of the RTL, of the reference model and of every depth-dependent test, and is
set to 8 (see Sizing). An entry holds a valid bit, the pulse time tc, the
channel, the amplitude a and two flags: ``blanked`` (a window was made) and
``recorded`` (a record was sent).

The spacings are 12, 30 and 36 us, that is S = 1,380, 3,450 and 4,140 samples,
with mode codes 1, 2 and 3. For a new candidate P and a valid entry E of the
same channel, d = (tc_P - tc_E) mod 2^16. E matches spacing S when
abs(d - S) <= TOL. For each spacing only the nearest match is taken (smallest
abs(d - S), the lowest entry index on a tie), so a confirmation holds at most four
pulses.

When P matches one or more entries, the pulses are confirmed:

* P gets a window and a record whose mode is the code of the shortest matched
  spacing;
* then each matched entry in spacing order (12, 30, 36 us) gets a window unless
  it is ``blanked`` and a record unless it is ``recorded``, with the mode of its
  own spacing;
* the matched entries are invalidated, and P is not written to the list.

When P matches nothing, it is written at the write pointer, which then advances
modulo ``PPL_DEPTH``. If that entry still held a valid pulse, that pulse is
lost and PPL_OVF counts it at edge e_k + 48, one edge after the decision. Entries are written in arrival order, so the
overwritten pulse is the oldest. Then:

* if a > T_HIGH, P gets a window and a record with mode 0, and both flags are
  set;
* otherwise, if P's channel is active in the local map, P gets a window only,
  and only ``blanked`` is set;
* otherwise P waits for a pair.

A pulse blanked only because its channel is active sends no record, so it does
not renew the tracker's last arrival. Its record is sent if a pair confirms it
later. An entry is invalidated at the first edge at which the counter of the
sample in the partition input register is 4,800 or more samples past its tc.
It can then no longer match, because the longest spacing plus tolerance
(4,214 samples) plus the detection latency is shorter. Exactly, the entry is
invalidated at the edge at which the partition input register loads the sample
whose counter is tc + 4,800 (modulo 2^16). A write at that same edge still
finds it valid and counts it in PPL_OVF.

Candidate timing
~~~~~~~~~~~~~~~~

A candidate found at decimated sample k is decided at edge e_k + 47. The pair
test uses the list and the local active-channel map as they stand before that
edge, and the list is updated at it. The confirmation's windows are written to
the local window list one per edge from e_k + 48, in the order given above,
and its records leave on ``rec_*`` one per edge from e_k + 48. Peaks are at
least two decimated samples apart, so decisions never overlap. A configuration
write takes effect for candidates decided at least 64 cycles after the
register's access edge. For a candidate decided sooner, each use of the
register (the candidate test, the pair test and each window) may take the old
or the new value on its own.

Mode S preamble correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~

A Mode S reply starts with four pulses of 0.5 us at 0, 1.0, 3.5 and 4.5 us and
sends nothing from 5.0 us until its data block starts at 8.0 us. With box sums
B[j] = pw[j] + pw[j-1] + pw[j-2] + pw[j-3], where pw of a negative index is
zero as in the filter, a box of 0.56 us holds one pulse whole, and the pulses lie at decimated offsets 32, 25, 7 and 0 before the last
pulse's box B[k]. For a preamble whose last box is B[k] we form:

* P, the smallest of the pulse boxes B[k], B[k-7], B[k-25] and B[k-32];
* Q, the larger of the long-gap boxes B[k-14] and B[k-20];
* E, the smaller of the edge boxes B[k-37] and B[k+5]. Each lies one decimated
  sample outside the first or the last pulse box.

A preamble is detected when DET_EN is set, the hold-off counter is zero, and

* P > T_MODES, so all four pulses are present and above the noise;
* P > 2 Q, so the long gap between the pulse pairs is quiet;
* P > E * 2^MODES_EDGE, exactly (E shifted left by MODES_EDGE bits, at most
  25 bits), so at least one outer edge of the preamble is sharp.

The edge term is what a DME pair lacks. A DME pulse has a power sigma of
1.05 us, and its flank falls by a factor of 16 within the 0.70 us from a pulse
box to the far end of its edge box only where it is some 4 sigma from its peak,
far below T_MODES for any sample that fits 8 bits. A preamble leaves almost
nothing in the edge boxes, because the sample between each edge box and its
pulse box takes the spill of a wide, slowly decaying pulse at an unfavourable
decimation phase. The test asks for one sharp edge, not two, so that a DME
pulse or another reply beside one side of a preamble does not hide it. The two
released terms stay. Overlapping DME pulses on different channels beat, and
their sum can fall sharply where P > T_MODES (E/P = 0.038 at the heavy load),
but in the model's loads never where the long gap is also quiet.

Margins, from the model on the corner replies and the DME loads of run
w1-change-1 (``runs/w1-change.rst``):

.. list-table::
   :header-rows: 1

   * - term
     - reset
     - worst corner reply, 24 to 100 LSB
     - worst DME position
   * - P > T_MODES
     - 1000
     - as in release 1.2
     - as in release 1.2
   * - P > 2 Q
     - fixed
     - as in release 1.2
     - as in release 1.2
   * - P > E * 2^MODES_EDGE
     - 4 (E < P/16)
     - largest E/P 0.0099, 6.3 times below P/16
     - smallest E/P 0.283 where both released terms pass, 4.5 times above
       P/16; 0.038 where P > T_MODES alone

The decision for preamble k is made at edge e_k + 88, that is e_{k+5} + 8, as
soon as B[k+5] is complete. Every term, with the values of DET_EN, T_MODES and
MODES_EDGE, is compared within the 16 cycles before the decision edge, so a
register write applies to a decision made 64 or more cycles after its access
edge, as for a DME candidate. Nearer, each term and the window may take the old
or the new value on its own. The hold-off counter
is checked before it counts down. It is loaded with 863 at a detection and
counts down once per decimated sample, so the next detection can come for
preamble k + 864 and one message is detected once. The detection opens a
window from 16(k-35) - GUARD to 16(k-35) + 13,799 + GUARD (the 120 us message),
written to the local list at edge e_k + 88, and MODES_CNT counts it at the same
edge. Mode S detections send no record, because the tracker holds DME channels
only. Local DME windows are written at e_k' + 48 + i with i from 0 to 3, which
is 0 to 3 modulo 16, and e_k + 88 is 8 modulo 16, so the two never meet. The
window's first sample, 16(k-35) - 287 at the largest guard, is still 4,693
samples inside the line at the write.

Release 1.2 decided at e_k + 8 on P > T_MODES and P > 2 Q alone. Pairs of DME
pulses 1.2 to 8.1 us apart passed that test, and in the model each opened a
false 120 us window. The model keeps that rule as an option (``modes_rule``)
for comparisons. It is not a register.

Windows (``wgen``)
~~~~~~~~~~~~~~~~~~

A pulse's window runs from tc - x - GUARD to tc + x + GUARD, modulo 2^16, where
x = EXT[i] and i = max(0, msb(a) - 8) is taken from the amplitude's leading one
(i = 0 for a < 512). The extent table and the guard are programmable. EXT
entries are limited to 736 samples (6.4 us), GUARD to 287 samples (2.5 us)
and TOL to 74 samples: a written value above the limit, taken as a 32-bit
number, is stored as the limit. The latency budget below rests on these
limits.

Each partition keeps two window lists of 16 entries, one for its own windows
and one for its partner's. Entries hold a start s and an end e. Counters are
compared modulo 2^16: a <= b when (b - a) mod 2^16 < 32,768. A sample with
counter n is blanked when some valid entry of either list has s <= n and
n <= e.

A window W = [s, e] enters a list at edge w as follows, with n_o = J(w):

1. If e < n_o the window is dropped, and if s < n_o its start is cut to n_o.
   WIN_CUT counts either event.
2. If the most recently written entry L is valid and W overlaps or touches it
   (s_W <= e_L + 1 and s_L <= e_W + 1), L becomes their hull.
3. Otherwise W is written into the lowest free entry, which becomes L.
4. If no entry is free, L becomes the hull of L and W, with its start first
   moved up to n_o if it lies before it, and WIN_FULL counts the event. A full
   list therefore blanks more than needed, never less. Moving the start keeps
   the hull shorter than 32,768 samples, so the modulo comparisons stay exact
   (the samples before n_o are already judged).

An entry is free once its end is before the judged sample: at edge w an entry
with e < J(w) is invalidated, and it may take a window in that same edge.

Both partners count samples identically, so windows are exchanged as counter
values. A local window written at edge w leaves on ``xw_out_*`` after edge
w + 1 (as it was before step 1), passes the top's exchange register at w + 2
and the partner's input register at w + 3, and enters the partner's partner
list at w + 4. The exchange takes four cycles, within the bound of five.

Records and the channel tracker (``ctrk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record carries the channel (7 bits), the amplitude a >> 4 (12 bits) and the
mode (3 bits). Stream k's records belong to sub-band s = k/2, and the tracker
address is the global channel g = 115 s + c.

The top keeps a four-entry queue for each partition. A record leaving a
partition's register after edge r enters its queue at edge r + 1, unless the
queue held four records before that edge, in which case it is dropped and
REC_DROP of that partition counts it.

The tracker runs operations of three edges. At the first edge of an operation
(an edge at which it is idle), it takes a record from the first non-empty
queue in round-robin order starting after the queue it served last, reads the
SRAM at g and samples the entry-valid bit. The read data is registered at the
second edge. At the third edge it writes the updated entry, sets the
entry-valid bit and updates the map bit. The next operation may start at the
following edge. After the sample reset the first operation starts at edge
R + 1, and the round-robin starts with queue 0. A record's read and write both
finish before the next read, so
no bypass is needed. The SRAM's 6.4 ns access leaves no time to update the
entry in the read cycle, which is why an operation takes three edges.

.. list-table:: Tracker entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:26
     - last arrival, time stamp bits 47:10 (units of 1,024 cycles)
   * - 25:15
     - count, saturating at 2,047
   * - 14:3
     - mean amplitude
   * - 2:0
     - mode of the last record

An entry whose valid bit is clear is empty: the record starts it with count 1,
mean equal to the record's amplitude and its mode. Otherwise the count
increments, the mean moves by (a - mean) >>> 3 and the mode is replaced. In
both cases the arrival is the time stamp's bits 47:10 before the third edge.
The map bit becomes count >= ACT_COUNT.

When every queue is empty at the first edge, the operation is an ageing step
instead. It reads the entry at the sweep pointer (0 to 229, advancing by one
each step) and, at the third edge, clears the entry-valid and map bits if the
entry is valid and (time stamp bits 47:10 - arrival) mod 2^38 > AGE_LIMIT. An
ageing step writes nothing to the SRAM. The pointer advances at the step's
first edge and only the sample reset clears it.

The table can be read over the ring. A write to TRK_SEL selects a global
channel and sets its pending bit. An operation that starts with every queue
empty and the pending bit set is a probe instead of an ageing step: it reads
the selected entry, and at its third edge loads TRK_LO and TRK_HI with the
entry, or with zero if the entry is empty, and clears the pending bit. If
TRK_SEL was meanwhile written with another channel, the probe changes nothing,
so the pending bit stays set and the new channel is probed next. A write to
TRK_SEL at the probe's third edge wins over the clearing. A probe
writes nothing and changes no map bit. A probe in progress at a time-stamp
reset is abandoned and its pending bit stays set, so it is taken again after
the flush.

Each change of a map bit is sent at the third edge on the sub-band's
``amap_*`` register to both partitions of the sub-band. A partition registers
it at the next edge and updates its local 128-bit map at the edge after, so a
change sent at edge m is seen by decisions at edge m + 3 and later.

Time stamp
~~~~~~~~~~

``tsc`` is a 48-bit counter in the sample domain that increments at every edge
and is zeroed by the sample reset. It holds n after edge R + n, so a TSC_LO read
at access edge A returns A - 1 - R. ``ring_ts_reset`` is synchronous to
``clk_ring``. Its rising edge, seen in its input register, starts a four-phase
request and acknowledge handshake into the sample domain, following the
time-stamp reset handshake of the cross-clock reset reference (the hold and
acknowledge processes). The request rises at the edge after the input
register first holds one, and a rise is ignored while the request or the
synchronized acknowledge is still high. The sample side of the handshake is
reset with the sample domain, so a request still high when that reset ends is
taken again.
At the ``clk_smp`` edge f at which the synchronized request is first seen with
the acknowledge low:

* ``tsc`` becomes zero, the entry-valid register and the map are cleared and a
  tracker operation in progress is abandoned, its record dropped and counted in
  REC_DROP of its partition;
* the acknowledge rises;
* the map is flushed: at edges f + 1 to f + 128 both sub-bands' ``amap_*``
  registers send index 0 to 127 with the bit clear.

After edge f + k, ``tsc`` holds k. A time-stamp reset during the flush starts
the flush again from its own edge f. The first tracker operation after the
last time-stamp reset starts at its edge f + 129 (a record, a probe or an
ageing step, chosen as at any first edge).

Register ring
~~~~~~~~~~~~~

The ring runs from ``ring_in_*`` through ``u_stream0`` to ``u_stream3`` (node
addresses 0 to 3 from ``cfg_node_id``), then the top's node (address 4), to
``ring_out_*``. It takes the ring node of the detector readout's CBB receiver:
address, write, request and acknowledge discipline, and a CRC-32 frame check
with an error counter. The frame and node rules are in ``doc/interface.rst``.

Every node checks every frame's CRC. It acts only on a good frame addressed to
it, and only that node rewrites status, data and CRC. Other nodes forward the
frame byte for byte, except that a node that finds a bad CRC counts it, sets
the error bit and sends the complement of the correct CRC of the frame as it
sends it. Later nodes recognize the complement and neither count nor act on
that frame.

The register files are in the sample domain. A node requests an access by a
four-phase handshake through two-stage synchronizers in each direction. The
address, write data and write bit are held in ring-domain registers that are
not reset, and the read data in a sample-domain register that is not reset,
so an access whose request or acknowledge has crossed completes with true
data. A node that would wait while the sample domain is in reset answers
not-ready.

A node acting on a frame holds it three ``clk_ring`` cycles longer than a node
that forwards it, because the request crosses into the sample domain (three
``clk_smp`` edges, less than one ring cycle) and the acknowledge crosses back
(two ring edges). Frames must therefore be separated by at least four idle
cycles of ``ring_in_valid``. A forwarding node keeps the gap between two
frames, and an acting node shortens the gap after its frame by at most three
cycles, so every node still sees at least one idle cycle.

Latency budget
--------------

A Y-mode pair's first pulse is confirmed only when its partner arrives 36 us
later, and its window must open before the first guarded sample leaves the
line.

.. list-table:: Y-mode worst case (samples)
   :header-rows: 1

   * - item
     - samples
   * - second pulse after the first, 36 us plus TOL at its limit of 74
     - 4,214
   * - second pulse centre to e_k - R, fit offset at its worst
     - 352
   * - e_k to the write of the confirmation's fourth window
     - 51
   * - exchange to the partner's list
     - 4
   * - total after the first pulse's centre
     - 4,621
   * - write edge to the judged sample, J(w) = w - R - 5,644
     - 5,644
   * - earliest window start that is never cut
     - tc - 1,023
   * - earliest window start, extent 736 plus guard 287
     - tc - 1,023

The window may start at most 8.9 us (1,023 samples) before the first pulse's
centre, divided as 6.4 us of amplitude extent and 2.5 us of guard. With all
three limits reached, the partner's copy of the last window of a four-pulse
confirmation starts exactly at the oldest sample in the line, and every other
window later. One more sample of TOL would cut it, which sets TOL's limit. Detection latency
after the second pulse's centre is at most 352 + 48 = 400 cycles (3.48 us),
within the 3.5 us budget. The up to three cycles that the later windows of a
confirmation wait count in that budget. A window that would still start before
the oldest sample in the line is cut and counted (WIN_CUT).

Window list depth
~~~~~~~~~~~~~~~~~

A window lives from its write, about 3.5 us after the pulse, until its last
sample has been judged, at most 49.1 + 8.9 - 3.4 = 54.6 us later. At the rated
load of 16 pulses in 36 us per stream, all blanked, up to 24 windows of one
stream are live, and as many of its partner. Windows of the two pulses of an X
pair (12 us) overlap and merge into one entry, so a list of 16 entries holds
the rated X-mode load. Under a denser load the fourth rule of the list widens
the last window, so interference is over-blanked and counted, never passed.
Each entry costs a start and an end register and two modulo comparisons per
sample, about 150 cells, so the two lists take about 4,700 cells of the
partition.

Sizing
------

We planned 16,000 cells in a partition and 13,000 in the top. ``PPL_DEPTH``
moves the partition's size most, and the requirements accept any depth from 8
to 24. It was set once, from the first synthesis of the full partition, to the
depth that comes nearest 16,000 cells.

.. list-table:: First synthesis of ``pbl_stream`` (slow corner, registers kept)
   :header-rows: 1

   * - ``PPL_DEPTH``
     - cells
   * - 8
     - 20,627
   * - 12
     - 21,856
   * - 16
     - 23,241
   * - 24
     - 25,982

An entry costs about 335 cells. Even at depth 8 the partition is 29% above the
plan: the two window lists (about 4,700 cells), the matched filter with its
history and Mode S correlator (4,300) and the pulse list carry most of it. We
set ``PPL_DEPTH`` = 8, the depth nearest the plan, and changed no function to
meet the count. A stream therefore resolves eight overlapping pulses in any
36 us window. The top synthesizes to about 8,200 cells against its 13,000.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - ``PPL_DEPTH``
     - 8
   * - window list depth
     - 16 local plus 16 partner entries per partition
   * - tracker queue depth
     - 4 per partition

The first estimate counted synthesized logic alone and had no window lists.
The planned size now counts every placed standard cell, from the classes of
the final layouts of run classes-2 (``make cell-classes``, ``runs/sizing.rst``),
with clock gates inferred by synthesis and the ECO stage in the flow. Fill,
macros and the partitions in the top are counted apart.

.. list-table:: Planned placed size
   :header-rows: 1

   * - part
     - ``pbl_stream``
     - ``pbl_top``
   * - synthesized logic
     - 19,738
     - 7,591
   * - logic removed or rebuilt by repair
     - -835
     - -468
   * - ``scan_en`` tree
     - 748
     - 336
   * - reset trees
     - 954
     - 387
   * - clock tree
     - 1,020
     - 449
   * - setup and slew repair
     - 1,929
     - 1,413
   * - hold buffers
     - 64
     - 225
   * - ECO cells
     - 22
     - 1
   * - port buffers
     - 130
     - 101
   * - tie cells
     - 830
     - 231
   * - antenna diodes
     - 1
     - 314
   * - placed (classes-2)
     - 24,601
     - 10,580
   * - planned
     - 24,600
     - 10,600

The placed total is planned at 109,000 cells (4 x 24,600 + 10,600) instead
of 77,000. It differs from the first estimate for these reasons:

- The window lists of review case N2, a local and a partner list of 16
  entries at about 150 cells each, add about 4,700 cells to each partition's
  logic. With the clock gates that synthesis infers in place of enable
  multiplexers, the partition's logic ends 3,738 cells over 16,000.
- The top's logic is 5,409 cells under its 13,000.
- Scan swaps every flop for a scan flop of the same count, but ``scan_en``
  needs a tree at the library's fanout limit of 8 (748 buffers in a
  partition, 336 in the top).
- Cells that the estimate left out: the clock and reset trees, repair for
  fanout, slew and setup, hold and port buffers, the ECO stage's delay cells,
  the top's diodes at the partitions' inputs, and one tie cell for each of the
  207 tied pins of every bank. They add 4,863 cells to a partition and 2,989
  to the top, net of the logic that repair removes.

The Mode S edge term of release 1.3 adds three history words (48 flops), an
edge lane with its box sum and held leading box (36 flops), the three bits of
MODES_EDGE, and two 25-bit shifted compares to each partition. Before layout,
synthesis gives 20,553 cells against 19,894 in release 1.2 (659 more). At
release 1.2's ratio of placed to synthesized cells (25,471 to 19,894) we
expect about 26,300 placed cells in the partition and 113,100 in the block,
3.8% over the plan. The partition's utilization in its frozen outline rises
from 52.83% to 53.33% at the floorplan (``make check-targets``), within the
target of 53% +- 1%.

Floorplan and clocking
----------------------

The partition is about 1.65 mm by 1.2 mm, from 53% starting utilization
(standard cells and macros over the core at the first placement). Banks 0 and 1
lie along the north edge and banks 2 and 3 along the south edge, with their
Metal2 pins facing the logic band between them. A bank blocks Metal1 to
Metal4, and partition signals end at Metal5, which runs east-west, so no
signal can cross a bank north-south. The partition's pins are therefore on its
west edge (samples in, map, ring in, scan in) and east edge (samples out,
exchange, records, ring out, scan out), within the band. Its clock pins sit in
the gap between banks 0 and 1, so the tree roots at the band's centre. The bank
registers and the packer sit against the banks, the front end near the west
edge.

The top is an L whose notch is the northeast quarter of the bounding box,
reserved for the sampling-clock synthesizer. The west leg holds ``u_stream0``,
``u_stream1`` and ``u_stream2`` from north to south, next to their
down-converter pins. ``u_stream0`` is mirrored about its horizontal axis, so
its clock pin and banks 0 and 1 face the channel it shares with ``u_stream1``.
The south leg holds ``u_stream3`` at its south edge beside ``u_stream2``, and
the top's own logic and SRAM above it, below the notch. Bands of top rows run
along the west edge (input registers), the south edge (output registers),
between the notch and ``u_stream0`` and ``u_stream1`` (their east-edge signals
and that pair's exchange registers), between ``u_stream2`` and ``u_stream3``
(the same for that pair) and east of ``u_stream3``, whose width keeps the
notch exactly a quarter. The channels between ``u_stream0``, ``u_stream1`` and
``u_stream2`` are 30 um at most and hold wires and repeaters only.
``clk_smp`` enters on the notch's west edge, at the point where its reach to
the four partition clock pins is most even, with its pin shape 0.5 um inside
the die edge.

The top's tree reaches the four partition clock pins of ``clk_smp`` within
150 ps of each other at the slow corner, so that every partition's registers
see nearly the same arrival and the exchange between partners keeps its hold
margin.

The band between ``u_stream2`` and ``u_stream3`` carries the 120 east-edge
pins of ``u_stream2`` and the 45 west-edge pins of ``u_stream3``. The vertical
layers leave about 2.76 tracks per um after the router's reserves (Metal2
0.73, Metal4 1.77, TopMetal1 0.26), so 165 wires need 60 um. We make the band
74.88 um wide, for 80% use, and narrow the east band to 135.36 um. A plain
30 um channel there overflowed the global route by 3,266 tracks.

The outlines were frozen at RTL freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area
   * - ``pbl_stream``
     - die 1,619.04 x 1,254.96, core 1,609.44 x 1,247.40
     - 2.032 mm2, 52.99% starting utilization with scan flops
   * - ``pbl_top``
     - bounding box 3,498.24 x 3,870.72, notch 1,749.12 x 1,935.36 at the
       northeast
     - 10.156 mm2 (13.541 mm2 bounding box)

Partition power is a grid on Metal5 and TopMetal1, with Metal5 straps across
the banks' Metal4 supply pins. The top adds TopMetal1 and TopMetal2 straps.
Static IR drop is shared as 2% inside the partition and 1% in the top.

Scan and clock gating
---------------------

Every register is a scan flip-flop in the final netlist, except the first stage
of each synchronizer, which no chain ends on. Each level has four chains:
chains 0 to 2 on ``clk_smp`` and chain 3 on ``clk_ring``. Chains never mix the
two clocks, so no lockup latches are needed. The top's chain j runs from
``scan_in[j]`` through its own registers of that clock and then through chain
j of ``u_stream0`` to ``u_stream3`` to ``scan_out[j]``. ``scan_en`` and
``scan_mode`` are static test controls and stay unregistered. The scan ports
stand in the RTL of both levels, the outputs tied low until the chains are
stitched after the first global placement. Shift runs at 25 MHz.

Clock gates are written in the RTL through the wrapper ``pbl_cg`` (the kit's
``sg13g2_slgcp_1``), whose test enable is ``scan_en``, so every gate is open
while the chains shift. The gate is open during reset, so gated registers
clear as the others do. The gating rule is:

- Every register group (one RTL vector) of 4 bits or more that keeps its
  value at a quarter or more of the workload's clock edges is behind a gate.
  The hold share is measured on the RTL under the bench (``make activity``).
- The register behind a gate has no load condition of its own where the gate
  carries it, so no load multiplexer stays.
- Bits written one at a time at a run-time index are gated in words of 16,
  and a word's gate opens on any write to that word.
- A register that follows its source at every edge but mostly holds (a pin
  register, for example) has a gate that opens when the new value differs
  from the held one.
- An enable is decoded from registers in one or two gates where it can be,
  because the clock reaches a gate ahead of its registers. An enable is
  never a register that copies other state, since such a copy can disagree
  with its original from a power-up.
- What stays on the free clock is listed by level and name, with its hold
  share and reason, in ``flow/clock_gating.reasons``: synchronizer stages,
  groups of fewer than 4 bits, registers that load at nearly every edge, and
  the few groups whose exact gate does not fit (the partner window and
  channel map input registers, whose compare would not fit the input budget,
  and the top's partner exchange, whose 33-bit compares per stream
  overflowed the channel between partners).

The gated groups are, in each partition: the register file and ring node
(counters, configuration, frames, CRCs), the channel map in 8 words, the
pulse list's entries, working registers and valid word, both window lists
and their last entries, the delay line's bank read registers, packer,
schedule and output, the filter's history, lanes, peak, candidate and
divider registers, the CORDIC and lag histories, and the output, window and
record pin registers. In the top: the tracker's queue slots, head, tail and
count, its operation registers and valid bits in 15 words, the channel map in
15 words with its message registers, the register file and ring node, and the
channel output registers. At release 1.2, 93.8% of the block's registers are
behind gates (each partition 94.7%, the top's own 83.8%; runs/clock-gating.rst).

A gate whose registers spread over more than 300 um is copied at the start of
the clock tree stage, once for each compact group of its registers, and each
copy stands at the centre of its group with the tree built below it.

Spare cells
-----------

Both levels carry spare cells, so that a small functional fix after the base
layers are made needs new wiring in the metal and via layers alone. The spares
exist only in the layout. A stage of the flow lays them out on the free rows
of the power grid's database (``flow/spare.py``, with
``flow/spare_sites.tcl``), placement inserts them (``flow/spare.tcl``), and
every later netlist and DEF carries them. The RTL and the synthesized
netlists do not change.

A group holds the cells below. The counts follow the placed cell mix of the
release 1.3 partition, in which the scan flip-flop ``sg13g2_sdfrbpq_1`` is a
fifth of all cells (4,984 of 24,394), the inverter ``sg13g2_inv_1`` a ninth
(2,595) and ``sg13g2_a22oi_1`` a tenth (2,484), ahead of ``o21ai`` (1,417),
``xnor2`` and ``xor2`` (2,094 together), ``nand2`` (1,337), ``nor2`` (1,137)
and ``a21oi`` (950).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's only register; a fix that adds a bit with an enable takes
       one register and the group's clock gate
   * - ``sg13g2_slgcp_1``
     - 1, 2 in a region's head group
     - the clock gates of the group's registers and of a region
   * - ``sg13g2_inv_1``
     - 2
     - most common gate of the mix, and the polarity fix of every other gate
   * - ``sg13g2_a22oi_1``
     - 1
     - the mix's AOI; it also serves as ``a21oi`` with one input tied high
   * - ``sg13g2_o21ai_1``
     - 1
     - the mix's OAI
   * - ``sg13g2_nand2_1``
     - 2
     - the decode gate of register writes and read-back
   * - ``sg13g2_nor2_1``
     - 1
     - enables that stop on a flag
   * - ``sg13g2_xnor2_1``
     - 1
     - compares and parity
   * - ``sg13g2_mux2_1``
     - 1
     - selects
   * - ``sg13g2_buf_4``
     - 1
     - drives a 200 um wire and a few loads, because a metal-only fix cannot
       add or size a buffer
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - the group's own ties, at most 8 loads each (the library's fanout limit)

A group is 17 cells, 286.7 um2 and about 20 um by 19 um, and a region's head
group 19 cells and 324.8 um2 with its second gate and tie cell. Every input is tied
through the group's own tie cells and every output is left open, so a used
spare needs only its input pins moved and its output wired. Instances are
named ``spare_g<NNN>_<role><k>`` and their tie nets ``spare_g<NNN>_lo<k>`` and
``spare_g<NNN>_hi<k>``. Spares are inserted LOCKED after global placement,
ahead of the scan stitch, and the legalizer moves design cells off them.
The combinational ones are ``dont_touch``, so that repair neither moves,
sizes nor removes them. The clock gates are held by ``dont_touch`` from the
clock tree stage on, once the ``scan_en`` tree has reached their SCE pins.

Every spare register takes its clock through a spare clock gate, an
instance of the design's gating cell ``sg13g2_slgcp_1``. Each group has its
own gate ``spare_g<NNN>_gate0``, whose GATE is tied low by the group's tie
cells and whose SCE is on ``scan_en``, and whose output net
``spare_g<NNN>_gclk`` clocks the group's two registers and nothing else. In
func mode no clock edge reaches a spare register. In shift mode every spare
gate passes the clock, and the spare registers shift in their chains like
any other register. RESET_B is tied high and SCE is on ``scan_en``. Each
register's SCD loops to its own Q until the scan stitch, which puts it in a
chain and traces its clock through the gates. No chain starts or ends on a
spare register, because the level's timing views, which are written in func
mode, would then give that scan port no arc.

A gate's clock pin loads the tree about as much as the two registers that it
replaces (4.98 fF against 2 x 2.94 fF at typical), so the groups of
``clk_smp`` share region gates. The groups are taken in the order of a
Hilbert curve, cut into runs of about ``spare_region_groups`` groups (10 at
both levels), and a k-means pass moves each group to the nearest region
centre, with no region more than a quarter above the mean size. The group
nearest a region's centre is its head and holds a second gate
``spare_g<NNN>_gate1`` on ``clk_smp``, GATE tied low and SCE on ``scan_en``,
whose output net ``spare_g<NNN>_rclk`` clocks the ``gate0`` of every group
of the region. The free clock then reaches one spare pin for each region.
The groups nearest the ring ports (two in the partition, one in the top)
keep one gate each, directly on ``clk_ring``, because a region never mixes
clocks and so few groups gain nothing from a region gate.

The clock tree stage leaves the spare gates where the spare stage put them,
with no move, copy or resize, and builds the tree below them. A check at the
end of the stage holds every spare cell to the master, place, orientation
and LOCKED status of the spare stage (``make spare-check-selftest`` shows it
failing on a moved, resized, unlocked and copied spare). Because a spare
register takes no clock in func mode, its scan input has no capture check
there and is listed in ``unconstrained_allowed``, and the scan link that
leaves it is timed in shift mode alone. The clock tree and routing stages
therefore repair hold in both modes (``flow/shift_scenes.tcl``). The timer
cannot tell from the gate's state table that SCE opens it, so the shift
constraints set GATE to 1 on every spare gate whose GATE is on a spare
tie-low net.

A fix that needs an enabled register takes a free group's register and moves
that group's ``gate0`` GATE from its tie net to the enable. Where the group
lies in a region, the region's ``gate1`` GATE moves to the head group's
tie-high net, which starts that region's spare tree. Fixes in neighbouring
groups use their own ``gate0`` and so can have different enables. No hold mux
is used, and the used register counts with the design's gated registers in
the clock-gating report.

The arrangement was chosen from trial layouts through the clock tree stage,
with power at the workload simulated on their netlists (runs/spare-gates.rst).

.. list-table:: Trial layouts at the clock tree stage, typical corner, mW
   :header-rows: 1

   * - arrangement
     - partition, spare share
     - partition, all
     - top's own cells, spare share
     - top's own cells, all
     - one region's tree started
   * - release 1.4, registers on the free clock
     - 0.299
     - 9.025
     - 1.123
     - 7.147
     -
   * - one gate a group on the free clock
     - 0.152
     - 8.620
     - 0.562
     - 6.504
     - none
   * - regions of 10 groups
     - 0.016
     - 8.377
     - 0.071
     - 5.474
     - 0.05 to 0.11
   * - regions of 20 groups
     - 0.016
     - 8.499
     - 0.038
     - 5.307
     - 0.11 to 0.34

The spare share is the spare cells and the clock cells that serve spares
alone. Regions of 10 groups take nearly all of the saving, and a fix that
starts a region's tree costs a third to a half of what it costs with regions
of 20, whose trees span up to 28 groups at the top.

Groups stand where logic may stand, so that every such row site lies within
200 um (Manhattan) of the farthest cell of a whole group. In the partition
the logic band is a block of rows, and the groups stand on a diamond lattice
of radius 160 um (rows of groups 160 um apart, groups 320 um apart in a row,
every other row shifted by 160 um), each moved onto the nearest free site.
The gaps between banks and the band's ends take a group wherever a site is
left more than 165 um from a group. The top's rows are bands 11 um to 135 um
wide and a logic area above ``u_stream3``, so a sweep along them sets a group
wherever a site is left more than 160 um from one, which gives a group every
300 um or so along a band. The reach is the 200 um bar less a group's own
extent, up to 25 um in a block of rows and 43 um in a band of three rows.

The rows of the two 30 um channels between ``u_stream0``, ``u_stream1`` and
``u_stream2`` are left out of the figure. They hold repeaters only, as soft
blockages in the floorplan, and are 1,620 um long with bands only at their
ends, so their middle lies about 900 um from any group. A fix needs no spare
there. ``make spare-distance`` states the farthest site at each level and the
distance reached in the channel rows.

The design's utilization at the floorplan stays 53.33%, and the spare share
is given beside it as the spare cells' part of the level's placed
standard-cell area. With the gates a group is 17 cells, and the partition's
share is about 2.1%. At the top the 200 um bar over some 13 mm of narrow
bands needs about 90 groups whatever their size, so the share there is about
12%, and 3% over the whole block. The measured figures are in the
README.

Behind their gates the spares cost almost no power. ``make power`` gives the
spare cells and the clock cells that serve spares alone at 0.011 mW in each
partition and 0.102 mW in the top's own cells at the workload (power-16),
where the free-running spare registers of release 1.4 cost 0.92 and 2.36 mW
at sign-off. Most of the top's share is the 46 clock cells between the tree
and the region gates, which still run.

Free and used spares
~~~~~~~~~~~~~~~~~~~~

A spare is used once a fix has moved one of its inputs off its group's tie
nets. The rule for each kind is kept in ``flow/spare_use.py``, which the
change-list writer, the spare distance, the clock-gating count and both
target checks read.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used when
   * - gate (``gate0``, ``gate1``)
     - GATE is on any net other than the group's tie-low nets
   * - register
     - D leaves a tie-low net or RESET_B a tie-high net of the group, or the
       group's ``gate0`` is used
   * - any other cell
     - an input leaves the group's tie nets

A group is whole, and counts for the reach, only while none of its cells is
used. An output with loads marks nothing, because a gate's GCLK always has
loads. Three faults fail every check that reads the rule:

- a free spare register that is not directly behind its own group's free
  ``gate0`` (on the free clock, behind a used gate or behind a design gate);
- an open spare gate (GATE tied high or on a design net) with only free
  registers behind it;
- a used spare register behind a shut spare gate, which never gets a clock
  edge.

A used spare register counts as a design register in the clock-gating count
and the target checks. A fix that needs an enabled register takes a free
group's register together with that group's ``gate0``, whose GATE moves to the
enable, so no hold mux is needed. A shut region gate above it is opened by
moving its GATE to its own group's tie-high net. Once ``gate0`` is used, the
group's other register counts as used, so the next such fix takes another
group. ``make spare-use`` reports the free and used spares of both final
netlists.

Metal-only fix
~~~~~~~~~~~~~~

A fix after the base layers follows these steps.

1. The RTL is changed and synthesized as usual. The change list is written
   from the edited netlist: each new cell becomes the nearest free spare of
   its kind, a new register comes with its group's ``gate0`` as above, and
   each pin that moves names its new net by a stable name (a register
   instance and pin, or a module port).
2. The ECO stage applies the list in metal-only mode to the final database,
   fill included. A spare's inputs leave its tie net and join their design
   nets, its output gets a net, and ``dont_touch`` is cleared on what is
   touched. Global routing runs incrementally, the wires of every touched net
   are removed, and the detailed router wires them again.
3. The base layers are compared with the released DEF, and no cell may move,
   change master or turn.
4. A sign-off configuration of its own judges the result. It includes the
   locked limits and points at the edited RTL, and its ``frozen`` section
   starts from the released DEF and keeps ``base_layers``, ``ports``,
   ``pins``, ``pin_order`` and ``outline`` with no exception, since an
   exception for ``spare*`` would let a moved or resized spare through. The
   logic, layout, timing, decks and project groups run, with the project's
   clock-tree, clock-gating and scan shift checks beside them.

``make rehearsal`` repeats one such fix on the release's partition, and
``runs/eco.rst`` holds its record.

Memories
--------

The flow lists the kit's SRAM macros by script, drops
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, and takes macro views only from that
list. A check fails when any netlist instantiates the withdrawn shape. The
design has 17 macros: four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks in each
partition and one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in the top.
``A_BIST_EN`` is tied low and ``A_DLY`` high.

Verification
------------

The reference model (``model/``) is bit- and cycle-exact at the top's ports.
The testbench ``tb/pbl_tb.sv`` drives ``pbl_top`` from a case's files and
compares every output of both clocks, in every cycle, with the lines that the
model wrote for that case, so the input-to-output latency and every blank flag
are compared cycle for cycle. The cases lie in ``tests/cases/vectors/``, one
folder each, and are written by generators in ``tests/cases/`` that also
check in the model's result that each case does what it is for. A case holds
at most 49,152 sample cycles.

The sign-off command runs the bench at both levels in twelve runs. A run plays
one case or several in turn (``+test=ring+map_even_low``). Every case starts
with both resets asserted, at a multiple of 69.56 us from the start of the
run, which is the common period of both clocks, so its stimulus meets the same
clock phases as when it runs alone. The workload runs alone and first, and its
activity gives the power figure. ``rst_both`` runs from a random start state.

.. list-table:: Runs of the bench
   :header-rows: 1

   * - run
     - cases
   * - 1
     - ``workload``
   * - 2
     - ``dme_x``, then ``pairs``
   * - 3
     - ``dme_y``, then ``sides``
   * - 4
     - ``modes``, then ``edges``
   * - 5
     - ``active``
   * - 6
     - ``exchange``, then ``fields``
   * - 7
     - ``overflow``, then ``map_odd_high``
   * - 8
     - ``ring``, then ``map_even_low``
   * - 9
     - ``rst_smp``
   * - 10
     - ``rst_ring``, then ``map_even_high``
   * - 11
     - ``rst_both``
   * - 12
     - ``tsreset``, then ``map_odd_low``

Coverage and mutants are judged on these runs alone. What each case covers,
and every mutant that survives them with its reason or proof, is listed in
``tb/README.rst``.

Cell libraries
--------------

Synthesis maps against the kit's cell Liberty (revision 0.1.4), and the
equivalence reference reads the same files. Layout, flat timing and the
sign-off command read the open flow platform's copy (revision 0.1.3). Both
revisions hold the same 84 cells with the same pins, functions and timing
arcs at all six corners (``make lib-compare``, run lib-compare-1). Ten cells
differ in their tables, by at most 0.3% in delay and 0.7% in transition at the
flow's corners and by 3 ps in their constraints. The clock gate, the scan
flip-flops, buffers and inverters are equal.

We keep 0.1.4 for synthesis because it is the kit's own revision, which the
equivalence reference also reads, and because a change of revision gives
synthesis no faster or slower cells. It is not a timing margin. Mapped
against 0.1.3 (lib-trial-1), synthesis gave another netlist and the top
0.77 ns less routed setup slack, which the tables do not explain. A margin for
the layout, where one is wanted, is set as a clock uncertainty of synthesis
alone.

Parasitics
----------

Every corner is extracted by OpenRCX with the kit's nominal rules (the
patterns file of its LibreLane set-up) and the cut resistances of the kit's
technology LEF (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm). The slow corner takes the extracted capacitance 12% up and the fast
corner 12% down, with resistance at nominal. These are the figures that the
sign-off parasitics are formed from, and the flow writes one SPEF for each of
the slow, typical and fast corners (``final_slow.spef`` and so on). Each is
timed with its own corner's libraries, in the ECO and finish stages, the
partition's hand-off views and flat timing.

We chose the nominal rules with a corner scale over the kit's separate
minimum and maximum rule files by comparing both with the sign-off SPEFs of
the seeded layouts (runs/correlation.rst, run rc-study-1):

- The kit's maximum rules put the partition's slow setup slack at -3.70 ns
  and the top's at -4.07 ns, against +0.71 ns and +1.26 ns on the sign-off
  parasitics. The minimum rules put fast hold 13 ps and 67 ps below sign-off.
  The coupling capacitance of both files is 1.4 to 1.8 times the nominal
  file's, so they do not bracket the nominal rules.
- The nominal rules with the corner scale gave the same resistance within
  0.5% and, with the layout tool's own extractor, a median of 3 to 4% more
  capacitance per net than the sign-off SPEFs, and up to 30% more on single
  nets.

The layout tool's extractor was used first, with a capacitance trim. It left
the top's timing model up to 119 ps optimistic against the top timed on the
sign-off parasitics (runs/handoff.rst), so the flow now runs OpenRCX on a DEF
of the routed database (``flow/extract.tcl``). The flow's worst setup and
hold slack then agree with sign-off's within 1 ps at both levels, and no
endpoint near the worst is more than 4 ps optimistic (signoff-all-2,
runs/correlation.rst).

Placement, the clock tree and global routing estimate wires from figures of
the same LEF, set per corner by ``flow/wire_rc.tcl``. A layer's resistance is
its sheet resistance over its default width. Its capacitance is the area term
over that width plus the edge term on both edges, times 1.5 for neighbours,
and it follows the extraction's corner scale. The factor 1.5 and one via per
7.5 um of wire come from the seeded partition's sign-off extraction, which
has 222.4 pF on 1,574,212 um of signal wire (0.141 fF/um against 0.091 fF/um
from the LEF's area and edge terms) and 208,071 vias. Per-length values for
placement average Metal2 to Metal5 and add one via's resistance every 7.5 um.

.. list-table::
   :header-rows: 1

   * - wire
     - resistance (ohm/um)
     - capacitance, typical (fF/um)
   * - Metal1
     - 0.844
     - 0.103
   * - Metal2
     - 0.515
     - 0.140
   * - Metal3
     - 0.515
     - 0.138
   * - Metal4
     - 0.515
     - 0.138
   * - Metal5
     - 0.515
     - 0.133
   * - TopMetal1
     - 0.013
     - 0.166
   * - signal and clock, per length
     - 3.18
     - 0.137
