Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at the slow corner (SS, 0.63 V, 100 C) and hold the worst at any
corner, in any mode, with 5% OCV and the specification's uncertainty; before
the clock tree the clocks are ideal. From route-1 on, the figures are the
sign-off command's, on extracted parasitics, and TNS is not reported. DRC
counts the markers that the sign-off deck judges. Cells count standard cells
(placed cells in the sign-off runs, taps and fill aside), area their area.

==============  =======  ==============  ========  ========  ========  =========  =====  ======  ===========
run             commit   stage reached   WNS (ps)  TNS (ps)  hold (ps) overflow   DRC    cells   area (um2)
==============  =======  ==============  ========  ========  ========  =========  =====  ======  ===========
synthesis-1     pre       synthesis       -3 est.                                         53,569  28,712
placement-1     pre       placement       +59.4     0         -14.0     6 edges           55,465
clock-tree-t1   pre       clock tree      +13.4     0         +4.1                        64,795
ci-1            cb7117c  placement       >= 0      0                                     57,114  28,751 syn.
route-1         pre      GDS             +34.4                       +1.5      0          0      65,966  11,930
signoff-1       212e069  whole sign-off  +34.4                       +1.5      0          332            12,149
partial-1       pre      sign-off, part  +27.8                       -1.0                 0
signoff-2       c0dd292  whole sign-off  +24.8                       -1.1      0          0      70,440  12,288
signoff-3       9e297c9  whole sign-off  +39.2                       +3.6      0          0      76,389  12,703
signoff-4       271cb7f  whole sign-off  +39.2                       +3.5      0          0      76,400  12,704
signoff-5       9c11a94  whole sign-off  +39.2                       +3.5      0          0      76,400  12,704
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

- route-1 ran the flow from the clock tree to GDS before it was committed in
  212e069; signoff-1 judged that layout.
- partial-1 ran the checks that the grid and stitching changes touch, on the
  layout of ced6ee7 with the grid change before it was committed.

Records: first-synthesis.rst, first-placement.rst, first-route.rst,
signoff-1.rst, signoff-3.rst (the second to fourth runs), signoff-5.rst
(the last run).
