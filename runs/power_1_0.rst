Power breakdown of release 1.0 (signoff_1_0b)
==============================================

Release run ``signoff_1_0b`` draws 72.62 mW at TT on the workload run. We
split that figure by group on the run's own power table, activity and final
netlist, to size the measures of release 1.1 before any of them is built.
The breakdown was made with ``make power-breakdown BUILD=...`` on the build
folder of that run, which runs ``scripts/power_breakdown.py`` and writes
``checks/power_breakdown.txt`` there in about 20 seconds.

The sign-off figure
-------------------

The sign-off power check writes one row per instance, and those rows add up
to 46.62 mW. The check then adds the fixed macro figures of
``signoff/binner.limits.toml`` (3.0 mW for each of the eight
``fakeram_256x128`` and 2.0 mW for the ``fakeram7_64x256``), 26 mW in all.
Its macro figure of 37.20 mW is those 26 mW plus the 11.20 mW that the
macros' Liberty charges. The 26 mW are a fixed figure of the specification
and no change to the design can lower them, so every saving below comes out
of the 46.62 mW::

   table total 46.623 mW (internal 35.767, switching 9.270, leakage 1.586)
   fixed macro figures of the specification: 2.0 mW x 1 fakeram7_64x256, 3.0 mW x 8 fakeram_256x128 = 26.000 mW
   sign-off power 72.623 mW, table plus fixed 72.623 mW
   check: groups 46.6234 mW against table 46.6234 mW, difference 0.0000 % (limit 0.1 %)

Power by group
--------------

Every row of the table falls in exactly one group. A clock cell is one that
is reached from ``core_clk`` or ``fabric_clk`` through buffers and clock
gates. A macro's clock-pin share is its clock-pin activity times the
Liberty's 1.345 pJ an edge, and the rest of its internal power is put on its
data pins. A flop's clock-pin share is its clock-pin activity times the
internal energy per clock transition of its master, which we take as the
median over that master's idle flops (D, SI, SE and QN never toggle), for
example 0.627 fJ for ``SDFHx1_ASAP7_75t_L`` from 7,935 idle flops. The
switching power of the clock pins is charged to the nets that drive them, so
it sits in the clock buffers' rows.

================================  =========  =========  =======  ======  =====
group (mW)                        internal   switching  leakage  total   share
================================  =========  =========  =======  ======  =====
macro clock pins, banks           9.828      0          0        9.828   21.1 %
macro clock pin, queue            0.018      0          0        0.018   0.0 %
macro data pins                   0.051      0.146      0        0.197   0.4 %
macro leakage                     0          0          1.160    1.160   2.5 %
clock trunk (BUFx16f)             0.065      0.104      0        0.170   0.4 %
clock gate and register drivers   0.437      0.237      0.002    0.677   1.5 %
clock branch pads                 1.555      0.115      0.008    1.678   3.6 %
clock tree and leaf buffers       10.195     3.515      0.169    13.880  29.8 %
clock gates (ICG)                 0.156      0.066      0.005    0.227   0.5 %
register clock pins               9.059      0          0        9.059   19.4 %
registers, data and leakage       0.623      0.574      0.055    1.252   2.7 %
combinational logic               3.128      2.374      0.138    5.640   12.1 %
data buffers and inverters        0.579      2.069      0.044    2.692   5.8 %
delay cells (HB)                  0.073      0.070      0.003    0.146   0.3 %
sum of the table                  35.767     9.270      1.586    46.623  100 %
fixed macro figures                                              26.000
sign-off figure                                                  72.623
================================  =========  =========  =======  ======  =====

Of the 1.586 mW of leakage, 1.160 mW is the macros', 0.251 mW the SLVT cells'
and 0.174 mW the LVT cells'. The netlist has no RVT cell. Every clock buffer
outside the trunk is ``BUFx24_ASAP7_75t_SL``: 1,703 tree and leaf buffers,
110 branch pads and 29 gate and register drivers.

Macro access and gate duty
--------------------------

A bank's access rate is the duty of its ``ce_in`` pin in the workload's
activity, which is the fraction of core cycles with ``ce_in`` high because the
signal changes only at clock edges in a run without cell delays. A gate's
duty is its GCLK toggle rate over that of ``core_clk`` (1.70049e9 a second,
two edges at 850 MHz). The saving assumes that each bank macro gets a gate of
its own enabled by its access, so its clock pin runs in exactly the
``ce_in`` cycles, and prices each removed cycle at 2.287 mW (1.345 pJ on each
of two edges at 850 MHz). It rests on the SRAM model and is an estimate.

======  =====================  ===========  ===========  ===============
bank    slice gate             gate duty    ce_in high   saving, mW
======  =====================  ===========  ===========  ===============
0       u_gate.u_icg_clone5    0.5346       0.4679       0.153
1       u_gate.u_icg_clone3    0.5377       0.4637       0.169
2       u_gate.u_icg_clone2    0.5374       0.4637       0.169
3       u_gate.u_icg_clone4    0.5374       0.4679       0.159
4       u_gate.u_icg_clone2    0.5332       0.4637       0.159
5       u_gate.u_icg_clone3    0.5405       0.4679       0.166
6       u_gate.u_icg_clone3    0.5402       0.4679       0.165
7       u_gate.u_icg_clone3    0.5360       0.4637       0.165
all                                                      1.306
======  =====================  ===========  ===========  ===============

The slice clock already runs in only 53 to 54 % of the cycles, and the bank
macro is accessed in 46 to 47 % of them, so the gate of its own recovers
about 7 % of the cycles and 1.3 mW, far under the 6.9 mW bound. The other
gates run at these duties:

================================  =====  ============
gate                              ICGs   duty
================================  =====  ============
bank slices                       64     0.533 to 0.541
setup stages 1 to 6               20     0.596
walker                            4      0.597
testers                           8      0.596
flush output                      2      0.622
flush pairs                       4      0.126
flush FIFO slots                  16     0.037
allocator header                  2      0.080
queue macro                       1      0.008
================================  =====  ============

Delay cells
-----------

Each delay cell's output is followed through further delay cells and
buffers to the pins it feeds. A cell that reaches sinks of more than one
kind (542 of them) is counted once, under the first of bank macro, queue
macro, Q to SI and flop to flop. Every delay cell is an ``HB4xp67_ASAP7_75t_L``
named ``hold*``::

   cause                    cells  mW     hold*  other names
   shift mode Q to SI        9827  0.107   9827            0
   other: logic input        1000  0.034   1000            0
   queue macro inputs          73  0.000     73            0
   functional flop to flop     69  0.003     69            0
   bank macro inputs           12  0.002     12            0
   all                      10981  0.146  10981            0

Nine in ten delay cells repair shift-mode hold, and the bank macro inputs
need only 12. The delay cells draw 0.146 mW in all, because the workload
never shifts, so removing them is a matter of area, cell count and run time
rather than power.

Clock buffer size
-----------------

The estimate scales each buffer's internal power by the ratio of the new
and old cell's rise plus fall internal energy at its own load (wire
capacitance from ``6_final.spef`` plus the sink pins) and 20 ps input slew,
scales its leakage by the Liberty ratio, and adds the change in input pin
capacitance on the net that drives it. The range is for 10 to 40 ps input
slew.

======================  =====================  =====  ======  ==============  ===========
buffers                 swap                   cells  now     saving, mW      range
======================  =====================  =====  ======  ==============  ===========
tree and leaf buffers   BUFx24 to BUFx12f      1,703  13.880  5.652           5.45 to 5.81
branch pads             BUFx24 to BUFx8        110    1.678   1.104           1.10 to 1.11
======================  =====================  =====  ======  ==============  ===========

These are estimates. A smaller buffer gives a slower edge, which costs
insertion delay, skew margin and a little flop clock-pin energy, and the
tree may then need more buffers. The branch pads exist for their delay, so
a smaller pad can change how many of them each branch needs. None of this
was timed.

Register groups
---------------

For each gate and register driver we add up the clock-pin power of its
flops and the share of clocked cycles in which a flop's output holds (QN
transitions over half its clock transitions). The largest groups are the
two ungated register drivers (1.25 mW and 1.23 mW, outputs hold in 96 % and
98 % of cycles) and the eight bank slices (0.49 mW each, 99 %). A register
word that could be clocked only in the cycles where its busiest bit changes
would save the rest of its clock-pin power. This is an upper bound, because
the bits of a word need not change together and a real enable is a write,
not a change. The groups over 0.2 mW:

==================================  =====  =====  ========================  ==========  ==========
register                            words  flops  clock now                 pins, mW    saving, mW
==================================  =====  =====  ========================  ==========  ==========
``gen_bank[*].u_bank.tail_word_q``  32     4,000  bank slice gate           2.237       2.035
``gen_bank[*].u_bank.slot_q``       8      2,240  bank slice gate           1.283       1.185
``u_queue.pair_data_q``             1      256    ``clock_tap0_registers``  0.392       0.392
``u_axi.w_slot_q``                  2      262    ``clock_tap3_registers``  0.279       0.279
``u_queue.buffer_data_q``           1      256    ``clock_tap0_registers``  0.273       0.273
all                                                                                     4.164
==================================  =====  =====  ========================  ==========  ==========

The two queue registers never change in the workload, which hardly uses the
queue (its macro gate runs in 0.8 % of cycles). Each of these gates would be
an RTL change, to be listed in the specification and reviewed on its own.

Measures and estimated savings
------------------------------

Release 1.1 takes the first four measures below. The register groups are
left for a later release: each gate would be an RTL change with its own
enable, review and clock leaves, and their 4.16 mW is a bound, not an
estimate. The branch pads become ``BUFx8_ASAP7_75t_SL``, which gives about
the delay of a ``BUFx24`` pad into a small load, so the pad count stays about
the same.

===========================================  ===========  ================================
measure                                      saving, mW   basis
===========================================  ===========  ================================
bank macro gates                             1.31         estimate on the SRAM model
tree and leaf buffers to BUFx12f             5.65         estimate, Liberty at 20 ps
branch pads to BUFx8                         1.10         estimate, Liberty at 20 ps
delay cells, all removed                     0.15         bound, the cells' own power
sum                                          8.21
register groups regated (later release)      4.16         bound, per-bit output activity
===========================================  ===========  ================================

The power target of release 1.1 is 72.62 mW less the 8.21 mW sum,
64.42 mW, set at 64.4 mW. That is 11.3 % under release 1.0 and under the
68.9 mW ceiling (5 % under). The script prints the same lines::

   power target: 72.62 mW less 8.21 mW = 64.42 mW, capped at 68.9 mW: 64.42 mW

What was not measured
---------------------

The activity comes from a run without cell delays, so glitch power is left
out, as in the sign-off check. Macro power is only what the abstract SRAM
Liberty states. No timing was run for the smaller clock buffers or pads, and
the new gates' own cells and clock leaves are not charged against their
savings, nor are the leaf buffers behind a new register gate credited. The
flop clock-pin energy is taken from idle flops and ignores its dependence on
the flop's state and slew. All figures hold for the workload run only. The
target fails with a non-zero exit on a missing input or a damaged table, as
seen once on a truncated copy of the instance table.
