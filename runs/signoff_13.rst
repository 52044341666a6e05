Clean checkout of release 1.4
=============================

Two clean clones of commit 905354b sat beside the lock folder, each with an empty home folder, and
ran side by side on eight threads each.

``make signoff LEVELS=mle_eco2`` built releases 1.0, 1.1 and 1.3 and the ECO, signed off release 1.4
and ran its views and project checks in 104 min, and ended with exit status 0:

::

    PASS  frozen       5 of 5 items passed, 569 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mle_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure that ``runs/signoff_12.rst`` recorded came out equal. The views read back within
1.3 ps at SS and 0.6 ps at FF, and every check of ``ECO2_CHECKS`` passed, its two bad inputs
included (``bad_eco2_handoff``: BENCH FAIL status_handoff with 4 errors, as expected).

``.ci/run`` (``make test``) in the other clone ended "39 passed, 0 failed" in 95 min, beside that
sign-off. ECO 2's steps took 20 min of it, 11 of them the bench with coverage and mutants.

The final DEFs of both clones equal the working tree's:

==================  =================
Layout              sha256, first 16
==================  =================
release 1.0         b01a4dedd1769c21
release 1.1         ea90bf939acc2329
1.5 GHz grade       5644d25a0b5afde9
release 1.3         af627d59966c3f7f
release 1.4         e31ce408d422b8c9
==================  =================

The grade's DEF was built by the CI clone only. The first clean sign-off, of commit 83cc278, was
stopped after its equivalence and size checks failed: ``make eco2`` did not build the synthesized
netlist that the sign-off reads. Commit 905354b makes it do so.
