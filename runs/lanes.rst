..
   ===========================================================================
   lanes.rst - run record, sizing of the compare lanes
   ===========================================================================

#######################################
Run record: compare lanes per slice
#######################################

The sizing parameter ``LANES`` sets the banks and compare lanes of each
slice. The specification allows 3 to 6 and plans 4. The first syntheses of
``mju_slice`` were counted at every value to see which comes nearest the
slice's cell estimate of 19,000.

The counts below come from a flattened Yosys 0.69 run with ASAP7 RVT SS cells
at commit ``e1cc440``, the 4 SRAMs counted as cells. The ORFS synthesis of the
flow (``make slice-synth``, LVT, RVT and SLVT, scan not yet swapped) gave
27,605 cells at ``LANES`` = 4 at commit ``9a40f6d``.

=====  ======  ======  ===========
LANES  Cells   Flops   Clock gates
=====  ======  ======  ===========
3      19,382   9,652   59
4      23,482  11,527   72
5      27,614  13,417   85
6      31,591  15,271   98
=====  ======  ======  ===========

``LANES`` = 3 is the count nearest the estimate. ``LANES`` stays at 4, for
two reasons. The function in the requirements fixes four 256 x 128 banks in
each slice, a window of 4,096 records and 16 pairs a cycle, and three lanes
would give 12 banks, 3,072 records and 12 pairs a cycle. The excess over the
estimate also does not come from the lanes. About 7,200 of the slice's flops
are the lane word FIFOs (8 words of 145 bits a lane) and the pass FIFO
(16 entries of 158 bits), which the credit loop of the match buffers sizes
(design review DR-1). Setting ``LANES`` to 3 would therefore cut the
function to reach a cell count, which the project does not do.

All four values stay under the limit of 38,000 cells for the slice. The slice
outline was enlarged from 147 x 90 um to 202.93 x 90 um to hold the flops at
the 54% start (runs/partitions.rst).
