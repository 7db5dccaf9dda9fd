Base fingerprint on the release 1.1 build
=========================================

A metal-only ECO on release 1.2 is only sound if the base that make rebuilds
is the one that was released, so release 1.2 records a fingerprint of its
routed base and the ECO's build is held to it first. We tried the fingerprint
and its check on the routed release 1.1 build of run ``signoff_1_1c`` (copies
of its ``6_final.odb`` and ``6_final.gds`` in ``build/binner``), because 1.2
has no routed base yet.

The fingerprint has two parts. The instance list comes from the final
database: every instance's name, master, location in DBU and orientation,
sorted by name and gzipped. The layer digests come from the GDS. The base
layers are found from the kit: the technology LEF gives the stack, every
layer from M1 upward is metal, and the flow's layer map gives their GDS
numbers, so every other layer in the GDS is a base layer. Names come from the
kit's layer properties file. A cell's digest on a layer covers its own shapes
and the placements of its children, each sorted, and the top cell's digest
covers the 861,239 placements of cells that carry the layer. Moving, flipping
or swapping any of them changes the digest, and file order does not.

Base layers of the 1.1 GDS
--------------------------

=========  =========  ===========================================================
layer      name       placements in the top cell
=========  =========  ===========================================================
1/0        well       861,239
1/251      well.pin   852,784
2/0        fin        861,239
3/251      P_SUB.pin  852,784
7/0        Gate       861,239
10/0       GCut       861,239
11/0       Active     130,795
12/0       Nselect    861,239
13/0       Pselect    861,239
16/0       LIG        861,239
17/0       LISD       130,795
18/0       V0         818,775
31/0       (none)     one box in the top cell
88/0       SDT        130,795
97/0       SLVT       36,659
98/0       LVT        824,580
100/0      BOUNDARY   861,239
235/0      DIEAREA    one box in the top cell
=========  =========  ===========================================================

Layer 31/0 holds the queue macro's placement keep-out. The DEF reader puts it
on a layer that has no number in the layer map, so the GDS writer numbers it
itself and the kit has no name for it. It is kept as a base layer, as is the
die area, because a metal-only change keeps both. The nine macros have no
layout in the GDS, so only the instance list covers them.

Run
---

.. code-block:: text

   make fingerprint
   make fingerprint-check BASE_FINGERPRINT=build/binner/base_fingerprint
   python3 tests/faults/base_cell_moved.py build/binner/6_final.odb build/binner/6_final.gds
   make fingerprint-check BASE_FINGERPRINT=build/binner/base_fingerprint

The unmoved base passes against its own fingerprint:

.. code-block:: text

   base_fingerprint: 861248 instances, 18 base layers in build/checks/base_fingerprint
   FINGERPRINT PASS: 861248 instances and 18 base layers match build/binner/base_fingerprint

The fault moves the first logic cell by name one site (54 DBU) east in the
database and its reference by the same 216 GDS units in the GDS. The check
names it, and the 15 base layers that an INVx1 of the LVT flavour carries
change:

.. code-block:: text

   base_cell_moved: _105381_ (INVx1_ASAP7_75t_L) from (140400, 3240) to (140454, 3240) in build/binner/6_final.odb, and its reference 216 units east in build/binner/6_final.gds
   instance _105381_ moved from (140400, 3240) to (140454, 3240)
   layer 1/0 well digest changed (shapes in top 0 to 0, placements 861239 to 861239, cells 153 to 153)
   ...
   layer 100/0 BOUNDARY digest changed (shapes in top 0 to 0, placements 861239 to 861239, cells 153 to 153)
   FINGERPRINT FAIL: instances 1 different, base layers 15 of 18 changed, other items 0 changed, against build/binner/base_fingerprint

The script exited with 1. A missing fingerprint gives
``FINGERPRINT FAIL: could not run, build/nothing/summary.txt is missing`` and
exit status 2, as do an unreadable line, a list that does not match its
summary and a comparison of a folder with itself. Through make every failure
ends as make's own status 2.

``signoff run --only faults`` on this build caught ``base_cell_moved`` ("the
command exited with 2 and printed 'moved from'"), after the command passed on
the clean copy. ``floorplan_misplaced`` could not run there, because this
build holds no placed database.

By hand, on GDS copies with the same reference changed and the database left
as it was, a flip (R0 to MX) changed the same 15 layers, and a swap to
INVx1_ASAP7_75t_SL changed only SLVT and LVT, since the two layouts differ in
nothing else. A copy of the GDS with every cell's shapes and the top cell's
references written in reverse order passed.

Figures
-------

Two processes run side by side, the GDS reader and one OpenROAD thread for the
database. Memory is their summed resident size, sampled every 0.2 s.

===================================  ==============  =================
step                                 wall time       peak memory
===================================  ==============  =================
``make fingerprint``                 28.9 s          1,832 MB
``make fingerprint-check``, pass     34.6 s          1,898 MB
fault build                          24.1 s          994 MB
``make fingerprint-check``, fault    39.6 s          1,744 MB
comparison alone                     10.4 s          21 MB
===================================  ==============  =================

The summary is 7 kB and the instance list 5.6 MB gzipped (43.6 MB as text),
730,444 of its 861,248 lines being filler cells.

Not checked
-----------

The fingerprint has not been taken of a release 1.2 base, and the check has
not run inside ``make signoff``. The fault needs ``make fingerprint`` to have
run on the unmoved base before the sign-off command. Tool versions are listed
in the summary and reported when they differ, but never fail the check.
