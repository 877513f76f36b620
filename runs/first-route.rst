First routed layout
===================

The first routed layout (route-1) took the placed block through the clock
tree, global and detailed routing, an ECO round, fill and the GDS merge.
Three problems decided its shape.

Turned macros have no pin access. Global routing stopped with DRT-0073 on all
2,033 pins of the eight macros that lay along the bottom and top edges. The
macro pins are 24 nm M4 squares on one long edge, inside an M4 obstruction
over the whole macro, and the router enters them only along a horizontal M4
track; turned by 90 degrees, they sit on no such track. Every macro now
stands upright with its pins on a vertical edge (specification,
"Floorplan"; design review, C-01). Global routing then found free tracks on
every edge, with its adjusted capacity exceeded on 168 of them.

SRAM clocks and hold. The first tree hung each SRAM clock pin on the nearest
leaf net, up to 158 um away, so the SRAMs were clocked 852 ps late and hold
missed by 332 ps before repair (12,959 hold buffers). Each SRAM now has its
own buffer beside its clock pin, fed from an ungated tree net 80 ps ahead of
the leaves; SRAM input hold then missed by 14 ps before repair.

Notch pins. The router treats the notch as an obstruction, so pins that
touched it left 272, then 136, spacing violations that no wire could mend.
Notch pins now sit 96 nm inside the die, and detailed routing ends with no
violation.

The ECO first timed without wires, because extraction does not annotate
timing until the SPEF is read back, and resized 4,229 cells; it now reads the
SPEF back for each corner and repairs only where a check fails. Shift mode
also needed the fabric clock root balanced against the core clock's (six
buffers) and a buffer on each scan input kept from repair.

=======================  ============  ===========
figure                   first try     route-1
=======================  ============  ===========
SRAM hold before repair  -332 ps       -14 ps
hold buffers             12,959        7,904
router violations        272           0
setup (sign-off)         -35.5 ps      +34.4 ps
hold (sign-off)                        +1.5 ps
=======================  ============  ===========

The 7,904 hold buffers are about twice the specification's estimate. About
3,350 of the 3,792 endpoints that missed hold before repair were scan hops
between flops under different clock gates, which the 5% derate on clock paths
pushes into violation; ordering the chains by clock gate was not tried. The
flow's own drop report read 16% on VDD with its default feed points; the
sign-off analysis follows in signoff-1.rst.
