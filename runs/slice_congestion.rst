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

5. Next step
============

Each lane's match words must stay beside their lane, and the merge must sit
where the four lanes' heads meet. Bank 2 would then carry the buses to lanes
2 and 3, two lanes' heads and the merged word, roughly 880 bits against
roughly 890 M6 tracks (84 um at 0.064 um less 32% for the grid and the
router's margin). Back to back, the pairs still send the buses of lanes 2 and 3 and the
words of lanes 0 and 1 over 37 um of banks. What remains is a split of the
match stage per lane pair in the RTL, so that each pair's words are merged
beside it and only one merged word a pair crosses the banks, or a slice
outline with more room under the banks for M2 and M4. This is the next work
on the slice.

6. Not checked
==============

No detailed route of the slice has run, so the slice has no routed
database, GDS or sign-off run in this state.
