First placement on the L outline
================================

The first placement (placement-1) ran the committed floorplan scripts on the
full netlist. The die is the L polygon itself, 329.6 by 235.4 um with the
notch from (164.8, 117.7), since both the router and OpenROAD take a polygon
die area; rows, taps, the grid, placement and global route all stayed inside
it. Utilization at the start of placement was 51.97% of the L, counting each
flop at its scan twin's area.

Timing at the slow corner with ideal clocks and placement parasitics was met:

=====================  ==============
unit                   worst setup
=====================  ==============
distance transform     +59.4 ps
sequencer              +62.0 ps
array                  +65.2 ps
combiner               +70.9 ps
detect_tvalid port     +107.2 ps
stream inputs          +115.6 ps
AHB-Lite read data     +475.6 ps
=====================  ==============

A trial global route overflowed on 33 tracks at the notch's inner corner,
where the part and root streams, the array and the feature pairs meet. A
partial placement blockage of 15 um at 40% density over the corner, during
global placement only, brought that to 6 to 10 tracks; it is lifted before
legalization, which would otherwise reject the taps under it. An earlier hot
spot at filter pair 1's pin corner went away when the pairs' orientations were
chosen to put their read-data pins nearest the notch corner.

Scan: 18,758 flops were swapped to ``SDFH`` after the floorplan and stitched
into 16 chains of 1,172 or 1,173 flops. Repair had buffered ``scan_en`` 17
levels deep with 404 buffers, so the flow builds its own tree of 835
``BUFx4`` in 3 levels by location.

A trial clock tree with the stock settings and a hold margin of 3 ps
(clock-tree-t1) met setup by 13.4 ps and hold by 4.1 ps, at the cost of 7,759
hold buffers. Nearly all endpoints within 10 ps of hold were scan hops from
``QN`` to ``SI``; the buffer count against the margin was 2,768 at 0 ps,
about 6,000 at 3 ps, 7,271 at 5 ps and 10,708 at 10 ps. The clock tree is
not yet designed: the SRAM clock pins, the clock wire layer and the hold
margin come next.

Not checked at this stage: shift-mode timing, the power grid's vias on V5 to
V7 by DRC, and anything after global routing.
