Interface
=========

Moleson-SWB is seen from outside through the ports of the top level ``swb``
and through the registers that the register ring reaches, with the exact
values that a testbench or a driver needs. The partition ``swb_part`` is a
hardened block inside ``swb``, and its ports are listed as well because the
top is built from four copies of it.

Conventions
-----------

A cycle is one period of ``clk`` unless ``ring_clk`` is named. A signal is
"in cycle t" when it is sampled by the rising edge that ends cycle t. All
numbers are two's complement where signed. ``>>>`` is an arithmetic shift
right (floor division by a power of two). Widths in the formulas are exact,
and a value that leaves its width of w bits wraps modulo 2\ :sup:`w`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock, 115 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - core-domain reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring-domain reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - sample strobe, one cycle high for each sample of all 32 channels
   * - ``smp_data[447:0]``
     - in
     - channel c in bits 14c+13 to 14c, signed 14-bit RF
   * - ``tx_trig``
     - out
     - one-cycle pulse at the start of every push and tracking shot
   * - ``tx_push``
     - out
     - high for the duration of a push
   * - ``tx_sel[3:0]``
     - out
     - focal index of a push, or angle index of a tracking shot
   * - ``rd_valid``
     - out
     - read-out word valid
   * - ``rd_ready``
     - in
     - read-out word accepted when high together with ``rd_valid``
   * - ``rd_data[63:0]``
     - out
     - read-out word, two IQ pixels
   * - ``rd_last``
     - out
     - marks word 511, the last of a frame
   * - ``rd_shot[15:0]``
     - out
     - tracking shot number of the frame being read
   * - ``rd_angle[1:0]``
     - out
     - angle index of the frame being read
   * - ``ring_in[47:0]``
     - in
     - register ring frame in, on ``ring_clk``
   * - ``ring_out[47:0]``
     - out
     - register ring frame out, on ``ring_clk``
   * - ``scan_en``
     - in
     - scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[24:0]``
     - in
     - scan chain inputs, bits 4:0 for the top and bits 5k+9 to 5k+5 for
       partition k
   * - ``scan_out[24:0]``
     - out
     - scan chain outputs, numbered as ``scan_in``

Within each group of five chains, bits 3:0 are clocked by ``clk`` and bit 4
by ``ring_clk``.

Partition ports
---------------

Every partition port except the clocks, resets, ``scan_en`` and
``test_mode`` is registered inside the partition, so the paths between the
levels run from register to register.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - as at the top
   * - ``smp_valid``, ``smp_data[111:0]``
     - in
     - sample strobe and channels 8k to 8k+7 of partition k, channel j of
       the partition in bits 14j+13 to 14j
   * - ``acq_start``
     - in
     - one-cycle pulse: record the next 512 strobes
   * - ``acq_angle[1:0]``
     - in
     - angle index of that acquisition, valid with ``acq_start``
   * - ``ps_valid``
     - out
     - partial sum valid, one pixel
   * - ``ps_data[23:0]``
     - out
     - signed partial sum of the partition's eight channels
   * - ``ps_line_end``
     - out
     - the pixel is the last of its line
   * - ``ps_frame_end``
     - out
     - the pixel is the last of its frame
   * - ``ps_credit``
     - in
     - one-cycle pulse: one more entry is free in the combiner's FIFO
   * - ``ring_in[47:0]``, ``ring_out[47:0]``
     - in, out
     - register ring, on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - scan chains 3:0 on ``clk``, chain 4 on ``ring_clk``

Resets
------

``rst_n`` resets the core domain at both levels and ``ring_rst_n`` resets
the ring domain at both levels. Each is asserted asynchronously and released
through a two-stage synchronizer clocked by its own domain at each level, so
the logic leaves reset on the second rising edge after the port rises and
first takes its inputs on the third. With ``test_mode`` high the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - scheduler, all registers of the register map, both frame buffers'
       state, line registers, delay generators, FIFOs, credits, IQ buffer
       state, read-out and the core side of each ring handshake
     - SRAM contents, the ring domain and the held read data of each ring
       node
   * - ``ring_rst_n``
     - every ring stage and the ring side of each handshake (request and
       its control)
     - the core domain, every register of the register map and the held
       address, write data and write flag of each ring node

The minimum length of each reset is four periods of ``ring_clk`` and four
periods of ``clk``, whichever is longer (200 ns in functional mode, 160 ns
in scan shift). Four ring periods let a node that is waiting on its core
domain see the core reset, withdraw its request and answer with an error
before the core side leaves reset, so the core side never sees a request
that was raised before the reset.

While the core domain is in reset, ``rd_valid``, ``tx_trig``, ``tx_push``
and ``tx_sel`` are 0, ``smp_valid`` is ignored and a ring frame addressed to
any node is answered at once with ``done`` and ``error`` set. An idle node
takes a request that reaches it three ring cycles or more after ``rst_n``
rises. An earlier one may be answered with an error. While the ring domain
is in reset, ``ring_out`` is all zeros and ``ring_in`` is ignored. Nothing
else is seen at the ports.

Sample bus
----------

A strobe is a cycle with ``smp_valid`` high. Strobes are at least five
cycles apart (20 MS/s at 115 MHz gives five or six). ``smp_data`` is read
only in a strobe cycle.

Strobes are numbered by the scheduler from its start command: strobe 0 is
the first strobe in the cycle after the start command has been performed in
the core domain. A driver that needs exact numbering sends no strobe from
the start command until its answer frame has come back on ``ring_out``.

Transmit
--------

A push or tracking shot is "on" strobe S when the scheduler decides it at
that strobe (see Scheduler). ``tx_trig`` is high for exactly one cycle, in
the second cycle after strobe S.
``tx_sel`` changes in the same cycle as ``tx_trig`` and holds until the next
``tx_trig``. ``tx_push`` rises with the ``tx_trig`` of a push and falls in
the second cycle after strobe S + PUSH_LENGTH. It does not rise for a
tracking shot, and a tracking shot does not end a push in progress.

Read-out
--------

The read-out sends the 512 words of the oldest complete IQ frame, in
address order, with ``rd_last`` high on word 511. A word is transferred in a
cycle with ``rd_valid`` and ``rd_ready`` both high. Once ``rd_valid`` is
high, it stays high until the word is transferred. While ``rd_valid`` is
high and ``rd_ready`` is low, ``rd_data``, ``rd_last``, ``rd_shot`` and
``rd_angle`` hold. ``rd_shot`` and ``rd_angle`` change only in the cycle in
which word 0 of a frame first becomes valid, and hold until word 0 of the
next frame. ``rd_ready`` may be held low for any time. There is no gap
requirement between frames.

Word k of a frame holds pixels 2k and 2k+1 of the frame:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - I of pixel 2k
   * - 31:16
     - Q of pixel 2k
   * - 47:32
     - I of pixel 2k+1
   * - 63:48
     - Q of pixel 2k+1

Pixel p of a frame is pixel p mod N of line p div N, where N = 1024/L is the
number of pixels per line.

Register ring
-------------

The ring carries 48-bit frames on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - ``valid``
   * - 46
     - ``write``
   * - 45
     - ``done``
   * - 44
     - ``error``
   * - 43:41
     - ``hop``
   * - 40:32
     - ``address``
   * - 31:0
     - ``data``

A frame with ``valid`` clear is an empty slot. The ring passes through five
nodes in order: the top's node (hop 0), then partitions 0 to 3 (hops 1 to
4), then back through one top register to ``ring_out``. Each node is two
``ring_clk`` stages, so a frame leaves ``ring_out`` 11 ring cycles after it
entered ``ring_in``.

Each node treats an incoming frame as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - incoming frame
     - outgoing frame
   * - valid, not done, hop 0, node idle and its core domain out of reset
     - an empty slot, and the node takes the request
   * - valid, not done, hop 0, node busy or its core domain in reset
     - the same frame with ``done`` and ``error`` set
   * - valid, not done, hop not 0
     - the same frame with ``hop`` decremented
   * - valid, done
     - the same frame with ``hop`` incremented, saturating at 7
   * - empty slot, an answer waiting
     - the answer
   * - empty slot, no answer waiting
     - an empty slot (all bits 0)

A node that takes a request performs it once in its core domain, by a
four-phase request and acknowledge handshake. Its answer has ``valid`` and
``done`` set, ``error`` clear, ``hop`` 0, ``write`` and ``address`` as
requested, and ``data`` equal to the register's value for a read or to the
written data for a write. The answer waits for the next empty slot. The node
is busy from taking a request until its answer has left and the handshake
has returned to idle. At the rated clocks the answer is waiting for an empty
slot at most four ring cycles after the node took the request, and the node
is idle at most three ring cycles after its answer has left.

Because every node after the answering one increments ``hop``, a done frame
at ``ring_out`` was answered by node 4 - ``hop``. A request whose ``hop`` was
5 or more when it entered leaves ``ring_out`` with ``valid`` set, ``done``
clear and ``hop`` reduced by 5, because no node answered it.

If the core domain of a busy node is reset before the node has seen the
acknowledge, the node withdraws its request and answers with ``done`` and
``error`` set, ``data`` equal to the request's data. A write answered with an
error may or may not have been performed, but is never performed twice. A
ring reset discards every frame in the ring, including waiting answers. An
access that a node had already passed to its core domain may then be
performed without an answer.

Frames may enter back to back. The order in which answers leave is not
fixed. An answer waits for an empty slot at its own node, so answers from
different nodes can leave in any order, and a driver matches them by
``hop`` and ``address``. A busy node takes no second request and answers it
at once with an error.

Registers of the top (hop 0)
----------------------------

Registers are 32 bits wide. Unused bits read 0 and writes to them are
ignored. Reads of unmapped addresses return 0 and writes to them are
ignored. "RO" registers ignore writes. Control registers may be written only
while the scheduler is stopped. A write while it runs takes effect at once
and leaves the sequence in progress undefined.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - name
     - reset
     - function
   * - 0x000
     - ``ID``
     - 0x53574200
     - RO, identifies the top
   * - 0x001
     - ``CTRL``
     - 0
     - write 1 to bit 0 to start the sequence, 1 to bit 1 to stop it, reads 0
   * - 0x002
     - ``STATUS``
     - 0
     - RO; bit 0 running, from the start command to the stop command, bit 1
       recording, bits 3:2 frame buffer halves in use (0 to 2), bits 5:4
       number of IQ buffers holding a complete frame (0 to 2)
   * - 0x003
     - ``PUSH_COUNT``
     - 0
     - bits 3:0, number of pushes, 0 to 8 (larger values act as 8)
   * - 0x004
     - ``TRACK_COUNT``
     - 0
     - bits 15:0, number of tracking shots
   * - 0x005
     - ``TRACK_START``
     - 0
     - bits 19:0, strobe of tracking shot 0
   * - 0x006
     - ``TRACK_INTERVAL``
     - 0
     - bits 19:0, strobes between tracking shots
   * - 0x007
     - ``ACQ_DELAY``
     - 1
     - bits 11:0, strobes from a tracking shot to its first recorded strobe,
       1 or more (0 acts as 1)
   * - 0x008
     - ``ANGLE_COUNT``
     - 1
     - bits 2:0, number of angles cycled, 1 to 4 (0 acts as 1, above 4 as 4)
   * - 0x009
     - ``DEMOD_SHIFT``
     - 0
     - bits 3:0, right shift before rounding to 16 bits
   * - 0x010 + p
     - ``PUSH_START[p]``
     - 0
     - bits 19:0, strobe of push p, p = 0 to 7
   * - 0x018 + p
     - ``PUSH_LENGTH[p]``
     - 0
     - bits 19:0, duration of push p in strobes, 1 or more (0 acts as 1)
   * - 0x020 + p
     - ``PUSH_FOCUS[p]``
     - 0
     - bits 3:0, focal index of push p, driven on ``tx_sel``
   * - 0x030
     - ``SHOT_DROP``
     - 0
     - RO, bits 15:0, tracking shots not recorded
   * - 0x031
     - ``FRAME_DROP``
     - 0
     - RO, bits 15:0, frames dropped for want of a free IQ buffer
   * - 0x032
     - ``MARKER_ERROR``
     - 0
     - RO, bits 15:0, combined pixels whose partitions disagreed on the
       line or frame marker
   * - 0x033
     - ``FRAME_COUNT``
     - 0
     - RO, bits 15:0, frames written into an IQ buffer

The start command clears ``SHOT_DROP``, ``FRAME_DROP``, ``MARKER_ERROR`` and
``FRAME_COUNT``.

Registers of a partition (hops 1 to 4)
--------------------------------------

All four partitions have the same map. The geometry registers are read by
the delay generators at the frame start (marked F) or live (marked L). They
may be written only while ``STATUS`` bits 0 and 2 are clear. They act from
the next frame start.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 8 56

   * - address
     - name
     - reset
     - read
     - function
   * - 0x000
     - ``ID``
     - 0x53575000
     - 
     - RO, identifies a partition
   * - 0x001
     - ``LINES``
     - 0
     - F
     - bits 1:0, where 0 gives L = 8 lines of 128 pixels, 1 gives 16 of 64,
       2 or 3 give 32 of 32
   * - 0x002
     - ``A0``
     - 0
     - L
     - bits 19:0 signed, increment of D from pixel 0 to pixel 1 of a line
   * - 0x003
     - ``A_STEP``
     - 0
     - L
     - bits 7:0 unsigned, increment of A from one pixel to the next
   * - 0x004
     - ``G_STEP``
     - 0
     - L
     - bits 23:0 signed, increment of G from one line to the next
   * - 0x008 + a
     - ``TX0[a]``
     - 0
     - F
     - bits 19:0 signed, transmit delay of angle a at pixel 0 of line 0,
       in 1/256 sample
   * - 0x00C + a
     - ``TX_PIXEL[a]``
     - 0
     - L
     - bits 11:0 unsigned, transmit delay step per pixel, 1/256 sample
   * - 0x010 + a
     - ``TX_LINE[a]``
     - 0
     - L
     - bits 15:0 signed, transmit delay step per line, 1/256 sample
   * - 0x020 + c
     - ``R0[c]``
     - 0
     - F
     - bits 13:0 unsigned, receive delay of channel c at pixel 0 of line 0,
       in 1/16 sample
   * - 0x028 + c
     - ``E0[c]``
     - 0
     - F
     - bits 23:0 signed, R0\ :sup:`2` - D of channel c at that pixel
   * - 0x030 + c
     - ``G0[c]``
     - 0
     - F
     - bits 23:0 signed, increment of D at pixel 0 from line 0 to line 1
   * - 0x038 + c
     - ``WEIGHT[c]``
     - 0
     - L
     - bits 7:0 unsigned, apodization weight of channel c
   * - 0x040
     - ``STATUS``
     - 0
     - 
     - RO; bit 0 beamforming, bit 1 recording, bit 2 a recorded frame waits
   * - 0x041
     - ``FRAME_COUNT``
     - 0
     - 
     - RO, bits 15:0, frames beamformed
   * - 0x042
     - ``WAIT_COUNT``
     - 0
     - 
     - RO, cycles in which a pixel of a line could not issue for want of
       sample data, saturating at 2\ :sup:`32` - 1 and cleared at each
       frame start
   * - 0x043
     - ``DELAY_HOLD``
     - 0
     - 
     - bits 7:0, bit c set when channel c is muted (see Geometry limits);
       writing 1 to a bit clears it, writing 0 leaves it

Here a = 0 to 3 is the angle index and c = 0 to 7 the channel of the
partition.

Function
--------

Scheduler
~~~~~~~~~

The scheduler counts strobes S from the start command. At each strobe, in
this order:

1. While pushes remain (p < PUSH_COUNT) and S >= PUSH_START[p], push p is on
   this strobe, with ``tx_trig`` and ``tx_push`` high and ``tx_sel`` =
   PUSH_FOCUS[p]. The push ends on strobe S + PUSH_LENGTH[p], and p
   advances. At most one push starts on a strobe.
2. Once every push has started, while tracking shots remain (n <
   TRACK_COUNT) and S >= TRACK_START + n x TRACK_INTERVAL, tracking shot n
   is on this strobe, unless a push started on it. The shot gives
   ``tx_trig`` with ``tx_sel`` = n mod ANGLE_COUNT. Its window opens
   ACQ_DELAY strobes later. If the window of an earlier shot had not yet
   been decided, that earlier shot is dropped and counted in
   ``SHOT_DROP``.
3. On strobe S = T + ACQ_DELAY - 1 of a shot on strobe T, the window is
   decided. The shot is recorded if no window is recording and fewer than
   two frame buffer halves are in use, and otherwise it is dropped and
   counted.
   A window is recording at strobe S while some of its 512 strobes come
   after S, so a decision on the last strobe of a window sees it ended.
   A recorded shot sends ``acq_start`` to all partitions with the angle, and
   takes one half. The 512 strobes after the deciding strobe are recorded.
4. A half is free again once the combiner has taken the last pixel of that
   frame from all four partitions.

A stop command ends the sequence, and no later push or shot starts. A shot
already on whose window is not yet decided is still decided, and a window
already recording is recorded and beamformed. Where pushes overlap,
``tx_push`` stays high until the last of them ends. The start command clears
the strobe count, the push and shot indices and the four counters. It keeps
the halves in use and a recording in progress. It also keeps a shot whose
window is not yet decided, which is decided as after a stop unless a shot of
the new sequence comes first and drops it. A stop or start command does not
end a push in progress. A push's end strobe, and a shot's decision strobe
and angle, are fixed when it goes on. If bits 0 and 1 of ``CTRL`` are
written together, the start wins.

All four partitions record or drop each shot together, because only the
scheduler decides. Each recorded shot yields exactly one frame, tagged with
its shot number n and angle n mod ANGLE_COUNT.

The tracking interval must be at least 512 strobes with 8 lanes and 557
with 4, so that one window ends before the next opens and the frame of shot
n has left its half before the window of shot n+2 opens. With a shorter
interval the scheduler drops shots as above.

Capture
~~~~~~~

Partition halves are used alternately, starting with half A after reset.
Strobe s of a window (s = 0 to 511) is stored for each channel as sample s,
in word s div 4 of that channel, bits 14(s mod 4)+13 to 14(s mod 4). Bank
2h+g holds half h of channel group g (channels 4g to 4g+3). Address bits 8:7
are the channel within the group and bits 6:0 the word. Bits 63:56 are 0.

Beamforming
~~~~~~~~~~~

A recorded half is beamformed once the previous frame of the partition has
issued all its pixels. Frames are beamformed in recording order. For frame
angle a, the pixels are issued line by line, from line 0 to line L-1, and in
each line from pixel 0 to pixel N-1.

Transmit delay. A 20-bit register X is set to TX0[a] at line 0 and increased
by TX_LINE[a] at the start of every later line. At pixel 0 of a line the
accumulator T equals X, and T increases by TX_PIXEL[a] from each pixel to the
next. The transmit delay in 1/16 sample is T >>> 4 (16 bits).

Receive delay. Each channel c keeps R (14 bits unsigned), E (24 bits signed)
and a line copy RL, EL, and a line increment G (24 bits signed). A (20 bits
signed) is shared by the channels of a partition. The normalizing functions
are defined on a pair (R, E) with E = R\ :sup:`2` - D for some D:

* Up(R, E): if E >= 0 the result is (R, E). Otherwise, with
  F(m) = E + 2mR + m\ :sup:`2` for m = 1 to 8, the result is
  (R + m, F(m)) for the smallest m with F(m) >= 0, or (R + 8, F(8)) if there
  is none.
* Fit_s(R, E) for s = 8 or 1: among the candidates R + s.m for m = -8 to 8,
  with error E + 2smR + s\ :sup:`2`\ m\ :sup:`2`, a candidate qualifies if
  its error is 0 or more, and the result is the qualifying candidate with the
  smallest m (R + s.m taken before it wraps). If E < 0 only m = 1 to 8 are
  candidates, and (R + 8s) with its error is the result when none
  qualifies. If E >= 0 only m = -8 to 0 are candidates, and m = 0 always
  qualifies. A candidate below 0 never qualifies.

All arithmetic in these functions is 24-bit for E and 14-bit for R. Then:

* Frame start: RL = R0[c], EL = E0[c], G = G0[c]; then
  (RL, EL) = Fit_1(Fit_8(RL, EL)).
* Start of line l >= 1: EL = EL - G, then G = G + G_STEP, then
  (RL, EL) = Fit_1(Fit_8(RL, EL)).
* Pixel 0 of every line: (R, E) = (RL, EL), and A = A0.
* From pixel k to k+1: (R, E) = Up(R, E - A), then A = A + A_STEP.

When RL and EL are exact (EL = RL\ :sup:`2` - D, D > 0) and D grows by A from
pixel to pixel, R is the smallest integer with R\ :sup:`2` >= D, that is the
ceiling of sqrt(D). This holds while D grows by 0 to 16R + 64 from one
pixel to the next (8 steps a pixel) and RL moves by at most 71 from one line
to the next. The geometry limits below keep inside both.

Delay and samples. The delay of channel c for a pixel is
tau = (T >>> 4) + R, 17 bits signed, in 1/16 sample. Its sample index is
i = tau >>> 4 and its fraction f = tau mod 16. Sample x(j) of the window is
the recorded sample for 0 <= j <= 511 and 0 otherwise.

Lane. v = x(i) x (16 - f) + x(i+1) x f, 19 bits signed, and
p = (v x WEIGHT[c]) >>> 6, 20 bits signed.

A muted channel (see Geometry limits) gives p = 0.

Partial sum. ``ps_data`` is the sum of p over the eight channels, 24 bits
signed. ``ps_line_end`` marks pixel N-1 of each line and ``ps_frame_end``
pixel N-1 of line L-1.

Combination and demodulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner adds the four partitions' partial sums of the same pixel into
x, 26 bits signed. If the four partitions' markers differ, ``MARKER_ERROR``
counts the pixel and the markers of partition 0 are used.

With k the pixel index within its line, the mixer gives
mI(k) = x, 0, -x, 0 and mQ(k) = 0, -x, 0, x for k mod 4 = 0, 1, 2, 3. Each of
I and Q is filtered along the line:
y(k) = m(k) + 4m(k-1) + 6m(k-2) + 4m(k-3) + m(k-4), with m(j) = 0 for j < 0,
30 bits signed. With s = DEMOD_SHIFT, the output is
sat16((y + 2\ :sup:`s-1`) >>> s) for s >= 1 and sat16(y) for s = 0, where
sat16 clamps to -32768 to 32767. A write of ``DEMOD_SHIFT`` takes effect from
one pixel on. The pixels before it use the old value and the rest use the new
one.

IQ buffers and read-out
~~~~~~~~~~~~~~~~~~~~~~~

The first pixel of a frame takes a free IQ buffer, the lower numbered one if
both are free. If neither is free, the whole frame is dropped and counted in
``FRAME_DROP`` at its first pixel. ``FRAME_COUNT`` counts a frame when its
last word is written. A buffer holds its frame until the read-out has sent word
511 of it. Complete frames are read out in the order in which they were
written.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more channels of a group want a word of the same bank
     - one grant a cycle, to the channel holding the fewest words (held or
       already granted), ties to the lower channel. The pixel waits and the
       result is unchanged
   * - capture write and beamforming read on one bank
     - cannot happen, since the filling half and the read half are
       different banks
   * - a shot while a window records, or with both halves in use
     - not recorded, counted in ``SHOT_DROP``, ``tx_trig`` still given
   * - a frame with no free IQ buffer
     - dropped whole, counted in ``FRAME_DROP``
   * - read-out held off by ``rd_ready``
     - frames wait in the IQ buffers, and later frames drop as above
   * - a ring frame for a busy node
     - answered at once with ``error``
   * - a ring frame for a node in core reset
     - answered at once with ``error``
   * - a ring frame for an absent hop
     - leaves ``ring_out`` not done, ``hop`` reduced by 5
   * - a partition's combiner FIFO full
     - cannot happen, since the partition sends only against credits
   * - a write of 1 to a ``DELAY_HOLD`` bit in the cycle in which the bit
       is set (see Geometry limits)
     - the bit stays set

Geometry limits
~~~~~~~~~~~~~~~

The host computes the geometry registers from element positions, line
positions, the pixel step and the steering angle. The hardware result is
defined for any register values by the formulas above. It equals the
ceiling of the square root while:

* D > 0 at every pixel, and R stays below 2\ :sup:`14`;
* D grows by 0 to 16R + 64 from one pixel to the next, which a pixel step
  of at most half a sample in depth gives;
* RL moves by at most 71 (4.4 samples) from one line to the next;
* the transmit delay grows by at most 8 (half a sample) from one pixel to the
  next;
* T stays within its 20 bits along every line.

Under these, a channel's delay grows by at most one sample from one pixel to
the next, as the fetch unit requires. Outside them the result still follows
the formulas, with one exception. The fetch unit releases every word below
the first word that the current pixel needs, so a channel whose delay falls
back behind such a word is muted. For pixel k of a line let i(k) be the
channel's sample index and W(k) its first word: 0 for i(k) < 0, i(k) div 4
for 0 <= i(k) <= 511, and 128 for i(k) >= 512. At the first pixel k >= 1 of
the line with W(k) < W(k-1), the channel is muted, and it stays muted to the
end of the line. A muted channel gives p = 0 and needs no sample data. At the
next line start, the first line of the next frame included, it follows the
formulas again. A fall between a line's last pixel and the pixel beyond it,
which is never issued, mutes nothing and sets no bit. R and T never decrease
within a line, so only a wrap of R or T makes W fall.

Bit c of ``DELAY_HOLD`` is set when channel c is muted, at the end of the
first cycle in which the pixel at which it is muted is the head of the issue
order (the next pixel to issue), so that after the frame it names every
channel muted in some line since the host last cleared it. The host clears
bits by writing 1 to them, at any time, beamforming or not. A clear whose
register write falls in that same cycle leaves the bit set. A core reset clears the register and a ring reset
leaves it. The pixel at which a channel is muted may wait one cycle more,
which ``WAIT_COUNT`` counts.

With muting, every frame completes whatever the geometry registers hold.
Inside the limits, and when the partition is not still beamforming an
earlier frame outside them, a frame completes within the frame time given in
the plan, within 1,600 cycles of the shot's last recorded strobe. With the
read-out idle, word 0 of that frame is valid within the same 1,600 cycles.
Outside them a partition with 8 lanes issues every pixel of a frame within
2,100 + 3,100 L cycles of starting it (101,300 for L = 32), as long as the
combiner returns its credits. The plan (Frame time) derives the bound.

Release 1.0 has no muting and no ``DELAY_HOLD``. There a delay that falls
behind a released word leaves the partition waiting for that word, and only
a core reset ends the frame.
