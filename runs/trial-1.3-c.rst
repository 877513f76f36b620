trial-1.3-c: macro clock gates built by the tree builder
========================================================

Release 1.3 at e1105e9 feeds each macro pair's clock gate from the finished
register tree (a tap chosen after the tree is built). These trials keep the
gates on the tree during the clock tree step and have the tree builder build
the pairs' branches early, to the Budgets' lead of 30 to 60 ps at the fast
corner. Each trial ran the clock tree step, and some global routing, from the
placement of the layout of 21e0a73 (release 1.3's layout), at 4 threads in a
work tree of its own, with the gate of each pair moved beside its pair before
the tree was built. The settings of the tree builder that each trial changed
are named in the tools' notes (tools/README.rst, "Tree builder trials").

The figures are the flow's own, on placement estimates at the clock tree step
(setup at SS after the step's repair, hold ends before repair) and on the
global route estimates after global routing. The lead of a macro is the
earliest clock arrival at a register that launches into its pair, less the
macro's clock arrival, at FF, as the clock record takes it. Hold cells are
the cells that hold repair added by the end of global routing.

=========================  ==================  ======================  ==========  ============  ==========
trial                      leads at FF (ps)    hold ends before        setup, SS   hold cells    hold cells
                           at the tree step    repair (scan, SRAM,     after the   at the tree   by global
                                               functional)             step (ps)   step          route
=========================  ==================  ======================  ==========  ============  ==========
reference (21e0a73)        -21.3 to 39.1       10, 218, 333            +12.7       78 + 961      1,660
a: lead as clock latency   28.7 to 48.4        73, 0, 268              -33.7       38 + 608      2,580
   on the macro pins, 70
b: as a, 78, tree delayed  not read            not read                -38.4       60 + 1,006    not run
   for late inputs
c: gates on the tree, no   -19.5 to -1.0       not read                +8.9        14 + 2,082    not run
   lead                                                                            + 1,313
d: gates as leaves, lead   not read            80, 0, 751              stopped     stopped       not run
   on the macro pins, 70
e: gates as leaves, lead   not read            36, 0, 1,774            stopped     stopped       not run
   on the gates, 110
f: as a, the tree evened   -14.1 to 37.1       not read                -38.7       102 + 729     4,252
   out after it            (global route)
g: insertion delay of      23.6 to 42.7        14, 0, 168              +12.5       19 + 441      not run
   70 ps in the macro's
   view (placed again)
=========================  ==================  ======================  ==========  ============  ==========

What each showed:

- A clock latency set on a pin hides the tree from the builder's timer, so
  that trial a's tree was built without it: the gated branches came out
  earlier than in the reference (the input stage's gates up to 69 ps, the MAC
  lanes' product gates 25 to 42 ps at SS), the stream inputs into the input
  stage's gates missed setup by up to 31.6 ps after the step's repair, and
  global routing added 1,797 hold cells. Two pairs lost their lead at global
  route (transform pair 1: 6.8 and 0.2 ps; filter pair 0: 8.3 and 10.1 ps),
  since the builder had put two buffers between each pair's gate and its
  macros.
- Letting the tree wait for late inputs (b) made every branch later (latency
  327 to 414 ps at SS), and setup worse.
- With the gates on the tree and no lead (c) the macros were clocked up to
  19.5 ps after their launching registers, and hold repair added 3,400 cells
  at the tree step.
- Gates taken as leaves of the tree (d, e) left 187 ps of slew at the
  registers behind them and hundreds of functional ends short of hold; both
  were stopped.
- Evening out the tree after it was built (f) kept the skew on purpose and
  made hold worse. Trials f and g ran the placement again at 4 threads, so
  their placement is not the reference's.
- An insertion delay in the macro's Liberty view (g), which the tree builder
  takes as the time that the macro's own clock takes, leaves the builder's
  timer on. Timing does not read it: the leads and slacks of the trial's
  database were the same with the kit's view as with the copy. The tree was
  built balanced, every SRAM input met hold before repair, and the step added
  460 hold cells. The leads came out at 23.6 to 42.7 ps, 8 of 14 at 30 ps or
  more.

The flow takes g, with 90 ps. In a first full run with the copy read by
every step, repair took the macros for hardened blocks at global routing and
buffered 5,586 nets into or over them (6,135 buffers). That run was stopped
in detailed routing; its clock tree step had given leads of 36.6 to 51.8 ps
at FF, hold ends before repair of 20, 0 and 45, and 17 + 142 hold cells.

With the copy read by the clock tree step alone (68b7b59), the layout passed
sign-off's slack, electrical and clocks checks (only-1) and the whole
sign-off command (signoff-28), with every macro at 34.0 to 56.6 ps at FF and
2,262 hold cells, but it held 74,560 placed cells against release 1.3's
64,768: the repair after the tree, which still read the copy, started from
-272.6 ps at the input stage's gates, as in release 1.3, and added 11,467
buffers where release 1.3's added 665. A copy with the min_clock_tree_path
group alone gave the same repair as release 1.3 but no lead (1,203 SRAM
inputs short of hold before repair), and one with the max_clock_tree_path
group alone gave 11,467 buffers again, so the builder takes the lead from the
latter and repair reads it too.

From 1446385 that repair ran at the start of global routing, on the kit's
view, from the global routing step's hook. Two faults showed in that
layout: the ECO sources the same hook for its layer adjustments, so each ECO
round ran the repair too, and in shift mode it resized for area cells that
functional timing needed (setup -617 ps before the last functional round,
which left -7.3 ps); and the global routing step bars DONT_USE_CELLS only
after its hook, so the repair mapped 17,492 flops and most logic to RVT and
to the platform's barred cells (its figures, 745 hold cells among them, are
of that netlist and are not used). A trial of the same change before it was
committed had the second fault too, so the figures in 1446385's message are
not used either.

From f7b456c the repair stands in a hook of its own (tree_repair.tcl) that
bars the cells first and then sources the layer adjustments, which the ECO
sources alone. The flow's own reports of that layout: the repair after the
tree added 706 + 20 buffers and 44 + 182 hold cells, global routing's repair
188 buffers and 1,282 hold cells, and the ECO put port buffers at 25 inputs;
setup +16.2 ps and hold +4.2 ps after global routing. Sign-off's slack and
electrical checks passed on it (only-3), and ``make clock-record`` gave every
macro 35.0 to 59.0 ps at FF, worst setup +20.3 ps at SS and 2,037 hold cells,
with 64,313 placed cells.
