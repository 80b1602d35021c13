Verification
============

The design is checked against a reference model in Python
(``model/swb_model.py``) that computes each IQ frame bit for bit from the
recorded RF and the register settings, by the formulas of the interface
specification. A self-checking testbench (``tb/swb_tb.sv``) drives the top
level through its ports only, configures it through the register ring and
compares every read-out word with the model's frames. The model writes the
expected data of each run into ``tests/cases/``, and ``tests/gen_cases.py``
regenerates all of it.

RF stimulus
-----------

The testbench and the model compute the same RF, so no RF is stored. For a
run with seed ``seed``, the sample of channel c (0 to 31) on scheduler strobe
S is, in 32-bit unsigned arithmetic modulo 2\ :sup:`32`:

.. code-block:: text

   x = seed + S * 0x9E3779B1 + c * 0x85EBCA77
   x = x ^ (x >> 16)
   x = x * 0x7FEB352D
   x = x ^ (x >> 15)
   x = x * 0x846CA68B
   x = x ^ (x >> 16)
   sample = bits 31:18 of x, as a signed 14-bit number

This is full-scale noise-like RF. Strobes sent before strobe 0 carry the
same function with S taken as 0.

Strobe spacing is 6, 6, 6, 5 cycles repeating (5.75 on average, 20 MS/s at
115 MHz) in spacing mode 0. In mode 1 the gap after strobe S is 5 cycles
when bit 0 of the sample that the RF function gives for channel 99 at strobe
S is 1, and 6 cycles otherwise.

Run files
---------

Each run NAME that uses the model has a folder ``tests/cases/NAME/`` with
these files, all read with ``$readmemh``.

``case.hex``, one 32-bit word a line:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - seed
   * - 1
     - spacing mode (0 or 1)
   * - 2
     - number of strobes to send after the start command
   * - 3
     - number of frames in ``frames.hex`` (recorded shots)
   * - 4
     - read-out mode: 0 always ready, 1 ready held low from strobe word 5
       to strobe word 6, 2 ready high one cycle in three
   * - 5, 6
     - strobes of the read-out hold for mode 1
   * - 7
     - expected ``SHOT_DROP``
   * - 8
     - expected ``FRAME_DROP``, or 0xFFFFFFFF where it depends on timing
   * - 9
     - ``LANES``, which selects the frame bound

``regs.hex``, one 64-bit word a line: bits 51:48 the node (0 the top, 1 to 4
the partitions), bits 40:32 the address, bits 31:0 the data. The list ends
with a word whose bit 63 is set. The testbench writes them in order through
the ring, then writes 1 to ``CTRL`` of the top.

``frames.hex``, one 32-bit word a line, two for each recorded shot in shot
order: bits 15:0 the shot number and bits 17:16 the angle; then the number
of the shot's last recorded strobe.

``iq.hex``, one 64-bit word a line: 512 words for each recorded shot, in the
order of ``frames.hex``.

A frame arriving at the read-out is matched to its expected frame by
``rd_shot``, so frames dropped at the IQ buffers are simply absent. Each
frame that does arrive must equal its expected frame word for word, and
frames must arrive in increasing shot order.

The drop run and the limits run each read a second set of files, from
``tests/cases/drop/halves/`` and ``tests/cases/limits/steep/``, which they
run after a core reset.

Runs
----

The bench has twelve runs (``+test=NAME``), all under 40 s together
in Verilator. Each has a watchdog that prints ``BENCH FAIL`` if it does not
end in time.

The runs that measure the frame time fail above the frame bound. With 8
lanes the bound is the frame time of 1,024 + 10L + 40 cycles
(Implementation plan, Frame time) with a tenth added for the start of the
read-out, which ``frame_cycles`` includes, and for the rounding of the
estimate. This gives 1,346 cycles with 16 lines and 1,522 with 32. With 4
lanes the bound is 3,200 cycles. A fetch unit that spends bank cycles on
words that no pixel needs is seen only through this bound.

In the stall run one partition waits on its banks far longer than the line
starts take, so the bound has the largest ``WAIT_COUNT`` of the four
partitions in place of the 10L cycles of the line starts, that is 1,024 +
``WAIT_COUNT`` + 40 cycles with a tenth added. A combiner that holds back
the slow partition, or loses cycles while the other three wait for credits,
shows through this bound.

Every model run ends, once the design is idle, by reading ``WAIT_COUNT`` of
each partition twice, 40 ring cycles apart. No pixel is due in an idle
partition, so the two values must be equal. The check can fail only when
the pixel after the last one of a frame needs a word that no channel has
fetched, which the steep case of the limits run provides.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content and checks
   * - workload
     - push line of 8 pushes, then back-to-back tracking shots at 512
       strobes, 4 angles, 16 lines, full-scale RF and the read-out always
       ready. Every IQ word is checked against the model. The run prints
       ``FIGURE frame_cycles N``, the largest number of cycles from a
       shot's last recorded strobe to word 0 of its frame becoming valid,
       which bounds the cycles to its last IQ pixel written from above, and
       fails above the frame bound. It also gives the activity for power
   * - conflict
     - 32 lines at 0 degrees with the line axes over channel groups, so all
       four channels of a bank cross a word boundary on the same pixel;
       prints ``FIGURE frame_cycles N`` and fails above the frame bound
   * - steered
     - a 5 degree plane wave with 32 lines and its per-line transmit step,
       against the model; ``tx_trig`` timing for pushes and tracking shots
   * - window
     - steep and shallow geometry with delays below sample 0 and beyond
       sample 511, largest region (8 lines of 128 pixels)
   * - spacing
     - tracking intervals that are not a multiple of 4 strobes (513 and
       517), random strobe spacing, every window against the model
   * - drop
     - a tracking interval below the minimum. The dropped shots are
       counted in ``SHOT_DROP``, and each frame that arrives carries the
       shot number of a recorded shot. Then, after a core reset, four shots
       at the minimum interval with the lines over partition 3 and its
       transmit step raised to 700, so that its delays grow by about three
       samples a pixel and a frame holds its half for about 610 strobes.
       Shot 2 finds both halves in use, and any hold from 512 to 768
       strobes gives the same outcome
   * - backpressure
     - read-out held off until frames are dropped, checking ``FRAME_DROP``
       and the frames that arrive, identified by ``rd_shot`` and
       ``rd_angle``
   * - ring
     - reads and writes to every node, checking that no other node
       changed; several requests outstanding with one node busy, checking
       that each answer names its node; a frame for an absent hop. Then, for
       each node in turn, a read followed by 24 frames for absent hops and a
       write, so that the read's answer still waits for an empty slot when
       the write reaches the node, long after the handshake has returned to
       idle. The write must be answered with an error and not performed, and
       the read's answer must leave after it with the register's value
   * - resets
     - each reset alone in mid-traffic and an access in the first cycle
       after it ends; both resets at their minimum length from a random
       start state; each reset asserted in each cycle of a ring handshake;
       a frame on ``ring_in`` for the first ring edge after both resets end,
       which must be ignored with ``test_mode`` low and must pass the ring
       with ``test_mode`` high. The ID of one node is read in every ring
       cycle around a core reset released 2 ns before a rising ``clk``
       edge, with a ring edge 2.5 to 6.2 ns after the first or the second
       rising ``clk`` edge after the release. Every level leaves core reset
       on the same edge, so all five nodes must take their first read in
       the same ring cycle, counted from the cycle in which the read reaches
       the node, and no node may take a read that it held only while its
       core domain was in reset. The specification bounds that ring cycle
       only from above (three ring cycles after ``rst_n`` rises), so the
       nodes are compared with one another, and the bound itself is not
       checked. Then two shots against the
       model with the lines over partition 1, whose transmit step of angle
       1 is raised to 384 as in the stall run, so that the FIFOs of the
       other partitions fill during frame 1. A core reset of 200 ns is
       placed at 11 points of frame 1, from 16 cycles after its last
       recorded strobe to 200 words into its read-out. Three more resets,
       near a quarter, a half and three quarters of frame 1, are made with
       ``test_mode`` high and ``clk`` stopped for the whole reset, so that
       only the asynchronous clear acts on the core. After each reset the
       configuration is written again and frame 0 of the next sequence must
       equal the model, with ``MARKER_ERROR`` at 0 and no word at the
       read-out from the reset until the last recorded strobe of that
       frame. A whole run against the model ends the run
   * - far
     - one shot at 0 degrees with 16 lines, in which one channel of each
       partition (2, 5, 0 and 7 of partitions 0 to 3) has ``R0`` raised by
       8,320 (520 samples) with ``E0`` kept, so that its delays lie beyond
       sample 511 for the whole frame while the rest of its bank fetches at
       one sample a pixel; against the model, prints ``FIGURE frame_cycles
       N`` and fails above the frame bound
   * - limits
     - two shots with partition registers drawn at random within their
       widths and outside the geometry limits, small ``R0`` with large
       positive ``E0``, ``E0`` just above 2\ :sup:`19` and large negative
       ``E0`` among them; against the model, which is exact for any register
       values. A drawn channel is kept only if the first word that each pixel
       needs never falls within a line and some pixels lie in the window,
       because the fetch unit never returns to a word it has passed. Then,
       after a core reset, one shot of ``limits/steep`` with 8 lines, in
       which the transmit step of partition 0 is 4,095 (16 samples a pixel)
       and every line ends between samples 466 and 481. The pixel after the
       last one of the frame then needs a word four words on, which no
       channel has fetched, and ``WAIT_COUNT`` of partition 0 must still
       hold once the partition is idle
   * - stall
     - 16 lines over partition 2 (first line at 31, pitch 29), so that the
       four channels of each of its banks cross a word boundary on the same
       pixel every two or three pixels, and its transmit step raised to 384
       (1.5 samples a pixel, beyond the geometry limits). Within the limits
       the lines alone do not stall a partition, because its line registers
       keep two words of lead. Its delays grow by about two samples a
       pixel, each bank is asked for two words a pixel
       and the partition issues about one pixel in two cycles, while the
       other three wait only at line starts and are held back by their
       credits. Three shots, every IQ word against the model; fails unless
       the ``WAIT_COUNT`` of partition 2 exceeds that of each other
       partition by 256; prints ``FIGURE frame_cycles N`` and fails above
       the bound of the stall run

ECO 1 phases
------------

Release 1.1 runs the bench of release 1.0 with phases appended to four of
its runs (``eco/eco1/tb.patch``), so the runs stay twelve and the 1.0 part of
each is unchanged. The 1.0 bench itself also passes on the ECO's RTL. Each
phase starts after a core reset, reads ``DELAY_HOLD`` as 0 after the 1.0
frames, compares every IQ word with the model and reads ``DELAY_HOLD`` over
the ring after each frame, against the bits the model predicts
(``hold.hex`` beside each case, one word a frame, partition p in bits 8p+7
to 8p).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run, case
     - what the phase checks
   * - limits, ``mute``
     - 16 lines, three back-to-back shots (angles 0, 1, 0) with both halves
       in use. Partitions 0 and 1 fall in every channel, at pixel 1 and at
       pixel 63 of a line, on the first and the last line, two channels of
       one bank on the same pixel. Angle 0 shows the samples after the wrap
       and angle 1 those before it, so a mute one pixel early or late
       changes the IQ. Partition 2 mutes two channels that share banks with
       channels inside the limits. Partition 3 wraps T at angle 0 only, so
       its frame at angle 1 follows a muted one. ``DELAY_HOLD`` is cleared
       by writing 1 after each frame and read again as 0; writing 0 leaves
       the bits, a ring reset leaves them and a core reset clears them
   * - resets, ``mute``
     - first a write to ``WEIGHT[3]`` of partition 0, with ``clk`` stopped
       for a core reset with ``test_mode`` high two ``clk`` edges after the
       node raises its request, so that the request has passed the node's
       synchronizer. The write must be answered with an error and
       ``WEIGHT[3]`` must read 0 after the reset. Then a ring reset 600
       cycles into a muting frame, after which the frame still matches the
       model and the bits of the falls before the reset stay set; a core
       reset 600 cycles into another, after which ``DELAY_HOLD`` reads 0 and
       no word of that frame is read out; then a whole ``mute`` case again
   * - far, ``mute/sweep``
     - channels 0 to 6 of partition 0 fall on pixels 1 to 7 of line 0 and
       again at pixel 127, channel 7 only at pixel 127. The IQ shows
       channels 0 to 6 muted between their falls, and clears between the
       falls leave bits 0 to 6 clear while bit 7 is set, so a second fall in
       a line sets nothing. One clear a frame is swept in steps under one
       ``clk`` period across the falls (23 frames): each bit goes from set
       to clear once as the clear comes later, and the bits of one frame
       form a thermometer in the order of the falls
   * - stall, ``mute/steep``
     - 32 lines, every channel crossing the window at 16 samples a pixel and
       muted near each line's end; prints ``FIGURE mute_frame_cycles N``,
       from the last recorded strobe to the first read-out word, and fails
       above the bound of 2,100 + 3,100 L cycles
   * - stall, ``mute/beyond``
     - 16 lines, two back-to-back shots (angles 0 and 1) in which W falls
       only from pixel 63 of a line to the pixel beyond it, which the delay
       tracker reaches but never issues. Partitions 0 and 1 wrap R there in
       both channel groups, on inner lines (5, 8 and 10) and on line 15, two
       channels of one bank together in partition 1, while R of the lines
       on either side stops just short of the wrap. Partition 3 wraps T
       there, on line 15 at angle 0 and on line 7 at angle 1. Nothing is
       muted, so ``DELAY_HOLD`` reads 0 after each frame. At angle 1 the
       line's last pixel, the next line and line 0 of the next frame lie in
       the window, and the case generator checks that a mute from that
       pixel or through that line changes the IQ. At angle 0 the pixel
       beyond the line needs words that are already released

The sweep cannot see the cycle in which a clear is performed or a bit is
set, so it shows that no clear that arrives before a fall loses it, but not
which of the two wins in the same cycle. That rule rests on the RTL
(``swb_hold_status``) and its mutants. Run on the RTL of release 1.0, the
phases of the limits, far and resets runs end at the watchdog, the
``mute/steep`` phase reads ``DELAY_HOLD`` as 0 and the ``mute/beyond`` phase
passes.

ECO 2 phase
-----------

Release 1.2 appends one phase to the far run (``eco/eco2/tb.patch``, applied
after ECO 1's), so the runs stay twelve. It checks the rule that a write of
``DEMOD_SHIFT`` acts from one pixel on, for a write made after the stop
command while a frame recorded before the stop is demodulated.

The case ``shift`` is one tracking shot with ``ACQ_DELAY`` 1 and 8 lines.
Channel 3 of each partition has weight 1 and every other channel weight 0,
and the strobes end with the window. y then stays inside 16 bits, and the
case generator checks that no IQ value saturates at ``DEMOD_SHIFT`` 0, so
the IQ words hold y itself. The bench rounds them by the formula of the
interface specification (Combination and demodulation) to the value of any
shift, and the generator checks that rounding against the model for every
shift from 1 to 15.

Six frames are recorded in turn. Each is started, stopped after its last
recorded strobe, and given one write of ``DEMOD_SHIFT`` 160 to 165 cycles
after that strobe, one cycle later in each frame, from 15 to 0 and from 0
to 15 alternately. The write is sent 0.5 to 2.7 ns after a ``clk`` edge,
because one sent about 4.3 ns after an edge reaches the core's synchronizer
on an edge and may act a cycle later. Every pixel read out must have its
value at the old shift up to some pixel and its value at the new shift from
there on, where a pixel with equal values counts for either. The switch must
lie inside the frame, and a later write must not switch at an earlier pixel.
On the RTL of release 1.2 the switch moves from pixel 106 to pixel 111, one
pixel a cycle. On the RTL of release 1.1 the pixels in the mixer and
rounding registers at the write take the rounding constant of the old shift
and the new shift itself, and five of the six frames fail. A write from 0 to
15 shows this only where I or Q of such a pixel has y from -16,384 to -2 or
of 16,384 and more, so the frame at 163 cycles passes. The phase adds about
27,500 cycles, a fifth, to the far run.

Mutants
-------

The mutant check of the sign-off command runs this bench on mutants drawn
from the RTL of the partition and of the top. Every mutant that survived an
earlier version of the bench, and whose change is visible at the ports or
registers, has a check that fails on it. The held answer of the ring run
catches a node that takes a request while its answer waits, the
``WAIT_COUNT`` hold with the steep case of the limits run catches a fetch
head that stays live between frames, and the withdrawn write of the resets
run catches a request synchronizer that keeps its state through a core
reset with ``clk`` stopped. The surviving mutants below change no
port behaviour that the specification (Interface) defines, for the reasons
given. Lines are those of the RTL in which they were drawn.

For release 1.1 the check ran on the ECO's RTL with its bench at the
command's own draw and at two more (``--seed 2`` and ``--seed 3``), so that
more mutants fall in the new guard and status logic. Of the ten drawn there,
nine were caught and one survived, the muted weight given below. The two
extra draws also left eight survivors in the release's own logic that the
standard draw does not hold. The second stage of the ring node's request
synchronizer without reset (``--seed 3``) is now caught by the withdrawn
write of the resets run. The other seven are given below. Two of them change
only the cycles in which pixels issue.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - ``swb_part_ctrl.sv`` line 118, ``frame_lines`` without reset
     - ``frame_lines`` is read only through ``last_pixel``, ``last_line``
       and ``penultimate_line``, which act only in the states LOAD and RUN.
       A core reset puts the controller in IDLE, which it leaves only on
       ``begin_frame``, at the same edge that loads ``frame_lines`` from
       ``LINES``. The register is therefore always written before it is
       read.
   * - ``swb_part_ctrl.sv`` line 128, ``line`` cleared in every IDLE cycle
       and not only on ``begin_frame``
     - The two designs differ only while the controller is in IDLE, where
       ``line`` is not read, for the reason above. Both clear it on leaving
       IDLE.
   * - ``swb_part.sv`` line 344, enable of bank 1 stuck at 1
     - The bank then also reads in every cycle without a capture write or a
       fetch grant. Writes keep their enable, write flag and address. Fetch
       group 1 loads its pin register only in the cycle after its own grant,
       from the read of that grant, and nothing else takes the bank's read
       data. Only the SRAM's pins while idle, and its power, change.
   * - ``swb_ring_node.sv`` line 148, ``reg_strobe`` held for two cycles
     - The core side performs each access in two consecutive ``clk``
       cycles, and the acknowledge rises in the same cycle as before. A
       write stores the same data twice, and no register changes on an
       access in any other way. A core reset between the two cycles clears
       ``reg_strobe`` together with the registers. A read returns the value
       of the second cycle. Only ``STATUS``, ``FRAME_COUNT`` and
       ``WAIT_COUNT`` can change in that cycle, and the specification does
       not give the cycle in which a read samples its register, which lies
       behind the synchronizers of the handshake.
   * - ``swb_delay_guard.sv`` line 66 (release 1.1), the muted weight 1
       in place of 0 (drawn with ``--seed 2``)
     - The weight mask acts only on a pixel whose ``pixel_mute`` is set.
       Once ``mute`` is set, ``need_low`` and ``need_high`` are 0, so the
       fetch unit gives the lane zero samples and the product is 0 for any
       weight. The mask alone acts only when the falling pixel issues in its
       first cycle as head, before ``mute``. A pixel that needs a word then
       cannot issue: the word lies below the previous head's first word, so
       the fetch unit dropped it while that head waited, and it cannot be in
       flight, because words are requested in order and the previous head
       issued with a higher word already held. A pixel that needs no word
       (below or above the window) has zero samples. The one way round this
       would be a word still in flight under a head above the window, which
       needs the index to rise from inside the window to above 1,500 samples
       within three pixels (a fall back into the window is a wrap of R, 1,024
       samples), against at most 16.5 samples a pixel. The mask is kept
       as built, as a guard should the fetch order change; its mutants are
       not visible at the ports
   * - ``swb_fetch.sv`` line 235, ``flush`` inverted in the request of one
       channel of fetch group 0
     - The channel then also requests in IDLE, START and PREPARE, and not in
       LOAD. No bank is read in IDLE. Words read in PREPARE are discarded by
       the flush in LOAD, in the line registers and in flight, so every
       pixel takes the same samples. The channel's first request after LOAD
       comes one cycle late. While the other channels of its bank request in
       that cycle, the four first words still take four grants and nothing
       moves. Otherwise the first pixel of the line issues one cycle later
       and ``WAIT_COUNT`` grows by one. LOAD occurs at each frame start, and
       at a line start only while the preparation of the line is still busy,
       which a line of 32 or more pixels does not allow with 8 lanes
       (Implementation plan, Delay generation). The specification gives no
       latency of the partition, so the mutant costs at most one cycle a
       frame and changes no function. The frame bound cannot see a single
       cycle.
   * - ``swb_part_ctrl.sv`` (release 1.1) line 74, the arm of 8 lines
       never taken in ``penultimate_line``, and line 66, ``!penultimate_line``
       stuck at 1 in ``prep_line`` (both drawn with ``--seed 2``); line 82,
       bit 2 of ``line`` stuck at 0 in the arm of 16 lines (``--seed 3``)
     - Each of the three lets ``prep_line`` start a preparation at the load
       of the last line, for a line beyond the frame, in frames of 8 lines,
       of any line count or of 16 lines. None of them keeps a line of the
       frame from being prepared. The delay generators take
       ``line_r`` and ``line_e`` only at a line load, and the last line has
       none after its own. The extra preparation ends 32 cycles after the
       load. The last line spends a cycle in FIRST and at least 32 cycles in
       RUN, because it has at least 32 pixels and issues at most one a
       cycle, and the controller passes through IDLE before START. The
       preparation is therefore idle at least two cycles before the next
       frame start, which prepares line 0 from ``R0``, ``E0`` and ``G0`` as
       before. Only the line values held between frames change.
   * - ``swb_line_prep.sv`` (release 1.1) line 37, ``start_frame ||
       start_line`` stuck at 0 for ``channel`` (``--seed 3``)
     - ``channel`` is then not cleared when a preparation starts, but it is
       0 at every start. A core reset clears it, and a preparation ends only
       in step FINE of channel 7, where the 3-bit count wraps from 7 to 0.
   * - ``swb_part_ctrl.sv`` (release 1.1) line 152, bit 15 of
       ``frame_count`` stuck at 0 where a line that is not the frame's last
       ends (``--seed 3``)
     - The bit can differ only once ``FRAME_COUNT`` has reached 32,768
       frames since the last core reset. A frame takes at least 512 strobes
       of five cycles, so a run would need more than 83 million cycles, or
       0.73 s of simulated time. The bench check of the sign-off command on
       the ECO's configuration simulates about 0.42 ms a second, so such a
       run would take about 29 minutes against 40 s for all twelve runs.
   * - ``swb_fetch.sv`` (release 1.1) line 223, bit 7 of the request word
       of channel 7 stuck at 0 (``--seed 2``) and of channel 1 inverted
       (``--seed 3``)
     - Bit 7 is set only in a request word of 128, above the window, which
       is never requested, and the bank address takes bits 6:0. Stuck at 0,
       a request word of 128 reads as 0, so the channel asks again for its
       head's first word. After word 127 it then reads again words that it
       holds while its head passes the last words of the window, and after a
       fall from above the window the muted channel fetches again for the
       rest of its line, where it would request nothing. Inverted, the
       register holds each word and its copy above the window in alternate
       cycles, so the channel requests in every other cycle only, and after
       word 127 it also asks again for its head's first word. Every request
       still names a word at or above the head's first word, and a word read
       twice holds the same samples, because the read half is not written
       while it is beamformed. The samples of every pixel are unchanged, and
       only bank reads and the cycles in which pixels issue differ. Inside
       the geometry limits a channel needs at most one word in four pixels
       and keeps two words of lead, so requests in alternate cycles cost a
       cycle or two at a line start. With the mutant on, the workload,
       conflict, far and stall runs gave ``frame_cycles`` of 1,253, 1,409,
       1,244 and 2,230 for the stuck bit, as without it, and 1,251, 1,406,
       1,245 and 2,230 for the inverted bit, whose ``mute/steep`` phase gave
       a ``mute_frame_cycles`` of 9,284 against 9,252. The plan derives the
       bound outside the limits from at most 128 requests of a channel in a
       line, and a line with a fall from above the window can have up to 128
       more from this channel, which that derivation does not cover. The
       specification gives no latency of the partition, and no frame bound
       of the bench sees these cycles.
