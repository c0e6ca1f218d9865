Routing of the top
==================

After the clock tree (top_cts_01) the top is globally routed with repair on the routes' parasitics, detail routed on M2 to M7 with fill cells, and finished to a DEF and a GDS into which the routed slice's GDS is merged (``make grt-top``, then ``make route-top``, four threads). Supply stays on M7 straps and the M8 and M9 mesh. Each stage keeps its own settings (``flow/rrc_top/cts.mk``, ``route.mk``, ``route_layers.tcl``), so that a change redoes only the stages after it.

Global route
------------

The first global route after the tree left 1,233 tracks of overflow on 1,212 gcell edges, all in the south strip between x = 24 and 120 um, where the decoder's input buffer and the skid buffer stand behind the dec_app pins::

   [INFO GRT-9038] Overflow: 1233 tracks on 1212 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (75.2, 0.0) (77.5, 2.3) um: 102% of what detailed routing can fill

Its repair had also put 5,990 buffers on 5,602 nets, which the layout tool counted as nets into or over the slices that switching neighbours could disturb. No limit asks for that, and that cure is now turned off at the floorplan by a setting of the layout tool in ``tools/``. The buffers at global route fell to none, and the overflow to 605 tracks.

Three trials followed. The placement density cannot spread the strip: any target below 0.86 is raised to 0.86, since the slices take most of the core, so it stays at 0.60. Spreading the decoder's pins over each half of the south edge, at 0.336 um in place of 0.192, made the overflow worse (1,008 tracks) and doubled the hold buffers, because the input buffer's registers do not follow the pins' order. What remained was capacity: the 25% that the platform keeps back on every layer left M4 and M6 short in the strip, while their usage over the die stays at 22% and 9%. M2 and M3, where the pins are reached, keep 25%, and M4 to M7 now keep 15%, as the upper layers of the other kits do. That left 63 tracks after the congestion rounds and 42 after the repairs, one track each on edges that all have free tracks.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Overflow after repair (tracks)
     - WNS at global route (ps)
     - Router violations
     - WNS routed (ps)
     - Cells, hold buffers
   * - top_route_01
     - earlier routed slice
     - 42
     - -0.1
     - 0
     - +23.9
     - 21,906, 1,657
   * - top_route_02
     - the slice's hand-off
     - 56
     - +13.6
     - 0
     - +12.6
     - 22,343, 2,127

Both detail routes converged in six rounds, top_route_02 from 2,626 violations after the first to none after the sixth. The routed WNS is the flow's own report on its extraction, at both corners. Cell area is 4,369 um2 without fill and taps in top_route_02, and the core is 88% full with the slices.

On top_route_01, sign-off's timing group passed every check: setup slack +16.9 ps and hold slack +9.3 ps over both modes and corners, clocks, sdc, constrained and exceptions. The whole sign-off of top_route_02 is recorded in top_signoff_01.

Not checked
-----------

The overflow did not reach zero: 56 gcell edges stay one track over the capacity left after the adjustment, and the detailed router cleared them. The routing's layer adjustments were not tried below 15%.
