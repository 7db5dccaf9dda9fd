Bench: the bank macro enable's duty
===================================

The sign-off command's mutation check on release 1.1 catches 30 of its 30
drawn mutants and 19 of the 20 in control logic. The control survivor holds
three terms of a bank macro's enable at 1::

    note: survivor 98 (control): rtl/bank_slice.sv:283: 'walk_read || walk_clear
    || read_issue' stuck at 1 in 'walk_read || walk_clear || read_issue || store',
    in the logic of gen_bank[2].u_bank.macro_ce

With the term at 1 the bank's macro gate opens in every cycle and the macro
reads the word at the head's index whenever it does not write. A read result
is used only in the cycle after a read that the bank asked for, so no port
changes. The only cost is power, one clock edge of the macro per cycle. The
enable reaches no port, and no bench run looked at the macro's clock, so the
mutant survived, and the check did not set it aside as a change of the
macro's pins alone.

Fix
---

The bench now counts the edges at the bank macros' clock pins. We first
bound a small probe into the macro from the bench, which the design check
refused::

    FAIL  design       13 of 14 items passed, 8 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/binner_tb.sv:183 bind fakeram_256x128

The count is therefore kept by the bank macro's own behavioural model
(``tb/models/fakeram_256x128.sv``) in a package, and the bench reads it.
The model stands for the macro in every simulation, netlists included, and
its ports are unchanged. The mutation check copies the model's header as a
black box, so the package is imported inside the module, where Yosys reads
it. Icarus takes the import there too, and the four-state reset run
(``scripts/reset_xcheck.sh``) still passes.

The new check ``macro_enable_duty`` ends run ``test=frames``. It starts a
frame of the ``small`` case and waits 200 core cycles with no primitive, then
sends the case and flushes, and then waits 200 idle cycles. A macro is
clocked only for a walk read or clear, a head read or a merged write, so the
frame may give the eight macros at most two edges per append (stored or
dropped) and 512 each for the flush walk, and the two quiet stretches none::

    macro_enable_duty: 5212 bank macro clock edges in a frame of 560 appends
    (at most 5216), 0 and 0 in 200 cycles running and idle with no primitive

The mutant was applied by hand to a scratch copy of the RTL outside the
repository, and ``--only design,bench`` gave::

    FAIL  bench        15 of 16 items passed, 45 s
      ERROR: 6489.756 ns macro_enable_duty: 1768 bank macro clock edges in a
      running frame with no primitive
      ERROR: 8438.263 ns macro_enable_duty: 15024 bank macro clock edges in a
      frame of 560 appends, at most 5216
      ERROR: 8672.412 ns macro_enable_duty: 1592 bank macro clock edges while
      the core is idle

Results
-------

Both runs are ``signoff run signoff/binner.toml --only bench,coverage,mutants``
on 3 threads, before on the release 1.1 bench (commit 3d20168) and after on
the bench with the check (commit 2d9da73)::

    before  PASS  mutants      2 of 2 items passed, 453 s
               all:     100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
               control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    after   PASS  mutants      2 of 2 items passed, 386 s
               all:     100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
               control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

In ``mutants.csv`` mutant 98 went from ``survived`` to ``caught`` by run
``test=frames``. The draw is the same, and every other mutant keeps its
verdict (49 caught, one proved equivalent).

=========================  ===============  ===============
figure                     before           after
=========================  ===============  ===============
mutants caught (all)       30 of 30         30 of 30
control mutants caught     19 of 20         20 of 20
survivors                  1 (number 98)    none
bench runs passed          16 of 16         16 of 16
coverage, lines            969 of 969       969 of 969
coverage, branches         419 of 419       419 of 419
=========================  ===============  ===============

The workload run and the case files are unchanged. Its log is the same line
for line, and every ``bench_*`` figure is as before. Gate-level simulation,
power and the rest of sign-off were not run on this change. The ``macros``
check, which compares the model's pins with LEF and Liberty, needs the routed
database and was not run either.
