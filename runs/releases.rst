Releases
========

Each release is named by the commit that its release run was built from and by that run. The run is one
``make signoff THREADS=8`` in a fresh clone of the commit with an empty build folder, and its record holds the
figures. The repository carries no tags, so the commit is the only name that reaches every checkout.

=======  ========  ==================  ==============================================  ===========================
release  commit    run                 sign-off                                        record
=======  ========  ==================  ==============================================  ===========================
1.0      8e27d5a   ``signoff_1_0b``    SIGNOFF PASS, correlation miss listed           ``runs/signoff_1_0b.rst``
1.1      0bcc547   ``signoff_1_1c``    SIGNOFF PASS and release bars, correlation      ``runs/signoff_1_1c.rst``
                                       miss listed
1.2      c4c2c01   ``signoff_1_2``     SIGNOFF PASS and release bars, correlation      ``runs/signoff_1_2.rst``
                                       miss listed; base fingerprint
                                       ``runs/base_fingerprint_1_2``
1.3      2310ae5   ``signoff_1_3``     SIGNOFF PASS and release bars, correlation      ``runs/signoff_1_3.rst``
                                       miss listed; new base with DROP and two
                                       mends; ``runs/base_fingerprint_1_3``
1.3.1    7780908   ``signoff_1_3_1``   SIGNOFF PASS, correlation miss listed; release  ``runs/signoff_1_3_1.rst``
                                       bars not run; release 1.3's function with
                                       the corner pins at M5's minimum width
1.3.2    0c4af13   ``signoff_1_3_2``   SIGNOFF PASS, correlation and one kit-cell      ``runs/signoff_1_3_2.rst``
                                       rule on the whole die (LIG.SDT.S.8) listed;
                                       release bars not run; release 1.3.1's
                                       layout with the ECO's gate-gap repair, run
                                       from release 1.3.1's routed database
=======  ========  ==================  ==============================================  ===========================

Release 1.3.1's build was signed off again with our own rule checks in run ``signoff_1_3_1b`` (SIGNOFF PASS,
``runs/signoff_1_3_1b.rst``), which also ran the rule deck on the whole die.

Release 1.3.2's run is the one exception to the rule above: it restarted from the ECO stage on release
1.3.1's build folder, since the ECO stage's inputs were the only ones that had changed.

Release 1.3.2's layout was built again with ``make final THREADS=8`` in a fresh clone of 3d15a84, whose flow
files equal 0c4af13's, with an empty build folder, in run ``eco_tip_gaps`` (``runs/eco_tip_gaps.rst``): its ECO
report gives release 1.3.2's figures, and the tip-to-tip deck, now measuring between line ends, finds 25 M4.S.3
gaps on it, a miss listed in ``signoff/pending``.

To build a release, check out its commit (``git checkout 0c4af13``) in a fresh clone and run ``make signoff``.
