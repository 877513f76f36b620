Closure at the causes (signoff-6)
=================================

signoff-6 is ``make signoff SIGNOFF_FLAGS=--record`` run as one command in a
clean clone of 234425b with an empty ``build/``. It built the platform,
synthesis, the layout, the ECO rounds, equivalence, the feed points and the
hand-off views, then ran the whole sign-off command and the project's own
checks. It took 30 min 38 s on 15 cores. The layout is byte for byte the one that the
work tree built from 6887d66 (flow-5), which the committed views describe.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  routing      5 of 5 items passed, 900 s
   PASS  exceptions   3 of 3 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1332 s
   figures: bench_stripe_cycles=85997 synth_cells=53205 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11597 wire_length_um=7.9851e+05 power_mw=107.57 period_ns=0.909
     setup_slack_ns=0.051468 hold_slack_ns=0.003591 timed_endpoints=81770 exceptions=15
     excepted_endpoints=1614 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer: 30 passed; not applicable: frozen, antenna, levels, record

``make checks-final`` (SLVT share 4.61%, withdrawn macro, four-state reset of
the routed netlist, chain trace and shift through all 16 chains), ``make
check-abstract`` and ``make check-timing-model`` (132 entries within 5 ps, 0
out) passed after it, in the same command.

Hold at its cause
-----------------

Before this round the chains were stitched by location after global
placement, with no clock tree to go by, so consecutive flops often sat under
different clock gates whose branches arrive up to 30 ps apart at the fast
corner, and each such hop needed padding. The SRAMs' clock lead of 80 ps was
taken at the slow corner, and at the fast one the macros were clocked after
the write-data registers behind their own clock gate (a path to
``u_filter_memory.u_pair1.u_lower`` had the macro clocked 39 ps after its
launching register), so most of the 138 inputs of eight macros missed the
macros' 50 ps hold.

Both are now fixed where they arise, in the clock tree stage:

- Every chain is ordered again once the tree is built. Flops under one leaf
  net follow each other, leaves under one clock gate follow each other, and
  a hop into a later clock costs 10 um of wire for each ps past 5 ps. The 16
  chains keep their scan ports and differ by one flop at most, and chain 0
  changes from ``fabric_clk`` to ``core_clk`` once, at ``scan_lockup_0``.
  352 hops of 19,446 still cross from one clock gate to another.
- Each SRAM's clock buffer stands outside its pair's pin edge at the clock
  pin's height, and its feed net is chosen at the fast corner so that the
  macro runs 30 ps ahead of its earliest launching register, with lateness
  weighed three times and lead beyond a further 30 ps weighed once.

Hold ends before repair are counted from the clock tree stage's report of
every end under zero, before any repair (``4_hold_before_repair.rpt``). The
"before" column is the layout of the committed flow at 1dc6f9e on the frozen
RTL, rebuilt at the start of this round; it has the 76,400 placed cells of
signoff-5.

=====================================  ================  =============
figure                                 before            signoff-6
=====================================  ================  =============
hold ends, scan hops                   2,606             22
hold ends, SRAM inputs                 798               1
hold ends, functional                  141               258
hold buffers inserted (flow logs)      16,002            1,693
  at placement                         124               190
  at the clock tree                    9,911             500
  at global routing                    4,939             555
  in the ECO rounds                    1,028             448
placed cells                           76,400            61,154
cell area                              12,704 um2        11,597 um2
power on the workload                  107.4 mW          107.6 mW
=====================================  ================  =============

The specification's budget ("Budgets") allows 2,000 to 4,000 hold buffers, and
1,693 were inserted. The 258 functional ends that remain are the write-data
registers of the part stream (139, fed from the beat registers behind another
clock gate), the beat registers of both streams (59, fed from input ports
whose minimum delay is zero), the filter memory's transport registers (25) and
the stream inputs' staging registers (34). The ECO's shift round adds about
240 buffers on paths that only shift mode times, among them fabric-to-core
data paths, which ``shift`` times as one clock.

SRAM clock buffers
------------------

From the clock tree stage's report (FLW-0965). The distance runs from the
buffer's output pin to the macro's clock pin after legalization; the lead is
the earliest launching register's clock less the macro's, at the fast corner.
The hold ends are those of the macro's inputs before repair; "before" is the
layout of 1dc6f9e, whose buffers stood 2 um from the macro edge nearest the
pin and were moved by the legalizer.

===============================  ========  =========  ========  =========
macro                            distance  lead (ps)  ends,     ends,
                                 (um)                 before    signoff-6
===============================  ========  =========  ========  =========
transform pair 0, lower          1.8       33.3       0         0
transform pair 0, upper          23.5      24.7       0         0
transform pair 1, lower          2.3       28.2       0         0
transform pair 1, upper          23.2      18.8       0         0
part feature pair 0, lower       1.8       34.4       0         0
part feature pair 0, upper       24.1      24.1       0         0
part feature pair 1, lower       1.9       -3.4       12        0
part feature pair 1, upper       23.4      -13.0      128       1
root feature pair, lower         1.6       15.8       117       0
root feature pair, upper         23.2      6.1        44        0
filter pair 0, lower             1.6       24.3       136       0
filter pair 0, upper             23.9      18.0       87        0
filter pair 1, lower             1.6       26.2       137       0
filter pair 1, upper             23.1      20.2       137       0
===============================  ========  =========  ========  =========

The outer macro's buffer stands beyond the inner macro, so its wire runs
about 23 um over the inner macro and adds about 10 ps, which the lead counts.
Part feature pair 1 has no tree net early enough within the 60 um reach that
keeps the buffer's input slew down, so it runs 3 to 13 ps behind its earliest
launching register; one of its inputs missed hold by 4.1 ps before repair.

Where the cells go
------------------

From ``make cell-account`` on the signoff-6 layout, which counts by the names
that the flow and its scripts give and fails on any instance that it cannot
classify. Counts are the net change at each stage; taps and fill are apart.

==================================  ==========  ==============================
kind                                cells       note
==================================  ==========  ==============================
synthesized                         53,205      the netlist of bd3598e's RTL
scan swap                           0           19,446 flops replaced in place
lockup latches                      +1          six at stitching, one kept
clock-tree buffers                  +1,216      tree builder
SRAM clock buffers                  +14
fabric root delay buffers           +9
clock gate clones                   0
hold buffers                        +1,558      1,693 inserted, some resized
                                                or removed by later repair
setup repair, rebuffering           +3,684
setup repair, rebuilt logic         +679
setup repair, cells taken out       -991
port buffers                        +349        289 at placement, 44 in the
                                                ECO, 16 scan outputs
tie cells                           +405
scan enable tree                    +862
slew and load repair                +163
placed                              61,154
taps, fill and decap (apart)        6,245 and
                                    122,881
==================================  ==========  ==============================

Resizing and Vt swaps change 3,466 synthesized cells and no count.

==========  ===========  ======  =============  =====
domain      clock gates  flops   behind a gate  share
==========  ===========  ======  =============  =====
core_clk    319          18,644  17,521         94.0%
fabric_clk  31           802     747            93.1%
==========  ===========  ======  =============  =====

Exceptions
----------

signoff-5 counted 17,848 excepted endpoints of 81,772 under 13 exceptions,
17,672 of them under the bound from ``fabric_clk`` to ``core_clk`` and its
hold false path. The start decision read the fabric's width and height through
a combinational size check, so the start pulse carried the crossing into every
register it loads: 7,913 endpoints in the combiner (7,872 of them the
partial-score store), 87 in the sequencer, 76 in the stream inputs and 35 in
the distance transform, against 719 receiving registers. The check is now a
core register (specification, "RTL freeze"), and the bounds end on the
receiving registers' pins. The flow reads the constraints again wherever it
makes cells anew (scan swap, stitching, chain order), because the bounds name
their pins.

==========================================  ===============================  =========  =========
exception                                   reason                           signoff-5  signoff-6
==========================================  ===============================  =========  =========
func: max delay, fabric to core             crossing, skew bound             8,836      720
func: hold false path, fabric to core       no hold between the clocks       8,836      720
func: max delay, core to fabric             crossing, skew bound             50         50
func: hold false path, core to fabric       no hold between the clocks       50         50
func: max delay, lockup latch to core       scan hop, unused in function     (none)     1
func: hold false path, lockup latch         no hold between the clocks       (none)     1
func: max delay, reset pins                 asynchronous pins                6          4
func: hold false path, reset pins           asynchronous pins                6          4
func: max delay, scan_in                    no function, test only           16         16
func: hold false path, scan_in              no function, test only           16         16
func: max delay, scan_out                   no function, test only           16         16
func: hold false path, scan_out             no function, test only           16         16
case analysis, func and shift (three)       test pins and resets held        0          0
total                                                                        17,848     1,614
==========================================  ===============================  =========  =========

The signoff-6 column adds the exceptions of the routed layout of the flow-4
run, whose exceptions check gave 1,614 as well; the signoff-6 run's own
figure is the total. The crossing table's configuration entry now names its
receiving registers, and on the signoff-5 layout the crossings check then
fails with 121,710 unlisted crossings, as it should.

Floorplan review cases
----------------------

- C1-01, the outer macros' clock buffers: fixed as above; every buffer stands
  within 24.1 um of its pin, and one SRAM input missed hold before repair
  against 798.
- C1-02, the part stream pins: the range now ends at the core edge less the
  5 um notch clearance, 230.44 um, and the floorplan check's pin sides pass.
  The bottom edge's pins now also keep to the gaps between the macro pairs,
  so that each port buffer stands beside its pin.
- C1-03, documents and dead code: the specification and the integration notes
  give the build's grid and size, and the grid, orientation and pin-track
  code for turned macros is gone.

Against signoff-5
-----------------

==========================  ================  ================
figure                      signoff-5         signoff-6
==========================  ================  ================
verdict                     PASS, 29 checks   PASS, 30 checks
setup, func SS              +39.2 ps          +51.5 ps
hold, worst                 +3.5 ps           +3.6 ps
port skew, core_clk SS      14.9 ps           16.0 ps
clock slew, worst           41.4 ps           43.9 ps
electrical                  13 of 13          13 of 13
DRC markers judged          0                 0
router violations, LVS      0, pass           0, pass
IR drop, VDD and VSS        2.29% worst       1.56% and 2.28%
synthesized cells           53,254            53,205
placed cells                76,400            61,154
cell area                   12,704 um2        11,597 um2
wire length                 814,010 um        798,510 um
power on the workload       107.4 mW          107.6 mW
excepted endpoints          17,848            1,614
coverage, lines/branches    99.0%, 98.1%      99.0%, 98.1%
mutants, all/control        90%, 80%          90%, 85%
views compared              none              10 of 10
==========================  ================  ================

Power on the workload stays level although 15,000 cells fewer are placed. The
cells taken out are the smallest buffers and delay cells; how the power splits
by cell kind was not read.

Not checked, or weak
--------------------

- Part feature pair 1 runs behind its launching registers at the fast
  corner, for want of an early tree net within reach.
- The clock tree builder balances gated branches coarsely: by its own timer
  the core registers lie 72 ps apart with derates, and most of the remaining
  functional hold ends are hops between branches.
- Global routing leaves 36 gcell edges over capacity, 3 gcells of them
  within 40 um of the notch corner (``runs/congestion_notch.png``, M4 at 108%
  at (168.4, 109.2) um), which detailed routing resolved with no violation.
- The sign-off command's notes: its DRC deck ran on 164 of the die's 816
  windows, a draw that ``--seed`` changes; its RTL comparison rests on 20,000
  random cycles for 591 of 60,387 compare points; macro timing and power are
  estimates from a typical-only view.
- The ECO's shift round pads paths that only ``shift`` times, such as
  fabric-to-core data paths into D pins that ``scan_en`` leaves unused in
  shift, because the timer checks hold at D whatever ``scan_en`` selects.
