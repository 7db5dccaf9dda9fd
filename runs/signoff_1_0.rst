Release run 1.0
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit c0a1784 with an empty build folder, from synthesis to the hand-off
views, the sign-off command and the project's own checks. The clone stayed
at that commit throughout. The kernel stopped the post-route ECO's router
for lack of memory (below). A 16 GiB swap file was then added by hand
outside the repository and ``make signoff`` was started again in the same
clone and build folder, where the content stamps redid the ECO and every
stage after it and kept the rest. So every figure comes from one commit,
but from two invocations of make.

=================================  ==========  =================================
stage                              minutes     result
=================================  ==========  =================================
synthesis                          2           110,194 cells
floorplan and power grid           3
placement                          13          +41 ps setup on estimates,
                                               118,638 cells, 54.4 %
clock tree and shift hold          23          +59 ps setup, +10 ps hold,
                                               124,688 cells
global route and repair            29          no overflow, +70 ps setup
detailed route                     47          0 markers
post-route ECO, first              35          stopped by the kernel (memory)
post-route ECO, second             41          0 markers, hold +6.5 ps at FF,
                                               setup -4.3 ps at SS
final, GDS, hand-off views         12
signoff command                    70          SIGNOFF FAIL (slack)
own layout checks                  20          1 miss (correlation)
=================================  ==========  =================================

The minutes are read from the stage logs' times.

The ECO's memory
----------------

The route stage's router peaked at about 41 GB, as in run signoff_release.
The ECO had 3,480 nets to reroute, against 158 in that run, because its hold
repair now works to 15 ps and put in 1,735 delay cells. Its router grew to
49.0 GB of resident memory in its third pass, and the kernel ended it::

    Out of memory: Killed process 4100 (openroad.bin) total-vm:51727520kB, anon-rss:48998724kB
    make: *** [flow/late.mk:50: build/binner/5_3_eco.odb] Killed

With the swap file in place the same ECO ran to the end. A sampler read
memory every 20 s, and the worst sample held 46,903 MB of memory in use
and 1,261 MB of swap, 48,164 MB together (47.0 GiB), on a machine of
47.2 GiB. ``make signoff``, ``make route`` and ``make eco`` now stop at once
below 52 GiB of memory and swap together (commit 692b19d, after this run),
which the release commit's limit of 46 GiB did not do.

The ECO
-------

Its own report on the extracted wires before and after (``5_3_eco.rpt``)::

    before
      ss  worst setup slack     44.9 ps, worst hold slack     16.5 ps
      ff  worst setup slack    274.8 ps, worst hold slack     -6.9 ps
      tt  worst setup slack    207.4 ps, worst hold slack      1.7 ps
      max slew violations 46, max capacitance violations 0
      register clock pins over 60 ps at tt: 15
    after
      ss  worst setup slack     -4.3 ps, worst hold slack     21.2 ps
      ff  worst setup slack    270.1 ps, worst hold slack      6.5 ps
      tt  worst setup slack    188.1 ps, worst hold slack     11.5 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 0

The slew repair put in 27 buffers on 20 nets and resized 3 cells, none of
them a delay cell now. The hold repair reached its 15 ps margin on 1,750
endpoints with 1,735 delay cells, and the route then took 8.5 ps of it at
FF, so hold is met at every corner. Setup at SS fell from +44.9 to -4.3 ps.

Sign-off command
----------------

The command ended::

    SIGNOFF FAIL binner (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack fails on setup at SS alone, described below::

    fail setup/func/SS: -0.004301 ns (at most 0), gen_bank[1].u_bank.head_index[6]$_DFFE_PP_/QN to
      gen_bank[1].u_bank.head_entry[20]$_DFFE_PP_/D; 3 of 33937 endpoints miss, by 0.005789 ns in all

Every other check passed. Electrical now passes at every corner, with no
pin over either limit (worst slew 291 ps of 320 and worst load 19.3 fF of
23.0 at SS), so freeing ``scan_en`` in every repair and barring the delay
cells from them closed both causes of the last run's misses. Hold is met at
every corner in both modes, +6.5 ps at FF. Among the rest are LVS, DRC (the
deck's 34,179 markers lie in 17 rules that stock blocks break too), routing,
clocks (worst clock-pin slew 54.3 ps at TT), IR drop (1.92 % on VDD at
``clock_tap0_registers`` and 1.48 % on VSS), power (72.6 mW at TT on the
workload run) and the mutation check (29 of 30; ``runs/bench_first_beat.rst``
has the check that catches the last one, added after this run). The lock
check had no copies to compare in the clone. The figures went to
``runs/signoff.csv``. The worst path of each mode at SS and FF is in
``runs/signoff_1_0_paths.txt`` (``scripts/worst_paths.py`` on the sign-off
reports).

Setup
~~~~~

Three paths miss setup at SS in the functional mode, by 4.3, 0.8 and
0.7 ps. Each runs through an HB4xp67 delay cell that the ECO's hold repair
put on the startpoint's output, ahead of the fan-out that also feeds the
setup path. The worst path::

    Startpoint: gen_bank[1].u_bank.head_index[6]$_DFFE_PP_
    Endpoint: gen_bank[1].u_bank.head_entry[20]$_DFFE_PP_
     6    6.3378    0.0729    0.0926    0.4025 v gen_bank[1].u_bank.head_index[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8668    0.0298    0.0975    0.5000 v hold30794/Y (HB4xp67_ASAP7_75t_L)
     4    7.7593    0.0413    0.0425    0.5425 v place24363/Y (BUFx2_ASAP7_75t_L)
     ...
                                        1.4097   data arrival time
                                        1.4054   data required time
                                       -0.0043   slack (VIOLATED)

The second path has the same startpoint and delay cell, and the third runs
through ``hold30367`` from ``u_setup.s4_a_mag[36]``. Neither cell is in the
routed database before the ECO. The hold repair keeps setup slack at or
above its setup margin on its own figures, and that margin was 0, so it was
free to spend every picosecond of these paths' setup slack. The ECO's route
then moved them by a few picoseconds, as it moves hold. The flow after this
run gives the ECO's hold repair a setup margin of 20 ps (commit d2da029).
It has not been run past CI's global placement.

The same delay cells cost setup on most of the worst paths, which shows in
the margin coverage (below).

RC correlation and stage margins
--------------------------------

The correlation script read this run's stage databases and the final SPEF
in ``make layout-checks``::

    values                R median %  R 90th %  C median %  C 90th %
    in use                       0.2       0.7         8.5      22.8
    fitted                       0.2       0.7         8.2      22.2
    fitted, other half           0.2       0.7         8.3      22.5

    worst 1000 endpoints by extracted slack at SS: -4.3 to 73.8 ps
    stage  margin ps covered % absent  stage - extracted ps  margin for 95 % ps
    place        145      99.8      0         +102.2 median               130.9
    cts          105      93.8      0          +80.4 median               107.7
    route         70      20.7      0          +76.2 median                89.1

R meets its limits and C misses its 90th-percentile limit as before, for
the cause and after the three fits in ``runs/correlation.rst``. The stage
margins covered every endpoint in run signoff_release. Here the tree
stage's covers 93.8 % and global route's 20.7 %, against 95 %, because the
ECO's delay cells came after those stages and took setup slack from paths
that the stages had judged on their own. That is a change in the ECO, not
in the estimates, so the margins stay as derived. The next run with the
ECO's setup margin will show whether they cover again.

Own checks
----------

::

    clock_insertion | PASS | 342.3 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 52.6 ps (func ss core_clk)
    clock_slew      | PASS | 89.5 ps at clkbuf_0_fabric_clk/A (func ss), 20189 pins read
    utilization     | PASS | 52.99 % at the floorplan with the hold allowance, die 301.374 x 190.350 um, core aspect 1.597; final 57.2 % (report only), ...
    slvt_share      | PASS | 4.9 % (6181 of 126983 instances, 27524 physical cells and 9 macros left out)
    scan_shift      | PASS | 16 chains, 16234 flops, 292 to 1063 long, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 5 misses, see build/checks/correlation.log

The clock figures at every corner, with the 5 % late derate, on all 15,953
core clock pins::

    mode and corner  clock        sinks  insertion ps  earliest ps  skew ps    macro pins ps
    func ss          core_clk     15953         342.3        289.7     52.6   312.8 to 332.7
    func ff          core_clk     15953         250.9        207.7     43.1   220.3 to 243.2
    func tt          core_clk     15953         281.4        236.0     45.4   251.8 to 273.5
    func ss          fabric_clk     294         142.7        129.4     13.3             none

The scan shift mode gives the same figures. The growth after the
floorplan, by cause, now names the gain buffers that placement puts in
before global placement, which the last run counted as other cells::

    growth after the floorplan                                cells       um2  points
    clock tree                                                 1924     830.9    1.50
    hold                                                       6229     635.7    1.15
    repair                                                     8569    1251.8    2.27
      gain buffers before global placement (gain*)              964     421.7    0.76
    scan                                                         16       1.2    0.00
    tie cells                                                    51       2.2    0.00
    total                                                     16789    2721.9    4.93

``make layout-checks`` therefore failed on the correlation check alone, and
``make handoff-check`` passed all 16 of its checks, the Liberty models' 54
port figures equal to the block's own timing at the 0.1 ps that the
comparison prints (``doc/integration.rst``, section Hand-off views).

``make layout-faults THREADS=2`` ran in the clone on this run's final views,
beside the sign-off command, and every damaged copy was caught by the check
it was made for (``layout-faults PASS: every fault was caught``).

Classes of the closure
----------------------

=====================================  ====================================  ====================================
class                                  before (``signoff_release``)          after (``signoff_1_0``)
=====================================  ====================================  ====================================
1. clock insertion, SS                 344.7 ps (limit 350)                  342.3 ps, met at every corner and mode
1. clock skew, SS                      56.2 ps (limit 80)                    52.6 ps, met at every corner and mode
2. router markers                      0 after route and ECO                 0 after route and ECO
2. DRC                                 passed                                passed
3. data slew and capacitance           106 pins over 320 ps at SS, 4 over    0 pins over either limit at any corner
                                       capacitance
4. fitted C, 90th percentile           22.6 % in use, 22.1 % refitted        22.8 % in use, 22.2 % refitted
4. margin coverage                     100, 100 and 100 %                    99.8, 93.8 and 20.7 %
5. utilization check                   52.99 % at the floorplan, passed;     52.99 % at the floorplan, passed;
                                       56.9 % final, 964 cells as other      57.2 % final, every cell named
6. cells                               125,346 routed                        126,983 routed
7. router peak memory                  46,534 MB, swap present, unused       48,164 MB with 1,261 MB of swap;
                                                                             killed without swap
8. setup at SS, worst                  +43.5 ps                              -4.3 ps (3 endpoints)
8. hold, worst                         -3.1 ps at FF, -0.3 ps at TT          +6.5 ps at FF, +11.5 ps at TT, met
9. own checks on the block's views     every damaged copy caught             every damaged copy caught
=====================================  ====================================  ====================================

Not run or not checked
----------------------

- The run took two invocations of make in one clone at one commit, with a
  swap file added by hand between them.
- The ECO's setup margin for its hold repair (commit d2da029) has not been
  run past CI's global placement.
- The ECO's repair still works without wire estimates for the nets it
  creates (EST-0027). With the delay cells barred it left no slew or
  capacitance miss in this run.
- The correlation script's fault cases were not repeated on this run's
  files.
