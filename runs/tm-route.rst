Tile manager routing attempts
=============================

Runs tm-route-1 to tm-route-4 took ``psc_tile_mgr`` from its placement
through the clock tree to global routing. None has reached detailed
routing with a clear global route, so the tile manager has no GDS yet.

The first outline (46.008 x 277.83 um) placed the staging pair at
mid-height as a facing pair with a 10.4 um pin channel, which spans the
block's width (16.72 + 10.4 + 16.72 = 43.84 um). The pair blocks M1 to M4,
and both macros' 538 pins face the one channel, so every net between the
link and AXI logic above and below the pair had to cross on M3 in the
channel or on M5 over the macros. Each attempt changed that cause:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
   * - tm-route-1
     - width 46 to 66 um, a 20 um column east of the pair
     - total overflow 41,250 after 3 rounds; the placer filled the column
       with AXI logic whose nets reach the channel only across the write
       macro
   * - tm-route-2
     - the same, with a soft placement blockage over the column
     - 63,000 after 3 rounds
   * - tm-route-3
     - 26 um pin channel, width 61.6 um, no column; layer adjustment 0.25
       then 0.10
     - 24,000 and then 4,450 after 3 rounds (M3 67%); not clear after 120
       rounds
   * - tm-route-4
     - columns of rows 21 um west and 10 um east of the pair, 26 um channel,
       pins on the upper and lower halves of the west and east edges,
       outline 92.61 x 136.08 um
     - first pass clear (0 on every layer; M2 41%, M3 55%, M4 32%, M5 38%);
       609 after the repairs' incremental routes (about 1,450 buffers), at
       the bottom of the east column and over the macros

tm-route-4 ran with the settings committed with this record. At global route,
after repair, setup at SS was +10.8 ps and hold +15.0 ps by the repair's own
figures, from -230.9 ps and -67.1 ps before it. Its second slew repair
stalled in the incremental route, which kept switching non-default rules
off, and the run was stopped. A west and east split of about 19 and 12 um,
which would give the AXI logic more room, was not run.

The top has not been placed on the new outline, so its floorplan and
figures still rest on the first one.
