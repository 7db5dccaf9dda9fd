run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,record
power_grid_m8,floorplan (PDN-0179),,,,,,14034.5,93819,52.2,power_grid_m8.rst
place_stall,global placement (stopped),,,,,,,,,place_fanout.rst
place_endcaps,detailed placement (DPL-0033),,,,,,,,,place_keepout.rst
cts_trunk_trial,clock tree (placement estimates; no repair or routing),,,,,,,,,cts_trunk_trial.rst
place_ripple,detailed placement (timing read at global placement),-0.343,-314.127,-0.018,,,16085.0,113721,54.8,synth_carries.rst
place_prefix,placement,-0.120,-12.658,-0.023,,,16642.9,118178,53.8,scan_enable.rst
place_scan_free,placement,-0.334,-3544.498,-0.022,0,,16736.1,118827,54.0,scan_enable.rst
place_scan_repair,placement,-0.118,-20.071,-0.022,0,,16834.0,119542,54.2,scan_enable.rst
clean_rebuild,placement,-0.120,-13.473,-0.022,0,,16960.9,119115,54.4,place_delay_cells.rst
final_place,placement,-0.117,-11.670,-0.022,0,,17025.9,119640,54.4,size_and_testers.rst
place_setup_repair,placement (scratch repair),0.0165,0.0,-0.0224,0,,,,,place_setup_repair.rst
ci_place,placement (clean checkout),0.017,0.0,-0.023,0,,17018.9,119490,54.4,place_setup_repair.rst
place_stitched,placement (chains stitched),0.016,0.0,-0.022,0,,17024.1,119521,54.4,cts_gate_clones.rst
cts_slvt,clock tree with SLVT cells and cloned gates,0.039,0.0,0.001,,,18499.6,127429,57.1,cts_gate_clones.rst
global_route,global route (after repair),0.020,0.0,0.010,0,,,,,route_memory.rst
route_first_pass,detailed route (iterations 0 and 1),0.006,0.0,0.009,0,16946,18543.6,127836,57.2,route_memory.rst
signoff_first,sign-off of the first routed pass,0.033,0.0,-0.008,0,16946,18543.6,127836,57.2,signoff_first.rst
route_thin_stacks,detailed route (clean checkout; two-cut supply stacks; global-route estimates),-0.008,-0.008,-0.001,0,9,18542.6,127828,57.1,power_grid_stacks.rst
eco_first,"post-route ECO (extracted; slew, clock-pin slew and hold)",0.025,0.0,0.007,0,13,18585.3,128241,57.2,eco_first.rst
signoff_second,sign-off of make signoff from a clean checkout,0.025,0.0,0.003,0,13,18585.3,128241,57.2,signoff_second.rst
ci_before,placement (CI rehearsal before the change),0.041,0.0,-0.022,0,,17047.4,118638,54.4,ci_time.rst
ci_global_place,global placement (CI rehearsal; chains stitched),-0.077,-2.694,-0.023,,,17027.3,118520,54.4,ci_time.rst
release_route,detailed route of the release run (global-route estimates),0.070,0.0,0.005,0,0,18372.1,125270,56.8,signoff_release.rst
release_eco_stop,post-route ECO (stopped on DRT-0206 at core_clk),,,,,,,,,signoff_release.rst
signoff_release,release run: make signoff from a fresh clone (ECO and after at the next commit),0.0435,0.0,-0.0031,0,0,18380.1,125346,56.9,signoff_release.rst
release1_0_route,detailed route of release run 1.0 (global-route estimates),0.066,0.0,0.006,0,0,18369.8,125218,56.8,signoff_1_0.rst
release1_0_eco_killed,post-route ECO (router stopped by the kernel for lack of memory),,,,,,,,,signoff_1_0.rst
signoff_1_0,release run 1.0: make signoff from a fresh clone of c0a1784 (ECO and after restarted with swap),-0.0043,-0.0058,0.0065,0,0,18550.4,126983,57.2,signoff_1_0.rst
release1_0b_route,detailed route of release run signoff_1_0b (global-route estimates),0.069,0.0,0.006,0,0,19030.3,131689,58.0,signoff_1_0b.rst
signoff_1_0b,release run 1.0: make signoff from a fresh clone of 8e27d5a (SIGNOFF PASS; layout-checks fail on correlation),0.0494,0.0,0.0125,0,0,19035.2,131733,58.0,signoff_1_0b.rst
correlation_search_1_0b,correlation script with the per-layer search on the files of signoff_1_0b (no per-layer C reaches 20 % at the 90th percentile; lowest over 21 % and at most 22 %),,,,,,,,,correlation.rst
power_breakdown_1_0b,power breakdown of release run signoff_1_0b (46.62 mW of cells and macro Liberty in 15 groups plus 26 mW fixed; target of release 1.1 64.4 mW),,,,,,,,,power_1_0.rst
hold_error_1_0b,hold error of the global-route estimates against extracted wires on signoff_1_0b (worst -19.7 ps on hold-repaired endpoints at FF; -10.2 ps on those left within 10 ps of the target),,,,,,,,,hold_error_1_0.rst
cts_trial_bufx12f,clock tree trials on the placement of signoff_1_0b (BUFx24/BUFx16f/BUFx12f tree buffers; BUFx12f balanced to 324.9 ps at SS on estimates against 338.8 ps),,,,,,,,,release_1_1_trial.rst
release_1_1_trial,trial of the release 1.1 flow over commits afece14 to 8b2885a (ECO route by hand: 22 router markers and 9 slew misses; setup +41.1 ps at SS and hold +5.1 ps at FF after the ECO),0.0411,0.0,0.0051,0,22,17648.9,121444,55.6,release_1_1_trial.rst
signoff_1_1,signoff command of release 1.1 run from commit 09aa539 (SIGNOFF FAIL: electrical 5 pins at FF up to 331.2 ps; ir 2.59 % on VDD; goals die area 57336 um2; power 64.16 mW),0.0385,0.0,0.0070,0,0,17735.7,122341,55.7,signoff_1_1.rst
signoff_1_1b,release 1.1 run: make signoff from a fresh clone of dedfc84 (SIGNOFF FAIL: slack hold -2.2 ps at FF after the ECO buffered the launching flop's output net; electrical 2 pins up to 352.4 ps on a net the ECO left; power 64.19 mW; 4 h 28.6 min),0.0393,0.0,-0.0022,0,0,17739.5,122337,55.7,signoff_1_1b.rst
eco_trial_1_1b,"post-route ECO of signoff_1_1b rerun with register sizing barred (0 markers; hold -2.7 ps at FF on the same endpoint, 2 slew misses; change reverted)",0.0393,0.0,-0.0027,0,0,,,,signoff_1_1b.rst
eco_trial_1_1c,"post-route ECO of signoff_1_1b rerun with commit 0bcc547's eco.tcl (placement estimates for the repair's nets, slow nets split by length): 0 markers, hold +7.1 ps at FF, 0 slew misses",0.0398,0.0,0.0071,0,0,,,,signoff_1_1c.rst
signoff_1_1c,"release 1.1 run: make signoff from a fresh clone of 0bcc547 (SIGNOFF PASS, release bars passed; power 64.19 mW; 2,411 delay cells; 4 h 22.4 min; layout-checks fail only on the pending correlation row)",0.0398,0.0,0.0071,0,0,17739.9,122340,55.7,signoff_1_1c.rst
trial_1_2,"release 1.2 trial: make signoff of 426bf12 in a fresh clone, sign-off steps by hand after the GDS (SIGNOFF PASS 28; 64.23 mW; 6,093 delay cells; layout-checks fail on scan shift, since fixed, and the pending correlation row)",0.0316,0.0,0.0081,0,0,18266.6,127545,56.6,trial_1_2.rst
eco_trial_1_3,"release 1.3 ECO on trial_1_2's routed base: 46 spares, 85 nets routed to 0 markers, frozen and equiv PASS (0 cells added, removed, resized or moved; 83 nets rerouted)",0.0316,0.0,0.0081,0,0,,,,eco_1_3_trial.rst
signoff_1_2,"release 1.2 run: make signoff from a fresh clone of c4c2c01 (SIGNOFF PASS, release bars passed; power 64.23 mW; 960 spare cells; 6,093 delay cells; 3 h 43.1 min; layout-checks fail only on the pending correlation row)",0.0316,0.0,0.0081,0,0,18266.6,127545,56.6,signoff_1_2.rst
eco_trial_1_3b,"release 1.3 ECO on the release 1.2 base: sign-off fails electrical (new flops' scan enable from a far leaf, 21 pins up to 0.57 ns) and record (stale signoff.csv in the clone), 28 passed; rerun with the near leaf: 0 markers, no slew violator on the flow's extraction",0.032,0.0,0.008,0,0,,,,eco_1_3_trial.rst
signoff_1_3,"release 1.3 run: make signoff from a fresh clone of 2310ae5, a new base with DROP and the REFUSED and AXI_ERRORS mends (SIGNOFF PASS, release bars passed; power 64.02 mW; 960 spare cells; 4 h 48.6 min; layout-checks fail only on the pending correlation row)",0.0486,0.0,0.0078,0,0,18251.4,127330,56.6,signoff_1_3.rst
