Release 1.2, trial run (trial_1_2)
==================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 14:38 UTC on
2026-12-27 in a fresh clone of commit 426bf12 with an empty build folder. It
was a trial, not the release run: the tree then had everything of release
1.2 (spare groups, the ID revision's tie pairs, the hold target of 18 ps, the
base fingerprint, the bench's duty and overflow tests), and the run was
meant to find what the spares and the new target do to the rest of the flow.
Once the GDS was written, make was stopped, and the fingerprint, the
sign-off command, ``make layout-checks`` and ``make handoff handoff-check``
ran by hand on the same build, side by side, so that the command started
ten minutes earlier. Two faults that it found are fixed in the tree (below),
so the release run will be a new run of a later commit.

Stages
------

Minutes from the run's start to each stage log's last write:

=================================  =======  =========================================
stage                              minutes  result
=================================  =======  =========================================
synthesis                          1        109,835 cells, 16 of them the ID ties
floorplan and power grid           3        52.91 % at the floorplan
placement                          14       60 spare groups, 960 cells
clock tree and shift hold          24       5,852 delay cells (2,252 in ``signoff_1_1c``)
global route and repair            20       no overflow, 241 delay cells
detailed route                     48       0 markers, router peak 41,338 MB
post-route ECO                     38       0 markers, router peak 40,309 MB
final and GDS                      4        127,545 cells
=================================  =======  =========================================

The whole run to the GDS took 152 minutes, against 224 for the same stages
of ``signoff_1_1c``.

The spares and the hold target
------------------------------

The placement stage's report (``3_spares.rpt``)::

    spares: 60 groups, 960 cells, 121.6 um2
      south_band      44 groups
      bank_channels   12 groups
      ahb_registers    4 groups
      cluster at the median place of 439 flops on fabric_clk, 258.5 41.1 um

``make layout-checks`` counts them as a class of their own: 960 cells and
121.6 um2, 0.22 points of the final 56.6 % utilization. The hold target of
18 ps (15 ps in release 1.1) found 6,052 endpoints under it at the tree
stage and put in 5,852 delay cells there, against 2,252 in ``signoff_1_1c``;
the block ends with 6,093 delay cells (2,411 in release 1.1), 1.13 points of
utilization. Setup at global route was +11.8 ps on its estimates (+17.7 ps in
``signoff_1_1c``) and hold +8.0 ps.

The post-route ECO's report on the extracted wires::

    before
      ss  worst setup slack     32.9 ps, worst hold slack     30.8 ps
      ff  worst setup slack    269.6 ps, worst hold slack      9.8 ps
      max slew violations 35, max capacitance violations 0
      register clock pins over 60 ps at tt: 36
    after
      ss  worst setup slack     31.6 ps, worst hold slack     30.7 ps
      ff  worst setup slack    274.4 ps, worst hold slack      8.1 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 1
        u_queue.u_sram.u_macro/clk                                     62.0 ps

Faults found
------------

- The scan shift check counted the 120 free spare flops as scan flops that
  belong on a chain (``16354 scan flops in the netlist, 16234 on chains``).
  It now leaves out the flops whose scan input is on their group's tie, and
  on this run's netlist it passes: 16 chains, 16,234 flops, every chain
  shifts (commit 3d59633).
- Before this run, the CI rehearsal on commit 31766a1 had stopped in global
  placement on 1,560 unconnected supply pins: ``global_connect`` leaves
  dont_touch cells alone, so the 780 spare gates and ties had none. The
  spare script now connects them itself (commit 426bf12, this run's commit).

The queue macro's clock pin
---------------------------

The macro's gate (``u_queue.u_macro_gate.u_icg``, already the largest ICG)
drives the pin alone, and the placer put it 29 um away (23 um in release
1.1), so the pin's slew at TT came to 62.0 ps on extracted wires (the ECO's
report above, and 61.96 ps in the sign-off command's TT timing). Sign-off
judges the 60 ps clock-pin limit on the 16,238 register clock pins (worst
54.8 ps, ``clocks`` passed), so this pin lies under no limit, and its macro's
inputs met hold and setup. A move of every macro gate that drives its macro
alone to the macro's clock pin, just outside the halo, was tried at the clock
tree stage on this run's placement: that stage's estimate of the queue pin's
slew at TT fell from 58.7 ps to 36.9 ps, the eight banks at 37.1 to 37.3 ps.
It was committed (1e85388) and then reverted (a2f4df3), so that release 1.2's
base stays as this run built it and its release run repeats a run that
passed. It is left for a later base and listed in the README.

Sign-off and own checks
-----------------------

The sign-off command, ``signoff run signoff/binner.toml -j 8 --record`` on
this build, 17:11 to 18:08 UTC::

    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, record

Among its figures: power 64.232 mW at TT on the workload run (an estimate on
the SRAM model; target at most 64.4), setup +31.6 ps at SS and hold +8.1 ps
at FF, 127,545 cells, throughput equal to release 1.0 (3,000 appends, 1,000
primitives and 805 W beats per 1,000 cycles), mutants all caught (``mutants``
2 of 2), clock-pin slew 54.8 ps at TT, and the four faults caught (among
them ``spare_in_halo`` and ``base_cell_moved``).

``make handoff-check``: 16 passed, HANDOFF PASS. ``make layout-checks``:
clock insertion 324.2 ps and skew 66.9 ps (func SS), clock slew, utilization,
SLVT share (5.0 %) and the four-state reset run passed; scan shift failed as
above; the correlation row failed as listed in ``signoff/pending``.

Not run: ``--release``, ``make power-breakdown``, ``make hold-error``,
``make images`` and ``make macro-paths``, and the comparison tables with
``signoff_1_1c``, which belong to the release run.
