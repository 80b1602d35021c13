Moleson-SWB implementation plan
===============================

Moleson-SWB is the shear-wave elastography beamformer of a portable
ultrasound ASIC, built in IHP SG13G2 for a 115 MHz core clock. It fires a
push line of focused pushes at successively deeper points, then fires
plane-wave tracking shots and beamforms a region of interest of 1,024 pixels
from each shot. The top level ``swb`` holds four copies of one hardened
partition ``swb_part``, each taking eight of the 32 RF channels, and the
units that schedule shots, combine the partitions' partial sums, demodulate
and buffer the IQ frames and send them out. A register ring on its own clock
runs through the top and every partition.

The ports, registers and the bit-exact function are given in the
specification (Interface).

Data flow
---------

The capture block strobes all 32 channels on ``smp_valid`` at 20 MS/s, one
strobe every 5 or 6 cycles. When the scheduler records a tracking shot,
every partition writes the 512 strobes of the shot's window into one half of
its frame buffer while the other half is beamformed. Each partition then
issues the frame pixel by pixel: a delay generator per channel tracks the
receive delay along the line, a fetch unit keeps the needed SRAM words in
line registers, the lanes interpolate and apodize, and an adder tree forms
the partition's partial sum. The top adds the four partial sums of each
pixel, mixes by the fs/4 sequence, filters along the line, rounds to 16-bit
I and Q and writes two pixels a word into one of two IQ frame buffers, from
which the read-out port sends complete frames.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``swb_capture``
     - partition
     - input registers of the sample bus, word assembly, writes of the
       filling half
   * - ``swb_delay_gen`` (8)
     - partition
     - receive delay of one channel, one pixel a cycle
   * - ``swb_line_prep``
     - partition
     - next line's starting receive delays of all channels, in the background
   * - ``swb_tx_track``
     - partition
     - transmit delay of the frame's angle
   * - ``swb_fetch`` (2)
     - partition
     - line registers, bank arbitration and read data capture of one
       channel group
   * - ``swb_lane`` (``LANES``)
     - partition
     - interpolation and apodization
   * - ``swb_adder_tree``
     - partition
     - sum of the lanes into the partial sum
   * - ``swb_part_ctrl``
     - partition
     - frame and half sequencing, pixel issue, credits
   * - ``swb_part_regs``
     - partition
     - register map of the partition
   * - ``swb_sched``
     - top
     - push line and tracking shots, window decisions, transmit trigger
   * - ``swb_combine``
     - top
     - tree of three ``swb_combine_stage``, each with two FIFOs, the sum
       of two streams and the credits, and the output registers
   * - ``swb_demod``
     - top
     - fs/4 mixing, low-pass filter along each line, scaling to 16 bits
   * - ``swb_iqbuf``
     - top
     - two IQ frame buffers and their writer
   * - ``swb_readout``
     - top
     - 64-bit valid/ready read-out with a three-entry skid buffer
   * - ``swb_top_regs``
     - top
     - register map of the top
   * - ``swb_ring_node``
     - both
     - register ring node and its handshake into the core domain

The SRAMs, clock gates and synchronizers stand behind the wrappers
``swb_sram_512x64`` (RM_IHPSG13_1P_512x64_c2_bm_bist), ``swb_clock_gate``
(sg13g2_slgcp_1, test enable on ``scan_en``), ``swb_sync`` (two flip-flops)
and ``swb_rst_sync`` (two flip-flops, bypassed by ``test_mode``).

Frame buffer and fetch
~~~~~~~~~~~~~~~~~~~~~~

A partition holds four 512x64 banks. Bank 2h+g holds half h of channel
group g, four channels a bank, 128 words of four samples for each channel.
Every fourth strobe completes a word on all eight channels, so each bank of
the filling half takes four writes in the 20 or more cycles before the next
word is complete. The read half is never written while it is beamformed, so
reads and writes never meet on one bank.

Each channel has three line registers: the word in use and the next two. A
channel requests a word whenever a register is free, so it stays two words
(eight pixels at one sample a pixel) ahead. In the worst case all four
channels of a bank cross a word boundary on the same pixel, every four
pixels. The four grants then take four cycles and the last data arrives two
cycles later, within the eight pixels of lead. The arbiter grants the
channel that holds the fewest words, which is the one that will need its
word first.

The SRAM's clock-to-output is 6.4 to 6.6 ns at the slow corner, so read data
is captured in a register under the data pins and used in the next cycle.
The registered requests, the grant and the SRAM address form one cycle that
cannot be pipelined, because the grant decides the next requests. A copy of
the arbiter sits at each bank's address pins.

Delay generation
~~~~~~~~~~~~~~~~

The receive delay sqrt(z\ :sup:`2` + dx\ :sup:`2`) is tracked incrementally
with an integer error term E = R\ :sup:`2` - D and no multiplier or square
root. Along a line D grows by A from pixel to pixel and A by a constant, so
each pixel needs E - A and at most eight unit steps of R. The eight
candidate steps are evaluated in parallel, which closes the loop in about
4 ns. Chained, they would not fit the cycle. At a line start the starting
delay moves by up to 71 sixteenths of a sample. This is done by one shared
unit per partition (``swb_line_prep``), which prepares the next line's start
for the eight channels in turn, a coarse and a fine step each, while the
current line is issued. A line has at least 32 pixels and the preparation
takes 32 cycles (four a channel), so a line starts without waiting for it.

The transmit delay of a plane wave is linear in the pixel and line indices
and comes from per-angle start, pixel-step and line-step registers, with one
tracker per partition. The line step is the per-line transmit term that a
steered shot needs.

Delay guard
~~~~~~~~~~~

Release 1.1 adds one delay guard per channel (``swb_delay_guard``) beside
the delay generator, and the register ``DELAY_HOLD`` (``swb_hold_status``)
beside the register map. Inside the geometry limits a channel's first word
W never falls within a line. A wrap of R or T can make it fall, and the
fetch unit has then released the word that the head pixel needs, since it
drops every word below the head's first word and never requests one again.
Release 1.0 waits for that word until a core reset.

The head's ``low_bound`` register holds W of the head pixel as the
specification defines it (0 below the window, 128 above it). The guard
copies it every cycle (``previous_bound``) and registers whether an issue,
and not a line load, moved the head in the last cycle (``stepped``). In the
first cycle of a head that an issue brought, ``previous_bound`` holds the W
of the pixel before, and the guard compares the two. All of its inputs are
registers, so the comparison settles early in the cycle. The channel falls
(``fell``) when the head's word is lower, ``head_valid`` is set and the
channel is not muted yet. A fall sets the ``mute`` register, which the next
line load clears, and the load wins over a fall in the same cycle.
``head_valid`` keeps the pixel beyond the line out: after the last issue of
a line the head holds that pixel, but the control unit is then preparing
or loading the next line, or idle. The decision is therefore taken in the
first cycle in which the falling pixel is the head, and acts from the next
cycle. Three things follow from it:

* the channel's ``need_low`` and ``need_high`` reach the fetch unit ANDed
  with the inverse of ``mute``, so a muted channel is always ready and the
  falling pixel waits at most one cycle;
* a per-channel ``pixel_mute`` register, taken at issue like the pixel's
  fraction (``mute`` or ``fell``), is the mute of the issued pixel. The
  lane registers the weight in every cycle (``weight_held``), in the same
  stage in which it registers the interpolation of the pixel issued in the
  cycle before, and the guard gives it zero while ``pixel_mute`` is set. So
  the pixel that falls and every later pixel of the line give p = 0 whether
  or not the falling pixel waited, and the first pixel of the next line is
  weighted again;
* ``fell`` sets bit c of ``DELAY_HOLD`` at the end of that first cycle. It
  is true for one cycle only, since ``mute`` is set from the next, so a
  second fall in the line sets nothing, and a host clear is lost only when it
  is written in exactly that cycle, where the set wins.

None of this touches the fetch loop (registered requests, grant, SRAM
address) or the delay generator's tracker loop, which binds the partition
(+0.035 ns in run part-v9). ``need_low`` and ``need_high`` leave their head
registers at the start of the cycle and reach the ready logic well before
the word comparisons do, so one more gate on them does not lengthen the
issue path. ``issue`` gains 16 loads (``stepped`` and the enable of
``pixel_mute`` in each guard), on the nets of its fanout tree that have
room under the library's fanout limit. The weight is registered in the lane (``weight_held``), so the
mask adds one gate ahead of that register, whose path starts at a register
map output. The read of ``DELAY_HOLD`` is ORed into the register map's read
data, which reads 0 at its address. That adds one gate to the ring read path,
which had 0.370 ns of slack in run part-v9.

Every 1.0 module keeps its RTL: the guards and the status register are new
modules, and ``swb_part`` only connects them. The ECO on the routed database
(see ECO 1) can then add new cells and reconnect a few nets, and leave every
1.0 cell where it is.

Frame time
~~~~~~~~~~

With 8 lanes a pixel issues every cycle between bank conflicts. A line start
refills every channel's line registers: four grants a bank for the first
words, two cycles of read latency and the second words where a pixel needs
them, about 10 cycles. The frame start adds the first line preparation (32
cycles), the partition's pipeline (about 6), the combiner (9), the
demodulator and the IQ writer, about 52 cycles. A frame of L lines therefore
takes about 1,024 + 10L + 52 cycles from its last recorded strobe to its
last IQ pixel, about 1,396 with 32 lines against the bound of 1,600 (the
32-line conflict test measured 1,409 in the sign-off command's bench runs of
part-v4 and top-v4). With 4 lanes each pixel takes two
cycles and the bound is 3,200.

Outside the geometry limits a line can take longer, but not without bound.
An unmuted channel's first word never falls within a line, so its word
requests rise strictly, at most 128 a line (words 0 to 127), and a line
takes at most 8 x 128 = 1,024 grants over the two read banks. A cycle in
which the head cannot issue for want of a word is the cycle of some grant or
one of the two cycles after it, while the word is read and captured, or the
cycle after the head moved and the channel's request is formed, or the cycle
in which a channel is being muted. A line of N pixels therefore takes at
most N issue cycles and 3 x 1,024 + N + 8 waiting cycles, with two more for
the line load, which is 2N + 3,082, below 2N + 3,100. The next line's
preparation (32 cycles) overlaps the line. Over a frame of L lines of
1,024/L pixels, with the first line's preparation and the frame start, a
partition issues every pixel within 2,100 + 3,100 L cycles of starting the
frame. The bound assumes that the combiner returns credits.

Combiner
~~~~~~~~

The four partial sums of a pixel arrive from partitions whose output pins
stand 1,710 um apart along the strip, at x 855, 2,565, 4,275 and 5,985 um,
and each partition stalls on its own bank conflicts. The combiner is a
tree of three stages of one design (``swb_combine_stage``). Stage A adds
partitions 0 and 1 and lies in the strip between their pins, stage B adds
partitions 2 and 3 and lies between theirs, and stage C adds the two pair
sums at the inside corner, beside the demodulator. Every pop, sum and
marker check is then local to one stage, and only registered hops and
credits cross the strip.

Each stream enters its stage through an input register and a FIFO. A stage
pops both FIFOs in the same cycle when both are non-empty and, at stages A
and B, stage C has a credit left. The popped heads are registered, added
in the next cycle and sent on from that sum register. Stage C's sum goes to
the combiner's output registers, which feed the demodulator. A stage passes
on the markers of its first stream (partition 0 at A, partition 2 at B, A
at C) and flags a pixel whose two heads' markers differ, and stage C also
passes on the flags of A and B. Since partitions 0 and 1, partitions 2 and
3, and partitions 0 and 2 are compared, a pixel is flagged exactly when some
partition's markers differ from partition 0's, and the markers used are
partition 0's, so the function at the combiner's output is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - stream
     - FIFO depth
     - credits
     - round trip in cycles
   * - partition into stage A or B
     - 16
     - 16, in the partition
     - D + 5
   * - stage A or B into stage C
     - 8
     - 8, in the sending stage
     - 7

D is the partition's latency from the issue of a pixel to its
``ps_valid``, about 6 cycles with 8 lanes (the pixel's valid register, the
two lane registers, the adder tree and its output register). The 16 credits
of a partition hold one pixel a cycle while D + 5 <= 16, and the credits of
a pair stage while they are at least 7. A partition spends a credit at
issue. The pixel takes D cycles to the partition's output register, one
to the stage's input register and one into the FIFO, where it is popped in
the same cycle if its partner is there.
The stage's credit register then pulses in the next cycle, the partition's
credit input register one cycle later, and the count is back one cycle
after that. Both streams of a stage come from partitions of the same
latency over hops of about 855 um, so neither waits for the other in steady
state, and the round trip equals the first combiner's. The partitions'
credits and 16-entry FIFOs are therefore those of the first combiner, and
the partitions are not changed. Between stages the round trip takes seven
cycles. These are the sending stage's pop, its head and sum registers,
stage C's input register and FIFO with its pop, its credit register and the
sender's credit input register. Eight credits therefore keep both pair
stages at one pixel a cycle. A chain of stages along the strip would not
keep that rate, because each partition nearer the corner would hold its
pixels, and its credits, until the chain's sum from the east arrived. With
four cycles a stage, partition 0's round trip would grow by eight cycles,
beyond its 16 credits.

The hop from stage B to stage C is a registered bus of 29 wires (valid, 25
bits of sum, two markers and the flag) across about 3.4 mm of the strip,
with its credit wire back. The acquisition broadcast crosses 6.3 mm of the strip
unpipelined with 4 ns to spare (run top-r5), so one cycle carries that hop
with margin. The stages' input and credit registers take the place of the
first combiner's register stage above each partition, so a partition's
output register drives up to 900 um of wire to its stage, as the partial-sum
budget allows (Timing budgets).

With no stall a pixel reaches the output registers 9 cycles after its
``ps_valid``: stage A or B takes four (input register, FIFO, head register,
sum register), stage C four more and the output register one. The first
combiner took 5, so the frame time grows by 4 cycles. The frame's last pixel
leaves stage C only once stages A and B have taken it from all four
partitions, so the half is freed by the output register's frame end. A
stalled partition stops its pair stage. The other partition of the pair then
fills its FIFO and runs out of credits, and stage C stops popping, so the
other pair stage runs out of stage C's credits and its partitions stop in
turn. No stage pops unless both FIFOs hold the same pixel's entries, because
each partition sends its pixels in order and every stream is a FIFO. A shot
that is not recorded sends no pixel from any partition, so no stage sees a
frame from only some partitions. A core reset clears the pointers, counts,
credits and valid flags of every stage together with the partitions, which
drop any frame in progress. The FIFO entries have no reset and are not read
until written again.

Tracking interval
~~~~~~~~~~~~~~~~~

The scheduler alone decides whether a shot is recorded, when its window
opens, so all partitions record or drop it together. A shot is recorded if
no window is recording and one of the two halves is free. A half is free
once the combiner has taken the frame's last pixel from all four
partitions. For no shot to be lost, the interval T must satisfy
T >= 512 strobes (one window ends before the next opens) and the frame must
leave its half before the window two shots later opens, 2T - 512 strobes
after its recording ended. The frame also must not take longer than T on
average, or frames queue until a shot is lost. At 5.75 cycles a strobe, the
bound of 1,600 cycles is 279 strobes and the bound of 3,200 cycles is 557,
so the minimum interval is 512 strobes with 8 lanes and 557 with 4.

Frame tags
~~~~~~~~~~

Each recorded shot is tagged with its shot number and angle. The tag is kept
with the frame in its IQ buffer and shown on ``rd_shot`` and ``rd_angle`` for
the whole frame, so a reader can tell which shot each frame belongs to after
shots or frames have been dropped.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` (in ``swb_pkg``) is 8. Values between 4 and 8 give the throughput
of 4, so only 4 and 8 are built. The frame bound of 1,600 cycles needs 8
lanes, since 4 lanes take two cycles a pixel and at least 2,048 cycles a
frame. At 8 lanes the partition holds 57,804 cells at the floorplan and
5,639 flip-flops (run part-r5), against the planned 17,000 cells and the
ceiling of 34,000. The lanes are about a quarter of the logic, so 4 lanes
would not bring the partition near the plan either. The excess is in the
flip-flops that the architecture itself sets (three line registers a
channel, the delay generators' state and line copies, the geometry
registers), each a scan flip-flop of 63.5 um2, and in the eight delay
generators with eight parallel candidates each. No function was removed,
and the outline follows the area instead (Partition outline).

The partition's planned size is therefore 108,000 cells, twice the 54,000
that it synthesizes to with 8 lanes (53,556 logic cells as the sign-off
command counts them, 61,002 cells with buffers and ties, in run part-e5),
in the same proportion as the first ceiling of 34,000 to the
first estimate of 17,000, which is kept here unchanged. The difference is
the flip-flops and candidates above (Design review, Architecture changes
after the first synthesis, finding A1).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - uncertainty (setup, hold)
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - 260 ps, 50 ps
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - 260 ps, 50 ps

The two clocks are asynchronous in every mode. The only crossings are the
ring handshakes and the reset synchronizers. In a handshake the request,
the acknowledge and the core-reset status pass two-stage synchronizers,
and the address, data, write flag and read data are held stable while they
are sampled. The constraints bound the ring crossings by ``set_max_delay
-ignore_clock_latency`` to one functional ``clk`` period (8.695 ns) in every
mode, and the reset inputs to one ``clk`` period of the mode (8.695 ns, or
40 ns in scan shift). Their hold checks are removed, and no clock group
hides a path.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain at both
levels. Each is asserted asynchronously and released through a two-stage
synchronizer of its own domain at each level. The partitions and the top
release within one cycle of each other, because their synchronizers see the
same port. The minimum length of each reset is four ``ring_clk`` periods and
four ``clk`` periods, whichever is longer. This covers the two synchronizer
stages of each domain and the ring node's withdrawal of a request that was
waiting on a core domain in reset. The node sees the core reset after at
most three ring cycles and lowers its request, so the core side, held in
reset, leaves reset with the request already low. A ring reset of four
ring periods is long enough for the core side to see its request fall
(three core cycles) and drop its acknowledge.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 40 ns. Each level has four chains
on ``clk`` and one on ``ring_clk``, and the top brings out all 25. Clock
gates take ``scan_en`` as their test enable. ``scan_en`` is not registered
at the partition boundary, because a registered copy would itself be a scan
cell that drives its own enable. No chain ends on a synchronizer's first
stage.

The flow swaps every flip-flop for a scan flip-flop at the floorplan and
stitches the chains after global placement, in the order of a serpentine
over 30 um columns. The partition's ``clk`` flops are split into four chains
of equal length by height (1,373 flops each), and its 147 ``ring_clk`` flops
form chain 4. The partition's chains end on their last flop, so a
partition's chain stays on the partition's own clock tree. At the top, each
of the 25 scan outputs leaves through a lockup latch (``sg13g2_dllrq_1``,
open while its clock is low) beside the port and clocked by the top's tree,
since that is where a partition's chain leaves the partition's tree. The
latch holds the data for half a period, which covers the skew between the
two trees in shift mode. The chain order is written beside each level's
database and read by the scan shift simulation.

Setup and hold are signed off in both modes at the slow corner (1.08 V,
125 C, maximum RC) and at the fast corner (1.32 V, -40 C, minimum RC), with
5% OCV and extracted parasitics. The flat timing across the hierarchy is
checked at both corners, for setup and hold, in both modes.

Clock trees
~~~~~~~~~~~

The partition's trees are built by the flow's tree builder in clusters of
eight sinks (the library's fanout limit) with buffers every 100 um. The
banks are taken off the tree before it is built, and each bank's clock pin
then gets a buffer of its own beside the nearest leaf buffer of the ungated
``clk`` tree, driven from that leaf's input. The banks are thus clocked one
buffer below the same branch point as that leaf's registers, instead of on
the builder's separate macro tree.

At the top, ``clk`` runs in a trunk of ``sg13g2_buf_16`` from the port along
the strip to the die's centre, at most 425 um between buffers. From there a
balanced binary tree of two levels reaches the four partitions' centres,
where each leaf drives its partition's clock pin and a tap for the strip
registers above that partition. Each stage of the combiner hangs whole on
one tree, so that no short path inside a stage runs between two taps' trees.
A stage hangs on the tap nearest its mean position if most of its registers
lie in the strip, and on the register root otherwise. In run top-r10 stage B
hangs on the tap of partition 2. Stages A and C hang on the register root,
because the placer drew most of their registers into the short arm, away
from the places that the floorplan gives them. The top's other sinks
(scheduler, stage C and the combiner's output registers, demodulator, IQ
buffer, read-out and the lockup latches) hang on one root beside the tree's
root, and the tree builder builds the trees below that root, below the four
taps and below every clock gate. The IQ SRAMs are placed on the tree as the
banks are in the partition. ``ring_clk`` is left to the tree builder at both
levels, since it has a 50 ns period and carries only the ring.

A partition's registers are clocked at its pin's arrival plus the insertion
delay of its timing view (2.05 ns at the slow corner, the mean of the
shortest and longest tree path in the view of the routed partition of run
part-e5). Once the trees are built, the flow adds buffers ahead of the early
side until the mean arrival of the top's registers outside the strip equals
the mean of the partitions', and the mean of each strip tap equals its
partition's, each within half a buffer. The trees are balanced at the slow
corner only. The fast corner follows because both sides are buffer chains of
the same cell.

Floorplan
---------

The die is the bounding box of an L. The chip's front-end capture block
fills the notch at the upper right, 5,110 by 610 um, which is kept free on
every layer by placement and routing blockages. The hand-off LEF marks the
L with an OVERLAP shape. The partitions set the height of the long arm below
the notch, so the die is 6,840 um wide and H + 730 um tall for a partition
height H, which gives 2,412.1 um with the outline of 1,682.1 um derived
below. The first plan had partitions 960 um tall and a die of 6,840 by
1,690 um. The partition outgrew it at the first synthesis (Design review,
Architecture changes after the first synthesis), and the notch kept its
size.

The long arm holds the four partitions unmirrored at y 20 and x 20, 1,730,
3,440 and 5,150, with 40 um channels between them. A 100 um strip above them
carries the combiner's pair stages and their hops west, the ring return and
the scan chains, and the unpipelined acquisition broadcast east. The short
arm (x 0 to 1,730, from the strip to the top of the die) holds the two IQ
SRAMs along its north edge with their pins facing south and the top's logic
below them. The scheduler and read-out lie at the west edge, the combiner
and demodulator toward the inside corner. Stage A of the combiner lies above
partitions 0 and 1, stage B above partitions 2 and 3, and stage C with the
output registers beside the demodulator (see Combiner). The transmit,
read-out, ring, clock, reset and test ports leave on the short arm's west
edge. The sample bus enters from the notch edges in the capture block's
channel order: channels 0 to 7 on the notch's west edge near its foot,
channels 8 to 31 on its south edge above their partitions. ``smp_valid``
enters on the notch's south edge at x 3,420 um, halfway between the gaps of
partitions 0 and 3, so that its longest run to a partition is half the row
(run top-p2).

A partition is 1,670 um wide, set by two banks of 784.48 um and the 80 um
feedthrough gap between them. Banks 0 and 1 (half A) lie along its north
edge with their pins facing south, banks 2 and 3 (half B) along its south
edge, mirrored so that their pins face north, in the same columns. The
logic band between them holds channel group 0 in the west column and group 1
in the east column, with the arbiters at each bank's address pins and the
read data registers under the data pins. The adder tree, ring node and
control lie at the centre under the gap. All north-edge pins lie in the gap,
where Metal2 and Metal4 cross the north strip without using Metal5 or
TopMetal1. ``ring_in`` is on the west edge and ``ring_out`` on the east
edge, at the same height.

Partition outline
~~~~~~~~~~~~~~~~~

Partition utilization is the standard cell area (with clock tree, buffers,
tie and antenna cells, without fill) over the core less the SRAMs and their
halos, on the routed database, and is set to 52%. The width is fixed by the
banks and the gap, so the height H follows from the routed cell area C. The
core is inset by ten sites at the sides and one row at the top and bottom.
Each bank has a halo of 40 um at its sides and 20 um above and below, and
the banks stand against the core's top, bottom and outer edges, so only the
halo's inner part lies in the core. The banks and halos of each row then
take the core's whole width over 191.34 + 20 um, whatever the gap:

.. code-block:: text

   free area = 1,660.32 x (H - 7.56) - 2 x 1,660.32 x 211.34
             = 1,660.32 x (H - 430.24) um2
   H = C / (0.52 x 1,660.32) + 430.24

The first outline, 1,670 x 1,701 um, came from an estimate of C at the
floorplan that subtracted the halos in full. Routed (run part-r9), the cells
take C = 1,080,517 um2 of a free area of 2,109,868 um2, which is 51.2%. With
that C the formula gives H = 1,681.8 um. Rounded to whole rows of 3.78 um,
H is 1,682.1 um (445 rows, 443 of them in the core), with a free area of
2,078,486 um2 and an estimated 52.0%. Routed at that outline (run part-r10,
with the ring pins raised as well) the cells take 1,077,347 um2, which is
51.8% (``scripts/utilization.tcl``). The outline is 1,670 x 1,682.1 um, with
the core from (4.8, 3.78) to (1,665.12, 1,678.32). It is in use from
commit 762a54d, and the die is 6,840 x 2,412.1 um.

Pins and tracks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - place
     - signals
     - room
   * - partition gap, north edge
     - 160
     - 80 um holds 166 Metal2 and 166 Metal4 tracks at 0.48 um, so the pins
       take every other track of the two layers
   * - top strip, at the inside corner
     - 147, and 112 joining
     - see Inside corner
   * - notch south edge, per partition
     - 112
     - the sample bits drop straight onto the partition's gap pins on
       Metal2 and Metal4
   * - short arm, west edge
     - about 245
     - transmit 6, read-out 85, ring 96, clocks and resets 4, test 52 over
       the 610 um of the short arm's west edge above the strip

Inside corner
~~~~~~~~~~~~~

Every net between the long arm east of partition 0 and the short arm turns
at the inside corner, x 1,730 um, where the strip meets the foot of the
notch. The nets that cross the strip there are counted below.

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - nets across the strip at x 1,730 um
     - count
   * - stage B to stage C, valid, 25 sum bits, 2 markers, flag, credit
     - 30
   * - partition 1 to stage A, 24 data bits, valid, 2 markers, credit
     - 28
   * - ring return from partition 3
     - 48
   * - scan inputs and outputs of partitions 1 to 3
     - 30
   * - acquisition broadcast
     - 3
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``smp_valid``
     - 5
   * - ``clk`` trunk, ``ring_clk`` tree
     - 3
   * - total
     - 147

The strip's horizontal layers are Metal3 and Metal5, each with 238 tracks in
100 um at the 0.42 um pitch. The top's grid in the strip uses Metal1 rails
and TopMetal1 and TopMetal2 straps, so both layers stay free for signals.
Global route may use half of the Metal3 tracks and 90% of the Metal5 tracks,
333 tracks across the strip, and the 147 nets take 44% of them. The 112
sample bits of channels 0 to 7 join at the corner, since their pins stand on
the notch's west edge from 6.5 um above its foot, and run west to partition
0's gap over the strip and the foot of the short arm, which brings the
corner to 259 of 333 tracks in the strip alone. The first combiner put 84
partial-sum and credit wires through this cut and its four FIFOs around it,
and global route left 155 edges over capacity there (run top-r5). With the
tree the strip keeps its height of 100 um. The flow lets global route finish
with congestion, so that its map can be read, and a run goes on to the
detailed route only with no edge over capacity in its record. The fallback
is a strip of 150 um, with the die 50 um taller and the taps moved with it.
It is not used, because every run with the tree routed globally with no edge
over capacity (runs top-t1 and top-r6 to top-r10).

Timing budgets
--------------

Paths between the levels run from register to register. Each boundary is
budgeted at the slow corner against the 8.695 ns period less 260 ps of
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - path
     - partition budget
     - derivation
   * - sample bus
     - input 5.0 ns
     - 3.1 ns outside the top, then up to 1.9 ns of buffered wire from the
       notch edge to the partition's gap pins, with the input register at
       the pin
   * - acquisition broadcast
     - input 6.0 ns
     - one scheduler register to every partition's input register,
       unpipelined across up to 6.3 mm, buffered on the upper layers
   * - partial sums
     - output 4.0 ns
     - output register to the input register of the pair stage, up to
       900 um of wire
   * - credits
     - input 4.0 ns
     - the pair stage's credit register to the input register, up to
       900 um of wire
   * - ring
     - 25 ns in and out
     - half the ring period, as at the top
   * - scan
     - 20 ns in and out, shift mode
     - half the shift period

The critical paths inside the levels are the following. The IQ read data is
registered under each IQ SRAM's pins, leaving about 1.5 ns after the
6.77 ns clock-to-output with OCV, and the read-out's skid buffer covers the
two cycles of latency. The bank read data is registered the same way. The
first combiner's four FIFOs were drawn by the placer each toward its
partition, so its pop and sum crossed up to 4 mm and missed setup by
0.495 ns even when split over two cycles (run top-r5). Each stage of the
combiner tree pops, registers and adds only two heads that lie together
(see Combiner), and the one long hop, from stage B to stage C, is a
register-to-register path of wire. The fetch loop has about 3.5 ns of slack
in the plan. The delay generator's loop closes in about 4 ns with parallel
candidates.

At the fast corner the bank pins need 0.3 to 0.4 ns of hold, which delay
cells give on about 300 pins a partition, on paths with 4 ns or more of setup
slack.

The flow repairs timing on placement parasitics, which read the partition's
setup 0.28 ns better than the extracted layout at the slow corner (run
part-r11). The last misses of the routed partition are repaired by the ECO
stage (``make swb_part-eco``, ``flow/common/eco.tcl``) on its routed
database. The ECO extracts the layout at each corner. The slow corner takes
the capacitance times 1.12, as sign-off does, but the fast corner takes
0.786 times nominal where sign-off takes 0.88, so the ECO reads hold there
about 20 ps worse than sign-off (run part-e5). The ECO then buffers the
ports that meet logic directly and repairs slew, capacitance and fanout with
a 10% margin (20% on slew in the partition). Setup and hold follow, hold
with a margin of 0.06 ns. Setup is repaired wherever the extracted layout
reads less than 0.25 ns in the partition, since the rerouted nets take back
part of the repair. Runs of more than four new buffers that the setup repair
strings together are taken out and the path is repaired again by sizing
alone. Only the new and resized cells are legalized, only their nets are
routed again, and up to three rounds of antenna repair follow, routed with
congestion allowed as the ECO's own route is.

The top's ECO settings differ from the partition's as follows. Its new nets
are long, so it repairs capacitance with a 25% margin, and setup to 0.3 ns,
with the nets on the partitions' pins held out of the setup repair. A cell
that drives a path short of that margin at more than 0.6 ns of slew gets a
``buf_4`` beside it, since the coupling of the rerouted nets beside such a
net adds to its delay after the repair. It sizes a ``buf_1`` or ``buf_2``
that drives an SRAM input on a net spanning 300 um or more up to ``buf_4``,
ahead of the hold repair. It puts a diode beside the inputs of each changed
net spanning 200 um or more, driven by a partition or holding a top port, as
long as the net keeps within the fanout limit of eight loads with its
diodes. A net that the extracted layout reads over its driver's capacitance
limit gets a ``buf_8`` halfway along it, since the capacitance repair reads
placement estimates on the nets that it visits. After the hold repair, each
partition output pin whose top loads include an input gate under 0.2 um2
(a hold cell's 0.109 um2) gets a ``buf_4`` (0.315 um2) beside it ahead of
those loads: the partition's Metal2 line up to its pin counts into the
first top gate's antenna ratio wherever the partition's own buffer and
diode join that line only on Metal3, and 42.7 um2 of it put a hold cell at
433.8 in the stricter antenna reading (run top-v4). A ``buf_2`` (0.213 um2)
is left as it is: buffers ahead of those on partition 3's ring outputs
stood 290 um from their pins, above the partition, and their rerouted nets
went round it (run top-v6). Long nets are buffered
earlier, at placement with a 60% capacitance margin, because the ECO's
repair of routed nets proved fragile (``EST-0104`` once its database had
been edited directly, run top-r8).

Both levels put antenna diodes in before global routing, because neither
abstract carries antenna values for a partition's pins. The partition puts
one beside each gate behind an input pin and each driver of an output pin.
The top puts one beside each top gate that a partition output drives, and
beside each partition input on a top net of 200 um or more.

Power
-----

There is one supply, VDD and VSS, with VDDARRAY joined to VDD. It enters at
six TopMetal2 taps on each rail, at the L's five outer corners and its
inside corner, which are the sign-off sources. The top's TopMetal2 straps
run east to west over the whole L and drop onto the partitions' TopMetal1
straps. In its own areas the top adds TopMetal1 spreaders, and Metal5
straps over the IQ SRAMs. A partition's grid is Metal1 rails, narrow Metal4
straps that tie the rails to Metal5, Metal5 straps running east to west
over the logic and over both SRAM strips (reaching the SRAMs' Metal4 supply
pins), and TopMetal1 straps running north to south, which are its supply
pins.

Peak power is the workload of full-rate tracking on full-scale noise-like
RF with every SRAM charged one access each cycle. The static IR drop limit of
2% a rail at 1.25 times peak power is shared equally by the two levels,
because their drops add: 1% a level at 1.25 times peak, 0.8% at peak
(9.6 mV of 1.2 V). Current density on every power strap and via must stay
under 70% of the technology's DC limit at 1.25 times peak power. The top's
share is tight. A sheet model of the L fed at the six taps gives 5 to 14 mV
against 12 mV at 1.25 times peak, so TopMetal2 needs high coverage and wide
metal at each tap.

The top's TopMetal2 straps are 24 um wide at a 30 um step, alternating
between the rails, which covers 80% of the L and 65% of the die's box, under
the layer's density limit of 70%. At each corner a tap is a 28 um block of
TopMetal2 that joins three straps of its rail, and the other rail's block
stands beyond it along the edge, so that each tap's current enters three
straps at once. Most of the top's drop lies in the spreading of each tap's
current into the grid, so the taps set it more than the straps do. Grid
trials on the placed top, solved as sign-off solves them with the
partitions' and IQ SRAMs' peak power and the six taps as sources (runs
top-g1 to top-g4), gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop at peak
   * - 18 um straps, taps side by side on two straps (trial on the
       database of run top-r5)
     - 15.2 mV
   * - 24 um straps, taps side by side on two straps
     - 11.7 mV
   * - 24 um straps, TopMetal1 spreaders 8 um instead of 4 um
     - 10.7 mV
   * - 24 um straps, staggered taps on three straps
     - 6.0 mV (VSS 4.8 mV)
   * - 24 um straps, staggered taps on two straps
     - 11.3 mV

The staggered taps on three straps are built. The wider spreaders gained
1.0 mV with the taps side by side (11.7 to 10.7 mV) and are left out, because their via stacks would block the
strip's Metal2 to Metal5 tracks. Sign-off's own figure for the routed top is
given in IR drop and electromigration.

ECO 1
-----

Release 1.1 is made on the routed databases of release 1.0, which the
release's own stages rebuild unchanged. The patched RTL and bench are
copies under ``build/eco1``, made from ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch``.

The patched RTL is synthesized with the release's settings. The netlist
patch (``flow/eco1/netlist_patch.py``) flattens both synthesized netlists as
the floorplan reads them. Every release module keeps its cells, because its
RTL is unchanged, so the patch is the new modules' cells (471 for the guards
and the status register, with their buffers dropped as the floorplan drops
them) and the release input pins whose driver changed (117: the fetch units'
``need_low`` and ``need_high`` loads, the lanes' ``weight_held`` inputs and
the ring node's read data bits 7:0). Synthesis numbers cells across the whole
design, so a release module can map to another but equal netlist
(``swb_tx_track`` does). It keeps the release's cells, and the sign-off's
equivalence check compares the result with the new netlist.

``flow/eco1/part_eco.tcl`` then works on the release's final database:

* fill is removed, the new cells are created with scan flops in place of
  the plain flops, and each pin is joined to its driver's net. A driver that
  feeds a buffer tree (the clock, the reset, ``scan_en``, ``issue``,
  ``head_valid``, the line load) is joined at the tree net nearest the new
  load that has room under the fanout limit of 8. A clock is joined only at
  a leaf, a net that drives registers and no clock gate, so that a new flop
  is clocked as its release neighbours are;
* release buffers and hold cells that the reconnection leaves without a load
  are removed (two hold cells of lane 4 on the old weight path);
* the flops of each new instance join one clock chain of ``clk`` after the
  nearest release scan flop, and the chain list is written again;
* the new cells start at the mean place of the release pins that they meet
  and are legalized with every release cell locked;
* slew, capacitance, fanout and hold are repaired on the ECO's nets only,
  with the release's nets held;
* the ECO's nets and the release nets that lost a pin are routed again
  incrementally, antennas are repaired, and fill is placed again.

The routed database is extracted, and ``flow/eco1/part_timing.tcl`` then
mends setup that the ECO's wires took from the release's paths: each cell on
a path with less than 50 ps of slack is sized up to the library's next drive
in place, keeping its lower-left corner, where the free sites to its right
(fill before) take the wider cell and the size helps its endpoint without
costing the worst path. No cell moves; the sized cells' nets are routed
again, and fill is placed again. Registers, clock gates and clock tree cells
are not sized, since the frozen clock tree holds them.

The release's finish and GDS steps, and its view scripts, then run on the
ECO's database, and the views take the antenna data of every pin.

The top keeps its cells and wires. Its ECO (``flow/eco1/top_eco.tcl``)
reads the partition's new views, removes the two clock spine buffers without
a load (the spine script of 1.0 makes a strip tap for every leaf, and no
sink went to the taps of leaves 1 and 3), routes the two nets that lost
their pins again, and places fill again.

Each level has a sign-off configuration of its own (``swb_part_eco1``,
``swb_eco1``) with the release's limits, a frozen table that holds the
release database's ports, pins, outline, placement and clock tree, and the
ECO's own goals for cells added, moved and removed and nets routed again.

ECO 2
-----

Release 1.2 is made on the routed databases of release 1.1. The patched
RTL, bench and constraints are copies under ``build/eco2``, made from ECO 1's
patches and then ``eco/eco2/rtl.patch``, ``eco/eco2/tb.patch`` and
``eco/eco2/constraints.patch``.

The demodulator's shift and saturation read ``DEMOD_SHIFT`` two stages after
the mixer, where the rounding addend is formed from it, so a pixel between
the two stages when the register is written takes one value for the addend
and another for the shift. The RTL registers the shift beside the addend
(``mix_shift``) and again beside the rounded value (``round_shift``), under
the stages' own clock gates, and the shifter reads ``round_shift``.

The top is synthesized flat, so its cells carry no module names, and
``flow/eco2/top_eco.tcl`` makes the change on the routed top by tracing the
netlist:

* the shifter is the logic both in the fan-out of the four ``DEMOD_SHIFT``
  registers and in the fan-in of the 32 IQ output registers, up to the
  nearest registers (the rounding stage's values and the shift);
* the shifter's pins on the ``DEMOD_SHIFT`` nets move to the new
  ``round_shift`` registers. A shifter cell that also drives other logic
  (the addend, the register read mux), or that feeds a cell which must keep
  its old input, is copied beside itself, and the copy takes its shifter
  loads;
* the eight new registers are scan flops with their reset tied high, as
  the release's datapath registers are, and join the clock leaves of the
  mixer's and the rounding stage's gates nearest to them, then one ``clk``
  scan chain after the nearest release flop;
* an IQ SRAM read data net over the pin's 0.064 pF in the release's
  extraction gets a buffer beside the pin;
* the new cells are legalized with every release cell locked, the ECO's
  nets alone are repaired, and they are routed again incrementally.

The synthesized netlist of the patched RTL is the sign-off's reference for
equivalence. The partition's RTL is unchanged, and its read data nets meet
0.064 pF as routed, so its routed database is release 1.1's, copied into
its own folder with its views. The partition's sign-off reads 1.1's files,
and an own check holds the copies to them byte for byte. Its frozen table
is 1.1's, against release 1.0's partition, with ECO 1's goals, since the
sign-off command refuses a start database equal to the final layout.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells, partition
     - 108,000 planned with 8 lanes, twice the 54,000 synthesized (first
       estimate 17,000, see Sizing parameter); 53,556 logic cells
       synthesized (run part-e5)
   * - cells, top's own
     - 14,000, ceiling 28,000
   * - SRAMs
     - 16 in the partitions, 2 in the top
   * - partition utilization
     - 52% on the routed database (band 51.5 to 52.5%); for ECO 1, whose
       cells go into the release's frozen outline, that band raised by the
       ECO's own cell budget, to 53.1% (at most 600 cells, about 11,700 um2
       at the 19.4 um2 a cell of run part-eco1-t5, 0.56% of the free core
       area of 2,078,488 um2)
   * - frame completion
     - about 1,396 cycles with 8 lanes and 32 lines (1,409 measured in
       the conflict test of runs part-v4 and top-v4), bound 1,600
   * - IR drop
     - 0.8% a level at peak power
