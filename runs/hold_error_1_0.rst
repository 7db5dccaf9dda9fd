Hold error of the global-route estimates, release 1.0
=====================================================

The global route stage repairs hold on its own parasitic estimates, and the
target it repairs to has to cover what the estimate misses once the block is
routed and extracted. We measured that error endpoint by endpoint on run
``signoff_1_0b`` (commit 8e27d5a), whose global route stage repaired hold to
20 ps, so that the target can be set from the worst of it rather than from a
percentile.

``scripts/hold_error.py`` runs ``scripts/hold_error.tcl`` once for each
database, mode and corner, with one corner's Liberty a session as sign-off
reads it, 4 threads a session and two sessions at once:

* the global-route database (``5_1_grt.odb``) on global-route estimates,
  set up as the global route stage sets them;
* the routed database before the ECO (``5_route.odb``) on OpenRCX wires,
  extracted once with the kit's rules as the ECO does and read back for each
  session.

Each session writes the hold slack of every timing endpoint, and the script
joins the two databases by endpoint name. The error is the extracted slack
minus the estimated slack, so a negative error is hold that the estimate
promised and the routed block does not have. We extracted ``5_route.odb``
ourselves instead of reading the ECO's SPEF, because the route stage adds
only fill: its netlist is exactly the global-route netlist and every
endpoint joins (34,179 of 34,179 at FF in mode func). The ECO's netlist
carries its own 16 delay cells and 25 buffers on the endpoints that were
worst after extraction, which is the tail we are after. The extracted worst
hold at FF, +5.2 ps, is the ECO's own figure before its repair.

An endpoint counts as hold-repaired when its fan-in in the global-route
database contains a delay cell (HB master) that the stage added, or when its
estimated hold slack at FF is under the repair's margin plus 10 ps (30 ps).
The stage's delay cells are those of the global-route database that are
missing from the clock tree database: 6,907 of the 10,965, feeding 10,800
endpoints, 6,342 of them scan inputs. The fan-in is traced on the netlist
and stops at any cell with a timing check. The set holds 18,064 endpoints in
mode func, and the same cone with the 30 ps rule on the shift-mode estimate
in mode scan_shift.

Commands::

    python3 scripts/hold_error.py --results BUILD/binner --tech BUILD/tech/asap7.tcl \
      --work WORK --run signoff_1_0b --repair-margin 20 --eco-margin 15 --jobs 2

with BUILD the build folder of that run and the margins those it repaired
to. The 13 sessions took 9 minutes with two at once, each under 2.6 GB, the
extraction included.

The report is ``hold_error.rpt`` in the work folder. From it::

    delay cells at global route 10965, at the clock tree 4058 (0 of them removed at global route),
      added by the global-route repair 6907
    endpoints fed by those cells 10800
    mode func
      joined at ff 34179, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +5.9, extracted +5.2
    mode scan_shift
      joined at ff 5534, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +19.6, extracted +16.3

Error distribution
------------------

Percentiles are taken by nearest rank from the low end, so the 0.1 % point
of the 18,064 hold-repaired endpoints is the 18th worst. All figures are in
ps.

==========  ========  ===========  ======  ======  ======  ======  ======
mode        corner    endpoints    0.1 %   1 %     5 %     50 %    worst
==========  ========  ===========  ======  ======  ======  ======  ======
func        FF        all 34,179   -11.6   -6.6    -3.7    -0.8    -20.2
func        FF        rep. 18,064  -10.2   -5.5    -3.0    -0.8    -19.7
func        SS        rep. 18,064  -15.6   -8.5    -5.4    -1.9    -28.2
func        TT        rep. 18,064  -12.3   -6.6    -3.8    -1.2    -24.3
scan_shift  FF        all 5,534    -13.4   -6.0    -3.5    -0.9    -20.2
scan_shift  FF        rep. 3,491   -11.3   -4.8    -2.6    -0.8    -16.1
scan_shift  SS        rep. 3,491   -17.9   -6.9    -4.9    -2.1    -30.7
scan_shift  TT        rep. 3,491   -14.5   -5.3    -3.5    -1.3    -24.6
==========  ========  ===========  ======  ======  ======  ======  ======

The 1st percentile at FF over all endpoints, -6.6 ps, is close to the
-6.4 ps that run ``signoff_1_0`` gave over the worst of its three corners
(see the record of hold at global route against the extracted block), so the
bulk of the distribution has hardly moved between the two runs. SS and TT
are given for reference only, since hold binds at FF.

The worst errors at FF in mode func among the hold-repaired endpoints (the
report lists 20 a mode)::

      -19.7  estimate   +31.4  extracted   +11.7  cone  gen_bank[0].u_bank.tail_index_q[2][5]$_DFFE_PP_/SI
      -16.5  estimate  +125.4  extracted  +108.9  cone  u_frame.prim_q$_SDFF_PN0_/D
      -15.5  estimate   +49.4  extracted   +33.8  cone  u_queue.input_data_q[67]$_DFFE_PP_/D
      -15.4  estimate   +45.1  extracted   +29.6  cone  u_queue.input_data_q[16]$_DFFE_PP_/D
      -14.8  estimate   +83.4  extracted   +68.6  cone  u_flush.gen_fifo[1].slot1_q[104]$_DFF_P_/D
      -14.7  estimate   +56.7  extracted   +42.0  cone  gen_bank[6].u_bank.u_sram.u_macro/wd_in[121]
      -14.1  estimate   +84.0  extracted   +69.9  cone  u_flush.gen_fifo[1].slot0_q[104]$_DFF_P_/D
      -13.8  estimate   +35.7  extracted   +21.9  cone  u_queue.input_data_q[100]$_DFFE_PP_/D
      -12.2  estimate   +48.9  extracted   +36.7  cone  u_queue.input_data_q[19]$_DFFE_PP_/D
      -11.8  estimate   +33.0  extracted   +21.2  cone  gen_bank[6].u_bank.u_sram.u_macro/wd_in[94]

The largest errors sit on long nets (inputs from ports into the queue, writes
into the macros), and most of these endpoints have estimates well above the
target. The worst error of all endpoints, -20.2 ps at port ``ahb_rdata[5]``,
is outside the hold-repaired set with an estimate of 119 ps.

Candidate targets
-----------------

For each target the table counts, at FF, the endpoints at or above it on the
estimate whose extracted slack is under 0 and under the ECO's 15 ps, and the
hold-repaired endpoints that would fall under them if the repair had left
each of them exactly at the target (target plus error). The first two
columns describe this run, where the repair already lifted nearly every
endpoint to 20 ps. The last two are the pessimistic model that the target
has to answer for.

==========  ======  =========  ==========  =========  ==========
mode        target  est. >= T  est. >= T   T + error  T + error
            (ps)    under 0    under 15    under 0    under 15
==========  ======  =========  ==========  =========  ==========
func        0       0          12          15,081     18,060
func        5       0          12          243        18,051
func        10      0          10          20         17,956
func        15      0          9           4          15,081
func        20      0          9           0          243
scan_shift  0       0          0           3,041      3,491
scan_shift  5       0          0           27         3,490
scan_shift  10      0          0           5          3,485
scan_shift  15      0          0           1          3,041
scan_shift  20      0          0           0          27
==========  ======  =========  ==========  =========  ==========

Target set for release 1.1
--------------------------

The worst error among all hold-repaired endpoints at FF, -19.7 ps plus a
5 ps guard, would give a target of 25 ps. That target was not taken. On this
run's estimates 5,226 endpoints at FF in mode func are under 25 ps, against
23 under 20 ps, so it would add delay cells where release 1.1 is to remove
them, and its worst errors belong to endpoints that no target touches: the
-19.7 ps endpoint had an estimate of 31.4 ps, and every endpoint with an
error beyond -10.2 ps had an estimate over 30 ps.

The target protects only the endpoints that the repair leaves near it. The
7,492 endpoints that the repair left under 30 ps, within 10 ps of its 20 ps
target, have a worst error of -10.2 ps at FF and a 0.1 % point of -8.1 ps.
Release 1.1 sets the global-route target at that worst error plus a 5 ps
guard, 15 ps, so an endpoint left at the target keeps about 5 ps once routed
and extracted. The post-route ECO repairs hold on extracted wires to 5 ps and
takes the few endpoints beyond that error. The clock tree stage repairs to
the same 15 ps on placement estimates, where a delay cell costs no reroute.

The target does not hold every endpoint above zero on its own. In the model
above, with every hold-repaired endpoint left exactly at 15 ps, 4 endpoints
in mode func (1 in scan shift) end under 0 and 20 (5) under 5 ps, which the
ECO repairs on extracted wires (``hold_error_eco5.rpt``, made with
``--eco-margin 5``). A 25 ps target would leave none, at the cost above.

The guard covers the change of the tree in release 1.1 (macros clocked early,
chains stitched in leaf order, smaller tree buffers), which will change
which nets carry the worst errors. The error must be measured again with the
same script on the first routed run of release 1.1.

What was not measured
---------------------

* The estimates are read one corner a session. The flow's own session with
  all three corners loaded gave the same worst hold at FF (+5.9 ps) and the
  same slack on 19 of the 20 worst FF endpoints of its report, while one
  (``gen_tester[3].u_tester.tile_y[0]$_DFF_P_/SI``) read 16.7 ps against
  17.8 ps. The comparison was not made on every endpoint.
* The cone walk follows the netlist and ignores constant pins, so in mode
  scan_shift the hold-repaired set uses the cone found in mode func.
* Hold after the ECO's reroute was not compared. The ECO's nets move hold
  by up to about 11 ps, and those endpoints are left to its own margin.
* The effect of the 15 ps target on the stage's time and cell count is
  measured by the first release 1.1 run, not here.
* The script was seen to fail on a missing results folder, on an unparsed
  line added to a session file, on a session file whose slacks were all
  unconstrained (empty join) and on a routed session without its SPEF.
