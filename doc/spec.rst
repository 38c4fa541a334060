..
   ===========================================================================
   spec.rst - specification of the merge join unit
   ===========================================================================

###############################
Flegetonte-MJU Specification
###############################

1. Design
=========

1.1 Function
------------

The merge join unit (MJU) joins two key-sorted streams of 128-bit records,
outer and inner, for a time-series database accelerator that carries eight
such units. A record is a 64-bit unsigned timestamp key and a 64-bit payload.
Both streams enter on the west edge on valid/ready links, and the unit emits
up to one 256-bit joined pair per cycle on the east edge. The core runs at
1.125 GHz (889 ps) in ASAP7.

In band mode every outer record pairs with each inner record whose key lies
between the outer key less ``BEFORE`` and the outer key plus ``AFTER``. In
as-of mode it pairs with the newest inner record at or before its key and no
older than the outer key less ``BEFORE``, and it produces a beat without an
inner record when there is none. ``BEFORE`` resets to 2^64 - 1, which gives
the plain as-of join. The configuration is held in registers on an 8-bit
control ring that runs on its own 250 MHz clock. The exact bounds, result
order, end-of-join beat, out-of-order rule and overflow rule are given in the
Flegetonte-MJU Interface Datasheet, section 2, and the ring frames and
registers in its section 6.

Inner records are kept in a live window of up to 4,096 records, spread over
16 single-port banks in four window slices. For every outer record the
ingest partition broadcasts a pass over the live part of the window, and
each slice compares the outer bounds against four entries a cycle, one in
each bank. The unit therefore compares 16 pairs a cycle. The top merges the
match streams of the four slices in window order, finishes the as-of
reduction and rejoins each match with its outer record.

1.2 Partitions
--------------

The unit is the top module ``mju`` with five hardened partition instances.
The slice is one netlist and one LEF view, placed four times. Each level has
its own sign-off configuration named after its module. The levels are listed
below.

===========  ==================  ============  =====  ===============================================
Level        Instances           Cells (est.)  SRAMs  Content
===========  ==================  ============  =====  ===============================================
mju          top                 12,000        2      match merge, as-of reduction, outer store,
                                                      output stage, top ring node, reset synchronizers
mju_ingest   ``u_ingest``        20,000        4      stream buffers, order check, bound unit, window
                                                      controller, pass issue, credits, ring node
mju_slice    ``u_slice0`` to     19,000        4      window banks, compare lanes, match buffers,
             ``u_slice3``                             ring node
===========  ==================  ============  =====  ===============================================

Every memory is a kit macro behind a wrapper, and the wrapper is the only
module that instantiates it. The memories are listed below for ``LANES`` = 4.

===========  =========  ====================  =================  ===============================================
Level        Count      Kit macro             Wrapper            Use
===========  =========  ====================  =================  ===============================================
mju_ingest   4          fakeregfile_128x64    ``mju_sram_2p``    key and payload buffers, 128 records a stream
mju_slice    ``LANES``  fakeram_256x128       ``mju_sram_bank``  window bank, 256 records
mju          2          fakeregfile_128x64    ``mju_sram_2p``    outer store, key and payload, by sequence number
===========  =========  ====================  =================  ===============================================

Clock gates are built from ``mju_clock_gate`` (ICGx1, with ``scan_en`` as
the test enable) and every synchronizer is ``mju_sync`` (two flip-flops).
The SRAM models are abstract views with typical timing only, so every figure
in this document that depends on them is an estimate.

1.3 Sizing parameter
--------------------

``LANES`` sets the compare lanes of each slice, and each lane has its own
bank. It defaults to 4 and may be set from 3 to 6 by the first synthesis, to
bring the slice nearest its estimate of 19,000 cells. It is set once for the
whole unit in the package ``mju_pkg``, from which the top and both partitions
take it, so that the hardened partitions are instantiated without a parameter
override. The sizes that follow from it are given below.

=========================  =====================  =========  =========  =========  =========
Size                       Formula                LANES = 3  LANES = 4  LANES = 5  LANES = 6
=========================  =====================  =========  =========  =========  =========
banks (``BANKS``, B)       4 x ``LANES``          12         16         20         24
pairs compared a cycle     4 x ``LANES``          12         16         20         24
window capacity (``CAP``)  256 x B                3,072      4,096      5,120      6,144
position width (bits)      ceil(log2(2 x CAP))    13         13         14         14
SRAMs in the unit          4 x ``LANES`` + 6      18         22         26         30
=========================  =====================  =========  =========  =========  =========

The port fields ``bcast_idx`` and ``bcast_live`` (5 bits) and
``match_offset`` (13 bits) cover every value in this range. Window positions
are internal to the ingest and widen to 14 bits above ``LANES`` = 4.

2. Window and passes
====================

2.1 Positions and steps
-----------------------

Inner records are inserted at the window tail in arrival order, so window
order is inner key order with equal keys in arrival order. Position ``p``
lives in bank ``p`` mod B at row (``p`` div B) mod 256, and bank index ``i``
belongs to slice ``i`` mod 4, lane ``i`` div 4. Any B consecutive positions
therefore fall into B different banks, one in each.

A pass for outer record ``n`` covers its range of positions in steps of B
positions. Every step carries its base as a row and a bank index, and each
bank works out its own row from them, so a step needs no alignment to a row
boundary. The ingest sends a step on ``bcast_*`` and each slice registers it
at its port, copies it to a local register for each pair of lanes and turns
it into a row address for each bank. The field rules are in the
Flegetonte-MJU Interface Datasheet, section 5.2.

Before pass ``n`` issues, every inner record with key up to upper(``n``) has
been inserted. An inner record below the current lower bound is discarded at
the buffer head instead of being inserted, because the bounds only rise
within a join.

2.2 Insertion slot
------------------

An insertion writes the position at the tail, in the bank of that position.
When the bank is not read by a step in the cycle the insertion arrives, the
SRAM is written at once. When it is read, the record waits in the bank's
one-entry write register. A later step that reads that position takes the
record from the register as its compare operand and writes the SRAM in the
same port cycle, and a cycle without a read also drains the register. The
slot rules for every combination are in the Flegetonte-MJU Interface
Datasheet, section 5.3.

The ingest keeps a mirror of every write register (full bit and row), derived
from the steps and insertions that it issues. It holds back an insertion
whose bank still has a full register that is not drained in that cycle,
because ``ins_`` has no ready signal and the slice cannot refuse a record.
With this mirror an insertion costs at most its bank's slot in one cycle,
whatever the length of the pass in progress.

2.3 Eviction
------------

The head of the window moves forward only, by three rules.

The recent key store holds the keys of the last 32 insertions in flip-flops
beside the head pointer. While the live count is 32 or less, the key of the
oldest live entry is read from it, compared with the lower bound of the
waiting outer record and the head advanced, all in one cycle. This is the
single-cycle eviction loop of the ingest.

Above 32 live entries each slice counts, over a pass, its entries below the
pass's lower bound and returns the count on ``dead_``. The evictable entries
of a pass are a prefix that starts at the pass base, so the ingest sets the
head to the larger of the head and the base plus the sum of the four counts.
It does not add a count to the current head, because passes issued from the
same head before the first count returns would then evict the same entries
more than once.

In as-of mode a pass starts at the larger of the head and tail - B, and the
head moves to that base when the pass issues. An older entry can never be
the nearest record again, so a plain as-of join keeps its pass at one step
instead of growing until the window is full.

Eviction does not change results, because the slices mask every entry below
the lower bound. It keeps passes short and frees capacity. A freed position
is written again only after every step issued before the eviction has read
it (Flegetonte-MJU Interface Datasheet, section 5.4).

2.4 Full window
---------------

A band join with a wide ``AFTER`` or a jump in outer keys can need more than
``CAP`` inner records in the window at once. When the window holds ``CAP``
records in band mode and outer record ``n`` still waits for an insertion, the
ingest issues a count-only pass for ``n`` with ``bcast_count`` = 1 over the
whole window. It takes no credit, and the slices answer it with dead counts
alone and send no match word, not even a last word. Outer record ``n`` is
therefore not retired by it, and its real pass follows. Every outer record
gets at most one count-only pass, because that pass frees every entry below
lower(``n``) and ``n`` inserts none below it. Once the counts have returned
and the entries that they free are evicted, an insertion for ``n`` into a
full window evicts the oldest entry, ``OVERFLOWS`` counts it and the sticky
overflow flag is set. In as-of mode an insertion into a full window evicts
the oldest entry without a count-only pass, because that entry can never be
nearest again. The unit keeps running on a full window.

2.5 Credits and match buffers
-----------------------------

Each slice has one match word FIFO for each lane and one pass FIFO. The
ingest holds a credit counter for every one of them and issues a step only
when every counter that the step takes from is at least one. A non-count
pass takes one pass credit from each slice at its first step, and a band
step takes one lane credit from every lane. An as-of step takes no lane
credit, because its only word leaves through the pass FIFO. A slice returns
a lane credit at its order stage when the lane had no hit and otherwise when
the word leaves the FIFO, and it returns the pass credit when the last word
of the pass leaves. The counting rules are in the Flegetonte-MJU Interface
Datasheet, section 5.5.

The depths follow from the credit loop, which is counted below from the
ingest's issue flop.

==================================================  ===========  ===========
Stage                                               Lane credit  Pass credit
==================================================  ===========  ===========
slice input flop, row address                       2            2
bank read, read data register, compare              3            3
order stage (credit for a lane without a hit)       1            1
pass FIFO, slice output flop (last word leaves)     0            2
``crd_`` output flop                                1            1
ingest input flop, counter update                   2            2
loop                                                9            11
==================================================  ===========  ===========

``PASS_DEPTH`` is 16. A sustained as-of join issues one pass a cycle, so it
needs one pass credit in flight for every cycle of the 11-cycle loop. The
five spare entries cover the cycles that a merge stall or a retimed stage
adds to the loop.

``LANE_DEPTH`` is 8. A band step without hits returns its lane credits after
9 cycles, so a run of such steps issues at 8 steps in 9 cycles. Those steps
cover entries that the next dead count evicts. A band step with hits keeps
its credits until the words leave, and the east port takes one word a cycle
for the whole unit. Eight words a lane hold 8 x B = 128 pairs at
``LANES`` = 4, which keeps the port busy across the 11-cycle loop many times
over. Each slice stores 4 x 8 lane words of 145 bits (pass tag, offset, key,
payload) and 16 pass entries of 158 bits (sequence number, hit, offset, key,
payload).

2.6 Merge and outer store
-------------------------

The ingest sends each outer record on ``orec_`` in the cycle of the first
step of its pass, with its sequence number, its join mode and a present bit.
The top stores the record by sequence number modulo 128 and keeps the mode
and present bit with it, so a join that follows a join of the other mode
needs no copy of the configuration at the top. An outer record dropped as
out of order with ``last`` = 1 arrives as an entry with ``orec_present`` = 0,
and the top sends only the end beat for it.

The merge takes the four match streams and emits, for each sequence number,
band hits in ascending offset across the slices until all four have sent
their last word. Offset order is window order, so equal keys keep their
arrival order. In as-of mode it keeps the candidate of largest offset. The
outer record is then read from the store by sequence number, and the beat
leaves through a two-entry skid buffer. At most 128 outer records are held
between ``orec_`` and retirement, enforced by the ``ret_`` pulses.

3. Pipeline and performance
===========================

3.1 Latency
-----------

The first pair of an outer record must reach the east port within 20 cycles
of its acceptance on the west edge, when the live window fits one step and
nothing stalls. The budget below leaves 4 cycles for stages that timing
closure may add.

==================================================  ======
Stage                                               Cycles
==================================================  ======
west skid register, order check                     1
outer buffer write and read                         3
bound unit                                          1
pass issue (ingest output flop)                     1
slice input flop, row address                       2
bank read, compare, order                           3
match buffer, slice output flop                     2
top merge input flop, merge                         2
outer store read, output flop                       1
total                                               16
==================================================  ======

The skid register takes the record at the edge that accepts it, so the
output flop presents the first beat on ``pair_*`` 15 edges later.

The top has no pipeline stations between partitions. Every partition port is
registered on both sides, so a boundary path is flop to pin, top wire, and
pin to flop.

3.2 Throughput
--------------

The sustained workload is an as-of join with both streams at one record a
cycle, inner keys interleaved with outer keys and a lookback that keeps at
least B - 1 live records in the one step of each pass. The as-of base rule
keeps every pass at one step, so one step and one insertion enter the
slices in every cycle.

When the step covers B positions, it reads every bank, and the insertion at
the tail goes to the write register of the bank that holds position
tail - B. The step of the next cycle covers the new position, so that bank
writes the register to the SRAM and compares the same record in one port
cycle. When the step covers B - 1 positions, the bank of the tail is not
read and the insertion is written at once. In both cases every bank does one
useful operation a cycle, which is four comparisons a lane a cycle apart
from insertion slots. Pass credits do not limit it (section 2.5) and as-of
steps take no lane credit. The east port carries the single as-of beat of
each outer record, one a cycle.

A band join cannot show this rate. In steady state every live entry of a
band window is a match, because entries below the lower bound are evicted
and entries above the upper bound are not yet inserted. A step of B live
entries yields B pairs, and the east port takes one pair a cycle, so the
lane credits hold a band join to about one step in B cycles, or a compare
rate near 1 / ``LANES``.

In band mode every outer record also takes at least one cycle of the merge,
because each slice sends a last word for it whether or not it has pairs. An
outer record without pairs therefore takes a merge cycle in which no beat
leaves. A band join with P pairs in all and Z outer records without a pair
needs at least P + Z cycles to send them, so one whose outer records
alternate between one pair and none carries at most one pair in two cycles.

An outer record with pairs takes one merge cycle for each of them. The beat
of its last pair also takes the last word that waits behind it in the same
slice, and the record retires in that cycle. This holds while every slice
has its words in the top ahead of the merge, so a band join in which every
outer record pairs with the last inner record of the record before it and
one new one carries one pair a cycle. The top holds six words for each
slice. It raises ``match_ready`` while the words left after the cycle's
pops, the words that its last three readies may still bring and one more
fit, so a buffer whose ready was low asks for words again as soon as it has
room, and a slice that sends a word every cycle keeps the merge supplied.
Band joins whose outer records pair with 2 to 200 inner records in
consecutive window positions, and move on by one to four positions a record,
but by no more than their pairs, carry one pair a cycle. The inner link
brings at most one record a cycle, so records with W pairs that move on by
s > W positions carry W / s pairs a cycle.

3.3 Bench figures
-----------------

The top-level bench prints two figures from the sustained workload. The
goals are the specification's.

=======================  ======================================================  ========
Figure                   Definition                                              Goal
=======================  ======================================================  ========
``compare_rate``         bank slots used by a live comparison or an insertion    >= 3.96
                         write (the sum of the four ``SLOTS`` counters) over
                         ``LANES`` x cycles, between the first and the last
                         step with at least B - 1 live positions
``first_pair_cycles``    largest number of cycles, over the run, from the edge   <= 20
                         that accepts an outer record to the edge at which
                         ``pair_*`` presents its first beat (one edge before
                         that beat is accepted), with ``pair_ready`` held at 1
=======================  ======================================================  ========

4. Clocks, modes and resets
===========================

4.1 Clocks and modes
--------------------

The clocks and modes are listed below. The names are those of the sign-off
limits.

==========  ===============  ============  ============  ===================================================
Name        Kind             Func          Shift         Notes
==========  ===============  ============  ============  ===================================================
clk         core clock port  889 ps        10 ns         every partition and the top
ring_clk    ring clock port  4.0 ns        10 ns         asynchronous to ``clk`` in func
func        mode                                         ``scan_en`` held at 0
shift       mode                                         ``scan_en`` held at 1, both clocks in phase
==========  ===============  ============  ============  ===================================================

Setup uncertainty is 25 ps and hold uncertainty 10 ps in every mode. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), in
both modes, with 5% OCV on cells and nets. The SRAM macros have only a
typical view and take 10%.

Clock nets are routed from M5 up in the top and the slice and from M4 up in
the ingest, and each level's clock tree stage estimates their wires on that
layer, so that the tree and its useful-skew steps are built on the wire
model of the layers that routing uses.

4.2 Crossings
-------------

The only crossings are the two ring handshakes of every partition and the
top. Configuration moves from the ring domain to the core, and counters from
the core to the ring domain, each by a four-phase request and acknowledge
with held data. Request and acknowledge pass through ``mju_sync``. The held
data is stable from the request until the acknowledge returns, which is at
least two cycles of the capturing clock, so its paths carry a maximum delay
of one capturing period with the hold check removed, and no clock group is
declared between the clocks. Both handshakes repeat without pause, so a
transfer follows the previous one after six ring cycles, the round trip of
request and acknowledge through two two-flop synchronizers.

4.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous at the top ports. The top
synchronizes each once in ``mju_sync`` and sends it to every partition and to
its own logic through one distribution flop, and each partition registers it
at its port, so every level leaves reset in the same cycle. No flip-flop has
an asynchronous reset, because ASAP7 scan flops have none. Every ready and
valid output takes its reset one stage earlier in this pipeline than the
logic behind it, so that no port accepts a transfer while that logic is in
reset.

The effect of each reset alone is given below. The full rules are in the
Flegetonte-MJU Interface Datasheet, section 7.

==============  ==============================================  ===========================================
Reset           Clears                                          Keeps working
==============  ==============================================  ===========================================
``rst_n``       stream buffers, window, passes, match buffers,  ring frames and ring registers
                outer store, output stage, counters and flags,
                core side of both handshakes
``ring_rst_n``  ring nodes, ring registers (to their reset      the core and the join in progress with its
                values), ring side of both handshakes           configuration
==============  ==============================================  ===========================================

A join in progress at a core reset is abandoned without its end beat. After a
ring reset alone, a join whose first outer record is presented at least 64
``ring_clk`` cycles after ``ring_rst_n`` rises takes the reset configuration,
or a later write, and an earlier join may take the configuration from before
the reset. Both clocks must run during either reset.

A reset of one side of a handshake can drop a request that the far side is
still capturing, and with both resets asserted together the faster side can
leave reset before the slower side's reset has dropped its request. After its
own reset each side therefore waits 31 cycles of its clock. The sending side
waits before it raises a new request, so that a stale acknowledge never pairs
with a new request and the held data never changes under a capture. The
receiving side waits before it captures, so that it never takes a request or
held data from before the sending side's reset. This wait is timed rather
than a wait for the request to fall, because a live request must still be
taken after a reset of the receiving side alone. With both resets at their
minimum length and asserted together, the core side of the configuration
handshake may capture from about 38 ns after the assertion, while the ring
side's request has fallen and passed the core's synchronizer by about 23 ns.

Each reset must stay low at its port for at least 8 cycles of its own clock.
The figure is the sum of the steps below.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
``mju_sync`` captures the asynchronous assertion            2
top distribution flop                                       1
partition input flop                                        1
handshake clear                                             4
total                                                       8
==========================================================  ======

The first three steps bring the assertion to every flop behind the port
before the port may be released. The handshake clear holds the own side of
both handshakes at request and acknowledge low while its two synchronizer
flops, the flop that compares the synchronized level and the held-data
capture register take the far side's state. For the core reset, 8 cycles of
``clk`` (7.1 ns) also exceed one ``ring_clk`` period, so the ring side
samples the cleared acknowledge at least once. The bench applies each reset
at this length.

5. Floorplan
============

5.1 Outline and regions
-----------------------

The outline follows the data flow from west to east and is about twice as
wide as tall. The ingest takes the west end, the four slices sit in two rows
of two either side of a horizontal spine, and the top logic is gathered in a
column at the east end.

::

   +----+--------+--------------- north channel (orec_, ret_) ---------------+--------+
   |    |        | u_slice0 (R0)          |    | u_slice1 (R0)          |    |        |
   | W  |        |                        | V  |                        | V  |  east  |
   | ch | ingest |======================= spine ========================| ch | column |
   |    |        | u_slice2 (MX)          | ch | u_slice3 (MX)          |    |        |
   |    |        |                        |    |                        |    |        |
   +----+--------+------------------------+----+------------------------+----+--------+
     west ports                                                  ring (south)  east ports

The regions of the first estimate are listed below.

=================  ===============  ==========================================================
Region             Size (um)        Content
=================  ===============  ==========================================================
die                about 378 x 198  whole unit
west channel       6 wide           port buffers
``u_ingest``       36 x 198         stream buffers at the west edge, window controller at the
                                    east edge
slice              147 x 90         four banks 84 um tall with 2 um halos, in two pairs facing
                                    shared lane channels, the pairs back to back, the match
                                    stage at the east end
spine              12 tall          ``bcast_``, ``ins_``, ``crd_``, ``dead_``, ring, scan and
                                    the ``clk`` trunk, ``match_`` of ``u_slice0`` and
                                    ``u_slice2`` in the east half
north channel      6 tall           ``orec_`` and ``ret_`` to the east column
vertical channels  6 to 8 wide      between the slice columns and before the east column
east column        22 x 198         merge, outer store, output stage, top ring node, reset
                                    synchronizers
=================  ===============  ==========================================================

The height is two slice rows, the spine and the north channel
(90 + 12 + 90 + 6 = 198 um). The width is the west channel, the ingest, two
slice columns, two vertical channels of 8 um and the east column
(6 + 36 + 147 + 8 + 147 + 8 + 22 = 374 um), with about 4 um of core margin.
Every plain channel is at most 12 um wide.

5.2 Area estimate
-----------------

The area is estimated at 0.36 um2 for a scan flop and 0.08 um2 for any other
cell, at the starting utilization of 54%. A bank with its 2 um halos takes
20.72 x 88 um and a register file 12.36 x 37.6 um. The flop counts come from
the registers that each level must hold. In the slice they are the match
FIFOs (4,640 bits in the lane FIFOs and 2,528 in the pass FIFO), the write
and read data registers of the banks (1,060), the port flops and step copies
(about 620) and the as-of candidate, credits and ring node (about 700). In
the ingest the recent key store alone holds 2,048 bits.

===========  ======  ============  =============  ==========  =============  ===========
Level        Cells   Flops (est.)  Cell area um2  Outline um  Free area um2  Utilization
===========  ======  ============  =============  ==========  =============  ===========
mju_slice    19,000  9,500         4,180          147 x 90    5,937          70%
mju_ingest   20,000  4,400         2,832          36 x 198    5,269          54%
mju (top)    12,000  3,200         1,856          22 x 198    3,427          54%
===========  ======  ============  =============  ==========  =============  ===========

The free area is the outline less macros and their halos. The ingest and
the top fit their outlines at the starting utilization. The slice does not,
because its match buffers are larger than the first outline allowed for. At
54% the slice needs 4,180 / 0.54 + 4 x 20.72 x 88 = 15,034 um2, or about
167 x 90 um, and the die then grows to about 418 x 198 um. The outline is set
again from the first synthesis, and the slice keeps its height so that the
spine and the north channel are unchanged.

The first synthesis gave 27,605 cells for the slice, 34,894 for the ingest
and 13,813 for the top (ORFS synthesis, LANES = 4), so the outlines were set
again at 54% of the synthesized cell area, as listed below. The die is then
536.17 x 205.2 um, which keeps the dataflow row about two and a half times as
wide as tall, and the channels stay at 6 to 12 um. Two channels are added to the plan's:
a 6 um south channel, which carries ``clk`` and ``rst_n`` past the
full-height ingest, and a 12 um channel between the ingest and the west
slices, which reaches the slices' west-edge pins. The ingest is 3.08 um
wider than its cell area alone needs, for 4 um cell keep-outs in front of the
pins of its four register files, which the detailed router could not reach
with cells up to the 2 um halo. The top's global route overflowed in the
channel east of the ingest at 10 um (runs/top.rst), so it is 12 um, the
widest plain channel allowed, and the die grew to 531.85 um. The slice is
2.16 um wider than at first, because its global placement with the lane
registers held beside the banks came to 56.2% (runs/slice_congestion.rst),
and the die was 536.17 um wide with it.

At 90 um tall the slice's banks left no rows under them, and its global
route never lost its overflow over the banks. The slice is therefore 108 um
tall and 171.50 um wide at the same start (section 5.7). The ingest spans
the die's height between the south and north channels at its former core
area (56.92 x 228.15 um), and the die is 456.40 x 241.11 um, 1.9 times as
wide as tall. The channels east of the ingest and between the slice columns
are 12 um wide, the spine 12 um, the south channel 6 um and the north channel
7.11 um, and the east column 26.5 um. The ingest's ``orec_`` and ``ret_`` pins
stand at the north end of its east edge and turn north in the 12 um channel
to the north channel. The set outlines are listed below.

===========  =============  =============
Level        Planned (um)   Set (um)
===========  =============  =============
mju_slice    147 x 90       171.50 x 108
mju_ingest   36 x 198       56.92 x 228.15
mju (die)    378 x 198      456.40 x 241.11
===========  =============  =============

5.3 Spine tracks
----------------

Partitions block M1 to M6 and the top's M7 runs vertically, so every
east-west top wire between the slice rows runs in the spine on M2, M4 and
M6. The tracks in 12 um at the ASAP7 pitches are counted below.

=====  ==========================================  ======
Layer  Pitch                                       Tracks
=====  ==========================================  ======
M2     six usable of seven tracks in a 270 nm row   267
M4     48 nm                                       250
M6     64 nm                                       187
total                                              704
=====  ==========================================  ======

The global router derates every layer by 25%, which leaves 528 tracks. The
wires in each half of the spine are counted below.

======================================================  =========  =========
Wires                                                   West half  East half
======================================================  =========  =========
``bcast_`` (to ``u_slice1`` and ``u_slice3``)           180        0
``ins_``                                                142        0
``crd_`` and ``dead_`` (4 x 23)                         92         0
``match_`` of ``u_slice0`` and ``u_slice2`` (2 x 161)   0          322
ring (five hops of 9)                                   45         45
scan (``scan_en`` and two slices of 8)                  17         17
clocks and resets                                       4          4
total                                                   480        388
share of 528 tracks                                     91%        73%
======================================================  =========  =========

The west half count takes the returns of all four slices, although those of
``u_slice0`` and ``u_slice2`` leave the spine at its west end. Without them
the west half needs 434 tracks (82%). The north channel carries ``orec_``
(148 wires) and ``ret_valid`` on 264 derated tracks.

The global routes of the assembled top showed that the router gives M7 over
a partition no capacity, so every east-west wire between the slice rows
runs in the spine or in the north and south channels. Where the spine meets
the channel between the slice columns, the step and insertion buses of
``u_slice1`` and ``u_slice3`` turn toward their west edges while the
``match_`` buses of ``u_slice0`` and ``u_slice2`` leave their east edges into
the same 12 um channel (498 nets across x = 270 um against about 530
derated tracks on M2, M4 and M6). The top therefore leads each bus along a
channel of its own with inverters placed before global placement:

* the ``match_`` bus of ``u_slice2`` runs down the channel between the slice
  columns and east along the south channel to the foot of the east column,
* the ``crd_`` and ``dead_`` returns of ``u_slice1`` and ``u_slice3`` run back
  to the ingest along the north and south channels,
* the ingest's ``rst_n`` runs along the south channel and up the west
  channel,
* the spine's rows end 30 um before the east column, so that the column's
  cells stay out of the spine.

With these, 200 nets cross x = 270 um and the global route has no overflow
(runs/top_route.rst).

5.4 Pins and macros
-------------------

The top's streams, ``clk`` and ``rst_n`` are on the west edge, ``pair_*`` on
the east edge, the ring ports with ``ring_clk`` and ``ring_rst_n`` on the
south edge and the scan ports on the north edge, those of the west slices
above the channel east of the ingest and those of the east slices above the
channel between the slice columns. Each slice has its
``bcast_``, ``ins_``, ``crd_`` and ``dead_`` pins at the spine end of its
west edge, its ``match_`` pins at the spine end of its east edge, and its
ring, scan, clock, reset and ``slice_id`` pins on the south edge of its LEF
view. The south row is mirrored about the x axis, so the pins of every slice
face the spine. The ingest has its stream pins on its west edge, its step,
insertion and return pins on its east edge at the spine, and its ``orec_``
and ``ret_`` pins on its east edge at the north channel.

Every macro has its pins on M4 along one edge and is placed R0 or MY within
its own level. In each slice the west bank of a pair is placed MY and the
east bank R0, so both face the lane channel between them. In the mirrored
south row of slices the banks therefore come out MX and R180 in the
assembled layout.

The step bus carries the band's bounds (``bcast_lower``, ``bcast_upper``)
and the step's control fields, about 180 bits, and not the outer record.
The outer payload stays in the top's outer store and the outer key is
folded into the bounds, so the 256-bit outer record never crosses the
spine. Partitions route on M1 to M6 and the top
on M1 to M7. M8 and M9 carry power only.

5.5 Partition port budgets
--------------------------

Every partition port is registered inside its partition, so a boundary path
runs from a flop in one partition through the top's wire to a flop in the
other. It has 889 - 25 = 864 ps. Each partition keeps 200 ps of it, which
covers the clock-to-output of a scan flop (about 64 ps at SS), the port
buffer (about 30 ps), up to 30 um of wire and the setup time. The top keeps
464 ps for its wire. The longest ``bcast_`` and ``ins_`` wire runs from the
ingest's east edge to the far slice's west edge, about 211 um with a fan-out
of four (roughly 110 ps unrepeated), and ``orec_`` runs about 430 um to the
east column and needs repeaters (roughly 200 ps). The rest covers the spread
of clock arrivals between partitions and the derates.

Each partition's constraints therefore give the budgets below, counted from
the mean clock arrival at its registers.

==============================================  ==========  ===========
Ports                                           Func        Shift
==============================================  ==========  ===========
``bcast_``, ``ins_``, ``crd_``, ``dead_``,      664 ps      5 ns
``match_``, ``orec_``, ``ret_``, ``rst_n``
``outer_``, ``inner_`` (ingest)                 400 ps      5 ns
scan ports                                      445 ps      6 ns
ring ports                                      2.0 ns      5 ns
==============================================  ==========  ===========

The ingest's stream ports get the top's 355 ps plus about 45 ps for the west
channel's port buffer and wire. Scan ports carry data only in shift. In
function ``scan_en`` is held low, so their setup is not timed there and only
their hold is, against half the period. In shift the tester takes half of
the 10 ns period at the top's scan ports and the top's wire up to 1 ns, so
each partition's scan port keeps 4 ns inside (a 6 ns input or output delay). The slice's
inputs from the ingest and the top (``bcast_``, ``ins_``, ``match_ready``,
``rst_n``) get a minimum input delay of 30 ps in function mode, the least
clock-to-output and port buffer delay of the register that drives them at
FF. With 0 ps, every such input took up to five hold buffers at the west
edge. The same registers and port buffers drive them in shift mode, so they
keep the 30 ps minimum there. Shift mode gives every other port half the
tester's period with a minimum of 0 ps. Flat timing across the levels in
shift mode checks the 30 ps against the drivers. The per-port table that compares each budget with its flat arrival has run only on views of the placed levels and of the clock tree stage (runs F1 and F2), so it is an estimate until the levels are routed.

5.6 Utilization
---------------

For a partition, utilization is standard-cell area over core area less
macros and their halos. For the top it is the top's standard cells, less the
repeaters in the channels, over the east column less its macros and halos.
The start is 54% at every level.

The column's rows leave out the halos beside the slices and the 4 um cell
keep-out in front of the register files' pins, so its cells stand at about
65% of the rows at a start of 54%. They are therefore spread evenly over
the rows before legalization, in height by row area and across each band
of rows in the placer's order. Left packed against the column's west edge,
they kept the top's detailed route from converging (runs/top_route.rst).

5.7 Slice floorplan
-------------------

The slice is 171.50 x 108 um. Its four banks stand in one row along the
middle of its height, so that full-width rows remain on both sides of them.
The rows along the spine edge are 12.3 um tall and carry the step and
insertion buses from the west pins east to every lane. The rows along the
far edge are 6.1 um tall and carry match words east to the merge. Every
other net that crosses a bank runs over it on M6, the only horizontal layer
that a bank leaves free. Bank 3 stands at the east edge, so that lane
channel B holds the pass FIFO and the match stage beside the data registers
of lanes 2 and 3, and the match stage's output registers stand in the rows
under bank 3 beside the ``match_`` pins. The pins of every edge keep their
places at the spine end (section 5.4).

The banks and the regions between them are listed below, from west to east.
Each bank has a 2 um halo, which the widths of its neighbours include.

=====================  ==============  ==========================================
Region                 x (um)          Content
=====================  ==============  ==========================================
west strip             1.08-6.10       port registers of the west pins, with the
                                       rows under bank 0
bank 0 (MY)            6.10-22.82      lane 0
lane channel A         22.82-58.81     data registers and word FIFOs of lanes 0, 1
bank 1 (R0)            58.81-75.53     lane 1
bank 2 (MY)            79.54-96.26     lane 2
lane channel B         96.26-151.69    data registers and word FIFOs of lanes 2, 3,
                                       pass FIFO, merge, as-of selection
bank 3 (R0)            151.69-168.41   lane 3, its halo on the core edge
=====================  ==============  ==========================================

The horizontal tracks at a cut through a bank are those of M6 over its
84 um, and of M2, M4 and M6 in the rows above and below it. M2 is counted at
six usable tracks of seven in a row, M6 less its power straps (0.288 um
pairs every 5.4 um, about 15% of its tracks), and the slice's global router
derates M2 and M4 by 25% and M6 by 5%. The nets that cross each cut were
counted on the global placement of run D10, with the lane registers held
beside their pins, and are compared below with the tracks. A net is counted
where its pins lie on both sides of the cut.

=========================  ======  ======  ======  =======  ======  =====
Cut                        Nets    M2      M4      M6       Total   Use
=========================  ======  ======  ======  =======  ======  =====
bank 0 (x = 14 um)         360     373     350     1,342    2,065   17%
bank 1 (x = 67 um)         1,274   373     350     1,342    2,065   62%
bank 2 (x = 88 um)         1,288   373     350     1,342    2,065   62%
=========================  ======  ======  ======  =======  ======  =====

Bank 3 stands east of the pass FIFO and the match stage, which reach the
``match_`` pins through the rows under it, so no bus crosses it.

At 90 um tall, with 2.3 um of rows under the banks and none above them, the
same count over bank 1 of run D8 was 1,222 nets on 1,254 tracks (97%), and
its global route kept overflow over the banks. The step and insertion buses
(about 450 bits) take M2, M4 and M6 in the 12.3 um of rows under the banks
(about 580 tracks, 78%), and the match words of lanes 0 and 1 (290 bits),
which cross banks 1 and 2, share the far rows (about 290 tracks) with M6
over the banks. The per-lane-pair as-of selection and head merge in the
lane channels, which would cut the match crossing to one word a pair, is
therefore not needed. It stays the fallback if the global route of the
108 um slice keeps overflow over the banks.

The west strip leaves 3 um of rows beside bank 0, so the port registers of
the west pins stand in the rows under bank 0 as well, within 30 um of their
pins. The registers that drive the west outputs (``crd_`` and ``dead_``)
are held beside their pins through global placement, because their logic
sits in lane channel B and an output keeps only 200 ps inside the slice
(section 5.5).

6. Power plan
=============

Each partition has M1 rails, M5 and M6 straps with its supply pins on M6,
and straps over its banks down to their M4 supply pins. The top has an M8
and M9 mesh of 1.96 um straps, one of each rail every 6 um, fed at modelled
bump points on M9. M7 straps join it to the M6 pins of every partition,
every 5.4 um over the partitions, because the analysis draws a partition's
current along those pins to the nearest via. The register files of the
outer store get M5 straps every 0.96 um, M6 every 1.08 um and M7 every
2.4 um over them. The modelled bumps stand 48 um apart along each row and
48 um from row to row, with the two rails alternating along each row and
from one row to the next.

The static IR drop is at most 3% of the supply on each rail. The drop of a
cell in a partition is the top's drop to the partition's M6 pins plus the
partition's own drop, so the limit is shared as 2% for the top and 1% for
each partition. At the typical supply of 0.7 V these are 14 mV and 7 mV.
Every active SRAM counts 5 mW.

The top's IR analysis loads each partition's M6 pins with that partition's
full power, which is its cell power from its own power run plus 5 mW for each
of its SRAMs. The top mesh therefore carries the power of all 22 SRAMs
(110 mW at ``LANES`` = 4) and not only the two of the outer store.

============  =====  ===================  =======
Level         SRAMs  SRAM power (mW)      IR share
============  =====  ===================  =======
mju (own)     2      10                   2%
mju_ingest    4      20                   1%
mju_slice     4      20 each              1%
unit          22     110                  3%
============  =====  ===================  =======

Cell power comes from the sustained workload's activity on the final netlist
of each level.

7. Clock plan
=============

The ``clk`` port sits on the west edge below the ingest, in the south
channel. From it a clock spine of BUFx8 stages, built by the top's own tree
script, runs east along the south channel, north through the channel between
the ingest and the slices, and east along the spine to a split between the
slice columns. Two branches of equal length (107 um) go from the split to
the two slice pairs, whose clock pins face the spine at the middle of their
slices. The ingest takes a delay line from the port in the south channel,
next to its clock pin on its south edge, and the top's registers take a
delay line from the split into the east column. Every stage drives 30 to
140 um of wire, as the partitions' own trees do, so that the spine, the
lines and the partitions' trees scale alike from SS to FF.

Each partition builds its own tree. The top sets the length of its own line
so that its registers' mean clock arrival meets the slices' (the arrival at
a slice's pin plus the insertion delay of its view), and the ingest's line
so that the ingest's registers meet the slices', each on the mean of the SS
and FF corners. The insertion delay of a partition is the mean register
latency that is written with its views. Where a line would need fewer
stages than it was built with and the slices are still early, the two
branches to the slice pairs take delay stages instead. The tree builder only builds the trees behind the top's
line and its clock gates, and the ``ring_clk`` tree. SRAM clock pins are
sinks of the register tree in their level, with no separate macro tree.
``ring_clk`` has its own tree from the south port to the ring node of every
level.

The lines are set in stages of about 30 ps on the placement estimate, so
the top's ECO sets them again on the routed wires. Where the ingest's
registers of a clock stand more than 15 ps before the slices' on the mean
of the two corners, the ingest's clock pin gets BUFx4 delay buffers of its
own. Port registers of the top more than 40 ps before the ``clk`` register
mean at either corner get a BUFx4 between their leaf and their clock pins,
because the tree stage's useful skew moves gated branches later and takes
the mean with them.

The tree builder leaves two kinds of long leaf wire in the partitions, and
each partition's tree is corrected after it is built. A register hung on a
net one level above the leaves moves to the nearest leaf net of that net.
A leaf whose registers span more than 50 um (width plus height) is split in
two behind a copy of its buffer, and a leaf buffer more than 12 um from the
centre of its registers moves there.

The partitions' register arrivals at the top stand as follows (run K15,
the top's clock tree stage over the views of the routed partitions D8 and
D9, on placement parasitics):

=============  ================  ================  ================
Partition      Pin SS (ps)       Offset SS (ps)    Offset FF (ps)
=============  ================  ================  ================
u_ingest       510.2             +13.1             -12.5
u_slice0 to 3  469.4 to 470.5    +1.0 to +2.2      -7.7 to -6.2
=============  ================  ================  ================

The offset is a partition's register mean less the top's. The top's port
budgets count from the unit's mean register arrival, not from the ``clk``
port, so the scan engines and the result writer must be clocked in phase
with that mean (Flegetonte-MJU Integration Notes, section 5).

8. Scan
=======

Every partition instance has four scan chains and the top has four,
balanced within each level and stitched by location after global placement.
Plain flops are swapped for scan flops by the project's own script before
placement, because the flow cannot do this on ASAP7. Clock gates take
``scan_en`` as their test enable. The chains are numbered as listed below.

==============  =========================
Level           Chains
==============  =========================
mju (top)       0 to 3
``u_ingest``    4 to 7
``u_slice<k>``  8 + 4k to 11 + 4k
==============  =========================

The ring-domain flops of each level form the tail of its chain 3 behind a
lockup latch. The latch is needed because ``ring_clk`` has its own tree, and
its insertion delay differs from that of ``clk`` although both come from the
tester in phase. At the flop estimates of section 5.2 the longest slice chain
holds about 2,400 flops.

9. Sign-off targets
===================

The targets are those of the requirements and stand in the sign-off limits
of each level. The measured values, with the runs that made them, stand in
the README of the repository.

=============================================  ======================================
Target                                         Limit
=============================================  ======================================
setup, func and shift, SS with 5% OCV          slack >= 0, 25 ps uncertainty
hold, func and shift, SS and FF                slack >= 0, 10 ps uncertainty
west input and output delay                    355 ps
east input and output delay                    400 ps
ring ports                                     2.0 ns (half the ring period)
flat timing across all levels                  the targets above
scan chains                                    4 a partition instance, 4 at the top
starting utilization                           54% at every level
plain channel width                            <= 12 um
SLVT share                                     <= 35% of cells
static IR drop                                 <= 3% (2% top, 1% a partition)
cells                                          <= 24,000 top, 40,000 ingest,
                                               38,000 slice
``compare_rate``                               >= 3.96
``first_pair_cycles``                          <= 20
=============================================  ======================================

Partition port budgets are derived from the floorplan and pin assignment and
stand in each partition's own configuration. The per-port table compares
each budget with its arrival in the flat run of the assembled design.

10. RTL freeze
==============

The RTL was frozen at commit ``28b5123`` for the first full pass of every
level to GDS (runs/full_pass.rst). A later change to the RTL gives its
reason in its commit message, from a report, a review or a failing test.
Coverage and mutants run in continuous integration from the freeze on.
