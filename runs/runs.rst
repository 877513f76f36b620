Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at the slow corner (SS, 0.63 V, 100 C) and hold the worst at any
corner, in any mode, with 5% OCV and the specification's uncertainty; before
the clock tree the clocks are ideal. From route-1 on, the figures are the
sign-off command's, on extracted parasitics, and TNS is not reported. DRC
counts the markers that the sign-off deck judges. Cells count standard cells
(placed cells in the sign-off runs, taps and fill aside), area their area.

=============  =======  ==============  ========  ========  =========  ========  ===  ======  ===========
run            commit   stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cells   area (um2)
=============  =======  ==============  ========  ========  =========  ========  ===  ======  ===========
synthesis-1    pre      synthesis       -3 est.                                       53,569  28,712
placement-1    pre      placement       +59.4     0         -14.0      6 edges        55,465
clock-tree-t1  pre      clock tree      +13.4     0         +4.1                      64,795
ci-1           cb7117c  placement       >= 0      0                                   57,114  28,751 syn.
route-1        pre      GDS             +34.4               +1.5       0         0    65,966  11,930
signoff-1      212e069  whole sign-off  +34.4               +1.5       0         332          12,149
partial-1      pre      sign-off, part  +27.8               -1.0                 0
signoff-2      c0dd292  whole sign-off  +24.8               -1.1       0         0    70,440  12,288
signoff-3      9e297c9  whole sign-off  +39.2               +3.6       0         0    76,389  12,703
signoff-4      271cb7f  whole sign-off  +39.2               +3.5       0         0    76,400  12,704
signoff-5      9c11a94  whole sign-off  +39.2               +3.5       0         0    76,400  12,704
flow-1         pre      GDS, ECO timer  +30.0               +8.1       68             63,966
flow-2         pre      sign-off, part  +75.2               +1.4       118            61,540
flow-3         pre      sign-off, part  +72.6               +4.7       55
flow-4         ea89166  sign-off, part  +45.4               +5.8       49        0    61,739
flow-5         6887d66  sign-off, part  +51.5               +3.6       36             61,154
signoff-6      234425b  whole sign-off  +51.5               +3.6       36        0    61,154  11,597
signoff-7      547e854  whole, release  +51.5               +3.6       36        0    61,154  11,597
eco-1          8081a55  sign-off, part  +51.4               +3.6
eco-2          f6d7993  sign-off, part
eco-3          fbacef8  sign-off, part
signoff-8      f3b7049  whole sign-off  +51.4               +3.6                 0    61,730  11,660
signoff-9      2cbd536  whole, release  +51.4               +3.6                 0    61,730  11,660
signoff-10     31cf498  whole, release  +51.4               +3.6                 0    61,730  11,660
signoff-11     31cf498  whole, release  +51.5               +3.6       36        0    61,154  11,597
signoff-12     482ccea  whole, release  +51.4               +3.6                 0    61,730  11,660
signoff-13     abc6cf5  whole, release  +51.5               +3.6       36        0    61,154  11,597
signoff-14     deeedec  whole, release  +51.4               +3.6                 0    61,730  11,660
flow-6         pre      sign-off, part  +40.2               +5.5
flow-7         pre      sign-off, part                      -0.4
flow-8         da772f1  sign-off, part  +30.8               +5.6
signoff-15     09a2267  whole sign-off  +30.8               +5.6                 0    64,005  11,799
signoff-16     0912df8  whole, release  +30.8               +5.6                 0    64,005  11,799
signoff-17     634a833  whole, release  +51.5               +3.6       36        0    61,154  11,597
signoff-18     634a833  whole, release  +51.4               +3.6                 0    61,730  11,660
signoff-19     2d90192  whole, release  +30.8               +5.6                 0    64,005  11,799
trial-1.3-a    pre      sign-off, part  +18.4               +6.3
trial-1.3-b    pre      global route    +14.9               +4.6
signoff-20     c90f3a2  whole, release  +51.5               +3.6       36        0    61,154  11,597
signoff-21     5b72377  whole sign-off  +15.0               +4.0                 0    64,763  11,899
signoff-22     b7f1c0b  whole, release  +51.4               +3.6                 0    61,730  11,660
signoff-23     b7f1c0b  whole, release  +30.8               +5.6                 0    64,005  11,799
signoff-24     878d421  whole, release  +15.0               +4.0                 0    64,763  11,899
signoff-25     f977022  whole sign-off  +13.7               +4.0                 0    64,768  11,899
signoff-26     e1105e9  whole, release  +13.7               +4.0                 0    64,768  11,899
signoff-27     a31a09f  whole, release  +51.5               +3.6       36        0    61,154  11,597
trial-1.3-c    pre      clock tree, GR  +12.5               +4.1
only-1         68b7b59  sign-off, part  +16.3               +7.4
signoff-28     ed40504  whole sign-off  +16.3               +7.4                 0    74,560  12,843
only-2         1446385  sign-off, part  +16.1
only-3         f7b456c  sign-off, part  +20.3
signoff-29     e1ea611  sign-off, part  +20.3               +6.7                      64,313  11,870
signoff-30     aab7815  whole, release  +20.3               +6.7                 0    64,313  11,870
trial-1.3-d    pre      GDS, 2 trials   +17.5               +10.0                     63,542
only-4         4dd7e65  sign-off, part  +22.4               +3.0                      63,542
only-5         4dd7e65  sign-off, part
signoff-31     b15a1f7  sign-off, part  +22.4               +3.0                      63,542  11,822
signoff-32     5a57dd4  whole, release  +22.4               +3.0                 0    63,542  11,822
only-6         1810891  sign-off, part  +24.4               +6.0
only-7         1810891  sign-off, part  +32.6               +5.9
signoff-33     5607da1  sign-off, part  +24.4               +6.0                      65,693  12,037
signoff-34     5607da1  sign-off, part  +32.6               +5.9                      63,573  11,784
signoff-35     99be2bc  whole, release  +24.4               +6.0                 0    65,693  12,037
signoff-36     99be2bc  whole, release  +32.6               +5.9                 0    63,573  11,784
=============  =======  ==============  ========  ========  =========  ========  ===  ======  ===========

Power on the sign-off workload, in mW, split by ``make power-split``
(scripts/power_split.py) for each run with a power check: the macros' fixed
3.5 mW a macro, the macro model's clock pins and its other pins and leakage,
then sequential, combinational and clock tree cells; leakage of all parts is
given apart, since it is counted within the others. flow-7's and flow-8's
partial runs were stopped or left power out.

=============  =======  =====  =====  =====  =====  ==========  ==========  =====  =======
run            total    fixed  clock  other  seq.   comb.       clock tree  leak.  release
                               pins   pins
=============  =======  =====  =====  =====  =====  ==========  ==========  =====  =======
signoff-13     107.57   49.00  41.43  2.90   6.59   3.86        3.79        1.94   1.0
flow-6         72.68    49.00  7.58   2.39   6.48   3.96        3.26        1.94   1.2
signoff-15     72.81    49.00  7.58   2.39   6.47   3.94        3.42        1.94   1.2
signoff-16     72.81    49.00  7.58   2.39   6.47   3.94        3.42        1.94   1.2
signoff-17     107.57   49.00  41.43  2.90   6.59   3.86        3.79        1.94   1.0
signoff-18     107.57   49.00  41.43  2.90   6.59   3.86        3.79        1.94   1.1
signoff-19     72.81    49.00  7.58   2.39   6.47   3.94        3.42        1.94   1.2
signoff-20     107.57   49.00  41.43  2.90   6.59   3.86        3.79        1.94   1.0
signoff-21     75.01    49.00  8.10   2.46   6.94   4.40        4.10        1.98   1.3
signoff-24     75.01    49.00  8.10   2.46   6.94   4.40        4.10        1.98   1.3
signoff-25     75.01    49.00  8.10   2.46   6.94   4.40        4.10        1.98   1.3
signoff-26     75.01    49.00  8.10   2.46   6.94   4.40        4.10        1.98   1.3
signoff-29     75.10    49.00  8.10   2.46   6.94   4.44        4.15        1.98   1.3
signoff-30     75.10    49.00  8.10   2.46   6.94   4.44        4.15        1.98   1.3
signoff-31     75.50    49.00  8.10   2.46   6.96   4.34        4.64        1.98   1.3
signoff-32     75.50    49.00  8.10   2.46   6.96   4.34        4.64        1.98   1.3
signoff-33     75.15    49.00  8.10   2.52   6.99   4.14        4.39        1.99   1.3
signoff-34     72.33    49.00  7.58   2.30   6.58   3.37        3.49        1.96   1.2
=============  =======  =====  =====  =====  =====  ==========  ==========  =====  =======

Notes:

- "pre" runs used the RTL as first integrated, before it was committed in
  7e6ea37, and the flow before it was committed; "est." is synthesis's own estimate of the layout. The overflow of
  placement-1 is that of a trial global route after placement.
- clock-tree-t1 is a trial of the stock clock-tree settings with a hold
  margin of 3 ps, not a committed stage.
- ci-1 is the flow of the CI target on a clean clone: no setup violation was
  left after placement (the repair step reports none), 110 hold buffers were
  placed before the tree, and the placed cell count includes taps.

- route-1 ran the flow from the clock tree to GDS before it was committed in
  212e069; signoff-1 judged that layout.
- partial-1 ran the checks that the grid and stitching changes touch, on the
  layout of ced6ee7 with the grid change before it was committed.

- flow-1 to flow-5 are the layout flow of this round's closure, each judged
  at the stage given: flow-1 by the ECO's own timer, the others by the sign-off
  command's slack and electrical checks (flow-4 also routing, LVS, DRC, IR,
  crossings and exceptions) on the routed layout. Their overflow is that of
  global routing, in gcell edges, which detailed routing resolved in each.
  flow-1 and flow-2 ran on the work tree with an interim RTL and constraints.
  flow-1 ordered the chains by clock leaf and led the SRAM clocks at the fast
  corner; its feed taps on trunk nets left six slew misses at the SRAM clock
  buffers, so flow-2 keeps each tap within 60 um. flow-3 put the bottom pins
  between the macro pairs and every input port buffer beside its pin, which
  brought the timing models within 5 ps of flat timing, and carried the notch
  pins out to the edge. flow-4 read the narrowed constraints again after each
  step that makes cells anew. flow-5 bounded the SRAM clock lead from above.
- signoff-6 is ``make signoff SIGNOFF_FLAGS=--record`` as one command from a
  clean clone of 234425b; its layout is flow-5's, byte for byte.
- signoff-7 is ``make signoff SIGNOFF_FLAGS=--release`` as one command from a
  clean clone of 547e854, release 1.0, with the same layout.

- eco-1 to eco-3 and signoff-8 are release 1.1's ECO on the routed database
  of release 1.0, so there is no global route of their own (the overflow
  column is empty); each was judged by the sign-off command at the checks
  given. eco-1 carried the first patch, which also cleared the status toggle;
  its slack, electrical, structure, crossing and exception checks passed, and
  its frozen check failed on its own list of exceptions (and 309 nets were
  rerouted against a planned 200). A reading review then found the toggle
  clear and a one-edge gap in the size check, fixed in eco-2, whose frozen
  check passed and whose equivalence check found ``size_valid``'s next state
  different: the patch builder had joined the new cone to a net whose random
  words matched by chance. eco-3 carries the builder's fix; its equivalence
  and frozen checks passed. signoff-8 is the whole run on eco-3's layout with
  ``--record``, in the work tree at f3b7049 with documents not yet committed;
  ba6143e committed its record and those documents.
- signoff-9 is ``make signoff SIGNOFF_FLAGS=--release`` as one command from a
  clean clone of 2cbd536; its layout, views and sums equal those of the work
  tree's eco-3. caa192a then removed an unused function from the patch
  builder, which left the edit script as it was but moved the layout commit
  that the views name, so signoff-10 repeated the release run on 31cf498,
  release 1.1, with the same layout.
- signoff-11 is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` as one command
  from a clean clone of 31cf498: release 1.0 built and signed off again from
  the head, with the netlist and SS parasitics of release 1.0's record, byte
  for byte, and its GDS equal up to the date fields.
- signoff-12 is ``make signoff SIGNOFF_FLAGS=--release`` as one command from a
  clean clone of 482ccea, release 1.1: e3138fb had the patch builder read
  netlists and DEF with the project's shared readers, which left its edit
  script and the layout as they were but moved the layout commit that the
  views name, so the release run was repeated once more.

- signoff-13 and signoff-14 are ``make signoff-1.0 SIGNOFF_FLAGS=--release``
  in a clean clone of abc6cf5 and ``make signoff-1.1 SIGNOFF_FLAGS=--release``
  in a clean clone of deeedec: releases 1.0 and 1.1 built from release 1.0's
  sources as frozen in ``releases/1.0/`` and signed off again from the head of
  release 1.2's work (SIGNOFF PASS with 31 and 32 checks, 31 min 14 s and
  38 min 2 s, the project's checks of each passing). Release 1.0's routed
  netlist and SS parasitics have the sums of its record, and its GDS gives
  f5dc9e8a... with the fixed date; release 1.1's GDS, netlist and SS
  parasitics have the sums of its record (GDS 28149c43...).

- Three starts of release 1.2's flow stopped before flow-6, each at its first
  use of a new step: the spare cell script found no macro row halo (the flow
  passes it to the floorplan step alone), then no shared variables (the flow
  sources a hook inside a procedure), and the chain order found no chain end
  that was not a synchronizer, because it took every register of a ``*_sync``
  unit for one. The fixes are in the flow commit 6d45b33.
- flow-6 to flow-8 are release 1.2's layout, from RTL with the macro clock
  gates, each judged by the sign-off command's slack and electrical checks
  (flow-6 and flow-7 also power) on the routed layout. flow-6 put each pair's
  gate where release 1.1's macro clock buffers stood, with an estimate of 25
  ps for its delay; the gate took 47 to 52 ps at the fast corner with
  extracted parasitics, so the macros ran up to 37 ps behind their launching
  registers, 704 macro inputs missed hold before repair and the flow placed
  2,390 hold cells. Two clock gate enable pins on the constant test nets,
  which repair never saw, missed the slew limit at SS. Power was 72.68 mW.
  flow-7 counted the gate's real delay, put the gates on their LVT twin, fed
  the pairs that no tree net within reach clocks early enough from an
  earlier net through a buffer of their own, and repaired the test nets once
  with their case analysis lifted (354 macro input ends before repair, 1,315
  hold cells); one scan enable leaf net, kept from repair, still missed the
  slew limit, and one input port path missed hold by 0.4 ps. flow-8 lowered
  the scan enable fan-out from 24 to 20 and raised the ECO's hold margin
  from 8 to 10 ps, and passed both checks. Its hold cells rose to 2,255,
  with 473 functional hold ends before repair against 150 in flow-7 and 255
  macro input ends; that rise was not analysed further.

- signoff-15 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at
  09a2267 on flow-8's layout: SIGNOFF PASS with 30 checks, power 72.81 mW.
  The macro clock test-mode bench then failed on the routed netlist, since it
  counted edges with an unknown chip enable in shift; it was corrected, and
  it and the checks after it passed (release-1.2-2d90192.rst).
- signoff-16 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of 0912df8, release 1.2: SIGNOFF PASS with 31 checks and every
  project check passing, in 40 min 8 s, with the layout, netlist and
  parasitics of signoff-15.
- signoff-17 and signoff-18 repeated signoff-13 and signoff-14 from a clean
  clone of 634a833, the head after release 1.2's records: ``make signoff-1.0``
  and ``make signoff-1.1`` with ``--release`` gave SIGNOFF PASS with 31 and 32
  checks in 24 min 15 s and 28 min 5 s, their project checks passing, with the
  netlists, parasitics and GDS (release 1.1's; release 1.0's up to its dates)
  of their records. The power split of release 1.1 above is signoff-18's,
  since signoff-14's build was removed before the split was written.
- signoff-19 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
  2d90192, release 1.2 as finally released: SIGNOFF PASS with 31 checks, every
  project check passing, 35 min 21 s. Two mends after signoff-16 left the
  layout as it was (c7605e3 moved the clock tree step's pin search into one
  procedure), but moved the layout commit that the views name.

- trial-1.3-a is release 1.2's sources with only the core period at 833 ps,
  laid out by the unchanged flow and timed by the sign-off command's slack,
  electrical and clocks checks (trial-1.3-a.rst). trial-1.3-b is the head at
  0.833 ns laid out through global route with three settings of the clock
  tree step, its slacks the flow's own after global route; the skew bound
  of 15 ps went into the flow (trial-1.3-b.rst).
- rebuild-1.2 is ``make RELEASE=1.2 views`` in the work tree at 0bc61f4,
  release 1.2 built from its frozen sources in ``releases/1.2/``: the routed
  netlist has release 1.2's sum (24691dc5...), and each view equals the
  committed one but for its stamp line, which c90f3a2 renewed.
- The status bench on release 1.3's routed netlist (``make
  eco-check-status-powerup-netlist`` in the work tree at cc429b0, after the
  stand-in script followed the gate's enable further back) passed 80 runs;
  with the gate's strobe input tied low in a copy of the netlist the script
  stopped, as it should. The benches at the new clock ratio were run while
  they were written, on the RTL and on the routed netlists of releases 1.2
  and 1.3 (verification plan, "Release 1.3").
- signoff-20 is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` in a clean clone
  of c90f3a2, release 1.0 from the head of release 1.3's work: SIGNOFF PASS
  with 30 checks in about an hour beside release 1.3's layout runs, the
  project's checks passing; the clone stood apart from the locked files, so
  its lock check was not applicable.
- signoff-21 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at
  5b72377 on release 1.3's layout: SIGNOFF PASS with 30 checks, power
  75.01 mW. The status bench on the routed netlist could not run, and the
  checks after it were not reached (release-1.3-e1105e9.rst).
- signoff-22 is ``make signoff-1.1 SIGNOFF_FLAGS=--release`` in a clean clone
  of b7f1c0b: SIGNOFF PASS with 32 checks, record 16 of 16, its project checks
  passing, in 98 min beside release 1.3's runs, with its record's netlist.
- signoff-23 is ``make signoff-1.2 SIGNOFF_FLAGS=--release`` in the same clone,
  release 1.2 from its frozen sources. Its first start was stopped by the
  machine's memory limit while two other sign-off runs were going, and a
  second was stopped by hand to let signoff-24 finish. The third gave SIGNOFF
  PASS with 31 checks, record 16 of 16, its project checks passing (the timing
  models within 5 ps among them), exit status 0 after 94 min 19 s, with
  release 1.2's netlist (24691dc5...).
- signoff-24 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of 878d421, release 1.3: SIGNOFF PASS with 31 checks, record 16
  of 16, and every project check passing but the timing models (``root_tlast``
  6.6 ps off flat timing), so it ended with exit status 2 after 1 h 59 min.
- CI (``.ci/run`` with no HOME) failed in a clean clone of 878d421 after
  17 min 51 s at the floorplan check's chain end rule, and passed in a clean
  clone of c572df8, which mends that rule, in 35 min 20 s.
- eco-port-1 ran the ECO stage alone, with the port buffer rule before it
  was committed, on the routed database of 8b472ba: it added six port
  buffers to the 69 it added before, and its own timing after the rounds
  read +15.4 ps setup and +10.1 ps hold. The layout it wrote was replaced by
  the full build of 21e0a73, whose ECO logs read the same; ``make
  check-timing-model`` on that build gave 132 of 132 entries within 5 ps.
- signoff-25 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree,
  started at f977022, on the layout of 21e0a73, whose ECO adds a buffer
  beside the pin of each input whose first load stands over 20 um away:
  SIGNOFF PASS with 30 checks, every project check passing (the timing models
  132 of 132 within 5 ps), in 75 min. It wrote the figures of
  ``runs/signoff.csv`` that e1105e9 holds.
- signoff-26 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of e1105e9 beside the locked files, release 1.3: SIGNOFF PASS
  with 31 checks, record 16 of 16, every project check passing, exit status 0
  after 1 h 41 min 21 s, with signoff-25's netlist and parasitics.
- CI (``.ci/run`` with no HOME) passed in a clean clone of e1105e9 in 29 min
  45 s, beside signoff-26's first half hour.
- signoff-27 is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` in a clean clone
  of a31a09f beside the locked files, release 1.0 from its frozen sources:
  SIGNOFF PASS with 31 checks, the lock check among them, record 16 of 16,
  its project checks passing, exit status 0 after 50 min 9 s, with the
  netlist of its record (80a893bc...).

- ratio-mutants-1 is ``make check-ratio-1.3-macro-clock-mutants`` in the
  work tree at 7b40067 on release 1.2's RTL: 35 of 36 caught, T9 argued, the
  monitor's 833 ps in 74 of 74 logs, 104 s; run again with the monitor left
  out it failed as it should (0 of 74 logs). ``make check-ratio-1.3-mutants``
  passed at 09933e5 (30: 21 caught, 1 by an assertion, 8 argued, 566 s)
  before both targets went into the release run. They closed the pending row
  of the gating mutants at 833 ps.
- trial-1.3-c is seven settings of the clock tree step from the placement
  of 21e0a73, at the clock tree step and global route, the flow's own
  figures (trial-1.3-c.rst; the row gives trial g, the insertion delay in the
  macro view, at the clock tree step).
- only-1 is ``signoff run --only slack,electrical,clocks`` on the layout of
  68b7b59, the first with the macro clock gates built by the tree builder:
  the three checks passed. signoff-28 is ``make signoff
  SIGNOFF_FLAGS=--record`` in the work tree at ed40504 on that layout: SIGNOFF
  PASS with 30 checks and every project check passing in 74 min, power
  75.94 mW, 2,262 hold cells, every macro within the lead's aim; its placed
  cells (74,560, of them about 11,000 buffers of the repair after the tree)
  sent the repair out of the clock tree step. Its figures were not committed
  to ``runs/signoff.csv``.
- only-2 is the same partial run on the layout of 1446385, stopped after
  slack and electrical passed: its repair before global routing had run
  without the bar on DONT_USE_CELLS (17,492 RVT flops), and its ECO rounds
  ran it too (trial-1.3-c.rst). only-3 is the partial run on the layout of
  f7b456c, which mends both, stopped after slack and electrical passed; its
  figures come from ``make clock-record`` on its parasitics.
- signoff-29 is ``signoff run --record --only bench,size,placement,routing,
  power,slack,constrained,exceptions,clocks,electrical`` in the work tree at
  e1ea611 on the layout of f7b456c: the ten checks passed, and it wrote the
  figures of ``runs/signoff.csv`` that release 1.3 holds (1931 s).

- signoff-30 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of aab7815 beside the locked files, release 1.3 from the layout
  of f7b456c: SIGNOFF PASS with 31 checks, record 16 of 16, every project
  check passing, exit status 0 after 1 h 24 min 41 s, with the routed netlist
  that signoff-29 timed. CI (``.ci/run`` with no HOME) passed in a clean
  clone of aab7815 in 27 min 15 s beside it. ``make clock-record
  RECORD_RUN=signoff-30`` in that clone gave the clock record of only-3 to
  the figure (leads, ten worst paths, 2,037 hold cells).
- trial-1.3-d is two whole layouts at 8 threads in work trees of their own,
  with related clock gates fed by buffers of their own (a) and with the tree
  builder's copies of those buffers turned off as well (b); the row gives
  trial a by the flow's own figures after the ECO (trial-1.3-d.rst). only-4
  is ``signoff run --only slack,electrical`` and only-5 ``--only clocks`` on
  trial a's layout, which equals that of 4dd7e65 byte for byte: both passed;
  ``make clock-record`` on only-4's parasitics gave 1,222 hold cells.
- signoff-31 is ``signoff run --record --only bench,size,placement,routing,
  power,slack,constrained,exceptions,clocks,electrical`` in the work tree at
  b15a1f7 on the layout of 4dd7e65: the ten checks passed, and it wrote the
  figures of ``runs/signoff.csv`` that 5a57dd4 holds (2062 s). Its clock
  record equals only-4's.
- signoff-32 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of 5a57dd4 beside the locked files, release 1.3 from the layout
  of 4dd7e65: SIGNOFF PASS with 31 checks, record 16 of 16, every project
  check passing, exit status 0 after 1 h 40 min 24 s, with the routed netlist
  that signoff-31 timed. CI (``.ci/run`` with no HOME) passed in a clean
  clone of 5a57dd4 in 26 min 23 s beside it. ``make clock-record
  RECORD_RUN=signoff-32`` in that clone gave the clock record of signoff-31
  to the figure (leads, ten worst paths, 1,222 hold cells).
- CI (``.ci/run`` with no HOME) passed again in a clean clone of c3f3a93,
  which changes documents and records only after 5a57dd4, in 23 min 36 s.
  It passed once more at 85d02a7, with tb/pending's two new rows, in 26 min
  46 s.

- only-6 and only-7 are ``signoff run --only slack,electrical`` on the new
  layouts of releases 1.3 and 1.2 from the RTL of 1810891, which mends the
  status crossing (release-1.3.rst): both passed. signoff-33 and signoff-34
  are ``signoff run --record --only bench,size,placement,routing,power,slack,
  constrained,exceptions,clocks,electrical`` on them, release 1.3 in the work
  tree at 5607da1 and release 1.2 beside it in a second work tree at the same
  commit that shared the build folder: the ten checks passed in each, and
  they wrote the figures of ``runs/signoff.csv`` that 99be2bc holds.
  ``make clock-record`` on their parasitics gave 1,945 and 2,670 hold cells.
- signoff-35 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
  clean clone of 99be2bc beside the locked files, release 1.3 from the
  layout of 1810891: SIGNOFF PASS with 31 checks, record 16 of 16, every
  project check passing, the stripe-end benches among them, exit status 0
  after 2 h 2 min 48 s, with the routed netlist that signoff-33 timed. CI
  (``.ci/run`` with no HOME) passed in a clean clone of 99be2bc in 38 min
  55 s beside it.
- signoff-36 is ``make signoff-1.2 SIGNOFF_FLAGS=--release`` as one command
  in a clean clone of 99be2bc beside the locked files, release 1.2 from the
  layout of 1810891, started once signoff-35's sign-off command had ended:
  SIGNOFF PASS with 31 checks, record 16 of 16, every project check passing,
  exit status 0 after 1 h 25 min 41 s, with the routed netlist that
  signoff-34 timed.
- CI (``.ci/run`` with no HOME) passed again in a clean clone of 29c6f90,
  which changes documents and records only after 99be2bc, in 26 min 5 s.
  It passed once more at 28afb2d, with the arc ranges of
  ``scripts/model_first_entries.py --arcs`` and their tests, in 26 min 58 s.

Records: first-synthesis.rst, first-placement.rst, first-route.rst,
signoff-1.rst, signoff-3.rst (the second to fourth runs), signoff-5.rst,
signoff-6.rst (the closure round), release-1.0.rst (signoff-7, the release),
release-1.1.rst (the ECO, signoff-8 to signoff-12), release-1.2-2d90192.rst
(release 1.2, signoff-15, signoff-16 and signoff-19, with signoff-13, -14,
-17 and -18), trial-1.3-a.rst, trial-1.3-b.rst, release-1.3-e1105e9.rst
(release 1.3 as first released, signoff-21, -24, -25 and -26, with
signoff-20, -22, -23 and -27), trial-1.3-c.rst, release-1.3-aab7815.rst
(release 1.3 from the layout of f7b456c, signoff-29 and signoff-30),
trial-1.3-d.rst, release-1.3-5a57dd4.rst (release 1.3 from the layout of
4dd7e65, signoff-31 and signoff-32), release-1.3.rst (release 1.3 with the
status crossing mended, signoff-33 and signoff-35) and release-1.2.rst
(release 1.2 with the same mend, signoff-34 and signoff-36).
