Lurgan-PBL interface
====================

This note gives what is seen at the ports and registers of ``pbl_top`` and
``pbl_stream``. Timing inside the block is in ``doc/plan.rst``, whose edge R
and judged-sample counter J(w) are used here. All outputs are registered.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_smp``, ``rst_smp_n``
     - in
     -
     - sample clock and its reset (asynchronous assertion)
   * - ``clk_ring``, ``rst_ring_n``
     - in
     -
     - ring clock and its reset (asynchronous assertion)
   * - ``ddc_s<k>_i[7:0]``, ``ddc_s<k>_q[7:0]``, k = 0 to 3
     - in
     - ``clk_smp``
     - one sample per cycle per stream, two's complement, no valid
   * - ``chn_s<k>_i[7:0]``, ``chn_s<k>_q[7:0]``
     - out
     - ``clk_smp``
     - delayed sample, zero when blanked or not valid
   * - ``chn_s<k>_blank``
     - out
     - ``clk_smp``
     - the sample lies in a window (zero when not valid)
   * - ``chn_valid``
     - out
     - ``clk_smp``
     - outputs carry accepted samples
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``clk_ring``
     - frames from the host
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``clk_ring``
     - frames back to the host
   * - ``ring_ts_reset``
     - in
     - ``clk_ring``
     - time-stamp reset, acts on its rising edge; sampled by an input register,
       and the request rises at the edge after that register first holds one
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - static test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan chains, 0 to 2 on ``clk_smp`` and 3 on ``clk_ring``

Streams and outputs
~~~~~~~~~~~~~~~~~~~

The sample driven on ``ddc_s<k>_*`` for edge t appears on ``chn_s<k>_*``
after edge t + 5647. ``chn_valid`` is high after edge R + 5647 and stays high
until the next sample-domain reset; while it is low every ``chn_*`` output is
zero. A blanked sample is output as zero with its blank flag set. All four
streams are accepted in every cycle, so the block carries four samples per
cycle.

Partition ports
---------------

Every port except the clocks, resets, ``cfg_node_id`` and the test ports is
registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_smp``, ``clk_ring``, ``rst_smp_n``, ``rst_ring_n``
     - in
     - clocks and the top's synchronized resets
   * - ``in_i[7:0]``, ``in_q[7:0]``
     - in
     - sample from the top's input port register
   * - ``out_i[7:0]``, ``out_q[7:0]``, ``out_blank``, ``out_valid``
     - out
     - delayed sample, blank flag, valid
   * - ``xw_out_valid``, ``xw_out_start[15:0]``, ``xw_out_end[15:0]``
     - out
     - window to the partner, one per cycle at most
   * - ``xw_in_valid``, ``xw_in_start[15:0]``, ``xw_in_end[15:0]``
     - in
     - window from the partner
   * - ``rec_valid``, ``rec_channel[6:0]``, ``rec_amp[11:0]``, ``rec_mode[2:0]``
     - out
     - pulse record to the tracker, one per cycle at most
   * - ``amap_valid``, ``amap_index[6:0]``, ``amap_active``
     - in
     - one change of the sub-band's active-channel map
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ring bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ring bytes to the next node
   * - ``cfg_node_id[2:0]``
     - in
     - static node address, tied in the top
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - test

.. list-table:: Record modes
   :header-rows: 1

   * - ``rec_mode``
     - meaning
   * - 0
     - single pulse above T_HIGH
   * - 1
     - pair at 12 us (DME X)
   * - 2
     - pair at 30 us (DME Y reply)
   * - 3
     - pair at 36 us (DME Y interrogation)

Ring frames
-----------

A frame is 11 bytes on consecutive cycles of ``ring_in_valid``. It starts on a
rising edge of ``ring_in_valid``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node address (bits 7:5), write (bit 4), reserved (bits 3:0, forwarded)
   * - 1
     - register address
   * - 2
     - status: error (bit 0), done (bit 1), not-ready (bit 2), bits 7:3 from the
       host, forwarded. A node only sets status bits, so a bit that arrives set
       stays set
   * - 3 to 6
     - data, most significant byte first
   * - 7 to 10
     - CRC-32 of bytes 0 to 6, most significant byte first

A node that sends nothing holds ``ring_out_data`` at zero with
``ring_out_valid`` low.

The CRC has polynomial 0x04C11DB7, initial value 0xFFFFFFFF, bits taken most
significant first, no reflection and no final inversion.

Node rules
~~~~~~~~~~

``ring_in_*`` feeds the input register of ``u_stream0``'s node directly, each
node's output register feeds the next node's input register, and the top
node's output register drives ``ring_out_*``.

Byte j of a frame is sampled by the node's input register at ring edge a + j.
The node decides at edge d = a + 12 and its output register sends byte j after
edge T + j, where T = d + 1 for a frame it does not act on.

.. list-table::
   :header-rows: 1

   * - frame as received
     - outcome
   * - CRC correct, address is this node
     - the node acts: see below
   * - CRC correct, another address
     - forwarded unchanged
   * - CRC is the complement of the correct one
     - forwarded unchanged, not counted
   * - any other CRC
     - error bit set, CRC replaced by the complement of the correct CRC of the
       frame as sent, CRC_ERR counts it
   * - ``ring_in_valid`` falls before byte 10
     - the bytes are dropped and CRC_ERR counts it
   * - ``ring_in_valid`` stays high after byte 10
     - the extra bytes are ignored
   * - a frame completes while the node still holds or sends an earlier one
     - the new frame is dropped and OVR counts it

A node acting on a frame for a sample-domain register (address below 0xF0)
raises its request at edge d, unless it sees the sample domain in reset, in
which case it answers not-ready with T = d + 1. That answer has not-ready set
and done clear, the data unchanged, and a new CRC. If the previous access's
acknowledge is still high, it waits for it to fall first. At the first edge g at which the
synchronized acknowledge is high, it drops the request and sends the frame with
T = g + 1: status with done set, data replaced by the read data for a read and
unchanged for a write, and a new CRC. If the sample domain enters reset while
the node waits, it drops the request at edge s + 2 and answers not-ready with
T = s + 3, where s is the first ``clk_ring`` edge after the assertion (the
plan's Sample-domain reset gives the synchronizer's timing).
An acknowledge and a reset seen at the same edge count as the acknowledge.
With the nominal clocks g = d + 3. Ring-domain registers (0xF0 and up) are
answered with T = d + 1.

Frames must be separated by at least four idle cycles of ``ring_in_valid``.
With fewer, a frame behind one that a node acts on is dropped at that node and
counted in its OVR.

Access to one register
~~~~~~~~~~~~~~~~~~~~~~

The sample side performs the access at the ``clk_smp`` edge at which the
synchronized request is first seen high with its acknowledge low. A write
takes effect at that edge and a read returns the value before it.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a ring write and a counter increment at the same edge
     - the write wins: the counter becomes zero and the increment is lost
   * - a ring write to a configuration register and a detection that uses it
     - the detection uses the new value if it is decided 64 or more cycles
       after the access edge. Nearer, each use of the register (the candidate
       test, the pair test, the Mode S terms and each window) may take the old
       or the new value on its own
   * - a read of TSC_LO and a time-stamp reset at the same edge
     - the read returns the value before the reset
   * - a ring-domain counter write and an error at the same ring edge
     - the write wins

Partition registers
-------------------

Writes to a counter clear it, whatever the data. Counters saturate at their
maximum. Unlisted addresses read zero and ignore writes. The sample-domain
registers take their reset values at a sample-domain reset, the ring-domain
ones at a ring-domain reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ID
     - 31:0
     - 0x50424C00 + node
     - read only
   * - 0x01
     - CTRL
     - 0
     - 1
     - DET_EN, detection enable
   * - 0x02
     - T_LOW
     - 15:0
     - 200
     - candidate threshold on the fitted amplitude
   * - 0x03
     - T_HIGH
     - 15:0
     - 4000
     - single-pulse blanking threshold
   * - 0x04
     - T_MODES
     - 17:0
     - 1000
     - Mode S preamble threshold on each pulse box
   * - 0x05
     - TOL
     - 6:0
     - 57
     - pair spacing tolerance in samples, at most 74
   * - 0x06
     - GUARD
     - 8:0
     - 115
     - window guard in samples, at most 287
   * - 0x07
     - MODES_EDGE
     - 2:0
     - 4
     - Mode S edge term: P > E * 2^MODES_EDGE, written from data bits 2:0
   * - 0x08 to 0x0F
     - EXT[0] to EXT[7]
     - 9:0
     - 58, 115, 173, 230, 345, 460, 575, 736
     - window half extent by amplitude octave, at most 736
   * - 0x10
     - PPL_OVF
     - 15:0
     - 0
     - pending pulses overwritten while valid
   * - 0x11
     - WIN_FULL
     - 15:0
     - 0
     - windows merged into a full list (local and partner)
   * - 0x12
     - WIN_CUT
     - 15:0
     - 0
     - windows cut or dropped at the oldest sample (local and partner)
   * - 0x13
     - PULSE_CNT
     - 15:0
     - 0
     - candidates
   * - 0x14
     - MODES_CNT
     - 15:0
     - 0
     - Mode S preambles
   * - 0xF0
     - CRC_ERR
     - 15:0
     - 0
     - ring domain: bad and short frames seen by this node
   * - 0xF1
     - OVR
     - 15:0
     - 0
     - ring domain: frames dropped because the node was busy

Top registers
-------------

A write to CTRL (XCHG_EN), ACT_COUNT or AGE_LIMIT applies from the ``clk_smp``
edge after its access edge.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ID
     - 31:0
     - 0x50424C54
     - read only
   * - 0x01
     - CTRL
     - 0
     - 1
     - XCHG_EN, partner exchange enable
   * - 0x02
     - ACT_COUNT
     - 7:0
     - 4
     - records that make a channel active
   * - 0x03
     - AGE_LIMIT
     - 19:0
     - 112305
     - ageing limit in units of 1,024 cycles (1 s)
   * - 0x04
     - TSC_LO
     - 31:0
     - 0
     - read: time stamp bits 31:0, and bits 47:32 are latched into TSC_HI
   * - 0x05
     - TSC_HI
     - 15:0
     - 0
     - read: the latched bits 47:32
   * - 0x06
     - TRK_SEL
     - 8:0
     - 0
     - write: global channel to read (bits 7:0) and set the pending bit;
       read: pending (bit 8) and channel
   * - 0x08 to 0x0B
     - REC_DROP[0] to REC_DROP[3]
     - 15:0
     - 0
     - records dropped for partition k
   * - 0x0C
     - TRK_LO
     - 31:0
     - 0
     - read only: bits 31:0 of the last probed tracker entry
   * - 0x0D
     - TRK_HI
     - 31:0
     - 0
     - read only: bits 63:32 of the last probed tracker entry
   * - 0x10 to 0x17
     - MAP[0] to MAP[7]
     - 31:0
     - 0
     - read only: map bits 32i to 32i + 31 by global channel
   * - 0xF0
     - CRC_ERR
     - 15:0
     - 0
     - ring domain, as in the partition
   * - 0xF1
     - OVR
     - 15:0
     - 0
     - ring domain, as in the partition

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records from several partitions for one channel
     - each is queued by its partition and served in round-robin order, one
       three-edge operation each; both update the entry in that order
   * - a record finds its queue full
     - dropped, REC_DROP of its partition counts it
   * - a full pending-pulse list
     - the oldest pulse is overwritten, PPL_OVF counts it
   * - a full window list
     - the last written window becomes the hull of itself and the new one,
       WIN_FULL counts it
   * - a window starting before the oldest sample in the line
     - cut to that sample, or dropped if it also ends before it; WIN_CUT counts
       it
   * - a local and a partner window in one cycle
     - each enters its own list
   * - a time-stamp reset during tracking
     - the operation in progress is abandoned and its record counted in
       REC_DROP, entries and map are cleared, the map is flushed over 128 edges
   * - a time-stamp reset rise while one is in progress
     - ignored
   * - frames closer than four idle cycles
     - see the node rules
