Tychy-DPM detection scorer: macro map
=====================================

The memory release withdrew the 256x256 single-port macro of the original
plan. Each of its seven macros became a pair of ``fakeram_256x128`` macros with
shared address and control, read side by side as one 256-bit word, with bits
127:0 in ``u_lower`` and 255:128 in ``u_upper``. The read latency of every
memory is unchanged. The build removes the 256x256 macro from its copy of the
kit, so no netlist of the build can hold one.

Feature and filter reads take four cycles from the address register to the
array's operand register (specification, "Read path"). The transform's reads
are not on the operand path and take three cycles from its request register to
its read-data register.

Before the rebank
-----------------

Every memory was one ``fakeram7_256x256``, 33.25 x 84.0 um, in a slot along
the outer edges of the L. The plan named the slots and gave no coordinates.

===================  ==================================  =================  ============
memory               content                             slot               read cycles
===================  ==================================  =================  ============
part features 0      part cells of even columns          top edge           4
part features 1      part cells of odd columns           left edge, upper   4
root features        root cells                          right edge         4
filters 0            filter cells of even index          bottom, centre     4
filters 1            filter cells of odd index           bottom, right      4
transform 0          ``Q`` of rows with y mod 8 below 4  left edge, lower   3
transform 1          ``Q`` of rows with y mod 8 from 4   bottom, left       3
===================  ==================================  =================  ============

After the rebank
----------------

Each pair stands upright in its slot, its two macros (16.72 x 84.0 um) side by
side with a 5 um channel, 38.44 um wide in all. The macros along the bottom
and top edges stand upright rather than lying along the edge, because the
router reaches the macro pins only along horizontal M4 tracks (design review,
C-01). Positions are the lower left corners of ``u_lower`` and ``u_upper`` in
the routed DEF of signoff-6, printed by ``scripts/macro_map_pictures.py``.

===================  ==================================  =====================  ======  =========  ============
memory               pair                                lower, upper (um)      orient  pins face  read cycles
===================  ==================================  =====================  ======  =========  ============
part features 0      ``u_feature_buffer.u_part_pair0``   (85.282, 151.440),     FN      right      4
                                                         (63.562, 151.440)
part features 1      ``u_feature_buffer.u_part_pair1``   (22.800, 151.440),     FN      right      4
                                                         (1.080, 151.440)
root features        ``u_feature_buffer.u_root_pair``    (291.608, 1.080),      FS      left       4
                                                         (313.328, 1.080)
filters 0            ``u_filter_memory.u_pair0``         (168.064, 1.080),      S       right      4
                                                         (146.344, 1.080)
filters 1            ``u_filter_memory.u_pair1``         (218.976, 1.080),      FS      left       4
                                                         (240.696, 1.080)
transform 0          ``u_distance_transform.u_pair0``    (22.800, 50.856),      S       right      3
                                                         (1.080, 50.856)
transform 1          ``u_distance_transform.u_pair1``    (73.712, 1.080),       FS      left       3
                                                         (95.432, 1.080)
===================  ==================================  =====================  ======  =========  ============

The macro area grows from 19,551 to 19,663 um2.

.. figure:: macro_map_before.png
   :width: 48%

   Before the rebank: the slots of the plan, drawn on the hand-off outline.

.. figure:: macro_map_after.png
   :width: 48%

   After the rebank: the macros of signoff-6. Red marks the edge that
   carries each macro's pins.
