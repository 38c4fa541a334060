..
   ===========================================================================
   slice_congestion.rst - run record, global route of the slice
   ===========================================================================

######################################
Run record: global route of the slice
######################################

1. Failure
==========

Two global routes of ``mju_slice`` after its clock tree did not converge
(``make slice-grt``, runs G2 and G3). Each spent its 30 extra rounds, then
dropped the non-default rule of three clock nets and began 30 more, at about
a minute a round, and was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_match.g_lane\[2\].u_words.g_entry\[5\].entry_clk

A global route of the same tree database with two rounds only (run G4)
gave the demand:

=====  ===========  ========  ========
Layer  Direction    Usage     Overflow
=====  ===========  ========  ========
M2     horizontal   49.9%     6,619
M3     vertical     57.6%     12
M4     horizontal   48.2%     18,783
M5     vertical     19.9%     80
M6     horizontal   52.2%     3,008
=====  ===========  ========  ========

The overflow is horizontal only, and 24,234 of its 28,502 units lie between
x = 110 and 130 um, over bank 2 (x = 114.5 to 131.2 um), and 3,202 over
bank 1. In those cells M6, the only horizontal layer a bank leaves open,
carries about twice its capacity::

    violation type: Horizontal congestion
        comment: capacity:6 usage:12 overflow:6
        bbox = (129.3900, 79.2300) - (129.9600, 79.8000) on Layer -

2. Diagnosis
============

The banks stand 84 of the 90 um of the slice's height, so every east-west
net crosses a bank on M6 or in the few rows below it. The median x of each
group of cells in the placed database (3_place of run P7) shows what crosses
bank 2:

==================================  =======  ==========  ===================
Cells                               Count    Area um2    Median x (um)
==================================  =======  ==========  ===================
lane 2, lane 3 (``g_lane[2,3]``)    1,414    515         135.7, 146.3
match words of lanes 0 to 3         4,760    1,732       88.7 to 104.3
pass FIFO (``u_match.u_passes``)    2,592    943         154.3
match merge (``u_match``)           183      67          198.0
==================================  =======  ==========  ===================

The placer put the match words of all four lanes between banks 1 and 2,
west of bank 2, while lanes 2 and 3 lie east of it and the pass FIFO and the
merge further east. Each of lanes 2 and 3 sends its 141-bit match words west
over bank 2, and every lane's words come back east over it to the merge, on
top of the step and insertion buses (about 450 bits) that reach lanes 2 and
3 from the west edge.

3. A region for the east lanes
==============================

Run G5 put lanes 2 and 3, their match words, the pass FIFO and the merge
(6,569 cells) in an exclusive region east of bank 2 on a copy of the
floorplan, then ran global placement and a two-round global route. The
placement it gave was far worse, so the region is not used:

=====  =====================================  ==================
Run    Placement                              Overflow (units)
=====  =====================================  ==================
G4b    global placement, no region            19,823
G5     global placement, east region          826,661
=====  =====================================  ==================

Run G4b is the slice's own global placement (3_3_place_gp) routed the same
way. It already holds 17,142 of its units over bank 2, so the crossing comes
from placement and not from the clock tree or the hold buffers.

4. Banks back to back
=====================

The two bank pairs now stand back to back (banks at x = 13.08, 63.80, 84.52
and 135.24 um), so that the match stage of all four lanes has the 48 um east
end to itself, beside the match ports, and no match word needs to cross a
bank to reach the merge (``flow/mju_slice/floorplan.tcl``). The same
two-round global route of the global placement (run G6) gave:

=====  ==============================  ==================
Run    Floorplan                       Overflow (units)
=====  ==============================  ==================
G4b    pairs apart, match in between   19,823
G6     pairs back to back              3,619
=====  ==============================  ==================

What is left lies over the back-to-back pair (x = 60 to 100 um), mostly on
M4, where the steps and insertions for lanes 2 and 3 and the match words of
lanes 0 and 1 cross 37 um of banks. The full global route of this floorplan after its
clock tree (run G9, at ``5039823``) did not converge: it spent two sets of 30
extra rounds, dropped the non-default rule of two clock nets and was stopped
in the third.

5. Nets across the banks
========================

A count of the nets whose pins lie on both sides of a vertical cut, with
buffers and inverters followed through to the logic they join, showed why
G9 did not converge. Over the back-to-back pair (cut at x = 80 um) the
placed database of run P10 had 909 such nets and its global placement up
to 1,260, against about 1,080 horizontal tracks after derating (M6 over the
84 um of bank, M2 and M4 in the rows under the banks). By the register
names at the cut:

====================================  =====
Nets at x = 80 um (P10)               Count
====================================  =====
lane records, lanes 0 and 1           271
lane SRAM write data                  227
lane read data registers              125
other logic                           286
====================================  =====

The write registers of lanes 2 and 3 (median x = 47 to 55 um) sat in the
channel of lanes 0 and 1, 50 to 90 um from their banks' pins, and the word
FIFOs of lanes 0 and 1 stood in the channel of lanes 2 and 3. The placer has
no reason to prefer either side: a 128-bit register between the insertion
bus and a bank costs the same wire length on both.

6. Lane registers beside their pins
===================================

``flow/mju_slice/lane_placement.tcl`` now places, before global placement,
each lane's read data, record, bypass, write data and waiting registers in
columns beside the bank pins that they serve, one bit a row at the pin's
height, and each lane's word FIFO (head and seven entries) in four columns
behind them, two rows a bit. ``lane_release.tcl`` frees them after global
placement. The lane channels are 40 um wide (banks at x = 13.08, 69.80,
90.52 and 147.24 um), and M6 is derated by 10% rather than 25%
(``flow/mju_slice/fastroute.tcl``), since it carries long straight wires
over the banks. Global routes of 15 rounds on the global placement gave:

=====  ===========================================  ==================
Run    Placement                                    Overflow (units)
=====  ===========================================  ==================
G10a   lane registers held, FIFOs free, M6 at 25%   3,275
G10b   same, M6 at 10%                              867
G10c   FIFOs held too, two rows a bit, M6 at 10%    6
=====  ===========================================  ==================

In G10b the rest lay in the FIFO of lane 2, where eight flops a bit in one
row left no room for the read multiplexers. With G10c the cut over the
back-to-back pair came to 900 nets, of which 205 are the lane records of
lanes 0 and 1 on their way to the as-of selection in the east end, and the
cut over bank 3 fell from 890 to 690.

The full flow of that placement (``7b3011e``, slice 202.93 um wide) met its
clock tree at -38.8 ps setup and -1.4 ps hold with 2,594 hold buffers, but
its global route after the tree (G11) did not converge. The congestion
reports of its extra rounds gave 23,209, 1,033, 953, 16,363 and 1,437 units
after 5, 10, 15, 20 and 25 rounds, and it was stopped. The overflow lay over
bank 2 (x = 90 to 110 um, y = 30 to 90 um), mostly horizontal. The clock
tree and its hold buffers therefore add what the global placement could
still carry. The slice is now 205.09 um wide, because the global placement
with the held registers came to 56.2% utilization at 202.93 um (55.2% now).

7. Next step
============

The lane records of lanes 0 and 1 cross three banks to the as-of selection,
and the merge of the FIFO heads takes two lanes' words over the banks as
well. Selecting the as-of candidate and merging the heads per lane pair in
the channel, in the RTL, would leave one word a pair over the banks. The
alternative is a slice with more rows under the banks.

8. Not checked
==============

No detailed route of the slice has run, so the slice has no routed
database, GDS or sign-off run in this state.
