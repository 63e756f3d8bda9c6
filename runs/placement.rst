Placement at 48 channels
========================

``make place`` on commit a204963: floorplan, power grid, scan flop swap,
timing-driven global placement with scan stitching by location, repair and
detailed placement, four threads.

============================  ===============================
Core outline                  245.32 x 175.23 um (1.40:1)
Die outline                   247.48 x 177.39 um
Starting utilization          54.1% (cells 12,330 um2, macros 10,912 um2)
After placement               59.2%
Placed instances              92,629, of which 5,876 taps
Worst setup slack, func       +9.5 ps
Total negative slack          0
============================  ===============================

The worst core path starts at the store's ready flag and ends at the
recovery check of lane 3's write-side reset synchronizer. That path is a
bounded crossing (1,176 ps maximum delay), so placed timing inside the core
clock has more room than the figure says; the next paths are the window
RAM's read data into the tracker's stage-1 compares, as the design review
expected (R13).

``placed.png`` is drawn by ``flow/picture_placed.tcl`` from the placed DEF.
Hold was not analysed at this stage (ideal clocks).
