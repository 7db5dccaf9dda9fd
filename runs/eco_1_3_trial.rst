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

Not yet run
-----------

The rest of the sign-off on the ECO's layout (timing by corner and mode,
slew, DRC, LVS, power, the bench on gates), its own layout checks and
hand-off views (``make eco-checks``, ``make eco-handoff``), and the whole of
it as one ``make signoff`` of release 1.3, which still signs off the base.
