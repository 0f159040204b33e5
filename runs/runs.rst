Runs
====

Each row is one run of the flow. Commit is the state of the repository that
the run built from. Slack is at SS with the 5% derates and 25 ps of setup
uncertainty, ideal clocks before the tree. Hold, overflow and DRC count are
blank until the run reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice-place-1
     - ``psc_slice``
     - ``a086e78``
     - detailed placement
     - -26.0
     - -209.8
     -
     -
     -
     - 5,498
     - :doc:`slice-place`
   * - slice-place-2
     - ``psc_slice``
     - ``57fa818``
     - detailed placement
     - -102.5
     - -3,071.5
     -
     -
     -
     - 5,487
     - :doc:`slice-place`
   * - slice-place-3
     - ``psc_slice``
     - ``b53f184``
     - detailed placement
     - -16.6
     - -171.4
     -
     -
     -
     - 5,422
     - :doc:`slice-place`
   * - slice-place-4
     - ``psc_slice``
     - ``077b33a``
     - detailed placement
     - -9.9
     - -121.1
     -
     -
     -
     - 5,443
     - :doc:`slice-place`
   * - slice-route-1
     - ``psc_slice``
     - ``41c2194``
     - GDS and a whole sign-off run
     - +3.1
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 6,058
     - :doc:`slice-route`
   * - slice-route-2
     - ``psc_slice``
     - ``41c2194`` with a second slew repair
     - GDS and a whole sign-off run
     - +6.4
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 6,059
     - :doc:`slice-route`
   * - slice-route-3
     - ``psc_slice``
     - ``c9a1ecd``
     - GDS and a whole sign-off run
     - +8.2
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 6,074
     - :doc:`slice-route`
   * - slice-route-4
     - ``psc_slice``
     - ``ebe9869``
     - GDS and a whole sign-off run
     - +4.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,968
     - :doc:`slice-route`
   * - tm-place-1
     - ``psc_tile_mgr``
     - ``a086e78``
     - detailed placement
     - -38.1
     - -1,707
     -
     -
     -
     - 4,153
     - :doc:`tm-place`
   * - tm-place-2
     - ``psc_tile_mgr``
     - ``57fa818``
     - detailed placement
     - -46.1
     - -1,455.2
     -
     -
     -
     - 4,153
     - :doc:`tm-place`
   * - tm-place-3
     - ``psc_tile_mgr``
     - ``441874f``
     - detailed placement
     - -17.7
     - -238.6
     -
     -
     -
     - 4,154
     - :doc:`tm-place`
   * - tm-route-4
     - ``psc_tile_mgr``
     - see record
     - global route, not clear after repair
     - +10.8 (repair's figure)
     -
     - +15.0 (SS)
     - 609
     -
     -
     - :doc:`tm-route`
   * - tm-route-5
     - ``psc_tile_mgr``
     - ``68b2016``
     - detailed route, stopped at 694 violations
     - -16.7 (global route)
     - -31.5
     - -7.5 (FF)
     - 0
     -
     -
     - :doc:`tm-route`
   * - tm-route-6
     - ``psc_tile_mgr``
     - ``c42f21f``
     - GDS and extraction
     - -32.6
     - -405.5
     - -19.7 (FF)
     - 0
     - 0
     - 5,023
     - :doc:`tm-route`
   * - tm-route-7
     - ``psc_tile_mgr``
     - ``6db16f0``, final stage ``efcd772``
     - GDS, extraction and a whole sign-off run
     - -31.4
     - -306.9
     - +9.3 (FF)
     - 0
     - 0
     - 4,931
     - :doc:`tm-route`
   * - tm-eco-1
     - ``psc_tile_mgr``
     - ``3dd1a5f`` on tm-route-7
     - ECO route, stopped in the third pass
     -
     -
     -
     -
     - 605 router
     -
     - :doc:`tm-eco`
   * - tm-eco-2
     - ``psc_tile_mgr``
     - ECO stage with rounds of five passes, uncommitted
     - ECO route, stopped in the third round
     -
     -
     -
     -
     - 11 router
     -
     - :doc:`tm-eco`
   * - tm-eco-3
     - ``psc_tile_mgr``
     - ``fdcc766`` on tm-route-7
     - GDS, extraction, views and sign-off slack, electrical, DRC, LVS, clocks
     - -16.1
     - -28.9
     - +13.0 (FF)
     -
     - 2 router, 0 DRC
     - 4,935
     - :doc:`tm-eco`
   * - tm-eco-4
     - ``psc_tile_mgr``
     - threshold swaps keep their wires, hold delays at the endpoints' pins, uncommitted, on tm-route-7
     - ECO route, stopped in the second round
     -
     -
     -
     -
     - 46 router
     -
     - :doc:`tm-eco`
   * - tm-eco-5
     - ``psc_tile_mgr``
     - as tm-eco-4 with new cells padded, uncommitted, on tm-route-7
     - ECO route, stopped in the second round
     -
     -
     -
     -
     - 9 router
     -
     - :doc:`tm-eco`
   * - tm-eco-6
     - ``psc_tile_mgr``
     - ``77b1770`` and ``252eded`` on tm-route-7
     - GDS, extraction, views and a whole sign-off run
     - +10.8
     - 0.0
     - +8.2 (FF)
     -
     - 0 router, 0 DRC
     - 4,932
     - :doc:`tm-eco`
   * - tm-eco-7
     - ``psc_tile_mgr``
     - ``517058b`` on tm-route-7
     - GDS, extraction, views and a whole sign-off run
     - +10.8
     - 0.0
     - +8.2 (FF)
     -
     - 0 router, 0 DRC
     - 4,932
     - :doc:`tm-eco`
   * - top-place-1
     - ``psc_top``
     - ``3cd1d2b``
     - detailed placement on placement-stage abstracts
     - -22.9
     - -92.2
     - +12.0 (ideal clocks)
     -
     -
     - 2,412
     - :doc:`top-place`
   * - top-place-2
     - ``psc_top``
     - ``527672b``
     - clock tree on the new tile manager outline; global route not clear
     - -69.3
     - -886.3
     - +14.0 (FF)
     - 1 (GRT-0116)
     -
     -
     - :doc:`top-place`
   * - top-route-1
     - ``psc_top``
     - ``4eb470d``
     - GDS and a whole sign-off run
     - -95.2
     - -1,165.3
     - -73.0 (FF)
     - 0
     - 0
     - 3,113
     - :doc:`top-route`
   * - top-route-2
     - ``psc_top``
     - ``ccc88d5``
     - GDS and a whole sign-off run
     - -30.6
     - -829.7
     - -15.2 (FF)
     - 0
     - 0
     - 2,733
     - :doc:`top-route`
   * - top-route-3
     - ``psc_top``
     - ``0c97aec``
     - GDS, extracted timing
     - +1.9
     - 0
     - -65.3 (FF)
     - 0
     - 0
     - 2,705
     - :doc:`top-route`
   * - top-route-4
     - ``psc_top``
     - ``ea0e6e4``
     - detailed route, stopped at 1 violation
     - -28.3
     - -123.7
     - +3.0 (FF)
     - 0
     - 1
     -
     - :doc:`top-route`
   * - top-drc-1
     - ``psc_top``
     - ``020cae6``
     - GDS streamed again from top-route-2, sign-off drc alone
     -
     -
     -
     -
     - 0
     - 2,733
     - :doc:`top-drc`
   * - top-route-5
     - ``psc_top``
     - ``c45f256``
     - GDS, extracted timing, sign-off of the timing and power groups
     - +1.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2,740
     - :doc:`top-route`
   * - top-route-6
     - ``psc_top``
     - ``f4e8a97``
     - GDS, extracted timing
     - +35.5
     - 0
     - -5.1 (SS)
     - 0
     - 0
     - 2,758
     - :doc:`top-route`
   * - top-route-7
     - ``psc_top``
     - ``a09a8f9``
     - GDS, extracted timing and a whole sign-off run
     - -8.8
     - -8.8
     - +2.0 (FF)
     - 0
     - 0
     - 2,744
     - :doc:`top-route`
   * - top-eco-1
     - ``psc_top``
     - ``e8fea5d`` on top-route-7
     - ECO, GDS, extraction and a whole sign-off run
     - +17.9
     - 0
     - +2.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 2,744
     - :doc:`top-route`
   * - top-eco-2
     - ``psc_top``
     - ``e605c44`` on top-route-7, partition views of ``bb6df70``
     - ECO on the derated partition views, GDS, extraction, a whole sign-off run and flat timing
     - +3.4
     - 0
     - +7.7 (FF)
     - 0
     - 0 router
     - 2,744
     - :doc:`top-route`, :doc:`flat-timing`
   * - clean-3
     - every level
     - ``44a7c71``, fresh clone
     - ``make signoff``: both partitions to GDS, the tile manager signed off; the slice's sign-off failed and the top's ECO stage crashed
     - slice -11.7
     - slice -27.7
     - tile manager +10.4 (FF)
     - 0
     -
     -
     - :doc:`clean-signoff`
   * - slice-swap-1
     - ``psc_slice``
     - ``e67fe56`` on clean-3's detailed route, scratch clone
     - swap stage, GDS, a whole sign-off run without the lock
     - +4.9
     - 0
     - +9.3 (FF)
     - 0
     - DRC and LVS pass
     -
     - :doc:`clean-signoff`
   * - tm-eco-8
     - ``psc_tile_mgr``
     - ``e67fe56`` on clean-3's detailed route, scratch clone
     - ECO in two sessions and swaps
     - +5.2
     - 0
     - +10.5 (FF)
     - 0
     - 1 router marker
     -
     - :doc:`clean-signoff`
   * - top-eco-3
     - ``psc_top``
     - ``e67fe56`` on clean-3's detailed route, scratch clone
     - ECO in two sessions and swaps
     - -6.0
     - -6.0
     - -3.0 (FF)
     - 0
     - 12 router markers
     -
     - :doc:`clean-signoff`
   * - top-eco-4
     - ``psc_top``
     - ``2c58116`` on clean-3's detailed route, scratch clone
     - as top-eco-3, up to three delay cells an endpoint
     - -14.4
     - -20.4
     - +0.6 (FF)
     - 0
     - 4 router markers
     -
     - :doc:`clean-signoff`
   * - clean-4
     - every level
     - ``2c58116``, fresh clone beside the project
     - ``make signoff``: every level to GDS and the own checks; the sign-off steps refused ``--release`` with ``--record`` and were run again by hand with ``--record``: slice SIGNOFF PASS, tile manager FAIL on 68 open nets, top see :doc:`clean-signoff`
     - slice +11.5, tile manager +5.2 (flow), top +15.6 (flow)
     - 0
     - slice +9.5, top +2.7 (FF, flow)
     - 0
     - slice DRC and LVS pass; tile manager 68 opens
     -
     - :doc:`clean-signoff`
   * - tm-eco-9
     - ``psc_tile_mgr``
     - ``a548d7c`` on clean-4's ``eco_setup.odb``, scratch clone
     - ECO route session, swaps, GDS, a whole sign-off run without the lock
     - +8.7
     - 0
     - +10.6 (FF)
     - 0
     - 1 router marker; DRC and LVS pass
     - 4,652.6
     - :doc:`clean-signoff`
   * - clean-5
     - every level
     - ``f7f74b9``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record``: every level to GDS, SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top`` with the lock compared; own checks see :doc:`clean-signoff`
     - slice +10.1, tile manager +9.7, top +10.1 (sign-off)
     - 0
     - slice +9.9, tile manager +13.2, top +9.0 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - slice 5,981.2; tile manager 4,651.6; top 2,774.3 (own cells)
     - :doc:`clean-signoff`
   * - slice-clean-5
     - ``psc_slice``
     - ``f7f74b9``, fresh clone beside the project (clean-5)
     - GDS, views; psc_slice-clean-5 SIGNOFF PASS, lock compared, recorded
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.2
     - :doc:`clean-signoff`
   * - tm-clean-5
     - ``psc_tile_mgr``
     - ``f7f74b9``, fresh clone beside the project (clean-5)
     - GDS, views; psc_tile_mgr-clean-5 SIGNOFF PASS, lock compared, recorded
     - +9.7
     - 0
     - +13.2 (FF)
     - 0
     - DRC and LVS pass
     - 4,651.6
     - :doc:`clean-signoff`
   * - top-clean-5
     - ``psc_top``
     - ``f7f74b9``, fresh clone beside the project (clean-5)
     - GDS; psc_top-clean-5 SIGNOFF PASS, lock compared, recorded
     - +10.1
     - 0
     - +9.0 (FF)
     - 0
     - DRC and LVS pass
     - 2,774.3 (own cells)
     - :doc:`clean-signoff`
   * - top-6
     - ``psc_top``
     - ``2fabfc1`` (output-port drivers placed at their ports) on clean-5's partitions, scratch clone
     - global route, then stopped
     - -1.1 (flow margins)
     - -1.7
     - +11.9 (FF)
     -
     -
     -
     - :doc:`clean-signoff`
   * - clean-6
     - every level
     - ``431d6c6``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record``, stopped after the partitions' flows: the tile manager's swap stage stopped at a held port path
     - slice +4.9, tile manager -23.8 (flow's margins)
     - tile manager -80.5
     - slice +9.3, tile manager +7.5 (FF)
     - 0
     - 0 router violations at both partitions
     - slice 5,981.4; tile manager 4,668.0
     - :doc:`clean-signoff`
   * - slice-clean-6
     - ``psc_slice``
     - ``431d6c6``, fresh clone beside the project (clean-6)
     - GDS, views; not signed off (run stopped)
     - +4.9
     - 0
     - +9.3 (FF)
     - 0
     - 0 router violations
     - 5,981.4
     - :doc:`clean-signoff`
   * - tm-clean-6
     - ``psc_tile_mgr``
     - ``431d6c6``, fresh clone beside the project (clean-6)
     - GDS, views; not signed off (run stopped): ``s1_up_valid`` into ``g_slice[1].u_link_up.up_ready`` -31.3 ps after the detailed route, the port path held from the ECO
     - -23.8 (flow's margins)
     - -80.5
     - +7.5 (FF)
     - 0
     - 0 router violations
     - 4,668.0
     - :doc:`clean-signoff`
   * - tm-swap-t7
     - ``psc_tile_mgr``
     - ``f476cac`` (port-path cells swapped too) on clean-6's ``eco_route.odb``, scratch copy
     - swap stage only
     - +11.0 (flow's margins)
     - 0
     - +7.5 (FF)
     -
     -
     -
     - :doc:`clean-signoff`
   * - slice-clean-7
     - ``psc_slice``
     - ``f476cac``, fresh clone beside the project (clean-7)
     - GDS, views; psc_slice-clean-7 SIGNOFF PASS, lock compared, recorded
     - +4.9
     - 0
     - +9.3 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.4
     - :doc:`clean-signoff`
   * - tm-clean-7
     - ``psc_tile_mgr``
     - ``f476cac``, fresh clone beside the project (clean-7)
     - GDS, views; psc_tile_mgr-clean-7 SIGNOFF FAIL on ``clocks``: one port register 44.2 ps before the mean at SS (limit 42.1 ps)
     - +11.0
     - 0
     - +10.6 (FF)
     - 0
     - DRC and LVS pass
     - 4,668.0
     - :doc:`clean-signoff`
   * - tm-cts-t8
     - ``psc_tile_mgr``
     - ``002dc29`` (balancer delays a register beside deeper branches) on clean-7's ``place.odb``, scratch copy
     - clock tree; spread 20.2 ps at SS against 63.9 ps
     - +6.8
     - 0
     - +11.5 (FF)
     -
     -
     -
     - :doc:`clean-signoff`
   * - clean-7
     - every level
     - ``f476cac``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record``: every level to GDS; SIGNOFF PASS at ``psc_slice``, FAIL at ``psc_tile_mgr`` (``clocks``) and at ``psc_top`` (``levels`` alone); flat timing fails (setup -8.4 ps at SS, hold -0.2 ps at FF); STEPS FAIL, 3 of 24
     - slice +4.9, tile manager +11.0, top +21.0 (sign-off)
     - 0
     - slice +9.3, tile manager +10.6, top +5.7 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - slice 5,981.4; tile manager 4,668.0; top 2,770.6 (own cells)
     - :doc:`clean-signoff`
   * - top-clean-7
     - ``psc_top``
     - ``f476cac``, fresh clone beside the project (clean-7)
     - GDS; psc_top-clean-7 SIGNOFF FAIL on ``levels`` alone (the tile manager's run failed)
     - +21.0
     - 0
     - +5.7 (FF)
     - 0
     - DRC and LVS pass
     - 2,770.6 (own cells)
     - :doc:`clean-signoff`
   * - tm-t9
     - ``psc_tile_mgr``
     - ``002dc29``, scratch clone, the clean run's thread counts
     - GDS, views; a sign-off run without the lock: SIGNOFF PASS, port registers within 20.4 ps of their mean at SS
     - +10.5 (flow's margins)
     - 0
     - +12.4 (FF, sign-off)
     - 0
     - DRC and LVS pass
     - 4,672.5
     - :doc:`clean-signoff`
   * - slice-clean-8
     - ``psc_slice``
     - ``c417134``, fresh clone beside the project (clean-8)
     - GDS, views; psc_slice-clean-8 SIGNOFF PASS, lock compared, recorded
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.2
     - :doc:`clean-signoff`
   * - tm-clean-8
     - ``psc_tile_mgr``
     - ``c417134``, fresh clone beside the project (clean-8)
     - GDS, views; psc_tile_mgr-clean-8 SIGNOFF PASS, lock compared, recorded; port registers within 20.4 ps of their mean at SS
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 4,672.5
     - :doc:`clean-signoff`
   * - top-clean-8
     - ``psc_top``
     - ``c417134``, fresh clone beside the project (clean-8)
     - GDS; psc_top-clean-8 SIGNOFF PASS, lock compared, recorded, every level met
     - +35.8
     - 0
     - +10.9 (FF)
     - 0
     - DRC and LVS pass
     - 2,754.7 (own cells)
     - :doc:`clean-signoff`
   * - clean-8
     - every level
     - ``c417134``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record``, every level to GDS and every own check in 3 h 33 min (summary table in :doc:`clean-signoff`); SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top``, then ``signoff run --release`` at each level, cut off unfinished when the machine was replaced; flat timing fails (setup -88.7 ps at SS, two scan inputs of the tile manager in mode func); STEPS FAIL, 1 of 24, open in ``signoff/pending``
     - slice +10.1, tile manager +10.5, top +35.8 (sign-off)
     - 0
     - slice +9.9, tile manager +10.3, top +10.9 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - slice 5,981.2; tile manager 4,672.5; top 2,754.7 (own cells)
     - :doc:`clean-signoff`
   * - slice-clean-9
     - ``psc_slice``
     - ``297cafa``, fresh clone beside the project (clean-9)
     - GDS, views (inputs limited to 320 ps edges); psc_slice-clean-9 SIGNOFF PASS, lock compared, recorded
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.2
     - :doc:`clean-signoff`
   * - tm-clean-9
     - ``psc_tile_mgr``
     - ``297cafa``, fresh clone beside the project (clean-9)
     - GDS, views (inputs limited to 320 ps edges); psc_tile_mgr-clean-9 SIGNOFF PASS, lock compared, recorded; port registers within 20.4 ps of their mean at SS
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 4,672.5
     - :doc:`clean-signoff`
   * - top-clean-9
     - ``psc_top``
     - ``297cafa`` to the routed database, then ``dc6d6ee`` from the ECO stage on, same clone and build (clean-9)
     - GDS; the ECO route stopped on DRT-1231 at ``297cafa`` and passed after the fix; psc_top-clean-9 SIGNOFF PASS, lock compared, recorded, every level met
     - +30.5
     - 0
     - +11.8 (FF)
     - 0
     - DRC and LVS pass
     - 2,795.2 (own cells)
     - :doc:`clean-signoff`
   * - clean-9
     - every level
     - ``297cafa``, fresh clone beside the project; the top's flow from its ECO stage and the steps that need it at ``dc6d6ee``
     - ``make signoff SIGNOFF_FLAGS=--record`` (17:02 to 19:14, STEPS FAIL 10 of 24 on the top's ECO route), then the top resumed and its steps (19:58 to 20:45): STEPS PASS, all 24 steps (summary table in :doc:`clean-signoff`); SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top``; flat timing passes (setup +10.1 ps at SS, hold +2.6 ps at FF); release 1.0 until clean-11
     - slice +10.1, tile manager +10.5, top +30.5 (sign-off)
     - 0
     - slice +9.9, tile manager +10.3, top +11.8 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - slice 5,981.2; tile manager 4,672.5; top 2,795.2 (own cells)
     - :doc:`clean-signoff`
   * - psc_slice-release-9
     - ``psc_slice``
     - ``b0f4452``, fresh clone, clean-9's build
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, lock and record compared (20:45 to 21:15)
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.2
     - :doc:`clean-signoff`
   * - psc_tile_mgr-release-9
     - ``psc_tile_mgr``
     - ``b0f4452``, fresh clone, clean-9's build
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, lock and record compared (20:45 to 21:05)
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 4,672.5
     - :doc:`clean-signoff`
   * - psc_top-release-9
     - ``psc_top``
     - ``b0f4452``, fresh clone, clean-9's build
     - ``signoff run --release``: SIGNOFF PASS, 30 passed, lock, levels and record compared (20:45 to 21:32); release 1.0 until clean-11
     - +30.5
     - 0
     - +11.8 (FF)
     - 0
     - DRC and LVS pass
     - 2,795.2 (own cells)
     - :doc:`clean-signoff`
   * - slice-clean-10
     - ``psc_slice``
     - ``a3804ad``, fresh clone beside the project (clean-10)
     - GDS, views; psc_slice-clean-10 SIGNOFF PASS, lock compared (record not kept: the run failed at the top)
     - +11.2
     - 0
     - +9.5 (FF)
     - 0
     - DRC and LVS pass
     - 42,879 cells
     - :doc:`clean-signoff`
   * - tm-clean-10
     - ``psc_tile_mgr``
     - ``a3804ad``, fresh clone beside the project (clean-10)
     - GDS, views; psc_tile_mgr-clean-10 SIGNOFF PASS, lock compared; port registers within 20.4 ps of their mean at SS
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 30,933 cells
     - :doc:`clean-signoff`
   * - top-clean-10
     - ``psc_top``
     - ``a3804ad``, fresh clone beside the project (clean-10)
     - GDS; psc_top-clean-10 SIGNOFF FAIL on ``slack``: ``spoke_ready`` -12.7 ps at SS (``spoke_open`` placed beside the tile manager)
     - -12.7
     - -12.7
     - +11.2 (FF)
     - 0
     - DRC and LVS pass
     - 15,514 cells
     - :doc:`clean-signoff`
   * - clean-10
     - every level
     - ``a3804ad``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record`` 21:43 to 00:28, uninterrupted: STEPS FAIL, 2 of 24 (the top's sign-off, flat timing: setup -36.3 ps at ``spoke_ready`` at SS, hold -4.1 ps at FF on the spoke and AXI inputs)
     - slice +11.2, tile manager +10.5, top -12.7 (sign-off)
     - -12.7 (top)
     - slice +9.5, tile manager +10.3, top +11.2 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - 
     - :doc:`clean-signoff`
   * - top-fix-10
     - ``psc_top``
     - ``e566cc8`` on clean-10's partitions, same clone and build
     - GDS; the flow's final timing -0.1 ps at SS with its flow-only margins (``spoke_data[6]``; +19.9 ps against the budget itself), hold +11.8 ps at FF; sign-off not run; flat timing PASS in all four runs (func_ss setup +10.5 ps, func_ff hold +2.5 ps)
     - -0.1 (flow margins)
     - -0.1 (flow margins)
     - +11.8 (FF)
     - 0
     - router 0; sign-off DRC not run
     - 
     - :doc:`clean-signoff`
   * - slice-clean-11
     - ``psc_slice``
     - ``c29c34c``, fresh clone beside the project (clean-11)
     - GDS, views; psc_slice-clean-11 SIGNOFF PASS, lock compared, recorded
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 42,879 cells
     - :doc:`clean-signoff`
   * - tm-clean-11
     - ``psc_tile_mgr``
     - ``c29c34c``, fresh clone beside the project (clean-11)
     - GDS, views; psc_tile_mgr-clean-11 SIGNOFF PASS, lock compared, recorded; port registers within 20.4 ps of their mean at SS
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 30,933 cells
     - :doc:`clean-signoff`
   * - top-clean-11
     - ``psc_top``
     - ``c29c34c``, fresh clone beside the project (clean-11)
     - GDS; psc_top-clean-11 SIGNOFF PASS, lock compared, recorded, every level met
     - +23.1
     - 0
     - +14.6 (FF)
     - 0
     - DRC and LVS pass
     - 15,770 cells
     - :doc:`clean-signoff`
   * - clean-11
     - every level
     - ``c29c34c``, fresh clone beside the project
     - ``make signoff SIGNOFF_FLAGS=--record`` 00:33 to 03:17, uninterrupted: STEPS PASS, all 24 steps; SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top``; flat timing passes (setup +10.1 ps at SS, hold +6.0 ps at FF); release 1.0
     - slice +10.1, tile manager +10.5, top +23.1 (sign-off)
     - 0
     - slice +9.9, tile manager +10.3, top +14.6 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - 
     - :doc:`clean-signoff`
   * - psc_slice-release-11
     - ``psc_slice``
     - ``018dd37``, fresh clone, clean-11's build
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, lock and record (19 of 19) compared (03:36 to 04:04)
     - +10.1
     - 0
     - +9.9 (FF)
     - 0
     - DRC and LVS pass
     - 5,981.2
     - :doc:`clean-signoff`
   * - psc_tile_mgr-release-11
     - ``psc_tile_mgr``
     - ``018dd37``, fresh clone, clean-11's build
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, lock and record (19 of 19) compared (03:36 to 03:53)
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 4,672.5
     - :doc:`clean-signoff`
   * - psc_top-release-11
     - ``psc_top``
     - ``018dd37``, fresh clone, clean-11's build
     - ``signoff run --release``: SIGNOFF PASS, 30 passed, lock, levels and record (20 of 20) compared (03:36 to 04:21); release 1.0
     - +23.1
     - 0
     - +14.6 (FF)
     - 0
     - DRC and LVS pass
     - 2,780.9 (own cells)
     - :doc:`clean-signoff`
   * - swap-trial-11
     - every level, swap stage only
     - working tree after ``7508439`` (the swap stage's fixes), on copies of clean-11's routed databases
     - the fixed swap stage: the same swaps as clean-11 in the slice (7) and the tile manager (5); at the top 6 setup swaps on the spoke inputs instead of 9 on the ``rst_n`` bound, flow SS setup +0.3 to +4.5 ps
     - slice +10.1, tile manager +10.5, top +4.5 (flow, SS)
     - 0
     - slice +9.9, tile manager +8.9, top +14.6 (flow, FF)
     - 0
     - not run
     - 
     - :doc:`clean-signoff`
   * - slice-clean-12
     - ``psc_slice``
     - ``cac5af1``, fresh clone beside the project (clean-12)
     - GDS, views; psc_slice-clean-12 SIGNOFF PASS, lock and record compared; not bit-identical to slice-clean-11 from the global route on
     - +4.9
     - 0
     - +9.3 (FF)
     - 0
     - DRC and LVS pass
     - 42,881 cells
     - :doc:`clean-signoff`
   * - tm-clean-12
     - ``psc_tile_mgr``
     - ``cac5af1``, fresh clone beside the project (clean-12)
     - GDS, views; psc_tile_mgr-clean-12 SIGNOFF PASS, lock and record compared; final database identical to tm-clean-11's
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 30,933 cells
     - :doc:`clean-signoff`
   * - top-clean-12
     - ``psc_top``
     - ``cac5af1``, fresh clone beside the project (clean-12)
     - GDS; psc_top-clean-12 SIGNOFF PASS, lock, levels and record compared; the ECO's retry after DRT-1231 ran once; the fixed swap stage took the flow's SS setup from -5.6 to +3.7 ps
     - +21.0
     - 0
     - +8.2 (FF)
     - 0
     - DRC and LVS pass
     - 16,010 cells
     - :doc:`clean-signoff`
   * - clean-12
     - every level
     - ``cac5af1``, fresh clone beside the project
     - ``make signoff`` (no record written) 04:39 to 07:55, uninterrupted: STEPS PASS, all 24 steps; SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top``; flat timing passes (setup +4.9 ps at SS, hold +8.2 ps at FF)
     - slice +4.9, tile manager +10.5, top +21.0 (sign-off)
     - 0
     - slice +9.3, tile manager +10.3, top +8.2 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - 
     - :doc:`clean-signoff`
   * - slice-clean-13
     - ``psc_slice``
     - ``2ec7901``, fresh clone beside the project (clean-13)
     - GDS, views; psc_slice_full of clean-13 SIGNOFF PASS, 29 passed, lock and record compared; global route 231 buffers
     - +11.2
     - 0
     - +9.5 (FF)
     - 0
     - DRC and LVS pass
     - 42,879 cells
     - :doc:`rebuild-spread`
   * - tm-clean-13
     - ``psc_tile_mgr``
     - ``2ec7901``, fresh clone beside the project (clean-13)
     - GDS, views; psc_tile_mgr_full of clean-13 SIGNOFF PASS, 29 passed, lock and record compared; the base of release 1.1's ECO
     - +10.5
     - 0
     - +10.3 (FF)
     - 0
     - DRC and LVS pass
     - 30,933 cells
     - :doc:`release-1.0-findings`
   * - top-clean-13
     - ``psc_top``
     - ``2ec7901``, fresh clone beside the project (clean-13)
     - GDS; psc_top_full of clean-13 SIGNOFF PASS, 30 passed, lock, levels and record compared; the ECO's retry after DRT-1231 ran once, and its route ended with 0 router markers
     - +12.5
     - 0
     - +11.8 (FF)
     - 0
     - DRC and LVS pass
     - 15,850 cells
     - :doc:`release-1.0-findings`
   * - clean-13
     - every level
     - ``2ec7901``, fresh clone beside the project
     - ``make signoff`` (no record written) 14:55 to 19:21 on 2026-12-28, uninterrupted, beside the release 1.1 work: STEPS PASS, all 24 steps; flat timing passes (setup +10.5 ps at SS, hold +2.5 ps at FF)
     - slice +11.2, tile manager +10.5, top +12.5 (sign-off)
     - 0
     - slice +9.5, tile manager +10.3, top +11.8 (FF, sign-off)
     - 0
     - DRC and LVS pass at every level
     - 
     - :doc:`release-1.0-findings`
   * - tm-eco-rlast-1
     - ``psc_tile_mgr``
     - ``98f1150``, on tm-clean-13
     - functional ECO placed (39 cells added, 4 swept, 0 moved); route stopped on 5 router markers after two rounds
     - 
     - 
     - 
     - 0
     - 5 router markers
     - 
     - :doc:`tm-eco-rlast`
   * - tm-eco-rlast-2
     - ``psc_tile_mgr``
     - ``87d2bda``, on tm-clean-13
     - the same placement; three route rounds, the third with the nets of the cells beside the markers, left the same 5 markers; stopped
     - 
     - 
     - 
     - 0
     - 5 router markers
     - 
     - :doc:`tm-eco-rlast`
   * - tm-eco-rlast-3
     - ``psc_tile_mgr``
     - ``87d2bda`` and the route's stop on unchanged markers, on tm-clean-13
     - GDS and SS timing, not signed off; 5 router markers left to the sign-off DRC
     - -119.0 (flow, SS)
     - -119.0
     - +8.1 (SS)
     - 0
     - 5 router markers
     - 30,968 cells
     - :doc:`tm-eco-rlast`
   * - tm-eco-rlast-4
     - ``psc_tile_mgr``
     - ``457d628``, on tm-clean-13
     - GDS, views, not signed off; patch repaired to a 250 ps margin when placed; 5 router markers left to the sign-off DRC; hold -1.3 ps at FF on the new scan link into ``beat_last_q/SI``
     - +9.5 (flow, SS)
     - 0
     - -1.3 (FF)
     - 0
     - 5 router markers
     - 30,968 cells
     - :doc:`tm-eco-rlast`
   * - slice-try-14
     - ``psc_slice``
     - ``859ccbe``
     - global route, stopped; synthesized netlist's latest register arrival 842 ps at SS against 727 ps at ``da9c3de``
     - -94.2
     - -6,673.5
     - +15.0 (FF)
     -
     -
     - 37,963 synthesized cells
     - :doc:`release-1.0.1`
   * - tm-14a
     - ``psc_tile_mgr``
     - ``a57e38c`` (the tile manager's sources are the same at ``7dd18f4``)
     - GDS, views; not signed off; overwritten when ``make signoff`` at ``7dd18f4`` synthesized the tile manager again, because its file list takes every ``rtl/*.sv`` and two slice files had changed
     - +11.8 (flow, SS)
     - 0
     - +8.0 (flow, FF)
     - 0
     - 0 router violations
     - 31,179 cells
     - :doc:`release-1.0.1`
   * - slice-clean-14
     - ``psc_slice``
     - ``7dd18f4``, in the project's build (empty at the start)
     - GDS, views; sign-off run psc_slice_hand14 SIGNOFF FAIL, 28 passed, failed ir (``drop/VSS`` 1.186% against 1.0%) and record (synth_cells 39,997 against 39,071 recorded)
     - +13.8
     - 0
     - +8.1 (FF)
     - 0
     - DRC and LVS pass
     - 43,463 cells
     - :doc:`release-1.0.1`
   * - clean-14
     - every level
     - ``7dd18f4``, in the project's build
     - ``make signoff SIGNOFF_FLAGS=--record`` from 17:28 on 2026-12-29, found the slice built and synthesized the tile manager again; at 19:20 the tile manager was at its ECO stage, no level had been signed off by the run, and the top had not started; the run was stopped at 19:53
     -
     -
     -
     -
     -
     -
     - :doc:`release-1.0.1`
   * - slice-clean-15
     - ``psc_slice``
     - ``7003b76``, from the floorplan on clean-14's synthesized netlist (the sources of synthesis are the same)
     - GDS, views; in clean-15's ``make signoff`` it failed only on the pending IR row that it no longer needed; after the row was removed, sign-off run psc_slice_s16 (``37ade9e``) SIGNOFF PASS, 29 passed; IR 0.79% (VDD), 0.69% (VSS)
     - +12.1
     - 0
     - +9.0 (FF)
     - 0
     - DRC and LVS pass
     - 43,473 cells
     - :doc:`release-1.0.1`
   * - tm-clean-14
     - ``psc_tile_mgr``
     - ``7dd18f4``, built by clean-14's ``make signoff`` (its sources are the same at ``7003b76``)
     - GDS, views; sign-off runs psc_tile_mgr_s16 (by hand) and psc_tile_mgr_full (clean-15) SIGNOFF PASS, 29 passed
     - +11.8
     - 0
     - +7.2 (FF)
     - 0
     - DRC and LVS pass
     - 31,179 cells
     - :doc:`release-1.0.1`
   * - top-clean-15
     - ``psc_top``
     - ``7003b76``, in clean-15's ``make signoff``
     - GDS; sign-off run psc_top_full SIGNOFF PASS, 29 passed; crossings pass with the 80 tied bits listed; IR 1.19% (VDD, limit 1.5%)
     - +14.8
     - 0
     - +14.4 (FF)
     - 0
     - DRC and LVS pass
     - 15,467 cells (181,673 logic cells in all levels)
     - :doc:`release-1.0.1`
   * - clean-15
     - every level
     - ``7003b76``, in the project's build (the partitions' databases of slice-clean-15 and tm-clean-14 were up to date)
     - ``make signoff SIGNOFF_FLAGS=--record`` from 21:28 to 23:57 on 2026-12-29 (2 h 30 min); 23 of 24 steps passed, the slice's sign-off failed on its pending row alone (above); flat timing +11.8 ps setup at SS, +9.1 ps hold at FF; port slack in :doc:`port-slack-clean-15`
     - +11.8 (flat)
     - 0
     - +9.1 (flat, FF)
     - 0
     - -
     - -
     - :doc:`release-1.0.1`
   * - tm-eco-rlast-15
     - ``psc_tile_mgr``
     - ``7aaba3d`` (release 1.1's tile manager sources are the same at ``7003b76``), on tm-clean-14
     - GDS, views; not signed off; 37 cells added, 4 swept, none moved; 12 router violations left after the second route round; flow timing misses setup by 6.7 ps at SS (``u_axi_reader.beat_slice_q[0]`` to ``status_axi_error``) and hold by 7.3 ps at FF (into ``u_axi_reader.beat_last_q``)
     - -6.7 (flow, SS)
     - -6.7
     - -7.3 (FF)
     - 0
     - 12 router violations
     - -
     - :doc:`release-1.0.1`
   * - top-eco-rlast-17
     - ``psc_top``
     - ``ddb81e4``, on top-clean-15 with tm-eco-rlast-15's views
     - GDS; 3 delay cells added on ``u_tile_mgr/m_axi_rlast``, none moved, 4 nets routed again; not signed off; ``psc_top_rlast.toml --only crossings`` (psc_top_rlast_cross17) PASS, 80 static and 2 reset crossings
     - +28.5 (flow, SS)
     - 0
     - +13.1 (flow, FF)
     - 0
     - 0 router violations
     - 15,470 cells
     - :doc:`eco-rlast-17`
   * - tm-eco-rlast-17a to -17d
     - ``psc_tile_mgr``
     - ``f582a38`` to ``f3b5938``, on tm-clean-14
     - route step stopped or killed in each try: the router dropped the held wires (a), ran through special shapes alone (b, 37 markers after round 1), stopped on DRT-0218 in round 2 (c: ``rd_out[122]``, d: ``_20308_``); round 1 with the held wires' copies left 5 markers in c and d
     -
     -
     -
     -
     - 5 router violations after round 1
     - 37 cells added
     - :doc:`eco-rlast-17`
   * - tm-eco-rlast-17
     - ``psc_tile_mgr``
     - ``4e8762e``, on tm-clean-14
     - GDS, views; not signed off; 37 cells added, 4 swept, none moved; exactly the 70 nets whose pins changed routed again (33 released, 37 new); 5 router violations (pin shorts at new cells) after round 1, round 2 stopped on DRT-0218 and was taken back; setup misses at SS on ``beat_slice_q[0]`` to ``status_axi_error``
     - -37.1 (flow, SS)
     - -37.1
     - +10.5 (flow, FF)
     - 0
     - 5 router violations
     - 37 cells added
     - :doc:`eco-rlast-17`
   * - tm-eco-rlast-17b
     - ``psc_tile_mgr``
     - ``4e8762e``'s route step, placement with ``ECO_WIRE_RC_SCALE=3``, ``ECO_SETUP_MARGIN=50`` and no ``repair_design``, in a scratch build
     - routed, not streamed; 38 cells added; 5 router violations; setup at SS timed in a probe session on extracted wires
     - -15.3 (probe, SS)
     -
     -
     - 0
     - 5 router violations
     - 38 cells added
     - :doc:`eco-rlast-17`
   * - slice-18
     - ``psc_slice``
     - ``6a55fbd`` (the slice's sources are ``7003b76``'s), in ``make signoff`` from 15:00 on 2026-12-30 on another machine with an empty ``build/``
     - GDS, views; the flow's final report gives slice-clean-15's figures (43,473 cells, +12.1 ps at SS, +6.3 ps flow hold at FF); the run went on to the tile manager and the top after this record was written
     - +12.1
     - 0
     - +6.3 (flow, FF)
     - 0
     -
     - 43,473 cells
     - :doc:`release-1.0.1`
   * - tm-18
     - ``psc_tile_mgr``
     - ``6a55fbd`` (the tile manager's sources are ``7003b76``'s), in the same ``make signoff`` as slice-18
     - GDS, views; the flow's final report gives tm-clean-14's figures (31,179 cells, +11.8 ps at SS, +8.0 ps flow hold at FF); not signed off before the session ended
     - +11.8
     - 0
     - +8.0 (flow, FF)
     - 0
     -
     - 31,179 cells
     - :doc:`release-1.0.1`
   * - tm-eco-rlast-18
     - ``psc_tile_mgr``
     - ``43a16bf`` with the placement trial of :doc:`eco-rlast-17` (not committed), on tm-18, in a scratch tree
     - stopped in route round 2 when the session ended; 37 cells added, none moved, 69 nets routed in round 1, which ended with 12 router violations on 19 nets
     -
     -
     -
     - 0
     - 12 router violations (round 1)
     - 37 cells added
     - :doc:`eco-rlast-17`
