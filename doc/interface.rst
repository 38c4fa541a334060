..
   ===========================================================================
   interface.rst - ports, links and registers of the merge join unit
   ===========================================================================

#################################
Flegetonte-MJU Interface Datasheet
#################################

1. Design
=========

The merge join unit (MJU) joins two key-sorted streams of 128-bit records,
outer and inner. A record is a 64-bit unsigned timestamp key and a 64-bit
payload. The unit is the top module ``mju`` with five hardened partition
instances: ``u_ingest`` (module ``mju_ingest``) and ``u_slice0`` to
``u_slice3`` (module ``mju_slice``). This document gives every port, link and
register that a testbench or a neighbouring block sees, with the cycle rules
that the partitions keep between them. All figures are for the sizing
parameter ``LANES`` = 4 unless a formula is given. ``BANKS`` is 4 x ``LANES``
and ``CAP`` (the window capacity) is 256 x ``BANKS``.

2. Join function
================

2.1 Joins and streams
---------------------

A join is one outer stream and one inner stream. Each stream is a sequence of
records on a valid/ready link, and the record with ``last`` = 1 ends it. A
stream always holds at least one record. Keys within a stream must be
non-decreasing. A record is out of order when its key is lower than the key
of the last record of the same stream and join that was not dropped. It is
dropped, its stream's drop counter is incremented and its stream's sticky
order flag is set. When a dropped record carries ``last`` = 1, the end of the
stream still takes effect. The order check restarts with the first record
after every end of stream. Inner records that arrive after the outer stream
of their join has ended are order-checked and counted like all others.

The two streams of a join must be offered together. With the other stream
held back, the outer port takes at most 134 records and the inner port at
most 133, and then holds ready at 0. A source that sends one stream to its
end before it starts the other therefore stalls every join in which that
stream holds more records than its port takes.

The configuration in force for a join (``MODE``, ``BEFORE``, ``AFTER``) is
the one that the core holds when the first outer record of the join reaches
the bound unit. A write on the control ring is in force for a join whose
first outer record is presented on the west edge at least 64 ``ring_clk``
cycles after the last byte of the write frame left ``ring_out``. A write is
not in force for a join when the last byte of its frame appears on
``ring_out`` after the first beat of the join (its end beat, when it has no
pair) appears on ``pair_*``. Between these two limits either configuration
can be in force.

2.2 Bounds
----------

For an outer record with key ``k``:

.. list-table:: Bounds by mode
   :header-rows: 1

   * - Mode
     - lower(k)
     - upper(k)
   * - band (``MODE`` = 0)
     - max(0, k - ``BEFORE``)
     - min(2^64 - 1, k + ``AFTER``)
   * - as-of (``MODE`` = 1)
     - max(0, k - ``BEFORE``)
     - k

Both bounds saturate. ``BEFORE`` resets to 2^64 - 1, so the as-of join out
of reset is the plain as-of join with no lookback limit.

2.3 Results
-----------

Results of one outer record leave before any result of the next outer record
of the same join, in outer arrival order.

**Band mode.** The outer record pairs with every inner record of the join
whose key lies in [lower(k), upper(k)]. Each pair is one beat with
``pair_hit`` = 1. The pairs of one outer record leave in window order, which
is inner key order, with equal keys in inner arrival order. An outer record
with no such inner record produces no beat.

**As-of mode.** The outer record produces exactly one beat. It pairs with the
inner record of largest key in [lower(k), k], and among equal keys the one
that arrived last (``pair_hit`` = 1). When no inner record lies in that range,
the beat has ``pair_hit`` = 0 and its inner key and inner payload are zero.

**End of join.** After the results of the last outer record of a join, one
more beat is sent with ``pair_last`` = 1, ``pair_hit`` = 0 and
``pair_data`` = 0. This beat is sent even when the last outer record was
dropped as out of order. Inner records that remain after the outer stream
ended are consumed up to and including the inner record with ``last`` = 1.

**Window overflow (band mode only).** The live window holds at most ``CAP``
(4,096) inner records. When an inner record must be inserted for an outer
record ``n`` and the window is full, every window entry with key below
lower(n) is evicted first. When none is below lower(n), the oldest entry is
evicted, the overflow counter is incremented and the sticky overflow flag is
set. The evicted entry then misses its pairs with outer record ``n`` and all
later outer records. The reference model applies exactly this rule, so the
results remain predictable. As-of mode cannot overflow (section 5.4).

2.4 Beat format
---------------

``pair_data`` is {outer key, outer payload, inner key, inner payload}, most
significant first, so the outer key is ``pair_data[255:192]`` and the inner
payload is ``pair_data[63:0]``.

3. Top-level ports
==================

The ports of ``mju`` are listed below by edge. All data ports are synchronous
to ``clk`` except the ring ports, which are synchronous to ``ring_clk``.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Dir
     - Description
   * - west
     - ``clk``
     - 1
     - in
     - core clock, 889 ps
   * - west
     - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous
   * - west
     - ``outer_valid``, ``outer_ready``
     - 1, 1
     - in, out
     - outer stream handshake
   * - west
     - ``outer_last``
     - 1
     - in
     - last record of the outer stream
   * - west
     - ``outer_key``, ``outer_payload``
     - 64, 64
     - in
     - outer record
   * - west
     - ``inner_valid``, ``inner_ready``, ``inner_last``, ``inner_key``, ``inner_payload``
     - as outer
     - as outer
     - inner stream
   * - east
     - ``pair_valid``, ``pair_ready``
     - 1, 1
     - out, in
     - result handshake
   * - east
     - ``pair_hit``, ``pair_last``
     - 1, 1
     - out
     - beat flags
   * - east
     - ``pair_data``
     - 256
     - out
     - joined pair
   * - south
     - ``ring_clk``
     - 1
     - in
     - ring clock, 4 ns, asynchronous to ``clk``
   * - south
     - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low, asynchronous
   * - south
     - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring bytes in
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring bytes out
   * - north
     - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - north
     - ``scan_in``, ``scan_out``
     - 24, 24
     - in, out
     - scan chains 0 to 23

Every output port is driven by a flip-flop. Every input port meets a
flip-flop after at most one gate level.

3.1 Stream handshake
--------------------

A transfer takes place on a rising edge of ``clk`` when ``valid`` and
``ready`` are both 1. ``outer_ready`` and ``inner_ready`` come from
flip-flops and do not depend on ``valid`` in the same cycle. With no join in
progress both are held at 1 while ``ENABLE`` = 1. Once it has raised
``valid``, the source must keep ``valid`` at 1 and the record stable until the
transfer. The result link ``pair_*`` follows the same rule with the unit as
the source. ``pair_valid`` does not wait for ``pair_ready``.

4. Partition interfaces
=======================

Every partition port is driven by a flip-flop in the sending partition and
captured by a flip-flop in the receiving partition, so that each boundary
path is flop to pin, top wire, and pin to flop. Ports of the top-level design
that belong to a partition (``outer_*``, ``inner_*``) meet the partition's
own input flip-flops directly. ``B`` below is ``BANKS``.

4.1 mju_ingest
--------------

.. list-table:: mju_ingest ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``ring_clk``
     - 1, 1
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - 1, 1
     - in
     - resets, active low, synchronous to their clocks
   * - ``outer_*``, ``inner_*``
     - 131 + 1 each
     - in/out
     - streams as at the top
   * - ``bcast_valid``
     - 1
     - out
     - one pass step
   * - ``bcast_seq``
     - 16
     - out
     - outer sequence number of the pass
   * - ``bcast_lower``, ``bcast_upper``
     - 64, 64
     - out
     - bounds of the pass
   * - ``bcast_mode``
     - 1
     - out
     - 1 for as-of
   * - ``bcast_count``
     - 1
     - out
     - count-only pass: no match word, dead count only
   * - ``bcast_row``
     - 8
     - out
     - row of the step's base position
   * - ``bcast_idx``
     - 5
     - out
     - bank index (0 to B - 1) of the step's base position
   * - ``bcast_live``
     - 5
     - out
     - live positions in the step, 0 to B
   * - ``bcast_step``
     - 9
     - out
     - step number within the pass, 0 for the first step
   * - ``bcast_first``, ``bcast_last``
     - 1, 1
     - out
     - first and last step of the pass
   * - ``ins_valid``
     - 1
     - out
     - one insertion
   * - ``ins_idx``, ``ins_row``
     - 5, 8
     - out
     - bank index and row of the inserted position
   * - ``ins_key``, ``ins_payload``
     - 64, 64
     - out
     - inserted inner record
   * - ``crd<k>_lane``
     - 2 x LANES
     - in
     - lane credits returned by slice k (2 bits a lane, 0 to 2)
   * - ``crd<k>_pass``
     - 1
     - in
     - pass credit returned by slice k
   * - ``dead<k>_valid``, ``dead<k>_count``
     - 1, 13
     - in
     - dead count of one pass from slice k
   * - ``orec_valid``
     - 1
     - out
     - one outer entry for the top
   * - ``orec_seq``
     - 16
     - out
     - its sequence number
   * - ``orec_key``, ``orec_payload``
     - 64, 64
     - out
     - outer record
   * - ``orec_last``, ``orec_mode``, ``orec_present``
     - 1, 1, 1
     - out
     - end of join, as-of, record present (0 for an end marker)
   * - ``ret_valid``
     - 1
     - in
     - one retired outer entry
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 1, 8, 1, 8
     - in/out
     - ring hop
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in/in/out
     - scan, chains 4 to 7

4.2 mju_slice
-------------

.. list-table:: mju_slice ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - as for mju_ingest
   * - ``slice_id``
     - 2
     - in
     - strap, slice number k, ring node address 2 + k
   * - ``bcast_*``, ``ins_*``
     - as 4.1
     - in
     - pass steps and insertions, broadcast to all slices
   * - ``crd_lane``, ``crd_pass``
     - 2 x LANES, 1
     - out
     - credits to the ingest
   * - ``dead_valid``, ``dead_count``
     - 1, 13
     - out
     - dead count of one pass
   * - ``match_valid``
     - 1
     - out
     - one match word
   * - ``match_hit``, ``match_last``
     - 1, 1
     - out
     - word carries an inner record, word ends the pass
   * - ``match_offset``
     - 13
     - out
     - window position less pass base
   * - ``match_seq``
     - 16
     - out
     - outer sequence number
   * - ``match_key``, ``match_payload``
     - 64, 64
     - out
     - inner record
   * - ``match_ready``
     - 1
     - in
     - top can take words
   * - ``ring_in_*``, ``ring_out_*``
     - 1 + 8 each
     - in/out
     - ring hop
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in/in/out
     - scan, chains 8 + 4k to 11 + 4k

5. Window and passes
====================

5.1 Positions
-------------

The live window is the range [head, tail) of window positions. A position is
an integer modulo 2 x ``CAP`` (13 bits at ``LANES`` = 4). Position ``p`` is
stored in bank index ``i`` = p mod B, row ``r`` = (p div B) mod 256. Bank
index ``i`` belongs to slice ``i`` mod 4 and lane ``i`` div 4. Inner records
are inserted at the tail in arrival order, so window order is inner arrival
order, and keys in the window are non-decreasing.

5.2 Steps
---------

A pass of outer record ``n`` covers [base, end) in steps. The first step
starts at base, and each later step starts B positions after the previous
one. A step's base position is sent as ``bcast_row`` and ``bcast_idx``, the
number of its positions below end as ``bcast_live`` and its number within the
pass as ``bcast_step``. The step's distance from the pass base is
``bcast_step`` x B, so the low bits of that distance are never sent. A non-count pass always has at least one step,
so a pass over an empty window is one step with ``bcast_live`` = 0. Steps of
one pass are issued in consecutive order, although cycles without a step may
fall between them.

For bank index ``i`` the slice computes k = (i - ``bcast_idx``) mod B. The
bank takes part in the step when k < ``bcast_live``. Its row is
``bcast_row`` when ``i`` >= ``bcast_idx`` and ``bcast_row`` + 1 (mod 256)
otherwise. The entry's offset is ``bcast_step`` x B + k. An entry is a hit when
``bcast_lower`` <= key <= ``bcast_upper``.

5.3 Insertions and the bank slot
--------------------------------

An insertion writes position tail, sent as ``ins_idx`` and ``ins_row``. Each
slice takes the insertions whose ``ins_idx`` mod 4 equals its ``slice_id``.
``bcast_*`` and ``ins_*`` issued in one cycle reach the banks in one cycle,
through equal pipelines. Each bank has a one-entry write register. For every
bank, in every cycle, the slice applies the first rule below that matches:

.. list-table:: Bank slot rules
   :header-rows: 1

   * - Step reads the bank
     - Write register
     - Action
   * - yes, at the register's row
     - full
     - The SRAM writes the register, the compare takes the register's record,
       and an insertion arriving for the bank enters the register.
   * - yes, at another row
     - any
     - The SRAM reads. An insertion arriving for the bank enters the register,
       which the ingest guarantees to be empty.
   * - no
     - full
     - The SRAM writes the register, and an insertion arriving for the bank
       enters the register.
   * - no
     - empty
     - An insertion arriving for the bank is written to the SRAM at once.

The ingest keeps a copy of every write register's state (full, row), derived
from the steps and insertions that it issues, and never sends an insertion
to a bank whose register is full and not drained in that cycle. A step never
covers the position that an insertion of the same cycle writes, because the
step ends at the tail before that insertion.

5.4 Pass issue and eviction
---------------------------

The ingest issues the pass of the oldest outer record ``A`` that has not had
its pass when every inner record of the join with key up to upper(A) is in
the window, which it knows when the inner head record's key exceeds upper(A)
or the inner stream has ended. It inserts the inner head record when its key
is at most upper(A), or at most upper(B) for the next outer record ``B`` in
the cycle in which A's pass issues and the window is not full. It discards
the inner head record instead when its key is below lower(A). Head and tail
are 0 after a core reset, and positions run on across joins.

The head moves forward by three rules, and never backward:

* Recent key store. While tail - head <= 32 the key of the oldest live entry
  is read from a 32-entry store of the latest inserted keys, compared with
  lower(A), and the head advances by one in the same cycle when the key is
  lower.
* Dead counts. Every pass returns from each slice the number of its entries
  in the pass with key below the pass's lower bound. These entries are a
  prefix of the pass from its base, so the head becomes
  max(head, base + sum of the four counts).
* As-of. When an as-of pass issues, its base is max(head, tail - B) and the
  head moves to that base. Older entries can never be nearest again. The
  as-of window therefore never exceeds B entries plus the insertions pending
  for one outer record, and a pass is at most one step.

A position that is freed is written again only after every step issued
before the eviction that reads it, which holds because an insertion at
position ``p`` waits until no issued or pending step of the current pass
reads position ``p`` - ``CAP``.

**Full window.** When tail - head = ``CAP`` in band mode and an insertion is
needed for outer record ``A``, the ingest issues a count-only pass
(``bcast_count`` = 1) for A over the whole window. It reserves no credit and
its slices send only dead counts. An outer record gets at most one count-only
pass. Once it has returned, the entries that its counts free are evicted, and
every later insertion for A into a full window evicts the oldest entry
directly, as in section 2.3. A second pass could free nothing, because the
first frees every entry below lower(A) and A inserts none below it.
In as-of mode an insertion into a full window evicts the oldest entry
without counting it, because the inserted record is newer and no greater
than upper(A), so the oldest entry can never be nearest again.

5.5 Credits
-----------

Each slice holds a match word FIFO for each lane (``LANE_DEPTH`` = 8 words)
and a pass FIFO (``PASS_DEPTH`` = 16 entries). The ingest keeps one credit
counter for every lane FIFO and one for every pass FIFO, reset to the depths.

* The first step of every non-count pass takes one pass credit from each
  slice.
* Every band step of a non-count pass takes one lane credit from every lane
  of every slice.
* A slice returns, on ``crd_lane``, one credit for each lane whose bank had no
  hit in a band step (at its order stage) and one for each word that leaves a
  lane FIFO, up to two a lane a cycle. It returns ``crd_pass`` when the last
  word of a pass leaves it.

A step is issued only when every counter it takes from is at least one.

5.6 Match words
---------------

For every non-count pass each slice sends, in order:

* band mode: one word for each hit (``match_hit`` = 1, ``match_last`` = 0),
  in ascending offset, then one word with ``match_hit`` = 0 and
  ``match_last`` = 1;
* as-of mode: one word with ``match_last`` = 1, carrying the slice's hit of
  largest offset with ``match_hit`` = 1, or ``match_hit`` = 0 and zero data
  when it had none.

``match_valid`` is a push. The slice samples ``match_ready`` into a
flip-flop and sends a word only in a cycle after that flip-flop held 1. After
the top lowers ``match_ready``, at most two more words arrive.

The top merges the four slices by sequence number. For each outer entry it
emits band hits in ascending offset across the slices, or in as-of mode the
hit of largest offset, and retires the entry when all four slices have sent
their last word. A band entry retires in the cycle of its last beat when the
last word of that beat's slice already waits behind it in the top, and
otherwise in the cycle that takes that last word, which carries no beat. An
entry with ``orec_present`` = 0 expects no match word.

5.7 Outer entries and retirement
--------------------------------

The ingest sends an outer entry on ``orec_*`` in the cycle of the first step
of its pass. An outer record dropped with ``last`` = 1 becomes an entry with
``orec_present`` = 0 and ``orec_last`` = 1 and has no pass. Sequence numbers
count every entry. The top stores each entry at index ``orec_seq`` mod 128
and pulses ``ret_valid`` once for each entry that it retires. The ingest holds
at most 128 entries between ``orec_valid`` and ``ret_valid``.

6. Control ring
===============

6.1 Frames
----------

The ring carries bytes on ``ring_clk``. The top node (address 0),
``u_ingest`` (1) and ``u_slice0`` to ``u_slice3`` (2 to 5) each pass every
byte on one cycle later. ``ring_out`` of the top is the byte leaving slice 3,
registered once more in the top. The path from ``ring_in`` to ``ring_out``
therefore takes 7 cycles.

A frame is 10 bytes with ``valid`` = 1 in consecutive cycles. Frames may
follow each other directly. A node counts bytes while ``valid`` = 1 and
restarts its count whenever ``valid`` is 0, so a frame cut short is passed on
and ignored. The data bytes of a cut frame are undefined.

.. list-table:: Frame bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 write (1) or read (0), bits 6:4 node address, bits 3:0 register
   * - 1 to 8
     - data, least significant byte first
   * - 9
     - bit 0 set by the addressed node, other bits passed on

A read replaces bytes 1 to 8 with the register's value, taken when byte 0
passes. A write takes effect when byte 9 passes. Writes to read-only or
unused registers are ignored. Unused registers read as zero.

6.2 Registers
-------------

The register map is given below. Counters are 32 bits wide, saturate, and
read with zeros above bit 31. Counters and flags are cleared only by the core
reset. A ring reset clears the ring side's copy of them for a time
(section 7).

.. list-table:: Registers
   :header-rows: 1

   * - Node
     - Reg
     - Name
     - Access
     - Reset
     - Description
   * - all
     - 0
     - ID
     - RO
     - node address
     - bits 7:0 node address, bits 15:8 ``LANES``
   * - 0 (top)
     - 1
     - BEATS
     - RO
     - 0
     - beats sent on ``pair_*``
   * - 0 (top)
     - 2
     - HITS
     - RO
     - 0
     - beats with ``pair_hit`` = 1
   * - 0 (top)
     - 3
     - JOINS
     - RO
     - 0
     - beats with ``pair_last`` = 1
   * - 1 (ingest)
     - 1
     - CONTROL
     - RW
     - 3
     - bit 0 ``MODE`` (1 as-of), bit 1 ``ENABLE``, bits 63:2 read as 0
   * - 1 (ingest)
     - 2
     - BEFORE
     - RW
     - 2^64 - 1
     - lookback offset
   * - 1 (ingest)
     - 3
     - AFTER
     - RW
     - 0
     - look-ahead offset, band mode
   * - 1 (ingest)
     - 4
     - OUTER_DROPS
     - RO
     - 0
     - out-of-order outer records
   * - 1 (ingest)
     - 5
     - INNER_DROPS
     - RO
     - 0
     - out-of-order inner records
   * - 1 (ingest)
     - 6
     - OVERFLOWS
     - RO
     - 0
     - band entries evicted from a full window (section 2.3)
   * - 1 (ingest)
     - 7
     - STATUS
     - RO
     - 0
     - sticky bit 0 outer order, bit 1 inner order, bit 2 overflow
   * - 2 to 5 (slice)
     - 1
     - PASSES
     - RO
     - 0
     - passes seen, count-only included
   * - 2 to 5 (slice)
     - 2
     - HITS
     - RO
     - 0
     - hits sent as match words
   * - 2 to 5 (slice)
     - 3
     - SLOTS
     - RO
     - 0
     - bank cycles used by a live comparison or an insertion write (at most
       one a bank a cycle)

``ENABLE`` = 0 holds ``outer_ready`` and ``inner_ready`` at 0. ``MODE``,
``BEFORE`` and ``AFTER`` are taken at the start of a join (section 2.1).

6.3 Crossings
-------------

Configuration moves from the ring domain to the core, and counters from the
core to the ring domain, by four-phase request and acknowledge handshakes
with held data, each signal through a two-flop synchronizer ``mju_sync``.
Both handshakes repeat without pause, so a value reaches the other side
within 64 cycles of the slower clock. A read on the ring returns the last
copy that reached the ring domain.

7. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous at the top ports. Each is
synchronized once by ``mju_sync`` in the top and reaches every partition and
the top's own logic through the same number of flip-flops, so that all leave
reset in the same cycle. No flip-flop has an asynchronous reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves working
   * - ``rst_n``
     - 8 ``clk`` cycles
     - stream buffers, window, passes, match buffers, outer store, output
       stage, counters and flags, core side of both handshakes
     - ring frames, ring registers
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring nodes, ring registers (to their reset values), ring side of both
       handshakes, with its copy of the counters and ``STATUS``, which read as
       0 until the next copy from the core
     - the core, and the join in progress with its configuration

The partitions and the top's own logic leave reset together. A transfer or
ring byte presented at the fifth rising edge of its clock after the reset
port rises, or later, is taken (two synchronizer stages, one distribution
stage and one partition input stage lie in between). A ring node treats a
byte as the start of a frame when ``valid`` was 0 in the cycle before, and
it samples ``valid`` during its reset too, so a frame may start in the first
cycle after the reset ends.

A join in progress at a core reset is abandoned without its end beat. From
the first cycle in which the logic behind a port is in reset until the cycle
after it leaves reset, ``outer_ready``, ``inner_ready`` and ``pair_valid`` are
0 and ``ring_out_valid`` is 0 for the ring reset. A ring byte presented
while the ring nodes are in reset is ignored. Both clocks must run during
their resets.

After a ring reset alone, a join whose first outer record is presented at
least 64 ``ring_clk`` cycles after ``ring_rst_n`` rises takes the reset
configuration, or a later write, and an earlier join may take the
configuration from before the reset. A read whose byte 0 is presented at the
42nd rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later,
returns the counters and ``STATUS`` as copied from the core (section 6.3).
An earlier read can return 0, or the values that the core held just after
``ring_rst_n`` fell, which the handshake's first transfer, 31 cycles after
the ring reset, still carries.

8. Scan
=======

``scan_en`` = 1 selects shift in every scan flip-flop. Chains 0 to 3 belong
to the top, 4 to 7 to ``u_ingest`` and 8 + 4k to 11 + 4k to ``u_slice<k>``.
In the RTL the scan outputs are tied to 0 and the chains are stitched after
placement. Clock gates take ``scan_en`` as their test enable.
