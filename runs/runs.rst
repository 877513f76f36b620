Runs
====

Each row is one run of the flow that decided something. Setup and hold are
the worst slack in the core domain at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the specification's uncertainty; before the clock tree the
clocks are ideal. Cells count standard cells and macros.

==============  =======  ==============  ========  ========  ========  =========  =====  ======  ===========
run             commit   stage reached   WNS (ps)  TNS (ps)  hold (ps) overflow   DRC    cells   area (um2)
==============  =======  ==============  ========  ========  ========  =========  =====  ======  ===========
synthesis-1     pre       synthesis       -3 est.                                         53,569  28,712
placement-1     pre       placement       +59.4     0         -14.0     6 edges           55,465
clock-tree-t1   pre       clock tree      +13.4     0         +4.1                        64,795
ci-1            cb7117c  placement       >= 0      0                                     57,114  28,751 syn.
==============  =======  ==============  ========  ========  ========  =========  =====  ======  ===========

Notes:

- "pre" runs used the RTL as first integrated, before it was committed in
  7e6ea37, and the flow before it was committed; "est." is synthesis's own estimate of the layout. The overflow of
  placement-1 is that of a trial global route after placement.
- clock-tree-t1 is a trial of the stock clock-tree settings with a hold
  margin of 3 ps, not a committed stage.
- ci-1 is the flow of the CI target on a clean clone: no setup violation was
  left after placement (the repair step reports none), 110 hold buffers were
  placed before the tree, and the placed cell count includes taps.

Records: first-synthesis.rst, first-placement.rst.
