Placement and global route at depth 2
=====================================

The depth-2 netlist (RTL of commit 6aba453) went through the floorplan, the
scan swap, placement and chain stitching at eight threads in 21 seconds, and
through the clock tree and global route in another 80 seconds (run d2, commit
a5903b7). The floorplan script derived the outline from this netlist, so the
die is 1.5% narrower and 1.6% lower than at depth 4. The macro area does not
change, and it is now 47% of what enters the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4 (clean-2)
     - Depth 2 (d2)
   * - die
     - 2885.28 um x 1924.02 um
     - 2842.56 um x 1893.78 um (1.501:1)
   * - core
     - 2865.12 um x 1908.90 um
     - 2822.40 um x 1878.66 um
   * - die area, core area
     - 5.551 mm2, 5.469 mm2
     - 5.383 mm2, 5.302 mm2
   * - starting utilization
     - 52.06%
     - 52.03% (1.459 mm2 of cells with scan flops, 1.300 mm2 of macros)
   * - spine width between the SRAM columns
     - 1296 um
     - 1253 um
   * - WNS after placement, slow corner, 5% derate
     - -0.293 ns (run place-1)
     - +0.531 ns
   * - WNS after the clock tree
     - 
     - +0.047 ns
   * - WNS and worst hold after global route and repair
     - 
     - +1.088 ns, +0.093 ns (fast)
   * - global route edges over the adjusted capacity
     - 
     - 327 edges by 385 tracks, every one with free tracks (no overflow)
   * - scan chains
     - 2,124 to 2,125 flops
     - 2,062 to 2,063 flops, 16,501 in all, one lockup latch

Ring hops after placement, from each stop's token register to the next:

.. list-table::
   :header-rows: 1

   * - Hop
     - 0-1
     - 1-2
     - 2-3
     - 3-4
     - 4-5
     - 5-6
     - 6-7
     - 7-0
   * - um
     - 701
     - 131
     - 252
     - 431
     - 274
     - 382
     - 380
     - 375

Placement density by region is 38.5% in the north band, 42.1% in the middle
channel, 34.3% in the south band, and 43.7% and 49.0% in the north and south
halves of the spine.

Floorplan against the data flow
-------------------------------

The placed layout (build/flow/3_place.png) and the congestion map of the
global route (scripts/congestion_map.py on build/flow/5_1_grt.congestion)
were read against the floorplan of the plan.

* The spine is 1253 um wide. The ring stops, windows and queue stores sit in
  it beside their SRAM rows, and the logic thins out toward the far corners of
  the north and south bands, as at depth 4.
* The middle channel carries the bypass corridor between its west and east
  pins and the rows B and C ``sram_port`` units. Its two mouths onto the spine
  are the only crowded places: 240 horizontal edges exceed the adjusted
  capacity there by up to 5 tracks, with free tracks left on each. The rest
  of the die has 14 vertical edges over by up to 4 tracks.
* The two tables stand in the north corners, next to the ingress pins of
  their port groups.
* The crossbar and the egress units lie in the south half of the spine, above
  the egress pins on the south edge.
* The ring keeps a loop around the spine, though not the fold of the plan.
  By the centroids of their registers, stops 0 and 7 sit in the north half of
  the spine (y = 1232 um and 1184 um) and stops 1 to 6 in the south half
  (y = 557 um to 862 um). The hop 0-1 therefore crosses the middle channel and
  is the longest (701 um), against 431 um at most at depth 4. The token loop
  met timing after placement and is not on the worst path.

The worst placed path in ``clk`` starts at the ``scan_en`` port, which the flow
leaves free so that shift paths get hold repair, and ends on a scan-enable pin
of an input queue register (slack +0.531 ns). No change to the floorplan
followed, and the detailed route started from this global route.

Detailed route
--------------

The detailed route ended with 15 markers, each a Metal1 or Metal2 spacing
fault between a cell pin and the Metal1 to TopMetal1 stack of a VSS stripe,
and 5 antenna nets after two repair rounds. The ECO stage moved the 13 cells
under the markers by 3 um and routed their nets again, which cleared the
markers and the antennas, and added 431 hold buffers (worst hold on extracted
wires -0.048 ns before, +0.089 ns after).
