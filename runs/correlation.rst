RC correlation
==============

The correlation script read the routed database of the release run
(``signoff_1_0b``) and its OpenRCX SPEF (``6_final.spef``, SS) in
``make layout-checks``, and fitted one R and one C per layer to every net
over 50 um routed on the default rules, 4,041 nets of which 122 are clock
nets. Three nets on the trunk's rule were left out. Every pre-route stage of
that run used the values of ``flow/binner/parasitics.tcl``, which the script
had generated from run signoff_second::

    python3 flow/lib/correlate.py --results build/binner

The file was not refitted to the release run, so that the stages of the next
run use the same values as this one's. The figures of the first release run
(``signoff_1_0``) were within 0.5 points of these. The script was later given
a search over every set of per-layer values (section Search over every set
of per-layer values) and run again, by hand and on four threads, on the same
files of run ``signoff_1_0b``; its other figures came out the same.

Per-layer values
----------------

=====  =======  ==========  ==========  ==========  ==========
layer  share %  R in use    R fitted    C in use    C fitted
=====  =======  ==========  ==========  ==========  ==========
M2     9.5      0.03164     0.03134     0.1564      0.1585
M3     25.0     0.03161     0.03169     0.1471      0.1474
M4     32.1     0.01808     0.01809     0.1718      0.1738
M5     12.5     0.01908     0.01906     0.1478      0.1615
M6     19.2     0.01196     0.01197     0.1637      0.1572
M7     1.7      0.01258     0.01273     0.1640      0.1204
=====  =======  ==========  ==========  ==========  ==========

R is in kohm/um and C in fF/um. M1, M8 and M9 carry too little signal wire
to fit and keep the kit's values. With the trunk on M6 and M7, M7 carries
1.7 % of the wire, and its C came out 27 % below the value in use, which
rested on 18 nets.

Against the limits
------------------

The script's table::

    values                R median %  R 90th %  C median %  C 90th %
    in use                       0.2       0.7         8.5      22.7
    fitted                       0.2       0.7         8.2      22.6
    fitted, other half           0.2       0.7         8.2      23.0
    fitted, clock nets           0.4       1.0        12.3      27.9
    fitted, wide nets            0.2       1.0        35.8      41.4

R meets both limits. C meets the median limit and misses the 90th
percentile, in use (22.7 %), fitted (22.6 %) and on the held-back half
(23.0 %), against 20 %. The clock value (M6 and M7, 0.01237 kohm/um and
0.1379 fF/um fitted) is 14.8 % off at the median and 32.4 % at the 90th
percentile on the 80 tree nets over 50 um.

Cause of the C tail
-------------------

As in runs signoff_second, signoff_release and signoff_1_0, the tail follows
the share of each net's extracted C that is coupling to other nets, not its
length or layer::

    group                               nets  signed median %  90th %  C fF/um  in tail
    coupling 0.00 to 0.40                354            +21.0    47.1    0.128      164
    coupling 0.40 to 0.55               1266             +3.8    20.2    0.151       85
    coupling 0.55 to 0.70               1745             -4.3    14.1    0.168       34
    coupling 0.70 to 1.00                676            -15.5    25.2    0.194      121
    within 3 um of a macro, 20 %+        899             -7.3    23.9    0.169      106
    over a macro, 30 %+                  443             -5.0    28.1    0.166       90

Sparse nets are estimated high and dense ones low, and the two ends hold 285
of the 404 nets in the tail. The attempts to fit for that cause, the first
three on the nets of run signoff_second and the fourth on those of this run,
were these:

=========================================================  ==============
fit                                                        C 90th pct
=========================================================  ==============
one C per layer, relative error with Huber weights         23.7 %
per-layer C with terms for vias, pin count, length near    21.2 %
or over a macro and the bank row against the south band
per-layer C minimizing the 90th percentile directly        22.2 %
search over every set of per-layer C values (below)        over 21 %, at
                                                           most 22 %
=========================================================  ==============

The second fit used terms that the stages' estimator cannot take, and still
missed.

Search over every set of per-layer values
-----------------------------------------

The fourth attempt asks whether any per-layer C at all meets the limit on
these nets, rather than fitting one. The 90th percentile is within 20 % when
at least 3,637 of the 4,041 nets are within 20 %. The script searches the
values of every layer that carries length (M2 to M7) from 0 to 1,000 fF/um,
by branch and bound over boxes of values: a net's estimate is linear in the
values with non-negative lengths, so within a box it lies between the
estimates at the box's low and high corners, and a box in which fewer than
3,637 nets can reach their 20 % band is dropped; the others are halved, and
each box's centre is counted as a candidate. The search ends when no box is
left (no values exist) or a candidate meets the count.

Values over 1,000 fF/um are then taken a layer at a time. A value over
1,000 on a layer puts outside its band every net whose length on that layer
times 1,000 is already over it, whatever the other values are; where that is
more than the 404 nets that may be outside, the layer is ruled out above
1,000. That holds for M2 to M6. M7 is carried by only 290 of the nets, and
a value over 1,000 puts all 290 outside; the other 3,751 nets do not depend
on M7, and the same search on them, with the other layers up to 1,000, finds
no values. So the answer covers every non-negative per-layer value. The
search then steps up by whole percent until values exist. Its lines from
this run::

    C, any non-negative per-layer values on M2 M3 M4 M5 M6 M7: can 3637 of the 4041 nets be within
      the limit? Box search up to 1000 fF/um, then each layer over it
      within 20 %, up to 1000: unreachable (275755 boxes, the best values seen put 3510 within it)
        a value over 1000 puts this many nets outside, by layer: M2 3538, M3 4012, M4 3988,
          M5 2427, M6 1438, M7 290; 404 may be outside
        M7 over 1000, which puts every net on M7 outside, and the other layers on the other nets
          (275 boxes): unreachable
      the 20 % limit at the 90th percentile is unreachable for per-layer values on these nets
      within 21 %, up to 1000: unreachable (572199 boxes, the best values seen put 3578 within it)
        (the same counts and verdict above 1000; 319 boxes)
      within 22 %, up to 1000: reachable (3436655 boxes, the best values seen put 3638 within it)
        values that reach it: M2 0.1564 M3 0.1383 M4 0.1688 M5 0.1698 M6 0.165 M7 0.1068
      the lowest 90th percentile that per-layer values reach is over 21 % and at most 22 %

So no non-negative per-layer C values, fitted or chosen by any other rule,
bring the C tail of this run's nets within 20 %; the best that any reach
lies over 21 % and at most 22 %. The values found at 22 % are within 8 % of
the fitted ones, except M7, which carries 1.7 % of the wire. The search took
about two of the script's four minutes on four threads, most of it at 22 %.
The clock nets do not make the difference: without the 122 of them, an earlier form of the search (run by
hand, up to 10 fF/um) also found no values within 20 % or 21 %.

The search is tested on made-up nets by ``tests/correlation_search.py``,
which CI runs: it must find values where exact per-layer values exist, where
values exist with 10 % of noise, and for the 1,795 nets that are the most any
values put within 20 % in a set where a tenth of the nets are 0.7 times and a
tenth 1.3 times their per-layer C; it must find none for 1,796 of that set,
none for all 2,000 nets of an exact set with one net 0.3 % over its value at
a 0.1 % limit, and none for 90 % of a set with a sixth at 0.7 and a sixth at
1.3; and it must stop undecided when one box fewer may be open than the
search needs. It recounts the nets within the limit of any values that the
search returns. For values above the range, it must rule every layer out by
the counts where each layer is carried by about half the nets, must search
the other nets where one layer is carried by only 100 (finding values where
they are exact and none where they carry the 0.7 and 1.3 factors), and must
rule nothing out where the range ends below every value that fits.

Of eighteen changes to the search, each made in a copy of the script
(``tests/correlation_search_mutants.sh``: dropping boxes that could still
meet the count, accepting a candidate one net or 200 nets short, joining the
corner tests with "or", always halving the first layer, leaving gaps between
halves, widening the band, scaling the returned values, changing the box
limit, ruling out a layer that leaves exactly the nets that may be outside,
skipping the test that the range pushes a layer's nets outside, and judging
the other nets at the first fraction), the test caught seventeen. The one that
survived counts each box's low corner instead of its centre as the
candidate; any point of the box is a valid candidate, so that search is still
correct, and no test can tell the two apart.

Checks of the script
--------------------

The script, with the search, was run on the files of this run once with the
fitted file in place and once on each of two damaged inputs:

=========================================  ==================================================
input                                      result
=========================================  ==================================================
fitted ``parasitics.tcl``                  in use equals the fit, CORRELATE FAIL on the C
                                           90th percentile only
every C of ``parasitics.tcl`` times 1.3    CORRELATE FAIL, "in use values: ... C 25.9 %
                                           median, 53.0 % 90th percentile"
SPEF cut off at 120 MB                     CORRELATE FAIL, "the final session failed"
                                           (STA-1670 syntax error)
=========================================  ==================================================

On the files of run signoff_second the same two damaged inputs had given
CORRELATE FAIL with 26.8 % and 53.1 %, and the same session failure.
``tests/correlation_search_mutants.sh`` makes the eighteen changes to the
search named above in a copy of the script and runs the test against each:
seventeen were caught and the equivalent one survived.
