Post-route ECO, first run
=========================

The post-route ECO stage (``flow/lib/eco.tcl``) ran for the first time on
the routed block of run ``route_thin_stacks``, in the same clean-checkout
build. It reads the routed database, extracts it with OpenRCX, repairs on
the extracted parasitics, reroutes the nets that changed and extracts
again. Before and after, from ``5_3_eco.rpt``::

    before
      ss  worst setup slack     25.4 ps, worst hold slack      1.2 ps
      ff  worst setup slack    210.9 ps, worst hold slack     -5.5 ps
      tt  worst setup slack    154.8 ps, worst hold slack     -0.5 ps
      max slew violations 134, max capacitance violations 0
      register clock pins over 60 ps at tt: 15
    after
      ss  worst setup slack     25.4 ps, worst hold slack     16.0 ps
      ff  worst setup slack    210.2 ps, worst hold slack      6.6 ps
      tt  worst setup slack    154.2 ps, worst hold slack     15.1 ps
      max slew violations 33, max capacitance violations 0
      register clock pins over 60 ps at tt: 0

The slew count is summed over the three corners. Repair added 6 slew
buffers and 406 hold buffers (286 endpoints under the 8 ps margin at FF),
and split one leaf clock driver: the 15 slow clock pins were all the
``spare_block`` registers of bank 6 on one BUFx24 leaf net, at 82 to 91 ps.
No hold endpoint was left for a delay cell. 822 nets were rerouted.

=========================  =========================  =====
step                       time on 8 threads          peak
=========================  =========================  =====
extraction and repair      about 5 minutes            8 GB
detailed route             27 minutes, 9 iterations   45 GB
=========================  =========================  =====

The router ended with 13 markers against the routed stage's 9. Ten are M1
and M2 spacing between the supply rails and the clock trunk's double-width
nets (``clock_root_out``, ``clock_repeater1_out``, ``clock_branch0_2_out``
and ``core_clk``), three are "Rect Only" on M5 of one tree net
(``delaynet_34_core_clk``). The ECO did not change the trunk nets, so the
router moved their wires while it cleared its own. The 9 "Rect
Only" markers that the routed stage left on the trunk were cleared in the
same pass. All 13 stand in sign-off's routing check.
