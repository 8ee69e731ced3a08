The kit's extra DRC rules
=========================

The configuration leaves the kit's extra rules out (``[decks] extra_rules = false``), as a release
leaves them out for a block of over 10,000 cells, because on the clean rebuild of
runs/11_clean_rebuild.rst the latch-up deck had not ended after close to three hours on one
thread. They were run once, in the background, on the final GDS of clean-7 (``make signoff`` of
``1d150a3``), with the sign-off command and a scratch copy of ``signoff/rtt_engine.toml`` that set
``extra_rules = true`` and ``patience = 40``::

    signoff run signoff/rtt_engine.toml --only drc -j 2 --out .../xdrc-out

The command runs the kit's maximal deck flat on one thread. It ended after 10,441 s in KLayout and
10,792 s for the whole check::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 10441.39 seconds
    PASS  drc          3 of 3 items passed, 10792 s

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - front end, back end and wells (the main decks)
     - as at every sign-off run
     - 0
   * - maximal rule set (the extra rules, latch-up ``LU.*`` among them)
     - 292 rules listed in its log
     - 0

Sign-off counted 862 KLayout rules over the three decks. The SRAM macros are the kit's and were
checked as black boxes, and density was not checked, as in every sign-off run.

The result belongs to the layout of ``1d150a3``. The layouts of the later runs in runs/README.rst
differ in placement, clock tree and routing; a run takes two and a half to three hours on this
machine.

The same command, with the same scratch settings, was started on the final GDS of release 1.0
(xdrc-2) while that run's sign-off went on. It had not ended when release 1.0 was recorded, and it
was stopped with its session, its extra deck's log still empty.

It was started again on the same GDS (xdrc-3, the file's checksum equal to the release run's) and
ended after 9,037 s in KLayout and 9,404 s for the whole check::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 9037.22 seconds
    PASS  drc          3 of 3 items passed, 9404 s

The SRAM macros were black boxes and density was not checked, as before. Release 1.0's layout has
no marker under the extra rules.

The same command was started on the final GDS of release 1.1 (xdrc-4) after that run's sign-off,
and had not ended when release 1.1 was recorded. Its output folder and log did not survive the end
of that session, so release 1.1's layout has no result under the extra rules.

It was started on the final GDS of release 1.2 (xdrc-5, the file's checksum equal to the release
run's) during that run's sign-off. It had not ended when release 1.2 was recorded, and it stopped
with its session.

It was started again on the same GDS, from a scratch copy of the release checkout with the same
two settings, with ``-j 8`` in place of ``-j 2``. With eight jobs the command splits the extra
rules over six KLayout runs, which ended between 393 s and 7,863 s, the latter holding ``LU.c``
and ``LU.c1``. The whole check took 8,326 s::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 7862.52 seconds
    PASS  drc          3 of 3 items passed, 8326 s

All 292 extra rules in the six logs read 0 errors, and sign-off counted 862 KLayout rules over the
decks. The SRAM macros were black boxes and density was not checked, as before. Release 1.2's
layout has no marker under the extra rules.

Release 1.1's final GDS survived in its release run's build folder, its SHA-256 equal to the one
that its sign-off report lists. The same command with ``-j 8`` ran on it (xdrc-6) from a scratch
copy of ``0343ae2`` with the same two settings, and passed after 8,553 s with every one of the
292 extra rules at 0 errors::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    KLayout DRC run for maximum ruleSet completed in 8077.34 seconds
    PASS  drc          3 of 3 items passed, 8553 s

Release 1.1's layout has no marker under the extra rules either. xdrc-4's log stays lost, and
xdrc-6 stands in for it.
