Tychy-DPM detection scorer: design review
=========================================

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan, and who worked concrete cases through
it. Each row gives the failing case in short, its severity, the fix now in
the specification or the reason for none, and the test or run that covers it.
Runs are those of the testbench (doc/verification.rst, "Runs").

First review
------------

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
DR-01  a commit samples the staging cell while     serious   start and commit are four-phase handshakes   runs ``commits``,
       software already writes the next cell; a              whose AHB-Lite transfer is held until the    ``fabric_reset``
       start while busy overwrites the running               core's verdict; the core decides, and only
       stripe's configuration                                while idle
DR-02  part and root responses on different        serious   one configured shift for both, saturation    run ``saturate``
       scales, and a score that wraps                        to 16 bits, exact 20-bit partial scores and
                                                             a saturating final add
DR-03  a core reset at beat 2 of a cell            serious   inputs wait for ``tuser`` after a start;     run ``core_reset``
       misaligns every later cell and cuts a                 the first beat after a core reset is an
       stripe without an end beat                            aborted end-of-stripe beat
DR-04  transfers during a fabric reset end with    serious   two-cycle ERROR while the fabric logic or    run ``fabric_reset``
       OKAY and are lost                                     its release cycles are in reset
DR-05  a full detection FIFO drops the second      serious   sweeps push one detection a cycle and wait   run ``backpressure``
       detection of a position in flight                     on a full FIFO (see R2-01)
DR-06  the last stripe of a frame never ends       serious   width and height are configured and          runs ``one_row``,
                                                             shadowed; rows past the height read zero;    ``workload``
                                                             the transform drains; an end-of-stripe beat
DR-07  full-map transform at one candidate a       serious   nine part lanes in parallel, jobs of 18      run ``workload``
       cycle exceeds 87,000 cycles                           cycles a position, the last row's column     (``FIGURE
                                                             passes done as each column completes         stripe_cycles``)
DR-08  a MAC count other than 32 cannot be fed     serious   gearbox and slot counts specified for 24     model traces for 24, 32
                                                             and 40; at 40 both pairs read per slot       and 40; RTL built at 32
DR-09  open partial scores have no store           serious   7,680 flops (six root rows, 32 positions,    run ``wide``, first
                                                             two components, 20 bits)                     synthesis cell count
DR-10  synchronous reset behind functional clock   serious   every clock gate's enable includes its       four-state reset
       gates misses reset                                    domain's reset                               simulation, run
                                                                                                          ``core_reset``
DR-11  SRAM hold time missing from the budgets     minor     50 ps hold named in the budgets; repair      hold at FF after the
                                                             buffers or an earlier macro clock            clock tree
DR-12  reset synchronizer flops cannot be scan     minor     superseded by R2-04: the synchronizers are   scan chain check
       flops                                                 plain flops, so every flop is scanned
DR-13  the bottom edge's slots leave gaps under    minor     the slots are placed by the floorplan        floorplan check in CI
       10 um                                                 script from the die size, with no default
                                                             halo on the bottom edge
DR-14  a lockup latch on the capturing clock       minor     ``DLLx1`` on ``fabric_clk``, transparent     scan shift simulation
       does not hold the launching flop's data               while it is low
=====  ==========================================  ========  ===========================================  ==========================

Second review
-------------

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
R2-01  a credit taken at issue and held while a    serious   no credit at issue: a root row reserves      runs ``wide``,
       score stays open needs 387 FIFO entries               FIFO space only when it is swept, and the    ``backpressure``
       on a 64-cell stripe, or deadlocks                     array waits only for the sweep of the row
                                                             whose store slot it needs
R2-02  a stripe sent before its start is framed    serious   inputs accept beats only between an          run ``early_stream``
       against the previous stripe's width                   accepted start and the stripe's last beat
R2-03  a framing error leaves the stripe with no   serious   a framing error aborts the stripe: drain,    run ``framing``
       end, and busy never clears                            aborted end-of-stripe beat, idle
R2-04  reset assertion reaches register inputs     serious   both edges of each reset pass two plain      four-state reset
       and gate enables unsynchronized                       flip-flops; in ``test_mode`` the pin         simulation, run
                                                             drives the reset directly                    ``core_reset``
R2-05  a fabric reset during a start changes the   serious   while a request is outstanding the           run ``fabric_reset``
       configuration while the core copies it                configuration and staging registers keep
                                                             their values until the acknowledge falls
=====  ==========================================  ========  ===========================================  ==========================

Changes after the reviews
-------------------------

The change below alters the plan's floorplan. It was reviewed by reading
after it was made, which found no serious fault: the longest read-data run,
about 220 um from the root pair and from part pair 1 to the notch corner, fits
the read stage, and the tracks that the buses take where they converge stay
near a fifth of those available. The review's minor cases follow the change.

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
C-01   the pairs that lie two deep along the       serious   every macro upright with its pins on a       routing with no router
       bottom and top edges turn their pins onto             vertical edge; the bottom row holds          violation, floorplan check
       a horizontal edge, where the router finds             transform pair 1 and both filter pairs,      in CI
       no access point for any of their 2,033                part feature pair 0 stands at the top edge
       pins
=====  ==========================================  ========  ===========================================  ==========================

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
C1-01  the outer macro's clock buffer is placed    minor     the buffer stands outside the pair's pin     clock tree report of each
       in the channel, which has no rows, and the            edge at the clock pin's height, and its      buffer's distance and
       legalizer moves it about 20 um; the lead              feed is chosen by the macro's clock at the   lead, hold ends by macro
       then includes that wire, and it was taken             fast corner, 30 ps ahead of its earliest     before repair (signoff-6
       at the slow corner while hold binds at the            launching register                           record)
       fast one
C1-02  the part stream pins end 5 um below a top   minor     the range ends at the core edge less the     floorplan check, pin
       pair two deep, which no longer exists                 notch clearance                              sides
C1-03  documents say that M6 straps reach the      minor     documents follow the build; the turned       this document set, the
       SRAM pins and give a size estimate the                macros' grid and code are removed            floorplan check
       build never had; grid and pin-track code
       for turned macros remain
=====  ==========================================  ========  ===========================================  ==========================

Findings after release 1.0
--------------------------

Both were open in release 1.0, which asked chip integration for a fabric
reset of 20 cycles and for ``core_rst_n`` never to rise before
``fabric_rst_n``. Release 1.1 fixes both in the RTL (specification, "RTL
freeze") and drops both rules.

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
O-01   the status handshake's stripe-end count     minor     closed in release 1.1: the core clears the   ``eco-check-status-``
       has no reset, so from some power-up                   count while it sees both reset pins low,     ``powerup``: 20 cases from
       contents up to three stale stripe ends                as at power-up, and the toggle that the      forced worst states at the
       reach ``STATUS`` and ``LAST_COUNT`` after             fabric follows is left as it is              minimum fabric reset, both
       a fabric reset of the minimum three cycles                                                         orders; 15 of 20 fail on
                                                                                                          release 1.0
O-02   a core reset released within about four     minor     closed in release 1.1: a third reset         ``eco-check-start-``
       core cycles of power-up can meet a start              synchronizer brings ``fabric_rst_n`` to the  ``powerup``: 23 cases of
       request that the fabric's unreset                     core; the core accepts no start from the     release order and phase on
       registers still hold, and accept it with              time it sees both pins low until it has      the RTL and 69 on the
       unknown configuration                                 seen ``fabric_rst_n`` high, and the size     routed netlist; 7 and 21
                                                             check must see the request low first         fail on release 1.0
=====  ==========================================  ========  ===========================================  ==========================

Review of the release 1.1 patch
-------------------------------

The RTL patch of release 1.1 was reviewed by reading against the interface
specification and the crossing table, with cases worked in four-state
simulation. The first two rows were found in the patch as first written and
are fixed in the patch that the layout carries.

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
P-01   the patch first cleared the status toggle   serious   the toggle is never cleared; the fabric's    ``eco-check-reset-``
       as well; when the resets overlap with the             copy flag follows it through every reset,    ``overlap``, and a sweep
       toggle at 1 and the fabric pin rises                  so only the pending count is cleared         of 272 overlaps: two ends
       first, the fabric takes the cleared                                                                counted in 94 before the
       toggle for a new end and shows the last                                                            fix, in none after
       stripe's ``LAST_COUNT`` again
P-02   an overlap of one core edge, at the last    minor     the size check is cleared in the same cycle  ``eco-check-reset-``
       edge of the core reset, left the size                 as the fabric flag                           ``overlap``, the assertion
       check set for one cycle after the fabric                                                           ``no_accept_before_``
       flag fell, so a start could still be                                                               ``fabric_reset``
       accepted
P-03   the release-order row "10 ns or more        minor     the row also needs ``fabric_rst_n`` low for  ``eco-check-status-``
       before" failed: an unreset copy flag can              7 fabric cycles (17.5 ns); other cases are   ``powerup`` cases of both
       hold the aborted end's publication until              "either" (interface specification,           orders
       12.7 ns, and it was counted for fabric                "Resets")
       releases up to 14.8 ns
P-04   a core clock that starts 4 ns or more       minor     the minimum reset is counted from the time   ``eco-check-status-``
       after the fabric clock, with the fabric               that both clocks run (interface              ``powerup`` cases with the
       reset held three cycles of its own clock,             specification, "Resets"); held three         core clock 4 to 8 ns late;
       lets stale ends through, because the core             fabric cycles past the core clock's start,   the three cases outside
       clears its side only from its third edge              the cases pass                               the rule fail, as listed
P-05   four-state simulation from unknown          minor     none: the end is counted once or not at all  verification, "Four-state
       contents with the core released before                in silicon; the four-state runs release the  simulation"
       the fabric shows X in ``STATUS`` bits 4               core after the fabric or read after a
       to 6, ``LAST_COUNT`` and ``LAST_STALLS``              stripe
       until the first stripe ends
P-06   the raw ``fabric_rst_n`` reaches a second   minor     the reset entry of the crossing table lists  sign-off crossings
       synchronizer, on the core clock, which the            both synchronizers' stages
       crossing table did not list
P-07   a commit request held by fabric registers   none      none: it writes one filter cell, and every   not tested; argued
       before their reset can still be taken at              cell must be committed after power-up        (interface specification,
       power-up                                                                                           "Resets")
=====  ==========================================  ========  ===========================================  ==========================

Findings after release 1.1
--------------------------

A reading of release 1.1 and of its sign-off run gave four findings, which
release 1.2 answers.

======  ==========================================  ========  ===========================================  ==========================
id      failing case                                severity  fix                                          covered by
======  ==========================================  ========  ===========================================  ==========================
R11-01  the three flip-flops that the patch added   serious   release 1.2 is laid out anew, and every      scan chain table of
        (the core's fabric reset synchronizer and             functional flip-flop is on a chain; the 41   release 1.2, scan shift
        ``fabric_ready``) are on no scan chain,               spare flip-flops stay off, since their       test on the routed
        against full scan                                     inputs are tied until a change uses them     netlist
R11-02  two mutants of the patch that bypass one    serious   both are faults of release 1.2's sign-off    the faults check of the
        or both stages of the core's fabric reset             configuration that the crossings check must  release 1.2 run (both
        synchronizer (S2, S3) survive and are only            catch                                        caught by ``reset/``
        argued                                                                                             ``fabric_rst_n``, signoff-16)
R11-03  the fourteen macros' clock pins toggle on   serious   a clock gate on each pair, enabled by the    power on the sign-off
        every core edge while each pair is                    pair's chip enable register (macro clock     workload, ``make
        accessed on 0.6% to 38% of the cycles;                gating); review G-01 to G-04 below           check-macro-clock``
        the macro model charges 41.4 mW for it
R11-04  the records give the total power alone      minor     every run's record gives the power split     runs/runs.rst, the release
                                                                                                           records
======  ==========================================  ========  ===========================================  ==========================

Review of the macro clock gating plan
-------------------------------------

The gating plan (doc/macro_clock_gating.rst) was reviewed by reading before
the RTL was written, against the requirements, the specification and the RTL
of release 1.1, with the read after an idle gap, back-to-back reads, a write
from the control port while the array reads, every path to the macros' chip
and write enables, each reset alone in mid-traffic, power-up from random
contents, test mode and scan shift worked cycle by cycle, and the budgets
recomputed. Those cases showed no fault. The findings:

=====  ==========================================  ========  ===========================================  ==========================
id     failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==========================
G-01   a gate ahead of each macro's clock buffer   serious   the gate is the kit's x4 clock gate, which   lead report of the clock
       adds 15 to 19 ps at the fast corner; part             drives both macros of its pair in place of   tree step; hold at FF in
       feature pair 1, which found no early                  the two buffers, so the pair's clock passes  both modes at sign-off
       enough tree net within reach in release               one cell after its tap as before; pairs
       1.0, would then run 18 to 28 ps behind its            short of the lead keep hold repair
       launching registers and miss the macros'
       50 ps hold on up to 276 inputs
G-02   the plan named the transform pairs'         minor     the plan names the address stage at the      the workload run of the
       enables the request stage; a gate fed                 pair, whose registers drive ``ce_in``        locked testbench
       from there would pass the edge one cycle
       early and lose the read
G-03   the specification's clock section (every    minor     the specification states the macro gates'    this document set
       gate's enable includes the reset, test                own enable and test enable, the gated
       enable ``scan_en``), its budgets (a                   macro clock feed, and the held read data
       buffer for each SRAM) and its read path
       (unknown read data after an idle cycle)
       no longer describe the macro clocks
G-04   the plan's gate, as the existing wrapper's  minor     the x4 gate drives at most 92 fF, and the    slew and capacitance
       x1 cell, drives at most 46 fF, and the                two clock pins and their wire take about     checks at sign-off
       two macro clock pins take 50 fF                       60 fF
=====  ==========================================  ========  ===========================================  ==========================

Findings after release 1.2
--------------------------

A reading of release 1.2 and of a repeated release run gave three findings,
which release 1.3 answers.

======  ==========================================  ========  ===========================================  ==========================
id      failing case                                severity  fix                                          covered by
======  ==========================================  ========  ===========================================  ==========================
R12-01  release 1.2's worst setup path at SS        serious   the tree builder's skew limit is 15 ps in    the release 1.3 record:
        (+30.8 ps, weight_operand[121] to lane                place of 30, so that it balances the gated   launch and capture
        15's product) loses 54 ps between two                 branches and spends no skew on timing; from  arrivals on the ten worst
        gated branches clocked at 358 and 304 ps;             68b7b59 the macro clock gates stay on the    setup paths, macro clock
        the macro clocks miss their aim (transform            tree and the builder builds each pair's      leads at FF and SS, hold
        pairs 92 to 113 ps early at FF, the root              branch to the lead of the Budgets from an    cell count; trial-1.3-c
        feature pair up to 35 ps late), and hold              insertion delay in the clock tree step's
        repair places 2,255 cells against release             copy of the macro view
        1.0's 479
R12-02  the release record names the bounded        minor     a record takes its worst path from the path  the release 1.3 record
        crossing reg_width[3] to size_valid (+533             of the worst slack, with the ten worst
        ps, the first path group of the report) as            paths from make clock-record
        the worst setup path
R12-03  the further power recovery named for        minor     none in release 1.3; fewer hold cells lower  the power split of the
        release 1.2 (sequential power 6.5 mW,                 it                                           release 1.3 record
        clock tree 3.4 mW, hold cells) was not
        tried once the macro clock gates met the
        power goal
======  ==========================================  ========  ===========================================  ==========================


Review of the speed plan
------------------------

The speed plan of release 1.3 (specification, "Speed plan for release 1.3")
was read against the requirements and the specification before any change,
apart from its writing, with the figures of the routed trial trial-1.3-a. The
reading worked through the multiplier and adder tree stages at 0.833 ns at SS
with the uncertainty, OCV and the clock gates' insertion, the macro read path
from the far-leg pairs, the stream inputs within their 320 ps budget, hold at
FF with the new tree, and scan shift at 100 MHz.

======  ==========================================  ========  ===========================================  ==========================
id      failing case                                severity  fix                                          covered by
======  ==========================================  ========  ===========================================  ==========================
S-01    the multiplier and adder tree stages at     minor     no RTL change; the stage depth is derived    setup at SS in the release
        0.833 ns with 25 ps of uncertainty, 5% OCV            again for 0.833 ns in the Budgets            1.3 run
        and the clock gates' insertion: the routed
        trial's worst path is lane sum to adder
        tree, +18.4 ps at SS with 738 ps from
        clock pin to D and 43.8 ps lost between
        gated branches; the Budgets' stage depth
        was derived for 0.909 ns
S-02    the macro read path from the far-leg        minor     none; every read path is timed at sign-off   setup at SS in the release
        pairs: 218 ps clock to output with the 10%                                                         1.3 run
        derate (240 ps) fits the read stage by
        arithmetic, but the far-leg pairs' paths
        were not checked one by one
S-03    the stream inputs within their 320 ps       serious   timing repair closes the class after the     port budgets at sign-off
        budget: in the trial, root_tvalid missed              clock tree, as in the trial; the gates stay  in the release 1.3 run
        the input stage's clock gate enables by               where placement puts them
        22.8 ps after the clock tree, since the
        gates' clock pins sit early on the tree;
        the plan's first fix, to clock the gates
        later, would delay every register behind
        them
S-04    hold at FF with the new tree: hold cells    serious   each record gives the hold cell count by     hold at FF in both modes
        sit on the macros' inputs and on paths                kind and the macro leads against their aim;  in the release 1.3 run,
        between gated branches, so balancing the              from 4dd7e65 clock gates whose registers     its record; trial-1.3-d
        branches alone need not lower the count               pass data through at most two cells share
                                                              a feed buffer (2,037 hold cells to 1,222)
S-05    scan shift at 100 MHz: the trial had        none      none                                         shift mode at sign-off in
        +4,819 ps of setup at SS and +6.3 ps of                                                            the release 1.3 run
        hold at FF in shift mode
S-06    the six bounds of one core period on the    serious   all six at 833 ps                            the functional
        crossings, the lockup latches, the reset                                                           constraints, slack at
        pins and the scan ports stayed at 909 ps                                                           sign-off
        in the functional constraints
S-07    the 1.2 GHz grade changes the plan's        minor     the Budgets give both grades; this table     the specification,
        period, so its budgets need deriving again                                                         "Budgets"
        and the change a review entry
======  ==========================================  ========  ===========================================  ==========================

