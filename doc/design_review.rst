Design review
=============

The plan went through two reviews before the RTL was written, each against
the requirements and the plan alone. Each finding below gives a concrete
failing case, and each was fixed in the plan and the specification
(Interface). No requirement was eased. The last column names the
testbench run, assertion or timing report that fails on the fault.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two line registers per channel. At depth, with a line axis over a
       channel group, all four channels of a bank cross a word boundary on
       the same pixel every 4 pixels, and at least 2 cycles are lost every
       4 pixels (1,650 to 1,890 cycles a frame)
     - high
     - three line registers per channel, two words ahead
     - bench run conflict (32 lines at 0 degrees over the channel groups,
       fails above the frame bound of 1,522 cycles)
   * - R2
     - Answered ring frames were taken again by later nodes with hop 0, so
       one write reached several partitions
     - high
     - a node takes only valid frames with done clear and hop 0
     - bench run ring (writes each node, reads every node back)
   * - R3
     - Steered shots restarted the transmit delay at each line, so line 31
       of a 5 degree shot was 10.5 samples off
     - medium
     - per-angle line-step register added at each line start
     - bench run steered (5 degrees, 32 lines, against the model)
   * - R4
     - A pipelined acquisition broadcast reached partition 3 five to seven
       cycles after the strobe, so windows moved by one sample with the
       strobe spacing
     - medium
     - one scheduler register straight to every partition's input
       register, two cycles everywhere
     - bench run spacing (intervals 517 and random spacing), and timing of
       the broadcast, +3.98 ns placed to partition 3 (run top-p3), +4.62 ns
       routed with the sign-off extraction at the slow corner (run
       top-r10, ``make swb-final-timing``)
   * - R5
     - IQ read data crossed the short arm in the SRAM's own cycle, with no
       slack left
     - medium
     - read data registered under each IQ SRAM, three-entry skid buffer
     - timing of the IQ read path, +0.90 ns placed (run top-p3), +1.24 ns
       from the SRAM to the register under its pins routed (run top-r10,
       ``make swb-final-timing``), and bench run backpressure
   * - R6
     - A registered ``scan_en`` at the partition boundary is itself a scan
       cell driving its own enable
     - high
     - ``scan_en`` is not registered
     - scan shift simulation (``scripts/scan_shift.py``), in which the
       partition's five chains and the top's 25 pass on the final netlists
       (runs part-e5, top-r10)
   * - R7
     - Resetting the handshake's held data corrupts an access in the other
       domain
     - medium
     - only request, acknowledge and control flops are reset
     - bench run resets (each reset in each cycle of a ring handshake)
   * - R8
     - Ring answers did not name their node, so four reads of one address
       with one node busy could not be told apart
     - medium
     - each node increments the hop of every done frame it passes
     - bench run ring (several requests in flight, one node busy)
   * - R9
     - With 4 lanes, back-to-back shots found both halves busy
     - medium
     - minimum tracking interval, shots without a free half dropped and
       counted
     - bench run drop (interval below the minimum, ``SHOT_DROP``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each partition decided alone whether to drop a shot, so partitions
       stalling differently could record different shots, and the combiner
       added different shots with matching markers
     - high
     - the scheduler alone records or drops each shot, for all partitions,
       and a half is free once the combiner has taken the frame's last
       pixel from all four
     - bench runs drop and workload (every frame against the model)
   * - S2
     - Reserving a half at the shot dropped a shot whose window opened only
       later, and the 4-lane interval of 535 strobes let frames queue
     - medium
     - the half is reserved when the window opens, with minimum intervals
       of 512 strobes with 8 lanes and 557 with 4
     - bench run drop, and the interval derivation in the plan
       (Implementation plan, Tracking interval)
   * - S3
     - After a dropped frame the reader could not tell which shot or angle
       a frame belonged to
     - medium
     - shot number and angle kept with each frame and shown on
       ``rd_shot`` and ``rd_angle`` for the whole frame
     - bench run backpressure (frames matched by ``rd_shot``)
   * - S4
     - A core reset after the core had acknowledged, before the ring side
       saw it, left the request raised, and the access was performed again
       after reset
     - high
     - a busy node that sees its core domain in reset withdraws the
       request and answers with an error, and the minimum core reset covers
       that withdrawal
     - bench run resets (each reset in each cycle of a ring handshake)
   * - S5
     - Hold was planned only at the fast corner, so a slow-corner hold
       miss between levels could pass
     - medium
     - setup and hold in both modes at both corners, at each level and in
       the flat timing across the hierarchy
     - sign-off timing at both levels (runs part-e5, top-r10), and the flat
       timing script on those runs, hold +0.130 ns slow and +0.018 ns fast

Architecture changes after the first synthesis
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The partition holds 5,397 flip-flops (three line registers a
       channel, the delay generators' state and line copies, the geometry
       registers, the lane pipelines), all scan flip-flops of 63.5 um2, and
       56,194 cells at the floorplan. Its cell area is about twice the planned
       0.41 mm2, so the planned 1,670 by 960 um outline gives over 100%
       utilization (run part-r1, GPL-0301). No function can be removed and
       8 lanes are needed for the 1,600-cycle frame bound.
     - high
     - the partition keeps its width and takes the height that 52%
       utilization gives, the long arm grows by the same amount, and the
       notch keeps its size above it, so the die grows in height
     - the floorplan check in CI (utilization), the sign-off goal on the
       partition's die area and the placement runs of both levels

Review of the combiner tree
---------------------------

The combiner was changed from four FIFOs with one pop into a tree of three
stages (Implementation plan, Combiner), after its sum missed setup on the
routed top (run top-r5). The changed plan was checked before the RTL
change, against the requirements and the plan alone, with a cycle model
built from the plan's text. The cases were the credit round trips, a
partition stalled for 40 cycles and then another, a partner absent for
1,000 cycles, 300 random stall patterns, a dropped shot, a frame with no
free IQ buffer, each reset in mid-frame and all 256 combinations of the
four partitions' markers. No pixel was lost, duplicated or mispaired, and
no FIFO overflowed or deadlocked. The findings below concern the text of
the plan around the change, and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The floorplan, clock and budget sections still named a register
       stage above each partition. Built as written, it makes a
       partition's credit round trip D + 7 and its latency 10, and 16
       credits then hold one pixel a cycle only for D up to 9 (1,150
       cycles for 1,024 pixels at D = 11)
     - medium
     - the stages' input and credit registers take the place of that
       stage, and the budgets name the hop of up to 900 um
     - bench runs workload and conflict (frame_cycles against the bound),
       bench run stall
   * - C2
     - D was not stated, so the credits could not be checked. At D = 12 a
       partition runs at 16/17 of a pixel a cycle
     - low
     - D of about 6 cycles stated, with the rules D + 5 <= 16 and at least
       7 credits a pair stage
     - bench run workload (one pixel a cycle between conflicts,
       frame_cycles 1,253)
   * - C3
     - The bus from stage B to stage C was counted without its valid
     - low
     - 29 wires and the credit wire
     - the strip's track count (Implementation plan, Inside corner), and
       every bench run
   * - C4
     - The frame-time figures and the frame start of about 30 cycles did
       not hold the combiner's added cycles
     - low
     - frame start of about 40 cycles, about 1,384 cycles with 32 lines
     - bench runs workload, conflict and far (``FIGURE frame_cycles``)
   * - C5
     - The clock plan did not say which tap clocks stages A and B, which
       lie between two partitions' taps, so the skew on their hops and
       inside them was not budgeted
     - low
     - each stage hangs whole on one tree, the tap nearest its mean
       position when most of it lies in the strip and the register root
       otherwise
     - the spine's report of each stage's tap in the clock tree log, and
       sign-off hold at both corners (runs top-r7, top-r10)
   * - C6
     - A half taken as free at a pair stage would be freed while partition
       3 still holds up to 8 unissued pixels of the frame
     - low
     - the half is freed by the output register's frame end, after stage C
     - bench runs workload and drop (back-to-back shots against the model)

Review of ECO 1
---------------

Release 1.1 mutes a channel whose delay falls back behind a released word
(Implementation plan, Delay guard; Interface, Geometry limits). The changed
plan and specification were checked against the requirements alone, by
working these cases through the specification's formulas: a fall at the
first and at the last pixel of a line, in each channel of a bank (two of
them on one pixel, one while another waits for a grant), a line in which W
falls twice or falls and rises again, both frame-buffer halves in use, a
core and a ring reset during a fall, a host clear in the cycles around a
new fall, the frame-time bound outside the limits, and outputs inside the
limits. The findings and their fixes follow. The plan's first form
registered the previous pixel's word at each issue and set the status bit
on every cycle of a fall.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - After the last issue of a line the head holds the pixel beyond the
       line. A fall onto that pixel (a wrap of T or R exactly there, which
       a geometry inside the limits can give when R wraps at the line's
       last pixel) would set the mute, and a mute that won over the line
       load would silence the whole next line with no status bit
     - high
     - the fall counts only with ``head_valid``, and the line load wins
       over a fall in the same cycle
     - bench run stall, ECO phase (``mute/beyond``: W falls only between a
       line's last pixel and the pixel beyond it, on inner lines and on the
       last, in channels of both groups; every IQ word and ``DELAY_HOLD``
       against the model)
   * - E2
     - The status bit was set in every cycle of a fall, so a host clear in
       the cycle after a fall, or while the falling pixel waited for a
       grant, was lost, and a second fall in the same line set the bit
       again after a clear
     - medium
     - the bit is set by ``fell``, true only in the first cycle of the
       falling head and only while the channel is not yet muted, and the
       specification names that cycle
     - bench run far, ECO phase (``mute/sweep``: a second fall in a line,
       a clear swept around the falls)
   * - E3
     - Loading the previous word at each issue put 72 enable loads on
       ``issue``, whose fanout tree ends at the delay generators' loop
       registers (+0.035 ns, run part-v9), and the plan gave no slack for it
     - medium
     - the previous word is copied every cycle and one ``stepped``
       register marks a head brought by an issue, 16 loads on ``issue``
     - sign-off slack of the ECO's partition, +0.045 ns after the sizing step (run part-eco1-t7)
   * - E4
     - The plan named the ECO but gave no method: clock, reset, hold
       repair, scan stitching of the new flops, the shift simulation, and
       the ECO's own sign-off configuration with a frozen table
     - medium
     - the Implementation plan's ECO 1 section
     - the ECO's sign-off (frozen, goals) and the scan shift check on the
       ECO's netlist
   * - E5
     - A frame inside the limits recorded while the partition still
       beamforms a frame outside them finishes long after its last strobe,
       against the specification's 1,600 cycles
     - low
     - the specification states the 1,600 cycles only when no earlier
       frame outside the limits is still being beamformed
     - specification (Geometry limits)
   * - E6
     - The bound outside the limits holds for 8 lanes only (4 lanes and
       L = 8 can take 27,780 cycles against 26,900)
     - low
     - the specification states it for 8 lanes, the only count built
     - specification (Geometry limits)
   * - E7
     - The plan's frame time still gave about 20 cycles for the first
       line's preparation, where the unit takes 32
     - low
     - 32 cycles, about 1,396 cycles for 32 lines
     - bench run conflict (``FIGURE frame_cycles``)
   * - E8
     - The weight mask is right only if the lane registers the weight in
       every cycle, one stage after the pixel's samples; one stage off,
       the falling pixel keeps a non-zero product and the next line's
       first pixel is lost
     - low
     - the plan states the stage (``weight_held`` with the interpolation
       of the pixel issued a cycle before)
     - bench run limits, ECO phase (``mute``: falls at pixel 1 and at a
       line's last pixel, with the samples on either side of the wrap shown
       by angles 0 and 1, against the model)
