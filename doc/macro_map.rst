Tychy-DPM detection scorer: macro map
=====================================

The memory release withdrew the 256x256 single-port macro of the original
plan. Each of its seven macros became a pair of 256x128 macros with shared
address and control, read side by side as one 256-bit word at the same read
latency. The build removes the 256x256 macro from its copy of the kit, so no
netlist of the build can hold one.

Before the rebank
-----------------

=====================  =======================  ====================  ==========
memory                 macro                    size (um)             slot
=====================  =======================  ====================  ==========
part features, even    ``fakeram7_256x256``     33.25 x 84.0          top edge
part features, odd     ``fakeram7_256x256``     33.25 x 84.0          left, upper
root features          ``fakeram7_256x256``     33.25 x 84.0          right
filters, even          ``fakeram7_256x256``     33.25 x 84.0          bottom
filters, odd           ``fakeram7_256x256``     33.25 x 84.0          bottom
transform, rows 0-3    ``fakeram7_256x256``     33.25 x 84.0          left, lower
transform, rows 4-7    ``fakeram7_256x256``     33.25 x 84.0          bottom
=====================  =======================  ====================  ==========

After the rebank
----------------

Each pair is two ``fakeram_256x128`` (16.72 x 84.0 um) upright side by side
with a 5 um channel, bits 127:0 in ``u_lower`` and 255:128 in ``u_upper``.
Positions are the lower left corners of the pair in the layout of 212e069,
331.1 by 236.5 um with the notch from (165.6, 118.3) um.

=====================  =====================================  ================  =========  =====
memory                 instance                               position (um)     slot       pins
=====================  =====================================  ================  =========  =====
part features, even    ``u_feature_buffer/u_part_pair0``      (63.6, 151.4)     top        right
part features, odd     ``u_feature_buffer/u_part_pair1``      (1.1, 151.4)      left       right
root features          ``u_feature_buffer/u_root_pair``       (291.6, 1.1)      right      left
filters, even          ``u_filter_memory/u_pair0``            (146.3, 1.1)      bottom     right
filters, odd           ``u_filter_memory/u_pair1``            (219.0, 1.1)      bottom     left
transform, rows 0-3    ``u_distance_transform/u_pair0``       (1.1, 50.9)       left       right
transform, rows 4-7    ``u_distance_transform/u_pair1``       (73.7, 1.1)       bottom     left
=====================  =====================================  ================  =========  =====

The macro area grows from 19,551 to 19,663 um2. The pairs stand upright rather
than lying along the bottom and top edges, because the router reaches the
macro pins only along horizontal M4 tracks (specification, "Floorplan").
