Clean make signoff runs
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in fresh clones of the
repository under ``/var/cache/lapeer-psc/clean``, with an empty build
folder, to see whether the flow rebuilds every level to a signed-off
layout from committed files alone. The layouts that sign off at every
level (slice-route-4, tm-eco-7, top-eco-2) were built stage by stage
across commits, so this is the first test of that.

First run (``bb6df70``)
-----------------------

Stopped by hand after 25 minutes, when the top's ECO stage was found to
take ``HB4xp67`` for input-endpoint delays (fixed in ``e605c44``). The
slice had reached detailed routing by then.

Second run (``e605c44``)
------------------------

The tile manager's clock-tree stage stopped after 263 s::

  flow/psc_tile_mgr  FAIL  263  exit 2: Error: cts.tcl, 175 can't set "latest": variable is array

``scan_reorder.tcl``, sourced at the global level, set a scalar ``latest``
after ``clock_balance.tcl`` had made ``::latest`` an array. The tile
manager is the one level that balances its tree so, and its layouts in
``runs/`` were built before the two scripts met. Fixed in ``44a7c71``.

Third run (``44a7c71``)
-----------------------

Started 14:43 with the partitions side by side (the new ``make signoff``
order).

.. list-table:: Steps of the third run
   :header-rows: 1

   * - step
     - result
     - time (s)
     - figures
   * - flow/psc_slice
     - PASS
     - 3,502
     - to GDS and the derated views
   * - flow/psc_tile_mgr
     - PASS
     - 5,928
     - through the ECO stage (two rounds, 1 router marker left)
   * - signoff/psc_tile_mgr
     - SIGNOFF PASS, 27 passed
     - 1,312
     - setup +6.4 ps at SS, hold +10.4 ps at FF, DRC and LVS pass
   * - signoff/psc_slice
     - SIGNOFF FAIL, 26 passed
     - 2,120
     - setup -11.7 ps at SS, 3 of 12,823 endpoints (``merge_side[1]`` to
       ``u_merge.write_data[35]``)

The lock check is N/A in a clone outside the project's folder, since the
lock it compares lies beside the project.

**The slice does not close from a clean build.** slice-route-4 (built at
``ebe9869``) met setup by +4.6 ps; the rebuild misses by 11.7 ps inside the
slice's merge. The two have the same synthesis count (39,071 cells) and
differ from placement on: the placement-stage repair started at -462.6 ps
on slice-route-4 and at -386.4 ps on the rebuild. After each later stage:

.. list-table:: Slice stage slack at SS, slice-route-4 / clean rebuild
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
   * - clock tree, after repair
     - +1.6 / -10.6
     - 0 / -105.0
   * - global route, after repair
     - -15.3 / -30.1
     - -132.4 / -574.6
   * - sign-off
     - +4.6 / -11.7
     - 0 / -27.7

The shared stage scripts changed after ``ebe9869`` for the top and the
tile manager (clock padding, scan reorder, port hold, the ECO stage), and
the cause in the slice was not traced in this session. The ECO stage, tried
on the rebuilt slice in a scratch clone, repaired setup to -1.8 ps on its
own estimate and left -10.9 ps once routed, so the slice still ends at
detailed routing.

**The tile manager's ECO** ended its second round with one router marker
(a short on M2 at (6.19, 80.95) um between ``_03768_`` and ``net4062``).
A fresh ``detailed_route`` of the saved database found 0 violations, and
sign-off's DRC and LVS passed, so the marker was not in the layout.

**The top's ECO stage crashed.** The top flow reached detailed routing
(setup -9.5 ps, TNS -82.7 ps at SS, hold -0.6 ps at FF, as the ECO stage
read the extracted wires, against -8.7 ps and +1.9 ps on top-route-7), and
its ECO stage
stopped in setup repair after 4,338 s of the flow step::

  [INFO RSZ-0094] Found 27 endpoints with setup violations.
  Signal 11 received
   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
   7# rsz::UnbufferMove::doMove(sta::Path const*, float)

The stage drops the global routes read with the database before it
repairs (``grt::clear_route_guides``), and a buffer-removal move then
estimates the merged net from them. On top-eco-1 and top-eco-2 the repair
had two endpoints and removed no buffer. Three trials in a scratch clone on the same
database, none committed:

.. list-table:: Trials on the clean top's ECO stage
   :header-rows: 1

   * - change to ``eco.tcl``
     - result
   * - ``repair_timing -skip_buffer_removal``
     - signal 11 in the next move: ``VTSwapSpeedMove``, ``dbInst::swapMaster``,
       ``GRouteDbCbk::instItermsDirty``, ``GlobalRouter::addDirtyNet``
   * - as above, and ``global_route -start_incremental`` after the clear
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'spoke_open$_DFF_P_/QN' ... found route to 1 pins, expected 2``
   * - as the first, and ``estimate_parasitics -placement`` then the SPEF
       read again after the clear
     - signal 11 as in the first trial

The global router keeps its database callbacks after
``grt::clear_route_guides``, and any cell swap then reaches its cleared
state. The stage needs either the routes kept (which stopped with GRT-0703
on tm-eco-1) or the router's callbacks taken off; this was not fixed in
this session.

The top's sign-off and every step that needs the top did not run:

.. code-block:: text

   STEPS FAIL: 11 of 24 steps failed, 1 of them open in signoff/pending

The steps that passed: both partitions' flows, the tile manager's sign-off,
the floorplan checks of both partitions, the four-state check on the RTL
and its self-test, scan shift on both partitions and its self-test, the
SLVT, IR and derate-step self-tests. The run took 3 h 7 min (14:43 to
17:50). No clean ``make signoff`` has passed, so release 1.0 is not made.
