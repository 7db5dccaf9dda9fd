Release 1.3 bench, coverage and mutants on the patched copy
============================================================

Release 1.3's RTL and bench changes are the patch ``eco/release_1_3.patch``
(commit c27a5f8). ``make eco-rtl`` copies ``rtl/``, ``tb/`` and
``design.json`` to ``build/eco``, applies the patch and writes
``build/eco/design.json`` with the patched paths, and
``signoff/binner_eco.toml`` judges that copy. Release 1.2's own ``rtl/`` and
``tb/`` are untouched. The patch is 646 lines (25.1 kB) in four files:

=======================  =======  =====  ===================================================
file                     added    taken  change
=======================  =======  =====  ===================================================
``rtl/ahb_regs.sv``      26       12     DROP, its enable, the last snapshot's OVERFLOW,
                                         ``irq`` and read data with bit 4, ID revision 0x02
``tb/binner_tb.sv``      2        0      the include of the new file and one call in ``main``
``tb/binner_tests.svh``  3        3      the three reads that expect the ID
``tb/drop_tests.svh``    511      0      new, eight tests of DROP
=======================  =======  =====  ===================================================

The bench has its limit of twelve runs already, so the new tests add no run.
Each one runs after the release 1.2 run of the same name, from a single call
in ``main``: ``test_drop_register``, ``test_drop_pool_used``,
``test_drop_first``, ``test_drop_last`` and ``test_drop_frames`` after
``test=exhaustion``, ``test_drop_reset_core`` after ``test=reset_core``,
``test_drop_reset_fabric`` after ``test=reset_fabric`` and
``test_drop_reset_both`` after ``test=reset_min``. The hunks in the existing
files are one line each, and the patch also applies, with line offsets only,
to the release 1.2 bench with its duty and overflow tests added.

Runs
----

All runs on 3 threads, each with its own ``--out``::

    make eco-rtl
    signoff run signoff/binner_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_eco
    signoff run signoff/binner.toml --only lock,design,bench -j 3 --out build/so_base

The patched copy::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 490 s
            note: survivor 98 (control): ../../var/cache/h-eco13/eco/rtl/bank_slice.sv:283: 'walk_read ||
            walk_clear || read_issue' stuck at 1 in 'walk_read || walk_clear || read_issue || store', in the
            logic of gen_bank[2].u_bank.macro_ce
    SIGNOFF PARTIAL binner (not signed off): 5 passed; ...
    real    8m12.499s

The unpatched tree, release 1.2 as merged::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 36 s
    SIGNOFF PARTIAL binner (not signed off): 3 passed; ...

=======================================  ===================  ===================
figure                                   release 1.2 bench    patched copy
=======================================  ===================  ===================
bench runs passed                        12 of 12             12 of 12
bench figures (13, from the workload to  as recorded          the same values
latency)
simulated time, ``test=exhaustion``      5 us                 16 us
simulated time, ``test=reset_core``      8 us                 15 us
simulated time, ``test=reset_fabric``    32 us                40 us
simulated time, ``test=reset_min``       17 us                20 us
simulation CPU time, all runs            2.4 s                3.6 s
coverage, lines                          not run              975 of 975
coverage, branches                       not run              424 of 424
mutants, all modules                     not run              30 of 30 caught
mutants, control logic                   not run              19 of 20 caught
=======================================  ===================  ===================

The control survivor is the bank macro's enable held on, the one that release
1.1 left open. Release 1.2's bench adds the duty test that catches it, and the
patch applies on top of that bench.

Mutants on the new logic
------------------------

The sign-off draw puts 50 mutants over the whole design, and none of them fell
in the dozen lines that release 1.3 changes. We therefore ran focused draws
with ``signoff/binner_eco_regs.toml``, which includes the ECO configuration
and keeps every module but the register block and the top free of mutants, on
seeds 1 to 8 (``--only mutants -j 3``, 62 to 92 s each). Every draw had
mutants on the DROP logic, and all of them were caught:

====  ===================================================================  ================
seed  mutant                                                               caught by
====  ===================================================================  ================
1     ``overflow_last_q`` inverted                                         test=exhaustion
2     ``status_word[5]`` stuck at 0 in ``overflow_rise``                   test=reset_core
3     bit 4 of ``irq_status_q & irq_enable_q`` stuck at 0 in ``irq``       test=reset_core
3     ``status_valid && snapshot_seen_q`` inverted in ``overflow_rise``    test=commands
4     ``overflow_last_q`` inverted                                         test=reset_core
4     ``!overflow_last_q`` inverted in ``overflow_rise``                   test=reset_core
5     ``ahb_wdata[4]`` stuck at 0 in the IRQ_ENABLE write                  test=reset_min
6     ``overflow_last_q`` inverted                                         test=reset_core
6     ``irq_enable_q[4]`` inverted                                         test=commands
7     ``status_word[5]`` stuck at 1 in ``overflow_rise``                   test=commands
7     ``overflow_last_q`` stuck at 0                                       test=reset_core
7     the reset of ``overflow_last_q`` inverted                            test=reset_core
8     ``overflow_rise`` stuck at 1                                         test=commands
====  ===================================================================  ================

The default seed's focused draw also had the lost reset of
``overflow_last_q``, which the command proved equivalent, since DROP never
compares against that flop before a snapshot has loaded it.

The first pass of the focused draws, on the patch before c27a5f8, left one
mutant alive on a line that the patch changes: bit 3 of the write-1-to-clear
mask stuck, so that any write to IRQ_STATUS cleared AXI_ERROR. No test wrote
IRQ_STATUS while AXI_ERROR was set and then read it. ``test_drop_last`` now
has the L2 answer some writes with an error, so that DONE, OVERFLOW,
AXI_ERROR and DROP are set together, clears DROP alone and reads the other
three back, and enables each bit alone to check ``irq``. The second pass,
recorded above, catches that mutant (seed 2, test=exhaustion) and the three
on bit 3 of ``irq`` (seeds 1, 5 and 7).

The focused draws also left survivors in logic that release 1.3 does not
change, which the sign-off draw did not reach. They are release 1.2 bench
items and are not answered here: the AHB decode (``ahb_addr[0]`` in the
alignment check, ``ahb_write`` in the COMMAND error term, the upper bound of
the set-up range), the address-phase flops' ``ahb_ready || rst`` enable, the
response flops in the wait state, ``status_valid`` in the DONE compare and
toggle, ``command_start_q`` stuck at 1, single bits of the snapshot and of
high list entries, ``scan_en`` at the queue's and one tester's clock gates,
``tails_invalidate`` of bank 6 stuck at 1, ``beat_strb[16]`` at the flush
network and the crossbar's reset. Seed 6's focused draw caught 25 of its 30
mutants over all modules, under the bar of 26, for that reason.

Figures behind the specification
--------------------------------

The refill and drop timing given in the interface (sections Commands and
Interrupt) was measured on the release 1.2 RTL in a scratch copy of the bench
with probes inside the design, which the project's bench may not use. With
POOL_BLOCKS of 2048, 2050 and 2056 or more, the first primitive was accepted
4, 6 and 12 core cycles after the core took START. In the fifteen-primitive
example every append of the stream was decided in cycle 12 after its
primitive's acceptance (a held word alone in cycle 11), and OVERFLOW was set
14 cycles after the fifteenth primitive, 32 after START. Snapshots were
launched every 18 core cycles, and a FLUSH written as soon as STATUS showed
COMMAND_BUSY clear reached the core 22 core cycles after START.

Not run
-------

Crossings need the final netlist, which the configuration names only once its
layout part (``[files]`` and ``[frozen]``) is added with the ECO's layout
stage, so they were not run. Gate-level simulation, equivalence, structure,
``[frozen]``, timing and the physical checks wait for the same stage. The
``test_mode`` rows of the interface (scan shift) have no test, since DROP has
no meaning in test mode.
