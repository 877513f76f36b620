trial-1.3-a: release 1.2 at 0.833 ns
====================================

Release 1.2's sources at f536fe7, with the core period changed from 909 to
833 ps in the functional constraints and the design file and nothing else,
were laid out by the unchanged flow (``make final``) and timed by
``signoff run`` with a release 1.3 configuration (release 1.2's, with the goal
``period_ns`` at most 0.833) and ``--only slack,electrical,clocks``. The
configuration and the changed constraints were not committed, and the period
limits of one core period on the crossings stayed at 833 ps by the same edit.

::

    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  clocks       16 of 16 items passed, 983 s
    figures: period_ns=0.833 setup_slack_ns=0.018411 hold_slack_ns=0.006253
    SIGNOFF PARTIAL dpm_scorer_1_3 (not signed off): 3 passed; not run: lock, design, ...

========================  =========
figure                    value
========================  =========
setup, func SS            +18.4 ps
hold, func FF             +6.3 ps
hold, shift FF            +6.3 ps
setup, func TT / FF       +124 / +162 ps
clock skew                36 ps
port skew                 14 ps
clock slew                43 ps
hold buffers, all stages  3,054
========================  =========

The flow's own timing after global routing read +7.4 ps setup and +5.1 ps
hold. The path classes of the speed plan were counted on the placed and
clock-tree databases by ``scripts/path_classes.tcl`` at a bound of 76 ps.

Not run on this layout: every other sign-off check (function, equivalence,
DRC, LVS, IR drop, power, crossings, scan and the rest), so the trial decides
the plan and signs off nothing. The hold buffer count adds the counts of the
flow's logs for each stage and does not subtract buffers that a later stage
removed.
