trial-1.3-b: the clock tree's skew bound and the macro taps' reach
==================================================================

The head at a6489a6 (release 1.2's RTL at 833 ps, with the six bounds of one
core period at 833 ps) was laid out through global routing with three
settings of the clock tree step, each in a work tree of its own. The flow's
own reports after the clock tree (before and after its repair) and after
global routing judged them. The reference run used 8 threads, the trials 4,
since two ran side by side.

Before hold repair, the ends that missed hold after the clock tree fell into
three kinds (the step's report FLW-0967):

====================================  ===========  ===========  ============  ===========
figure                                reference    tap reach    skew bound    both
                                      (30 ps,      250 um       15 ps
                                      150 um)
====================================  ===========  ===========  ============  ===========
hold ends: scan hops                  17           17           10            10
hold ends: SRAM inputs                245          23           218           218
hold ends: functional                 687          689          333           333
hold buffers, clock tree step         82 + 1,877   77 + 1,253   78 + 961      78 + 961
hold buffers, global route            871          952          471           471
setup after the tree's repair (ps)    -9.9         -24.1        +12.7         +12.7
setup, hold after global route (ps)   +7.4, +5.1   +13.5, +2.7  +14.9, +4.6   +14.9, +4.6
====================================  ===========  ===========  ============  ===========

At a bound of 30 ps the tree builder left the gated branches up to 30 ps
apart at the fast corner (register clock arrivals of 180 to 215 ps by gate),
and with 5% OCV on the branches' own parts most functional hold ends lay
between registers behind different gates (transport to operand registers,
beat to write registers). At 15 ps the tree is built balanced (CTS-0911:
41 ps are kept back for what routing adds, which takes up the whole bound),
and half of those ends went. 10 ps gave the same tree as 15.

A longer reach of the macro clock gates' early taps let the root feature
pair take a net one level nearer the root (clknet_1_0_0 at 41.7 ps, 207 um
off), which took the SRAM input ends from 245 to 23, but under the bound of
15 ps the tap search kept the second level for every pair at reaches of 250
and 350 um, so the reach stays at 150 um. The root feature pair then stays
6 and 21 ps short of being clocked at all ahead of its launching registers at
the fast corner, and hold repair pads its inputs.

The skew bound of 15 ps went into the flow (8b472ba). The trial with both
settings was routed (``make final``): the router's ECO rounds added 237 and
520 hold buffers (function and shift), its routing had no violation, and the
netlist holds 2,417 cells named by hold repair, against 2,947 in release
1.2's. Not run on the trials: every sign-off check.
