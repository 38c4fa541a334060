..
   ===========================================================================
   top.rst - run record, placement of the top level
   ===========================================================================

###################################
Run record: placement of the top
###################################

The top was placed (run P6) over abstracts of the placed partitions, with a
LEF view and a Liberty view per corner for each, written in one OpenROAD
session per corner. The die is 526.77 x 205.2 um, a ratio of 2.56, set by the
enlarged slices (runs/partitions.rst). The east column holds the top's own
logic and its two register files.

The placement report gives:

==============================  =================
Figure                          Value
==============================  =================
Setup WNS at SS                 +16.6 ps
Setup TNS at SS                 0.0 ps
Hold WNS at FF, ideal clocks    +5.6 ps
Cells (scan flops)              15,722 (5,355)
East column width               27.85 um
East column utilization         58.1%
Buffers in the channels         1,738
==============================  =================

The estimated use of the plain channels, counted from the nets that cross
each channel against its tracks on the horizontal layers, is listed below
(design review DR-6).

==================  =====  ======  =====
Channel             Nets   Tracks  Usage
==================  =====  ======  =====
spine, west half    294    746     39%
spine, east half    319    746     43%
north channel       204    448     46%
ingest channel      387    644     60%
column channel      483    772     63%
==================  =====  ======  =====

The partition paths inside the abstracts are not timed here. The top's
slack leaves them out, and flat timing across the levels has not been run.

The clean rebuild R3 at ``3a9956a`` gave -35.8 ps (TNS -87.8 ps, 14
endpoints), all on the write data of the outer store's register files. The
capture flops of ``orec_`` sit by their pins at the north end of the east
column, and the write data crosses the column through a chain of eight
buffers to the register file in its middle::

    Startpoint: u_store.input_record[78]$_DFF_P_
    Endpoint: u_store.u_key_store.u_macro (fakeregfile_128x64, wdata_in[14])
                             -35.8   slack (VIOLATED)

The next run places the register files at the north end of the column, next
to the ``orec_`` pins, or gives the write data a second register stage, which
the store's 128 entries allow without a change of function.

A later run from the working tree after ``2b61fb0`` pulled the netlist's own
inverters into the east column and gave -6.8 ps (TNS -12.6 ps, 4 endpoints)
on the same store write data path, with the die at 526.77 x 205.2 um and the
east column at 54.4% utilization. It is not yet confirmed by a clean rebuild.

Two limits of these runs are open. The partition views come from placed
databases without a clock tree, so their clock-to-output is about 365 ps
early and every boundary slack at the top is optimistic until views from the
clock tree stage exist. The four low bits of ``bcast_offset`` are constant at
the ingest, which steps the offset in multiples of 16, so its view has no
arcs for them and 16 slice inputs are unconstrained at the top. Both stand in
signoff/pending.
