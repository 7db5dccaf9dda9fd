RC correlation
==============

These figures come from run signoff_second and will be replaced by those of
the release run. The correlation script read that run's routed database and
its OpenRCX SPEF (``6_final.spef``, SS) and fitted one R and one C per layer
to every net over 50 um routed on the default rules, 3,722 nets of which 138
are clock nets::

    python3 flow/lib/correlate.py --results build/binner --run signoff_second \
      --write-parasitics flow/binner/parasitics.tcl

The stages of that run still used the kit's values. The fit is now the
generated ``flow/binner/parasitics.tcl``, which every pre-route stage reads.

Per-layer values
----------------

Errors are of the nets that run mostly on each layer, as median and 90th
percentile of the absolute error in percent.

=====  ======  ==========  =========  ===========  ===========  =========  ===========  ===========
layer  nets    R kohm/um   C fF/um    R kit err    R fit err    C fF/um,   C kit err    C fit err
                                                                kit
=====  ======  ==========  =========  ===========  ===========  =========  ===========  ===========
M2     144     0.03164     0.1564     15.8 / 48.2  0.5 / 5.4    0.1845     13.2 / 39.2  5.6 / 23.9
M3     1,203   0.03161     0.1471     10.8 / 14.3  0.4 / 0.8    0.1540     8.0 / 19.8   5.5 / 14.1
M4     1,189   0.01808     0.1718     11.2 / 13.6  0.2 / 0.5    0.1894     10.0 / 31.6  9.0 / 23.4
M5     558     0.01908     0.1478     2.9 / 7.3    0.1 / 0.4    0.1716     11.8 / 45.7  13.6 / 31.6
M6     610     0.01196     0.1637     0.7 / 7.0    0.2 / 0.4    0.1761     11.5 / 31.6  11.7 / 25.7
M7     18      0.01258     0.1640     0.6 / 1.0    0.2 / 0.3    0.1470     17.6 / 29.9  17.4 / 32.0
=====  ======  ==========  =========  ===========  ===========  =========  ===========  ===========

M1, M8 and M9 keep the kit's values. M7 carries 0.6 % of the wire, so its
value is weak. The wires before global routing get these values:

=======  ==========  =========  ==========================================
wire     R kohm/um   C fF/um    basis
=======  ==========  =========  ==========================================
signal   0.02189     0.1595     layers weighted by signal nets over 50 um
                                (kit 0.03232 and 0.1733)
clock    0.01229     0.1639     M6 and M7, 47 % horizontal and 53 %
                                vertical as in the routed tree (kit: the
                                M5 value, 0.01930 and 0.1716)
=======  ==========  =========  ==========================================

Against the limits
------------------

The script's table::

    values                R median %  R 90th %  C median %  C 90th %
    in use                      10.0      13.8         9.8      29.7
    fitted                       0.2       0.7         8.3      23.7
    fitted, other half           0.2       0.7         8.4      23.7
    fitted, clock nets           0.4       0.9        12.9      36.2
    fitted, wide nets            0.6       1.4        38.4      88.1

"in use" is the kit's values here. The held-back half is every second net in
database order. Each half is fitted alone and judged on the other, and the
worse figure is shown. R meets both limits, C meets the median limit and
misses the 90th percentile (23.7 % against 20 %). The four wide nets are the
trunk's double-width nets and are left out of the fit.

Cause of the C tail
-------------------

The tail does not depend on length (the 90th percentile is about 24 % in
every band from 50 to 150 um, and 18 % on the 50 nets beyond) and only partly
on layer. It follows the share of each net's
extracted C that is coupling to other nets, which is set by how many
neighbours the net has::

    group                               nets  signed median %  90th %  C fF/um  in tail
    coupling 0.00 to 0.40                284            +27.3    55.5    0.124      161
    coupling 0.40 to 0.55               1230             +2.6    19.7    0.151       80
    coupling 0.55 to 0.70               1507             -4.1    14.2    0.166       12
    coupling 0.70 to 1.00                701            -16.3    26.3    0.195      119
    within 3 um of a macro, 20 %+        762             -7.4    24.2    0.170       85
    over a macro, 30 %+                  464             -3.9    35.3    0.165       93

Sparse nets are estimated high and dense ones low, and the two ends hold 280
of the 372 nets in the tail. The dense nets run along the bank macros' pin
edges and in the channels, and the sparse ones over the macros and in the
south band near the queue macro's keep-out. We also fitted, on the 3,584
signal nets among them, per-layer C with terms for vias, pin count, length near or over a macro and
the bank row against the south band. The best gave 21.2 %, and a fit that
minimizes the 90th percentile directly gave 22.2 %. The estimator takes only
a value per micron for each layer, which cannot carry those terms, and none
of the fits meets 20 % in any case. The C tail stays a miss with this cause.

Checks of the script
--------------------

The script was run once with the fitted file in place and once on each of
two damaged inputs:

=========================================  ==================================================
input                                      result
=========================================  ==================================================
fitted ``parasitics.tcl``                  in use equals the fit, CORRELATE FAIL on the C
                                           90th percentile only
every C of ``parasitics.tcl`` times 1.3    CORRELATE FAIL, "in use values: ... C 26.8 %
                                           median, 53.1 % 90th percentile"
SPEF cut off at 120 MB                     CORRELATE FAIL, "the final session failed"
                                           (STA-1670 syntax error)
=========================================  ==================================================

Not checked: the fit on the release run, whose clock tree runs on M6 and M7
with a spacing rule; the error of the clock value against those nets (the
script prints it, 20.2 % median on this run's M4 and M5 tree); and any stage
run with the fitted file.
