..
   ===========================================================================
   top_closure.rst - run record, causes behind S13 and F5, runs K26 and K27
   ===========================================================================

###########################################################
Run record: the causes behind S13 and F5, runs K26 and K27
###########################################################

1. Scope
========

Sign-off run S13 of the routed top K25e failed on setup, slew, clock slew,
IR drop and one short, and flat run F5 of the same layout missed setup,
hold, 49 port budgets and the ring_clk port skew of the ingest
(runs/top_route.rst). This record gives the causes found on K25e's
sign-off layout, the trials that sized each fix, and run K26, the top built
with those fixes over the views of the clean rebuilds D15 and D16.

2. Partition views without wires
================================

scripts/abstracts.tcl extracted each routed partition with the kit's rules
but never read the result back, so the timer wrote every view from a
netlist without wire parasitics. An own timing session of each partition
alone at SS showed the difference. The table gives the mean register
latency from the clock pin in ps.

==========================  ============  ==================  ================  ==============
Partition and clock         View midpoint  View as written      Extraction read    Flat (F5 data)
                                          (no wires)           back
==========================  ============  ==================  ================  ==============
``mju_ingest`` clk          169.0         159.6                243.5             252.1
``mju_ingest`` ring_clk     125.2         121.8                188.5             194.0
``mju_slice`` clk           187.5         191.5                290.2             308.0
``mju_slice`` ring_clk      72.7          72.2                 82.2              89.8
==========================  ============  ==================  ================  ==============

The top's clock balance aims its lines at the midpoint of each view's
earliest and latest clock tree path, so by flat timing its registers sat
105 ps (SS) and 58 ps (FF) ahead of the slices' instead of the 13 ps that
the balance reported. That is the flat hold miss from the match buffers
into ``u_slice1`` and ``u_slice3`` (-21.4 ps at FF, launch 343.6 ps and
capture 465.5 ps), and most of the flat setup miss of the clock gate of
``u_output.spare``. The views' port arcs lacked the same wire delay.

The views are now written after the extraction is read back as SPEF, and
each comes with the mean register latency of each clock at a 30 ps clock
slew (``build/abstracts/LEVEL_CORNER.latency``), which the top's balance
uses in place of the midpoint. The midpoint overstated the slice's mean by
20 ps even with the wires. A first view written so from D12b reads 298.3 ps
for the slice's clk and 91.0 ps for its ring_clk at SS.

The ingest's ring_clk registers sat 113 ps after the slices' in F5. Half
of that is the view, and the rest is the ingest's own line: its four 120
um stages were routed on M4, and the line was 65.5 ps slower at SS than the
tree stage's M5 estimate, while the 60 um stages of the south line erred by
12.2 ps. The ingest's line now takes 70 um stages like the others.

A first tree stage with the corrected views put the top's clk registers
within 19 ps of every partition's at both corners. The ingest's ring_clk
registers, whose tree is now seen to be about 100 ps slower than a
slice's, made the balance cut the ingest's ring line from 7 stages to 1,
which then drove the line's whole length. That one stage scaled with its
wire and not its cell, and the ingest's ring registers came out 113.7 ps
before the top's at SS and 99.4 ps after them at FF. The balance now keeps
every line at the stages that it was built with and holds the slice
branches back instead.

3. IR drop
==========

S13's drop analysis was repeated on K25e's sign-off layout with single
layers made nearly ideal, to find where the drop arises. The worst VSS
drop in mV of the key register file and of ``u_slice3`` were:

==============================================  ===============  ============
Change to K25e's grid                            Register file    u_slice3
==============================================  ===============  ============
none (S13)                                      18.6             15.7
V6 to V8 cuts at 0.5 ohm                        16.6             14.8
M7 at 0.02 ohm a square                         16.9             14.8
M8 and M9 at 0.02 ohm a square                  3.9              11.7
M6 at 0.02 ohm a square                         11.4             2.7
==============================================  ===============  ============

The slices' drop lies in their own M6 supply pins, along which the
analysis draws a partition's current to the nearest via of the top's M7
straps, 10.8 um apart. The register files' drop lies in M8 and M9, which
spread the current from bumps up to 37 um away, since the bump model had
VSS columns only between the VDD ones and none in the die's east 42 um.
Grids built into the same layout in a scratch session gave:

==============================================================  ========  ========
Grid and bump model                                             VDD       VSS
==============================================================  ========  ========
S13                                                             2.20%     2.65%
M7 every 5.4 um over the partitions, M6 every 1.08 um over the  1.17%     2.26%
register files, 1.96 um M8 and M9 straps, column bumps
the same grid, rails alternating along rows and columns         1.39%     1.77%
==============================================================  ========  ========

The grid and the checkerboard bump model are in flow/mju/pdn.tcl and
flow/mju/bumps.tcl. The bump count and pitch are unchanged.

4. Other causes
===============

Slew. The routed top kept 14 pins over 320 ps at SS, the worst 336 ps, and
the views set no limit at the partitions' inputs, where an insertion net
from the ingest read 1,102 ps at ``u_slice3``. The views now limit every
input pin to 150 ps, the slew at which the partition's scalar input checks
hold, and the top's repairs from global route on work to a 280 ps limit of
their own (FLOW_SLEW_LIMIT), which sign-off does not set.

Clock slew. The leaf of ``u_output.spare`` was split once at the 50 um
limit of flow/scripts/clock_leaves.tcl, and one half still spanned 49 um
of the east column and read 68.5 ps at TT. The top's post-tree hook runs
the leaf repair twice more at 30 um.

Short. The M6 short lay 0.04 um inside ``u_slice3``'s east edge, where a
net came down beside the edge to an M4 pin. Before global route the top
now places M6 obstructions 0.3 um wide along every partition edge.

Setup. K25 lost 56 ps of setup from global route to the routed extraction,
so the repair after global route now keeps a 30 ps margin.

5. Run K26
==========

K26 is the top from ``24b532e`` in the clean rebuild's clone, over new
views of D15 and D16.

Run K26a is the top from ``b9f5426`` with the clock fixes of ``53fc17f``,
in the clean rebuild's clone over views written again from D15 and D16.
Its tree stage put the top's clk registers within 19 ps of each
partition's at SS and FF, and the ring_clk registers of every partition
within 11 ps of the top's. Global route left no overflow. After the
repairs of the stage, two findings remained:

::

   final |  27 | 141 |  48 |  2 |  38 | +0.0% | -38.344 | -38.3 | -38.3 | 1 | u_output.u_spare_gate.u_icg/ENA

   u_slice2/slice_id[0]   150.00  569.96 -419.96 (VIOLATED)

The clock gate of ``u_output.spare`` sits 285 ps ahead of the register
mean, because its branch is deep, and its enable came from ``pair_ready``
at the die's south-east corner through 126 um of the column, with 113.7
ps of slew at the gate. The east pins now have the handshake and flags in
the middle of the data pins (``157ad66``). The tie cells of the slices'
``slice_id`` pins had been moved with the stray cells into the east column;
they now stand beside their pins (``5af9a18``). K26b is K26a with both.

K26b reached global route with no overflow, +12.9 ps of setup at SS after
the stage's repair with its 30 ps margin, +5.1 ps of hold at FF, no slew
or capacitance miss, and the partitions' clk registers within 8 ps of the
top's at SS and FF. The clock gate of ``u_output.spare`` met setup.

6. K26b detailed route
======================

The detailed route of K26b converged slowly. The router's reports every
five rounds place nearly all of the remaining violations in one 10 x 20 um
window of the east column, beside ``u_slice3``'s east edge at y = 80 to
100 um, where the match words of ``u_slice3`` enter the column:

=======  ==========  ================================
Round    Violations  In x = 420 to 440, y = 80 to 105
=======  ==========  ================================
0        14,751      not reported
5        1,549       1,393
10       813         803
15       224         214
20       101         96
25       61          58
30       40          37
35       35          32
40       8           7
=======  ==========  ================================

After round 15 the router worked on that window alone, one thread busy,
up to 12 minutes a round. It had 5 violations after round 42 and still 5
at round 57, three and a half hours after its start, when it was stopped
by hand, so K26b has no routed database. The four violations that the
round-50 report lists are M6 shorts and spacing against the new M6 strips
along the partition edges (``u_slice3``'s east edge at x = 430.0 to 430.2
um, ``u_slice0``'s west edge at x = 74.6 um), where nets come down to the
partitions' M4 pins. The strips, meant to clear S13's one short, left the
router more such places than the one it had, and they are to be taken
out again. The column's cells stand at 73% of the window's
area there (932 cells, 147 of 202 um2, read from the global route
database), against about 58% over the whole column. The handshake pins of
``157ad66`` sit at y = 87 um on the east edge, and the output stage's logic
that they drive was placed toward them, onto the match buffers of
``u_slice3`` at the same height. The global route's channel report shows
the same shift: 536 nets in the column channel against 479 in K26a.

The window lies between the match pins of ``u_slice3`` and those of
``u_slice1``, which enter the column below and above the centre channel.
Placing the handshake pins at the centre channel's height (about y = 120
um), where neither slice's match buffers stand, is the next change to try,
together with a density limit for the column's cells beside the slices'
east edges and the removal of the M6 strips. None of these has been run.

7. Runs K27 and K27b, sign-off S16
==================================

K27 is K26b with the pair handshake and flags at the centre channel's
height (y = 119.1 to 120.9 um on the east edge) and without the M6 strips
along the partition edges (``6578dac``). K27b is K27 with the east
column's height spread taken the whole way to each cell's even height
(``e06238d``; the run itself was made from a branch commit with the same
code and without its comment). Both ran in clones over the views of D15
and D16. Their detailed routes ran on six threads each, beside each
other and a partition rebuild (the committed setting is eight).

The column's cell density in 4 um bins, read from the global route
databases, from the column's west edge (x = 434 to 438 um, the densest
strip) and over y = 80 to 140 um:

=====================  ===========  ===========  ===========
Run                    K26b         K27          K27b
=====================  ===========  ===========  ===========
Densest bin            97%          96%          89%
y = 80 to 140 um       82 to 97%    83 to 96%    71 to 89%
=====================  ===========  ===========  ===========

=======================================  ==============  ==============
Figure                                   K27             K27b
=======================================  ==============  ==============
Global route: setup, hold (ps)           +25.6, +5.0     +20.7, +2.5
Global route overflow                    0               0
Detailed route: rounds, violations left  13, 0           11, 0
Detailed route time (6 threads)          4,223 s         3,397 s
Routed: setup, hold (ps)                 -50.8, -0.1     -49.1, -16.6
After the ECO's repair: setup, hold      -125.0, +5.2    -61.8, +4.4
After the threshold swaps: setup, hold   -121.0, +2.0    -57.0, 0.0
=======================================  ==============  ==============

Both routes converged without a stall, so the handshake pins and the
removal of the strips cleared K26b's window. The column's crowding still
costs about 75 ps between global route and the routed extraction.

The ECO made both databases worse. On K27 the nets of the repaired path
came back from its incremental route much longer: the output of
``_14551_`` (resized) from 6.2 to 19.8 fF of wire, ``_14642_`` (not
changed, but on a rerouted net) from 4.7 to 22.8 fF. Every net on a cell
whose master had changed lost its wires, threshold swaps included, which
keep place and pin shapes. flow/scripts/eco.tcl now keeps the wires of
threshold swaps (``5bf5f75``); a rerun of K27's ECO with that change
rerouted 199 nets instead of 293 and was stopped, unfinished, to free
memory for the next step.

Sign-off S16 of K27b gave SIGNOFF FAIL with 24 checks passed. drc, lvs,
routing, clocks and ir found nothing; routing, clocks and ir failed only
because their pending rows from S13 were still listed, and those rows are
removed. IR drop read 1.11% on VDD and 1.71% on VSS, under the top's 2%
share. Two checks stay open:

* slack: setup -57.0 ps at SS on 199 endpoints, hold met (+0.05 ps at
  FF). 189 of them are ``u_output.merged`` registers. Every failing path
  starts at one of two registers: ``_21198_`` (141 paths, the merge's
  selection state, through a BUFx24 to 72 loads) and
  ``g_fifo[3].u_fifo.read_pointer[1]`` (58 paths). Both are clocked by
  clk_free leaves at 744 to 753 ps at SS, while the gated leaves of
  ``u_output.merged`` reach their registers at 633 ps, so the paths lose
  about 90 ps to skew after reconvergence pessimism. The paths launched
  by ``u_output.merged`` have 608 ps to spare, and the inputs of
  ``_21198_`` 153 ps.
* electrical: 5 pins over 320 ps of slew at SS, the worst 379.2 ps at
  ``place7145/A``, on a chain of BUFx2 repeaters in the centre channel
  whose nets the ECO rerouted after its repair, and two ``u_slice0``
  ``ins_key`` inputs at 154 and 152 ps against the views' 150 ps.

The top's ECO now moves clock pins before it repairs
(flow/mju/eco_clock.tcl, ``ec28212``): while the worst path misses, it
clocks the path's start register from its leaf's input when the
register's inputs keep 10 ps, and otherwise puts up to three BUFx4 delay
buffers after the leaf of the path's end register when that leaf's
registers' outputs keep 10 ps.


8. K27c: the ECO with clock moves
=================================

K27c is K27b's routed database through the ECO stage of ``ec28212`` (the
threshold swaps keep their wires, and the clock moves of
flow/mju/eco_clock.tcl come first). The stage was run in K27b's clone with
the global route and route stamps rewritten for the changed mju.mk, whose
new setting those stages do not read; the stamp method was first checked
by reproducing the stored route stamp from the old mju.mk.

Its repair round took 13 steps of useful skew on the routed extraction:
``_21198_``, ``_21199_`` and ``_21201_`` clocked from their leaf's input
(about 61 ps earlier each), and 10 leaves of ``u_output.merged`` given two
or three BUFx4 delay buffers (about 56 to 84 ps later each). The estimate
before the repair went from -49.1 ps to above 0. The round then repaired
12 setup endpoints and inserted 74 hold buffers, and rerouted 646 nets on
its third attempt (the first two stopped with DRT-1231 at scan pins).
The extraction after it read:

=========================================  ==============  ==============  ==============
Figure                                     K27b (S16)      K27c round 1    K27c round 2
=========================================  ==============  ==============  ==============
Setup at SS, TNS (ps)                      -57.0, -6,089   -34.5, -561.0   -29.7
Hold at FF (ps)                            0.0             -17.7           +1.1
Slew misses at the flow's 280 ps           11              23              25
=========================================  ==============  ==============  ==============

Setup is sign-off's for K27b and the stage's own extraction for K27c,
after the threshold swaps. The new hold misses of round 1 are scan shift
paths between ``u_store.flags`` registers and a few FIFO and merge
registers, clocked from clk_free subtrees whose nets the round rerouted.

A second round was run with ``make -o abstracts mju-final
ECO_FROM_ROUND=2 ECO_ROUNDS=2``. Its clock moves took no step: the worst
path then started at ``_21199_``, already on the level above its leaf,
whose inputs had 93.6 ps for the next level's 108.1 ps, and its end
register's leaf, ``clkbuf_0_clk_top``, drives buffers as well as
registers. Its repair found 98 setup endpoints and inserted 93 hold
buffers; three of its four route attempts stopped with DRT-1231 at
``u_store.flags`` scan pins before the fourth routed to no violation.
The final stage then kept round 1's database, because its inputs' stamps
had not changed (``ce287cf`` now clears them on a resumed ECO); it was
rebuilt by hand. Sign-off run S17 of that database was started at the
end of the session; its slack and electrical checks, the first to end,
read setup -29.7 ps at SS on 17 endpoints (-96.4 ps in all, the worst
from ``_21199_`` to the enable of ``u_output.u_merged_gate``), hold met,
and 5 pins over the slew limit at SS with the worst at 538.5 ps
(``place7163/A``). Its clocks check failed: the three registers that the
launch step moved onto the level above their leaf (``_21198_``,
``_21199_``, ``_21201_``) see 182.1 ps of clock slew at TT against 60 ps,
because that net drives 20 loads and the step checks only the data
slack, not the clock slew that it gives. routing, ir and lvs passed;
drc had not ended when this record was written, so S17 has no verdict
here. The launch step needs a clock slew check, or a buffer of its own
for the moved register, before it is used again. The remaining miss is the
merge path from ``_21199_`` and the FIFO read pointers, whose leaves
the clock moves can no longer take a whole level earlier; the slew
misses are repeater chains whose nets the ECO rerouted after its repair.

S17 ended without a verdict: its drc check had not finished when the
session that started it ended, and no later run was made on K27c.


9. Useful skew at the tree stage: K28
=====================================

K27b's failing paths were set up at the tree stage: the gated output stage
(``u_output.merged``, its gate's enable, the register files' read
addresses) is clocked about 100 ps before the clk_free leaves that launch
into it, and the tree stage's estimate already read them at -0.4 ps
(K27b's 4_cts database, ``-layer M5`` clock wires). The tree stage
therefore now moves the clocks that end its worst paths
(flow/mju/useful_skew.tcl, ``375ec31``, ``475e978``): delay buffers ahead
of a clock gate's clock pin (its enable check and its branch move later
together), after a leaf, or ahead of a register file's read clock, each
only where every path launched from the moved pins keeps the target,
towards +60 ps. The ECO takes the same steps towards 0 ps. A launch step
(a buffer of its own for the launching register, fed from its leaf's
input) was tried on K27b's tree stage and gained 9.1 ps where the arrivals
ahead of the move promised 31.2 ps, since the wire from the level above
stays; it is not used.

K28 is the top built from synthesis in a clone of ``475e978`` over the
views of D15 and D16, with two ECO rounds and halfway buffers for far
loads above 250 ps (``c782256``).

=========================================  ==============  ==============
Figure                                     K27b            K28
=========================================  ==============  ==============
Tree stage: setup, hold (ps)               -0.4, +0.7      +31.1, +4.3
Global route: setup, hold (ps)             +20.7, +2.5     +30.8, +5.1
Global route overflow                      0               0
Detailed route time (8 threads for K28)    3,397 s         1,672 s
Routed: setup, hold (ps)                   -49.1, -16.6    -32.6, -7.7
Routed slew misses at the flow's 280 ps    n/a             104
ECO round 1: setup, hold, slew misses      -61.8, +4.4     -1.2, +3.1, 29
ECO round 2: setup, hold, slew misses      n/a             -32.1, +1.3, 23
=========================================  ==============  ==============

The tree stage's loop took six steps: the gates of ``u_output.merged``
(three buffers, about 84 ps), ``u_output.spare``, ``u_output.presented``
and ``u_store.record`` (two each) and the read clocks of both register
files (two each). The ECO's first round moved the merged gate by one more
buffer, then stopped at a leaf that also drives a dummy load of the tree
builder. Its second round rerouted 1,673 nets, lost 31 ps of setup and
left 10 route violations after 64 router iterations, so the top ECO went
back to one round (``1949b53``). K28r1 is K28's first round resumed with
no further round (``ECO_FROM_ROUND=2 ECO_ROUNDS=1``, run with the stage's
own commands in K28's clone, since a make there would have redone the
stages over the slice views of D17 written in the meantime), then its
threshold swaps, which took two registers to SLVT for +0.6 ps setup and
+3.1 ps hold in the stage's extraction, and the final stage.

Sign-off run S20 of K28r1 ran only its slack, electrical and clocks checks
(``--only``), so it gives no verdict:

* slack passed: setup +0.58 ps at SS, hold +3.1 ps at FF;
* electrical: 23 pins over 320 ps at SS, the worst at the inputs of the
  ECO's own halfway buffers (``eco1_load_289284/A``, 671.4 ps at SS and
  544.3 ps at FF), which the reroute brought back RC-bound. The top ECO
  no longer places them (``5ad50d8``);
* clocks: port skew 62.2 ps at SS and 46.9 ps at TT against 44.45 ps at
  ``u_output.presented[192]``, 136 of 264 port registers over at SS. The
  presented gate's move had put the registers that drive the pair ports
  56 ps after the mean. The useful skew now holds every register on a port
  path within 30 ps of the register mean (``5ad50d8``).


10. K29: port registers held, hold kept in the ECO
==================================================

K29 is the top from synthesis in a clone of ``5ad50d8`` over the slice's
views of D17 and the ingest's of D16: the useful skew holds every register
on a port path (289 registers, found from the timing paths to and from the
top's ports) within 30 ps of the register mean, takes each step at the
worst of the 20 worst endpoints that a step helps, and the ECO places no
halfway load buffers and repairs in one round.

The tree stage took five steps: the merged and spare gates and the payload
store's read clock by three buffers each, the record gate and the key
store's read clock by two. The presented gate, whose registers drive the
pair ports and stood 15 to 16 ps after the mean, stayed, and its enable
was left as the worst path (+10.4 ps before the second repair, +2.4 ps
after it).

=========================================  ==============
Figure                                     K29
=========================================  ==============
Tree stage: setup, hold (ps)               +2.4, +4.8
Global route: setup, hold (ps)             +21.3, +5.0
Detailed route time (8 threads)            1,517 s
Routed: setup, hold (ps)                   -29.9, -9.4
Routed slew misses at the flow's 280 ps    137
=========================================  ==============

Its ECO moved the merged gate by two more buffers, and the hold repair
that followed stopped at the 5% buffer limit (RSZ-0060) with 1,394 hold
buffers, so the stage failed. The ECO's moves now keep the moved
registers' hold slack (``cf0e4e0``). K29b is K29's ECO stage run again
with that change, with the stage's own commands in K29's clone: no clock
move was left (the merged registers' inputs had 3.4 ps of hold slack),
the repair rerouted 618 nets, and the extraction read -68.2 ps setup,
-1.9 ps hold and 11 slew misses at 280 ps; 50 threshold swaps then gave
-66.3 ps.

K29b's worst paths run from ``_21198_`` to ``u_output.merged`` again. The
path to ``u_output.merged[9]`` carries hold buffers ahead of the
register's D pin, about 80 ps of setup at SS, because the same pin takes
a FIFO entry's data bit with no logic between (``g_fifo[3]``'s entry
clock reaches its register at 378 ps at FF, the delayed merged clock at
498 ps). Delaying the merged gate therefore buys setup on the selection
paths only as far as the FIFO data paths into the same pins keep hold.
No sign-off run was made of K29b. The next step is to give the FIFO data
paths their hold delay before the selection logic joins them, or to clock
the merged registers from a branch balanced against the FIFO entries.

11. K30: hold delay on branches with setup room
===============================================

K29b's hold buffers sat on the tail of the merge path because the stock
hold repair takes the first net of a hold path with setup slack for the
buffer at the time, and the tail had 60 ps at the tree stage. K30 ran
K29's clone from the tree stage on at ``21ab0b0``: before each stock
repair, every hold path is walked back from its endpoint along the input
with the least hold slack to the first net whose load keeps a setup margin
after a buffer (80 ps at the tree stage, 50 ps after global route, 30 ps
in the ECO), and a buffer goes ahead of that net's failing loads. The
views are those of K29 (slice D17, ingest D16).

The step took 617 buffers at the tree stage, 128 after global route and
350 in the ECO. Its figures are listed below with K29's.

=========================================  ==============  ==============
Figure                                     K29 and K29b    K30
=========================================  ==============  ==============
Tree stage: setup, hold (ps)               +2.4, +4.8      +10.5, +4.4
Global route: setup, hold (ps)             +21.3, +5.0     +23.8, +5.0
Routed: setup, hold (ps)                   -29.9, -9.4     -38.7, -22.8
Routed slew misses at the flow's 280 ps    137             428
After the ECO and swaps: setup, hold (ps)  -66.3, -1.9     -70.0, -0.2
Route violations after the ECO             0               0
=========================================  ==============  ==============

The tree stage and global route gained a few picoseconds, but the routed
top lost more, and its slew misses tripled, because a BUFx2 halfway along
a long branch drives the rest of it. K30's worst path after the ECO no
longer ends at the merged registers. It runs between two clk_free leaves,
from ``_21198_`` (a copy of ``u_store.current[0]``) to
``g_fifo[2].u_fifo.occupancy[0]``:

::

   clkbuf_1_1_0_clk_free/Y  (21 loads, 48.4 fF)     74.8   649.2
   clkbuf_leaf_5_clk_free/Y                         98.7   747.9   launch
   wire9324/Y (BUFx16f, 55 loads, 57.6 fF)          29.9   907.5
   clone10078/Y (BUFx4, wire to it)                181.1  1088.6
   ...
   clkbuf_1_0_0_clk_free/Y  (26 loads, 62.5 fF)     61.3   575.0   (next edge)
   clkbuf_leaf_23_clk_free_split_1/Y                64.9   639.9   capture
   slack                                                   -70.0

The capturing leaf stands 108 ps ahead of the launching one inside the
same free-running tree, where K30's tree stage put them 49 ps apart by its
placement estimate (914.9 and 865.5 ps at the two leaves' outputs), and the store's pointer copy reaches its far loads
through one 181 ps stage. The trial was taken back (``dc1eb5b``). The next
steps are a balance of the clk_free leaves on the routed clock nets (64
clock nets leave their non-default rule at global route) and a copy of the
store's pointer for each group of its far loads.
