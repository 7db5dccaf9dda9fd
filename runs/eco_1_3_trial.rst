Release 1.3 ECO, first trials
=============================

The metal-only ECO of release 1.3 (``flow/lib/metal_eco.tcl`` with the
block's settings in ``flow/binner/eco_1_3.tcl``) was first tried on a placed
database of release 1.2's netlist, not on a routed one, to check the patch's
logic before any routing: ``3_2_detail.odb`` of a placement of release 1.2's
RTL with its 60 spare groups, in a scratch folder, with the two
``global_route`` calls of the stage replaced by a stub. The routed base, the
incremental global route and the detailed route of the changed nets are still
to be run.

The patch
---------

``make eco-patch`` synthesises ``eco/release_1_3_logic.v``, the logic that
differs from release 1.2 written in release 1.2's own registers and ports,
onto the spare groups' gate types alone (``flow/lib/eco_synth.tcl``)::

    eco_patch_cells: 40 cells AOI22x1_ASAP7_75t_L 0, BUFx4_ASAP7_75t_L 0,
    INVx2_ASAP7_75t_L 9, NAND2x1_ASAP7_75t_L 13, NOR2x1_ASAP7_75t_L 16,
    OAI22x1_ASAP7_75t_L 2, XOR2x1_ASAP7_75t_L 0

Its inputs are 19 signals of the base (the QN of 13 registers, the fabric
reset, ``ahb_wdata[4]`` behind its input buffer, and the old drivers of
``irq`` and ``ahb_rdata[4]``), and its outputs are the next states of the
three new registers and the new ``irq`` and ``ahb_rdata[4]``. ABC's merge of
several Liberty files with most cells barred kept only the cells of one file
(its library held NAND2, NOR2 and XOR2 only, and mapping stopped), so the
script copies the spare types into one Liberty file of the build folder and
maps to that alone.

The list of cells is written by ``scripts/eco_patch_cells.py``, which stops
on a cell type that no spare group holds. Run with NOR2x1 left out of the
allowed types, it failed as it should::

    eco_patch_cells: cell $abc$229$auto$blifparse.cc:397:parse_blif$235 is a
    NOR2x1_ASAP7_75t_L, which no spare group holds

Mapping onto the spares
-----------------------

The stage took 43 spares: the 40 gates and three flops. Each cell took the
free spare of its type nearest to the mean place of the pins already known on
its nets. The four groups at the AHB registers gave 26 of them (all 8 NOR2,
8 of their 16 NAND2, 6 of their 8 INV, both OAI22 and two flops), and five
south-band groups 3 to 25 um from the cluster gave the other 17 (8 NOR2,
5 NAND2, 3 INV and one flop), since the patch needs 16 NOR2 and the cluster
holds 8. With a spare
BUFx4 before each new scan input (added after the equivalence run below), it
takes 46 spares and changes the pins of 81 nets. The fabric chain grows from
292 to 295 flops and turns inverting.

The first version put the new flops at the chain's end. On placement
estimates (``estimate_parasitics -placement``, SS), the last new flop's QN
then drove the wire to ``scan_out[15]``'s buffer at the south pins, some
100 um away, and four pins on that net were over the 320 ps slew limit
(worst 344.9 ps at the buffer's input). The flops now go into the chain just
before IRQ_STATUS bit 0's flop, beside their own logic, and no pin is over
the limit. On the same estimates the new flops' data inputs have at least
62 ps of hold at FF and 1,001 ps of setup at SS, and ``ahb_rdata[4]`` has
577 ps of setup.

Equivalence
-----------

``signoff run`` with ``--only equiv``, on a copy of the project whose
configuration pointed ``files.odb`` at the patched database and
``files.synth`` at the patched RTL synthesised by ``flow/lib/synth.tcl``::

    PASS  equiv        6 of 6 items passed, 80 s
            note: compared only with scan_en = 0

The same check of the unpatched placed database against release 1.2's own
synthesis also passed (6 of 6, 68 s), as did ``structure``, ``size`` and
``crossings`` (91 s) and the early checks (``--early``: placement,
constrained, exceptions, sdc) on that database.

On a routed base
----------------

The stage then ran for real, with its incremental global route, on the
routed final database of the trial run of release 1.2 (``runs/trial_1_2.rst``),
with its fill in place, in a scratch folder: 59 s and 4.0 GB at 3 threads::

    eco: 46 spares taken, 81 nets changed, 4 trunk nets to reroute

It listed 85 nets for the detailed route, all without their old wires and all
with fresh guides but two, the tie nets of ID bits 0 and 1 that lost their
only load and so hold just their tie cell.

Routed, extracted and judged
----------------------------

The post-route ECO's router session (``flow/lib/eco_route.tcl``, unchanged)
then routed the 85 nets on that database, with the fill in place, at 8
threads: 0 router markers after one run (279 violations at 20 %, 0 at the
end), 26.8 minutes and a router peak of 40,490 MB (41.5 GB resident).
``flow/lib/final.tcl``, unchanged, wrote the final views and timed the
extracted block: setup +31.6 ps and hold +8.1 ps, the base's own figures,
so the patch's paths bind nowhere. The GDS was streamed as the flow does.

The sign-off command then judged that layout with the release 1.3
configuration, pointed at these scratch files (``files.odb`` and
``files.gds`` the ECO's, ``files.synth`` the patched RTL synthesised by
``make eco-synth``, and ``[frozen]`` start the trial base's
``6_final.odb``), with ``--only frozen,equiv``::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  frozen       6 of 6 items passed, 178 s

    frozen: ports, placement, base_layers, pins, pin_order, outline: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 83

The whole sign-off, own checks and hand-off views
-------------------------------------------------

Release 1.2's release run (``runs/signoff_1_2.rst``) then built a base that
is byte-equal to this trial base (``6_final.odb`` compared with ``cmp``, and
the same base fingerprint), so the ECO layout above is also the ECO on
release 1.2's base. On it, in a clone of main whose build folder held the
trial base, the ECO's final views and the patched RTL's netlist (commits
c4c2c01 to cfffe93, which change nothing that these steps run but the
placed-cells goal):

- ``make eco-checks`` (run with ``-o`` on the ECO's final views, so that make
  took them as built): clock insertion 324.2 ps and skew 66.9 ps (func SS),
  clock slew, utilization (final 56.6 %), SLVT share (5.0 %), scan shift
  (16 chains, 16,237 flops, chain 15 now 295 long, 117 free spare flops left
  out, every chain shifts) and the four-state reset run on the patched RTL
  passed; correlation failed as listed in ``signoff/pending`` (C 23.1 % in
  use, 22.9 % refitted).
- ``make eco-handoff``: 16 passed, HANDOFF PASS (netlist 127,554 instances,
  Liberty views one corner a session, models within 0.0 ps of the block's
  own timing).
- ``signoff run signoff/binner_eco.toml -j 8`` (23:04 to 00:13 UTC)::

      SIGNOFF FAIL binner (not signed off): 28 passed; failed: electrical,
      record; not applicable: lock, antenna, rebuilt, levels

  Passed, among others: frozen (6 of 6), equiv and rtl against the patched
  RTL, bench, coverage and mutants on the patched copy, gatesim, lvs, drc,
  crossings, slack (39 of 39: setup +31.6 ps at SS, hold +8.1 ps at FF),
  power (64.236 mW), clocks, routing, faults (``base_cell_moved``), and
  goals (34 of 34, the placed cells at 127,545 among them). ``record``
  failed on the clone's ``runs/signoff.csv``, which still held release 1.1's
  figures (cell area 17,740 um2 and wire 840,320 um against 18,267 um2 and
  864,830 um); against release 1.2's figures, now committed, both lie within
  their tolerances. ``electrical`` failed on 21 pins over the 320 ps slew
  limit at every corner and mode, all on one net::

      fail slew/func/FF: 21 pins over; worst spare_g59_flop_0/SE 0.5652 ns (at most 0.32)

  The net is the scan-enable leaf of IRQ_STATUS bit 0's flop, which the ECO
  gave the three new flops. Its BUFx24 driver stands at x = 124.5 um and its
  18 loads at x = 171 to 249 um; the new flops at 241, 251 and 261 um made
  the ECO destroy and reroute its wire, and the reroute put 61 um on M2
  where the base had 3 um (M2 61, M3 34, M4 80 um, against 3, 23 and 127 um
  in the base; from the two DEF files), so every pin on it went from under
  0.29 ns to 0.49 to 0.57 ns. On placement estimates, where the stage judged
  the patch before routing, no pin was over the limit, and the final report
  gives no slew.

The fix, in ``flow/binner/eco_1_3.tcl``: the new flops take their scan
enable from the leaf buffer beside them (``gain10375``, a BUFx24 at 250.8,
38.9 um, which drives 19 of the command register's flops at x = 249 to
273 um) instead of IRQ_STATUS's far leaf. The ECO then takes the same 46
spares.

With the fix, the stage ran again on the same base (the ECO's three steps
as ``make eco-layout`` runs them, in a scratch folder, 8 threads): the same
46 spares and 81 changed nets; the router routed the changed nets to
0 markers (227, 10, 1 and 0 violations; 32.4 minutes, peak 40,808 MB), and
the final stage gave setup +32 ps and hold +8 ps. On that stage's extracted
wires at FF and at SS (OpenSTA, ``report_check_types -max_slew``), no pin is
over the 320 ps limit; the worst at FF is ``place22234/A`` at 279.5 ps, the
base's own worst pin. The sign-off command was not run again on this
layout; release 1.3's ``make signoff`` is the test of the fix.
