==========================================================
release_1_6: new layout of both levels and their sign-off
==========================================================

Release 1.6 mends the last design faults of release 1.5 (design review S28
and S31), lays both levels out again from RTL, and holds the lane's
``llr_ready`` output to the top's budget in the lane's layout. It is not
tagged as signed off: the top's whole sign-off ends @TOP_VERDICT@ on the
``tool:`` row of the llr inputs' hold budgets, and three items of the own
clock-tree check miss.

1 Runs
======

The lane was built from RTL with ``make build/harq_lane/final.gds abstract
THREADS=4`` in a clone of commit ``af6440c``, and a second build of the
same commit in another folder gave a byte-identical DEF. The top was built
with ``make gds THREADS=8`` in a clone of commit ``54437aa`` with that
lane's build copied in and the feed at 38 um. That setting was then
committed (``422085f``), and ``make gds`` in the same clone found nothing to
redo. The RTL, constraints and layout scripts of both levels are the same
at every later commit of this release, which changed documents and records
only. The sign-off runs followed one at a time, with signoff 1.6d. The lock
check reads N/A in them, because the clones stand outside the project's
folder.

=====================  ===============  ===========  ===========================================
run                    configuration    commit       verdict
=====================  ===============  ===========  ===========================================
signoff_lane_13        harq_lane        ``af6440c``  SIGNOFF PASS, 26 passed, 11.0 minutes
signoff_top_11         harq_top         ``422085f``  @TOP_ROW@
own_checks_1_6         both levels      ``af6440c``  all pass but check-clock-tree (3 items),
                                        and lift 38
CI (``.ci/run``)       both levels      ``422085f``  @CI_ROW@
=====================  ===============  ===========  ===========================================

The lane's release run was not made again for this lane: the release run
of the first release 1.6 lane (commit ``fdcfbcd``) passed (27 passed,
record 16 of 16), and the lane was then laid out again for its
``llr_ready`` bound. The top's release run was not made.
