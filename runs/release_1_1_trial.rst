Release 1.1 trials
==================

Before the release 1.1 flow was committed, its clock tree settings and the
second scan stitch were tried on the placement of release run
``signoff_1_0b`` (``3_place.odb``, commit 8e27d5a). Each trial ran the clock
tree stage's script up to its branch balancing and stopped before timing
repair, with 4 threads.

Tree buffers
------------

The tree builder puts its root buffer on every level but the sink clusters,
so the root buffer decides nearly all of the tree. The latencies are the
stage's own report at SS on placement estimates, before repair, so the skew
figures are the estimate's, not the routed block's (52.8 ps in run
``signoff_1_0b``).

============================  ========  ========  =========  =====  ======
tree buffers (root, sinks)    tree      balanced  latency    skew   pads
                              buffers   ps        ps         ps
============================  ========  ========  =========  =====  ======
BUFx24, BUFx24 (release 1.0)  1,700     338.8     260.3 to   78.5   110
                                                  338.8
BUFx24, BUFx16f               1,700     338.8     260.3 to   78.5   110
                                                  338.8
BUFx16f, BUFx12f              1,700     328.3     242.8 to   85.3   95
                                                  328.1
BUFx12f, BUFx12f              1,700     324.9     240.6 to   84.1   86
                                                  324.7
============================  ========  ========  =========  =====  ======

The register clock-pin slews of the BUFx12f tree, read with all corners
loaded, were 14.7 ps at the median and 37.7 ps at the 99th percentile,
against 16.9 and 31.0 ps on the clock tree database of run ``signoff_1_0b``;
the worst pin read 75.6 against 75.9 ps on both. Release 1.1 takes BUFx12f
for the whole tree.

Leaf-order scan chains
----------------------

The chains were stitched again in leaf order on the BUFx12f tree above with
``flow/lib/scan_stitch.tcl`` and timed on placement estimates, all corners
loaded. The parasitics were estimated before the stitch, as the tree builder
leaves them in the clock tree stage::

   before: 16234 SI pins, 8570 driven from the same leaf net; hold slack min -23.4 p1 -4.9 p10 6.5 median 19.1;
           under 0: 550, under 10: 3169, under 20: 9938
   after:  16234 SI pins, 14896 driven from the same leaf net; hold slack min -21.9 p1 8.2 p10 16.1 median 20.2;
           under 0: 41, under 10: 211, under 20: 7492

On the BUFx16f tree the figures were nearly the same (under 10 ps: 3,329
before and 231 after). A shift path on one leaf still has only about 20 ps
of hold slack on these estimates, so the chains' share of delay cells
depends on the hold target as much as on the order.

The first form of the second stitch called ``insert_buffer`` for the scan-in
ports and stopped on the parasitics that the tree builder leaves (EST-0104),
in the first trial run below and in this test. The second stitch now keeps
the input buffers of the first, found by connectivity, since repair may have
resized one (``scan_in[9]`` had become a BUFx3).
