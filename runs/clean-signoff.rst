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

Fixes after clean-3, tried on its databases
-------------------------------------------

Each fix was tried in a scratch clone on clean-3's own databases (the
slice's and the tile manager's detailed routes, the top's detailed route)
before the next clean run.

**The ECO stage in two sessions** (``e67fe56``). ``repair_timing`` on a
routed database re-estimates the nets that it changes with the global
router, and in clean-3's session the router had no routes that reach the
pins: the guides read with the database were cleared, and a global route
in the same session gave routes that miss the pins of nets that a later
delay cell splits. Four trials on the top's database:

.. list-table:: ECO trials on clean-3's top
   :header-rows: 1

   * - ``eco.tcl``
     - result
   * - a full ``global_route`` in the session before setup repair
     - ``RSZ-0074`` in a buffer move: ``found route to 1 pins, expected 2``
       on ``spoke_open$_DFF_P_/QN``
   * - as above, setup repair without buffer moves
       (``-skip_buffer_removal -skip_buffering -skip_gate_cloning``)
     - setup repaired, -9.5 to +10.1 ps at SS, by 26 threshold swaps and a
       pin swap; then ``GRT-0703`` at the first delay cell that was taken
       out again
   * - as above, with ``grt::clear_route_guides`` after setup repair
     - ``GRT-0703`` as before: the router keeps its routes
   * - setup repair in a session of its own (``ECO_STEP=setup``, writes
       ``eco_setup.odb``), the rest in a second session without global
       routes (``ECO_STEP=route``), as top-eco-2 ran
     - runs through; results below

The first session notes the routed database's cells and nets and the hold
target in ``eco_setup.state`` for the second, which routes again every net
whose cells changed against the routed database.

**The slice's swap stage** (``e67fe56``). The launch register of the
slice's worst path was its largest stage (68 ps clock to output at LVT)
and the swap step never tried it: a path's points start at the register's
output, and the scan flops match the don't-use pattern ``SDF*``, which is
there to keep synthesis off them. The swap step now tries the launch
register first and the capture register last, and lets a cell take
another flavour where its own master matches the same don't-use pattern.
The slice's final database now comes from this step alone on its detailed
route (``ROUTED_STAGE = swap``): the flavours share their layout, so no
wire changes.

.. list-table:: Trials on clean-3's partitions (flow's own extraction, SS setup / FF hold)
   :header-rows: 1

   * - level
     - before
     - after
     - what changed
   * - slice, swap stage
     - -11.7 / +9.3 ps
     - +4.9 / +9.3 ps
     - ``merge_side[1]``, ``u_merge.write_data[35]`` and
       ``u_merge.queue[35]`` from SDFHx1 LVT to SLVT; SLVT share 11.7%
   * - tile manager, ECO in two sessions
     - -37.8 / +11.6 ps
     - +5.2 / +10.5 ps
     - setup session to +1.9 ps by 47 resizes (38 of them threshold
       swaps); 1 router marker after two rounds; 5 swaps after routing

.. list-table:: The ECO stage on clean-3's top (flow's own extraction)
   :header-rows: 1

   * - trial
     - setup session
     - input-endpoint delays
     - router markers after two rounds
     - after the swaps, SS setup / FF hold
   * - two sessions (``e67fe56``)
     - -9.5 to +10.1 ps at SS; FF hold -0.6 to -13.8 ps (threshold swaps
       on the spoke input paths)
     - one HB1xp67 on 60 endpoints, some left at -2.1 ps
     - 12
     - -6.0 / -3.0 ps
   * - up to three delay cells an endpoint (``2c58116``)
     - as above
     - 88 cells on 60 endpoints
     - 4
     - -14.4 / +0.6 ps

Neither trial closes the top. Two causes, read from the paths:

- **The spoke inputs' window.** The budgets of the top's ports count from
  the register nearest the mean clock arrival (``u_dn_mgr1``). The ingest
  registers that take the spoke stream arrive 82 ps before it at SS and
  68 ps after it at FF (637.6 against 720.0 ps, and 445.8 against
  377.9 ps). A spoke input path therefore loses 82 ps of setup at SS and
  68 ps of hold at FF at once, and the delay cells that bring FF hold to
  the 15 ps port margin cost three times as much at SS. top-eco-2 has the
  same shift (588.5 against 672.1 ps at SS, 413.6 against 350.9 ps at FF)
  and met both by a few ps.
- **The delay cells' setup estimate.** ``delay_at_pin`` read +27.0 ps of
  setup at ``word_data[57]`` after its third cell, and the routed database
  has -14.4 ps: the long net from the input buffer to the first delay cell
  (7.8 fF) carries no parasitics once the cell splits it, and its slow
  edge (43.4 ps) comes back only after routing. An estimate of the split
  nets' wires (``est::estimate_parasitic_net`` on the new cell's nets)
  changed none of the readings, and was not kept.
- ``spoke_ready`` (from ``spoke_open``) lost 24 ps in the ECO's route: the
  net into ``u_ingest/_1310_`` was routed again beside the new delay
  cells, and the AND2's delay went from 25.5 to 48.8 ps.

The slice trial's sign-off run (in the scratch clone, so without the lock)
passed every check but the record: setup +4.9 ps at SS, hold +9.3 ps at
FF, and its wire length 228,300 um against the 223,630 um of the recorded
slice-route-4, outside the record's 4,470 um. A run with ``--record``
writes the new figures.

Fourth run (``2c58116``)
------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh clone beside
the project (so that the lock is compared), started 19:40.

.. list-table:: Steps of the fourth run
   :header-rows: 1

   * - step
     - result
     - time (s)
     - figures
   * - flow/psc_slice
     - PASS
     - 2,983
     - detailed route -2.1 ps at SS; the swap stage took ``merge_side[1]``,
       ``u_fetch.issue_spoke[1]`` and ``u_fetch.issue_next_spoke[13]`` to
       SLVT: +11.5 ps at SS, +9.5 ps hold at FF
   * - flow/psc_tile_mgr
     - PASS
     - 5,145
     - ECO: setup session -37.8 to +1.9 ps, 1 router marker after two
       rounds, +5.2 ps after 5 swaps
   * - signoff/psc_slice, signoff/psc_tile_mgr
     - FAIL
     - 0
     - ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``

   * - flow/psc_top
     - PASS
     - 4,749
     - detailed route +3.3 ps at SS, +2.7 ps hold at FF; ECO setup session
       +20.1 ps by 3 threshold swaps (FF hold -2.1 ps); 18 delay cells on 16
       input endpoints; 0 router markers; +15.6 ps at SS and +2.7 ps hold at
       FF after the route
   * - signoff/psc_top
     - FAIL
     - 1
     - the same ``SIGNOFF ERROR``

The sign-off command takes ``--release`` and ``--record`` only in runs of
their own, so the three levels' sign-offs were run again by hand on the
same builds with ``--record`` alone:

- ``psc_slice``: **SIGNOFF PASS**, 28 passed, the lock compared: setup
  +11.5 ps at SS, hold +9.5 ps at FF, DRC and LVS pass. This is the first
  slice built from a clean checkout that signs off.

- ``psc_tile_mgr``: SIGNOFF FAIL, 25 passed; failed routing, LVS and
  parasitics, on 68 open nets (``_19291_``: ``_35905_/A2`` on M1 does not
  reach ``_35902_/Y``, and 67 more). The ECO's setup session took the
  wires off these nets while it tried moves on their cells and left the
  cells as they were, and the route session routed only the nets of
  changed cells. Fixed in ``a548d7c``: the route session routes every
  signal net of two or more pins that has no wire (95 nets on this tile
  manager, 68 of them unwired). The ECO's route session and the steps
  after it were run again at ``a548d7c`` on a copy of this build, from the
  same ``eco_setup.odb`` (run tm-eco-9, in a scratch clone, so without the
  lock): 1 router marker after two rounds, +5.0 ps at SS and +10.6 ps hold
  at FF after the swaps, and a sign-off run that passed every check but the
  record (27 passed): setup +8.7 ps, hold +10.6 ps, DRC, LVS, routing and
  parasitics pass; its cell area (4,652.6 um2) and wire length
  (241,340 um) lie outside the record of tm-eco-7 (4,931.8 um2,
  249,070 um), as a new layout must until it is recorded.
- ``psc_top``: SIGNOFF FAIL, 28 passed; failed only ``levels``, because
  the tile manager's run says FAIL. Every check of the top itself passed,
  with the lock compared: setup +12.9 ps at SS, hold +1.5 ps at FF, DRC
  over the whole die, LVS, IR and the clocks.

The own checks of the same ``make signoff``:

.. code-block:: text

   floorplan (three levels), xstate (RTL, final netlists, self-test)   PASS
   scan_shift  psc_slice 4 chains 6038 flops, psc_tile_mgr 4 chains
               6553 flops, psc_top 24 chains 34576 flops; self-test    PASS
   slvt_share and its self-test                                       PASS
   flat_timing   FAIL  func_ss setup -5.8 ps (spoke_data[35] to
                       u_ingest/word_data[35]); func_ff and shift_ff hold
                       -2.2 ps (m_axi_arready into the tile manager's
                       AXI reader); parasitics of 68 drivers (the tile
                       manager's open nets)
   flat_timing/selftest, port_slack, abstract/selftest                PASS
   ir_share   VDD 1.828% through a slice, VSS 1.669%                  PASS
   STEPS FAIL: 4 of 24 steps failed, 0 of them open in signoff/pending

The four failed steps are the three sign-off steps, which the command
refused before checking anything, and flat timing. The run took 3 h 31 min
of the flows and checks (19:40 to 23:13), with the three sign-offs run by
hand alongside.

So the fourth run leaves two things between a clean checkout and a
release: the tile manager's open nets, fixed in ``a548d7c`` and seen to
sign off on this build (tm-eco-9, all but the record), and flat timing at
the spoke inputs and the AXI read handshake, which misses by 5.8 and
2.2 ps. The spoke inputs' window is the cause named above: flat timing
counts the budgets from the mean over every level's registers, and the
ingest registers sit far from it at SS and at FF at once. No clean run has
passed, so release 1.0 is not made.


Fixes before the fifth run
--------------------------

Both flat misses of the fourth run were read from its paths
(``make flat-timing`` on clean-4's build, and the same sessions with every
input port's worst path listed).

- **Spoke inputs.** In the top's own sign-off, the ingest registers are
  clocked 93.2 ps before the budgets' reference register at SS (573.0
  against 666.2 ps) and 52.4 ps after it at FF (401.9 against 349.5 ps),
  so a spoke path pays for its FF hold in SS setup. Its delay cells were
  RVT and paid 2.6 to 3.1 ps of SS setup for each ps of FF hold in place
  (``hold8481``, an HB4xp67_R, 108.4 ps at SS and 34.7 ps at FF); the
  kit's tables give 1.91 to 2.20 for the RVT delay cells and 1.65 to 1.83
  for the SLVT ones. Flat timing then counts the budget from a reference
  18.7 ps later at SS than the top's own, which took
  ``spoke_data[35]`` from +12.9 ps (psc_top sign-off) to -5.8 ps.
- **AXI read handshake.** ``m_axi_arready`` reaches both
  ``u_axi_reader.m_axi_arvalid`` (short, the hold path) and the address
  registers (long: +5.6 ps of setup at SS flat). The top delays an input
  that misses hold at the tile manager's pin, but its ECO could not delay
  this one: the pin's setup in the top's view had 28.5 ps, under the cost
  of one delay cell. In the tile manager alone the hold path had +36.2 ps
  at FF, and flat -2.2 ps, because the AXI reader's registers arrive 80 ps
  after the mean over all levels against 31 ps after the tile manager's
  own.

Changes (``c4b52f6``, ``d80ce93``, ``f7f74b9``):

- The flow reads flow-only margins from the constraints
  (``::flow_margins``, set by ``read_constraints`` without a mode; the
  modes' files, which sign-off and flat timing read, and the timing views
  leave them out): 20 ps more setup on the spoke inputs, and 35 ps more
  hold on the tile manager's AXI handshake inputs, so that the hold of
  ``m_axi_arready`` comes from the short branch inside the tile manager.
- The top's hold cells are the SLVT delay cells. Its input paths are left
  out of the generic hold repair after the tree and after the global route
  (``port_delay_cells`` in ``flow/psc_top/settings.tcl``), and the
  input-path step after the global route delays them with those cells
  from its own table. The constraints are read again after that repair,
  because taking the exception off also took off ``rst_n``'s hold false
  path and the scan enables' hold multicycle (-3,307 ps of hold at
  ``scan_en`` in the first trial's clock-tree report).

Trial t6, on clean-4's placed top with clean-4's partition views (scratch
clone), through the clock tree and the global route only. A second trial at
``d80ce93`` was stopped in the global route's input-path step, which worked
on the scan-enable pins after the exception fault above.

.. list-table:: The top's input paths after the global route
   :header-rows: 1

   * - build
     - spoke setup at SS (ps)
     - worst hold at FF (ps)
     - delay cells of the input-path step
   * - clean-4 (``2c58116``)
     - -2.1
     - +5.2
     - 56
   * - t6 at ``c4b52f6``: generic repair with SLVT delay cells only, the
       flow's spoke margin at 25 ps
     - +27.3 (+2.3 on the flow's margin)
     - +4.2 (spoke), chains of up to seven BUFx2
     - 0
   * - t6 at ``f7f74b9``: input paths left to the input-path step, margin
       20 ps
     - +34.9 (+14.9 on the flow's margin)
     - +10.3 (a link path); spoke +14.5
     - 333 on 219 endpoints in three rounds

The run of ``make signoff`` started at ``c4b52f6`` was stopped by hand
when the first trial showed the BUFx2 chains. The one started at
``d80ce93`` was stopped, 10 minutes in, by the command that stopped the
second trial, which also matched the tile manager's global route; its
commit also carried the exception fault above. The fifth run is the one
started at ``f7f74b9``.

Fifth run (``f7f74b9``)
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project
(``/work/release``, so that the lock is compared), started 00:13.

- ``psc_slice``: detailed route -6.5 ps at SS; the swap stage moved three
  registers to SLVT (``u_fetch.delay_cell[18]``,
  ``u_fetch.issue_next_spoke[13]``, ``u_merge.queue[37]``), +10.1 ps.
  Sign-off: **SIGNOFF PASS**, 28 passed, lock compared, setup +10.1 ps at
  SS, hold +9.9 ps at FF, cell area 5,981.2 um2, wire 228,330 um.
- ``psc_tile_mgr``: detailed route clean after 32 passes (one M3 spacing marker from the 7th pass to the 31st); the ECO's
  setup session took -21.8 ps to +5.9 ps, its route session routed 33 nets
  (13 unwired) to 0 router violations, +6.5 ps after the swaps. Sign-off:
  **SIGNOFF PASS**, 28 passed, lock compared, setup +9.7 ps, hold
  +13.2 ps, cell area 4,651.6 um2, wire 242,100 um.
- ``psc_top``: the placement and the global route read the reset bound
  into ``m_axi_awvalid`` at -62.0 and -64.9 ps (the reset gate stood north
  of the tile manager, and its output crossed back through two hop
  buffers), but after the detailed route the extracted top met every path:
  +11.1 ps at SS on the flow's margins (``eco_before``), +7.6 ps of hold at
  FF. The ECO's setup session changed nothing; its route session put 101
  SLVT delay cells on 100 input-path endpoints that had under 15 ps of hold
  at FF and routed 203 nets to 0 router violations (+11.1 ps, +9.0 ps hold
  at FF on the flow's margins). The registers' clock spread is 51.6 ps at SS
  and 33.2 ps at FF. Sign-off: **SIGNOFF PASS**, 29 passed, lock compared,
  ``levels`` met: setup +10.1 ps at SS (``m_axi_awready`` and
  ``m_axi_wready`` into the tile manager), hold +9.0 ps at FF
  (``u_up_slice1`` into the tile manager), IR 1.21%, DRC over the whole die
  and LVS pass, cell area 2,774.3 um2 of the top's own cells.

The three flows took 3,244 s (slice), 6,769 s (tile manager, the partitions
side by side) and 6,109 s (top), and the three sign-offs 2,278, 1,433 and
1,938 s.

Two slips during the run, neither of which touched its results: at 04:22 a
command that should have drawn the top's picture from the finished GDS
started the top's synthesis in a second clone that shared the build folder,
and was stopped after ORFS had rewritten two intermediate files of
synthesis (``1_1_yosys_canonicalize.rtlil`` and ``clock_period.txt``);
``1_synth.v`` and every later file are the run's own. And a trial of the
output-port drivers' placement (top-6, at ``d5d876d``, the change of
``2fabfc1``) ran beside the run on a copy of clean-5's placed top: +27.4 ps
on the reset bound after placement, -1.1 ps after the global route (the
tile manager's AXI handshake pins); it was stopped when the run's own top
met the bound after detailed routing, and the change was withdrawn
(``69f8a9f``), so the flow at HEAD is the one that built clean-5.

Own checks of the fifth run
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   floorplan (three levels, each with its fault)                       PASS
   xstate (RTL 219 s, final netlists 98 s, self-test)                  PASS
   scan_shift  psc_slice 4 chains 6038 flops, psc_tile_mgr 4 chains
               6553 flops, psc_top 24 chains 34576 flops (1269 s);
               self-test                                               PASS
   slvt_share  top 22.7%, slice 12.6%, tile manager 8.5%, all 12.8%
               of 217,752 cells; self-test                             PASS
   flat_timing func_ss  FLAT FAIL: setup -8.3 ps, TNS -49.1 ps
               func_ff  FLAT PASS: hold +9.0 ps
               shift_ss FLAT PASS (setup +86.6 ps), shift_ff FLAT PASS
               (hold +9.0 ps)
   flat_timing/selftest, port_slack (worst hold 11.2 ps),
   abstract/selftest                                                  PASS
   ir_share   VDD 1.808% through a slice, VSS 1.669%; self-test       PASS
   STEPS FAIL: 1 of 24 steps failed (flat_timing)

The flows and checks took 00:13 to 05:25.

The flat setup misses are 15 endpoints at SS, all in the tile manager's
AXI handshake: ``m_axi_awready`` into ``u_axi_writer.m_axi_awvalid`` and
``m_axi_wready`` into ``u_axi_writer.m_axi_wvalid`` (-8.3 ps each), and
``m_axi_arready`` into ``u_axi_reader.m_axi_araddr[*]`` (-5.0 ps and up).
The write-handshake inputs carry two HB4xp67_R delay cells each inside the
tile manager (``hold4699`` before the input buffer and ``hold4700`` after
it, 110.3 and 128.2 ps at SS): the flow-only hold margin of 35 ps that
``f7f74b9`` set on the five AXI handshake inputs made the tile manager's
hold repair put them there, on the input net that the setup path shares,
because the hold path and the setup path of these inputs end at the same
register. In clean-4 the same inputs had +29.2 ps (``m_axi_awready``) and
+15.9 ps (``m_axi_wready``) of setup in flat timing. The margin was meant
for ``m_axi_arready``, whose hold path (to ``m_axi_arvalid``) is apart
from its setup paths; its flat hold, -2.2 ps in clean-4, is now at least
the FF run's worst hold (+9.0 ps, at ``u_up_slice1``), but its setup paths to the address registers lost
10.6 ps (+5.6 to -5.0 ps), which was not traced in this session. The spoke
inputs, which missed by 5.8 ps in clean-4, are not among the misses.

Release runs
^^^^^^^^^^^^

With the record of the run committed (``bb31142``), ``signoff run
--release`` ran at each level on clean-5's build from a second fresh clone
beside the project, each with its own ``--out``: ``psc_slice`` SIGNOFF PASS
(29 passed), ``psc_tile_mgr`` SIGNOFF PASS (29 passed), ``psc_top`` SIGNOFF
PASS (30 passed), the record compared at every level. Release 1.0 is still
not made, because flat timing, one of the project's own checks, misses.

Sixth run (``431d6c6``, stopped)
--------------------------------

Two changes from clean-5's paths went into it:

- The tile manager's flow-only hold margin (35 ps) is on
  ``m_axi_arready`` alone, and the three AXI handshake inputs
  ``m_axi_arready``, ``m_axi_awready`` and ``m_axi_wready`` carry 25 ps of
  flow-only setup margin (``constraints/psc_tile_mgr.sdc``). Flat timing of
  clean-5 read these paths 14.5 to 18.2 ps slower than the tile manager's
  own sign-off did (+9.5 ps against -5.0 ps into
  ``u_axi_reader.m_axi_araddr[22]``, +9.9 ps against -8.3 ps into
  ``u_axi_writer.m_axi_awvalid``).
- ``make signoff`` runs the partitions' own checks beside the top's flow,
  and the top's checks beside its sign-off run, instead of about an hour of
  checks one after another after the top's sign-off (clean-5: 04:20 to
  05:23).

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project,
started 05:48; CI ran beside it from 05:59 to 06:16.

- ``psc_slice``: flow PASS in 4,113 s. Global route -30.1 ps at SS,
  detailed route -11.7 ps, and the swap stage took it to +4.9 ps with
  three registers of ``u_merge`` made SLVT. It was not signed off.
- ``psc_tile_mgr``: flow PASS in 6,932 s. The handshake inputs came out as
  intended: one HB4xp67_R on each of ``m_axi_awready`` and ``m_axi_wready``
  (two each in clean-5) and none on ``m_axi_arready``'s input net. Its
  hold cell is on the ``m_axi_arvalid`` branch (``hold5507``). The hold
  repair also put an HB4xp67_R before ``u_axi_reader.m_axi_araddr[9]``.
  That may come from the same margin, which holds on every path from the
  port; it was not traced. The global route met the flow's margins within
  0.2 ps.

  After the detailed route (0 violations), one port path missed by far
  more than the repairs could reach: ``s1_up_valid`` into
  ``g_slice[1].u_link_up.up_ready``, -31.3 ps at SS on the extracted
  wires.

  - On the same database, the placement's wire estimate gives that path
    +73.8 ps.
  - Its data path grows from 496 to 604 ps. Three NAND2x1 cells drive 12.5
    to 14.3 fF there, against 9.2 to 11.6 fF on the estimate.
  - Its capture clock arrives 16 ps earlier.

  The ECO stage holds the cells between the ports and their first
  registers, so neither its setup session nor the swap stage could touch
  that path. The setup session left it as the one endpoint under the
  margin. The route session ended at -52.6 ps, TNS -344.5 ps, on the
  staging write bank's ``wdata_q`` paths. The swap stage made three swaps
  and stopped at ``up_ready``: -23.8 ps, TNS -80.5 ps, on the flow's
  margins.

The run was stopped at 07:46, after the tile manager's flow, as its
sign-off would fail. The top had reached its power grid.

Trial t7: the swap stage on a copy of clean-6's ``eco_route.odb``, with the
port-path cells no longer held (``f476cac``).

- It swapped 22 cells, ending at +11.0 ps at SS on the flow's margins,
  TNS 0. Hold at FF was +7.5 ps, as before. SLVT came to 7.9%.
- ``s1_up_valid``'s path went from -31.7 to +31.0 ps: ``_34249_``
  NAND2x1_R to LVT, then ``_39198_`` AND3x1_R to LVT.
- The write bank's paths were fixed by OA211x2 cells made LVT.
- The hold cell before ``m_axi_araddr[9]`` was made LVT (+0.8 to +27.7 ps).

A swap keeps the cell's place, layout and wires. Every level's timing views
are written from the stage's output, so the top is timed on the swapped
arcs. The ECO's setup session and its hold repair still hold those cells.

Seventh run (``f476cac``)
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project,
started 07:47. CI ran beside it from 09:01 to 09:16.

- ``psc_slice``: flow PASS in 3,698 s, the same figures as clean-6 up to the
  swap stage (+4.9 ps). Sign-off: **SIGNOFF PASS**, 28 passed, lock
  compared. Setup +4.9 ps at SS (``merge_side[1]`` into
  ``u_merge.write_data[35]``), hold +9.3 ps at FF, port registers within
  34.0 ps of their mean, IR 0.60% (VDD) and 0.55% (VSS), DRC and LVS
  pass.
- ``psc_tile_mgr``: flow PASS in 6,609 s.

  - The same figures as clean-6 up to the ECO's route session (-52.6 ps).
  - The swap stage, now free to swap port-path cells, did as in trial t7:
    22 swaps, +11.0 ps at SS on the flow's margins.
  - Sign-off: **SIGNOFF FAIL**, 27 passed, failed ``clocks``. One port
    register of 1,744, ``g_slice[0].u_link_dn.header_q[2]``, arrives at
    271.8 ps at SS, 44.2 ps before the mean of 316.0 ps; the limit is
    42.1 ps.
  - Every other check passes: setup +11.0 ps at SS, hold +10.6 ps at FF,
    IR 0.41% (VDD) and 0.44% (VSS), DRC and LVS.

The register sits alone beside 14 buffers on
``clknet_1_1__leaf_g_slice[0].u_link_dn.slot_clk``, two BUFx16f below the
link's slot gate. The tile manager's balancer
(``flow/scripts/clock_balance.tcl``) delayed only the inputs of branches,
at their latest sink, so a register beside deeper branches could not be
delayed. After its first round the spread stayed at 61.7 to 64.2 ps, where
clean-5's reached 26.1 ps. Clean-5's tree was not searched for a register
placed so.

The balancer now delays such a register at its own clock pin (``002dc29``);
registers on a leaf net are still left to the leaf's delay. Trial t8 ran
the clock-tree stage alone on clean-7's placed tile manager:

.. list-table:: The tile manager's clock tree at SS, before and after the change
   :header-rows: 1

   * - tree
     - sinks' arrival (ps)
     - spread (ps)
     - delay buffers
     - setup at SS, hold at FF (ps)
   * - clean-7 (``f476cac``)
     - 269.5 to 333.4, mean 321.7
     - 63.9
     - 266
     - +6.7, +11.5
   * - t8 (``002dc29``)
     - 313.2 to 333.4, mean 321.7
     - 20.2
     - 271
     - +6.8, +11.5

Trial t9 is a whole tile-manager flow at ``002dc29`` in a scratch clone:
``make final timing abstract LEVEL=psc_tile_mgr`` at the clean run's thread
counts, from 10:20 to 12:30.

- The registers' spread at SS is 20.2 ps after the clock tree, 27.3 ps
  after the global route, and 34.4 ps on the final database (301.3 to
  335.7 ps, mean 315.3 ps).
- The global route left +2.4 ps at SS on the flow's margins.
- The ECO went from -40.3 ps to -10.5 ps (setup session) and -10.4 ps
  (route session). The swap stage ended at +10.5 ps.
- A sign-off run on it, in the scratch clone so without the lock (``signoff
  run signoff/psc_tile_mgr.toml -j 8``): **SIGNOFF PASS**, 28 passed.
  Setup +10.5 ps at SS, hold +12.4 ps at FF. The port registers are
  within 20.4 ps of their mean at SS, against 44.2 ps in clean-7. This is
  a trial, not a clean run: the top was not rebuilt on it, and flat timing
  was not run.

The top and the checks on every level's final database:

- ``psc_top``: flow PASS in 7,733 s. The ECO stage left +1.3 ps at SS on
  the flow's margins (20 ps on the spoke inputs) and +5.7 ps of hold at FF.
  Sign-off: **SIGNOFF FAIL**, 28 passed, failed ``levels`` alone, because
  the tile manager's run failed. Setup +21.0 ps at SS (``spoke_data[18]``
  into ``u_ingest.word_data[18]``), hold +5.7 ps at FF, IR 1.24% (VDD),
  DRC and LVS pass.
- Flat timing (``make flat-timing FLAT_STAGE=after``): **FLAT FAIL** in two
  of four runs.

  - func_ss: setup -8.4 ps, TNS -15.0 ps. The misses are the spoke inputs
    ``spoke_data[18]`` (-8.4 ps) and ``spoke_data[52]`` (-6.7 ps) into
    ``u_ingest.word_data``. ``spoke_data[18]`` carries four SLVT delay
    cells, 190 ps at SS: two HB4xp67 and one HB2xp67 from the input-path
    step, and one HB1xp67 from the ECO's route session. Its capture
    register arrives at 631.6 ps at SS, 124 ps before the budgets'
    reference register (``u_tile_mgr/reset_n_q`` at 756.0 ps). The same
    gap was about 93 ps in clean-5.
  - func_ff: hold -0.2 ps at one endpoint, ``m_axi_rdata[2]`` into
    ``u_tile_mgr/u_axi_reader.beat_data_q[2]``.
  - shift_ss: FLAT PASS. shift_ff: FLAT FAIL, hold -0.2 ps on the same
    endpoint.
  - The AXI handshake inputs that missed in clean-5 are not among the
    misses.
- The other checks pass:

  - floorplan at three levels;
  - four-state on the RTL and on the final netlists;
  - scan shift: 24 chains, 34,576 flops, 1,462 s;
  - SLVT share;
  - the flat-timing self-test;
  - the port-slack record: worst hold -0.2 ps, tile manager AXI group,
    func FF;
  - IR share: VDD 1.83% through a slice, VSS 1.67%;
  - every other self-test.

The make's summary: STEPS FAIL, 3 of 24 steps failed (the tile manager's
and the top's sign-off, flat timing). The flows and checks took 07:47 to
12:29. The top's sign-off reads ``spoke_data[18]`` at +21.0 ps, and flat
timing reads it at -8.4 ps. Flat timing takes the input budgets from the
mean clock arrival over every level's registers, where the top's own run
takes the top's registers and its partitions' views.

Flat timing of the clean runs has now missed in three builds, each time at
a top input path:

- clean-4: the spoke inputs by 5.8 ps of setup and ``m_axi_arready`` by
  2.2 ps of hold;
- clean-5: the AXI handshake inputs by 8.3 ps of setup;
- clean-7: the spoke inputs by 8.4 ps of setup and ``m_axi_rdata[2]`` by
  0.2 ps of hold.

The spoke inputs' cause is the one that the integration notes give for
clean-5. The ingest registers arrive before the budgets' reference at SS:
124 ps in clean-7, about 93 ps in clean-5. At FF they arrive after it: about
52 ps in clean-5, and 75.7 ps in clean-7. The FF figure of clean-7 was read
after the run from its flat hold report (``func_ff/paths_hold.rpt``): the
reference register ``u_slice3/u_row_seed.partial[0][7]`` at 370.9 ps, and
``u_ingest/word_data[1]`` at 446.6 ps. That spoke path carries 88 ps of
delay at FF (one BUFx2 and three SLVT delay cells) and meets hold by 1.6 ps.
Of the 20 worst hold paths in that report, eight are spoke inputs, at
+1.6 to +2.4 ps, while the worst spoke setup at SS is -8.4 ps. So each spoke
path pays for its FF hold in SS setup, and the delay cells leave those
paths a few ps between the two checks. More room has to come from the
clock tree. The delay cells that the ECO's last hold
repair adds spend the 20 ps margin that the top's flow keeps. The top's
tree would have to bring the ingest registers nearer to the reference at
both corners; that was not tried.

Eighth run (``c417134``)
------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project
(``/work/release``, so that the lock is compared), started 13:03. Its flow
is that of ``002dc29``; the commits after it change records and documents
only.

- ``psc_slice``: flow PASS in 3,654 s. The swap stage ended at +10.1 ps at
  SS and +9.9 ps of hold at FF, the figures of clean-5. Sign-off
  (1,906 s): **SIGNOFF PASS**, 28 passed, lock compared, recorded. Setup
  +10.1 ps at SS, hold +9.9 ps at FF, port registers within 34.4 ps of
  their mean at SS, IR 0.60% (VDD) and 0.55% (VSS), DRC and LVS pass.
- ``psc_tile_mgr``: flow PASS in 6,443 s. The clock tree, global route and
  ECO gave trial t9's figures: spread 20.2 ps at SS after the tree, 34.4 ps
  on the final database, ECO +10.5 ps at SS on the flow's margins. Sign-off
  (1,172 s): **SIGNOFF PASS**, 28 passed, lock compared, recorded. Setup
  +10.5 ps at SS, hold +10.3 ps at FF, port registers within 20.4 ps of
  their mean at SS (``g_slice[1].u_link_up.write_data[21]``), IR 0.40%
  (VDD) and 0.42% (VSS), DRC and LVS pass.
- ``psc_top``: flow PASS in 4,425 s (7,733 s in clean-7). The ECO stage
  left +15.2 ps at SS on the flow's margins and +13.4 ps of hold at FF.
  Sign-off (1,521 s): **SIGNOFF PASS**, 29 passed, lock compared,
  recorded, ``levels`` met. Setup +35.8 ps at SS, hold +10.9 ps at FF,
  port registers within 14.8 ps of their mean at SS, IR 1.25% (VDD) and
  1.12% (VSS), DRC and LVS pass.
- The record that the three ``--record`` sign-offs wrote is
  ``runs/signoff.csv``.
- Flat timing (``make flat-timing FLAT_STAGE=after``): **FLAT FAIL** in one
  of four runs.

  - func_ss: setup -88.7 ps, TNS -132.3 ps, at two endpoints only:
    ``scan_in[19]`` into ``u_tile_mgr/g_slice[2].u_link_up.write_entry[1]``
    (-88.7 ps, at its scan input) and ``scan_in[17]`` into
    ``u_tile_mgr/g_slice[1].u_link_dn.header_q[74]`` (-43.6 ps). The next
    worst path is +10.1 ps, inside the slices. The spoke inputs and the AXI
    inputs are not among the 20 worst setup paths of the clock, so each of
    them has at least +15.5 ps.
  - func_ff: FLAT PASS, hold +9.9 ps. shift_ss and shift_ff: FLAT PASS.
  - The port-slack record (``runs/port-slack-clean-8.rst``) has every
    other group of every context at or above +25.9 ps of setup at SS and
    +15.4 ps of hold at FF. The worst paths of each context are in
    :doc:`flat-paths`.

The two misses come from the top's wires into the tile manager's scan
inputs. Each of ``scan_in[17]`` and ``scan_in[19]`` enters at the south
edge (x = 419.6 um) and reaches its tile-manager pin at y = 237.8 um over
about 237 um of wire, driven by its input buffer alone (``input5314``, a
BUFx2 SLVT cell, on ``scan_in[19]``). The edge at the pin is 461 ps at SS
(top's own timing of the final database, read after the run). The tile
manager's Liberty view gives its inputs scalar setup constraints, taken at
an edge of 0, so the top's own sign-off reads the path at +39.2 ps. Inside
the tile manager the slow edge reaches a hold cell (``hold5533``,
HB4xp67_R): the flat path takes 397.0 ps from the top's buffer to that
cell's output. Over all 1,681 partition input pins, the slowest edges at
SS are at the tile manager's ``scan_mode`` (580 ps), ``scan_in[1]``
(543 ps), ``scan_in[3]`` (484 ps), ``scan_in[0]`` (382 ps) and
``u_slice2/scan_mode`` (542 ps); in clean-7 no scan input of the tile
manager was among the 25 slowest (the tile manager's and ``u_slice2``'s
``scan_mode`` at 446 and 406 ps; ``scan_mode`` is a constant in both modes'
timing). Clean-7's top had a BUFx3 RVT cell on ``scan_in[19]``.

Nothing in the flow limits the edge at a partition pin: the views' pins
carry no ``max_transition``, and the top's constraints set none. A probe on
the final database of top-clean-8 with copies of the partitions' views that
give each data input the kit's limit of 320 ps (the
``default_max_transition`` of its cell libraries) and the placement's wire
estimate: ``report_check_types -max_slew`` lists 119 partition pins over
the limit, and ``repair_design`` fixes every one with 160 buffers on 117
nets.

The same miss class was listed before as a limit of the views (the
integration notes' "input edges at partition pins"). Flat timing of the
clean runs has now missed in four builds, each time at a top input path,
and each time at a different one:

- clean-4: the spoke inputs (-5.8 ps setup at SS) and ``m_axi_arready``
  (-2.2 ps hold at FF);
- clean-5: the AXI handshake inputs (-8.3 ps setup);
- clean-7: the spoke inputs (-8.4 ps setup) and ``m_axi_rdata[2]``
  (-0.2 ps hold);
- clean-8: two scan inputs of the tile manager in mode func (-88.7 ps
  setup), from the edge at the partition pin.

The make's summary: STEPS FAIL, 1 of 24 steps failed, and that one open in
``signoff/pending`` (``flat_timing``). Every other own check passes:

- floorplan at three levels;
- four-state on the RTL and on the final netlists;
- scan shift: 24 chains, 34,576 flops;
- SLVT share: 12.6% of 217,807 cells (top 21.7%, slice 12.6%, tile
  manager 8.3%);
- IR share: VDD 1.85% through a slice and 1.64% through the tile manager,
  VSS 1.67% and 1.54%;
- the port-slack record: worst hold +15.4 ps (tile manager link down,
  func FF);
- every self-test.

The flows and checks took 13:03 to 16:36 (3 h 33 min).

The make's summary table (``build/full_signoff/summary.txt``, the detail column
left out)::

  step                     result seconds
  flow/psc_slice           PASS      3654
  flow/psc_tile_mgr        PASS      6443
  flow/psc_top             PASS      4425
  signoff/psc_slice        PASS      1906
  signoff/psc_tile_mgr     PASS      1172
  signoff/psc_top          PASS      1521
  floorplan/psc_slice      PASS         6
  floorplan/psc_tile_mgr   PASS         5
  floorplan/psc_top        PASS         1
  xstate/rtl               PASS       125
  xstate/final             PASS        72
  xstate/selftest          PASS       110
  scan_shift/psc_slice     PASS        71
  scan_shift/psc_tile_mgr  PASS        50
  scan_shift/psc_top       PASS       802
  scan_shift/selftest      PASS        51
  slvt_share               PASS         9
  slvt_share/selftest      PASS         1
  flat_timing              FAIL       939
  flat_timing/selftest     PASS       250
  port_slack               PASS         1
  abstract/selftest        PASS        27
  ir_share                 PASS         0
  ir_share/selftest        PASS         0
  STEPS FAIL: 1 of 24 steps failed, 1 of them open in signoff/pending

Release runs
^^^^^^^^^^^^

With the record of the run committed (``23ec5df``), ``signoff run
--release`` was started at each level on clean-8's build from a second
fresh clone beside the project, each with its own ``--out``. The machine
was replaced before they ended, and clean-8's build went with it, so their
result is unknown and they cannot be repeated on that build. Release 1.0
is not made from clean-8.

Ninth run (``297cafa``, the top resumed at ``dc6d6ee``)
-------------------------------------------------------

The machine was replaced after clean-8, with clean-8's build, so release
1.0 needed a new build. One fix went into it: the partitions' timing views
give every data input the kit's limit of 320 ps on its edge
(``flow/scripts/abstract.tcl``, ``297cafa``; 205 slice inputs, 846
tile-manager inputs), so that the top's repairs bound the edges that made
clean-8's flat miss. ``make signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone beside the project (``/work/clean9``), started 17:02.

- ``psc_slice``: flow PASS in 2,695 s. Sign-off (1,647 s): **SIGNOFF
  PASS**, 28 passed, lock compared, recorded. The figures are clean-8's:
  setup +10.1 ps at SS, hold +9.9 ps at FF, port registers within 34.4 ps
  of their mean at SS, IR 0.599% (VDD) and 0.551% (VSS), 42,879 cells,
  DRC and LVS pass.
- ``psc_tile_mgr``: flow PASS in 4,859 s. Sign-off (1,024 s): **SIGNOFF
  PASS**, 28 passed, lock compared, recorded. Again clean-8's figures:
  setup +10.5 ps, hold +10.3 ps, port registers within 20.4 ps of their
  mean, IR 0.397% and 0.420%, 30,933 cells, DRC and LVS pass.
- ``psc_top``: the flow **stopped** after 3,054 s in the ECO stage's route
  session, 14 s into the router's first pass::

    [ERROR DRT-1231] Pin u_up_slice0/skid_data\[116\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_up_slice0/out_data\[36\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 467 DRT-1231

  Global route had given +5.7 ps at SS (+14.1 ps in clean-8), and the
  routed database +13.8 ps at SS and +7.4 ps of hold at FF before the ECO.
  The ECO had put 118 delay cells on input endpoints; the two SE pins
  belong to registers beside them, on scan-enable nets that kept their
  wires. That ``make signoff`` ended at 19:14 with STEPS FAIL, 10 of 24:
  the top's flow and the nine steps that need it.

The fix (``dc6d6ee``): the ECO's route round reads the router's messages,
adds the nets of the pins without an access point to the routed set, takes
their wires off and routes the round again; it stops if the router failed
for any other reason. The top's flow then resumed in the same build from
its ECO stage (``make final timing LEVEL=psc_top`` through the make's own
step wrapper, which redid ``eco_setup`` and everything after it), and the
steps that need the top ran with the same commands as the ``signoff``
target, by a script outside the project, into the same results table:

- ``psc_top``: flow PASS in 1,160 s. The route round printed::

    Round 1: the router found pins without an access point on 2 kept nets (net7958, net7965); routing the round again with their wires taken off
    Round 1: routing 238 nets, 2 of them with wires taken off
    Round 1: 0 router violations on 0 nets

  The ECO left +13.8 ps at SS and +11.8 ps of hold at FF; the swap stage
  swapped no cell; the final database has 15,928 cells (15,358 in
  clean-8; the new limit cost buffers on the nets into partition pins).
  Sign-off (1,397 s): **SIGNOFF PASS**, 29 passed, lock compared,
  recorded, ``levels`` met. Setup +30.5 ps at SS, hold +11.8 ps at FF,
  port registers within 20.8 ps of their mean at SS, IR 1.259% (VDD) and
  1.126% (VSS), DRC and LVS pass, 494.65 mW.
- Flat timing (``make flat-timing FLAT_STAGE=after``): **FLAT PASS** in all
  four runs.

  - func_ss: setup +10.1 ps (inside the slices, as in clean-8), hold
    +1.6 ps.
  - func_ff: setup +166.5 ps, hold +2.6 ps (``m_axi_rdata[158]`` into
    ``u_tile_mgr/u_axi_reader.beat_data_q[158]``).
  - shift_ss and shift_ff: FLAT PASS (setup +205.7 and +304.7 ps, hold
    +1.6 and +2.6 ps).
  - The port-slack record (``runs/port-slack-clean-9.rst``): the thinnest
    groups are the tile manager's AXI inputs (+2.6 ps hold at FF) and
    ``u_slice1``'s up link (+6.0 ps hold at FF, +30.5 ps setup at SS).
    The tile manager's reset and scan group, clean-8's miss, has +95.4 ps
    of setup at SS. The worst paths of each context are in
    :doc:`flat-paths`.
  - Over the 1,681 partition input pins, the slowest edge at SS is now
    315.8 ps (``u_tile_mgr/s2_up_data[103]``), under the limit; in
    clean-8 it was 580 ps. This was read after the run from the top's
    final database with the views and the SS parasitics
    (``report_check_types -max_slew`` lists no violator).

Every own check passes: floorplan at three levels, four-state on the RTL
and on the final netlists, scan shift through 24 chains (34,576 flops),
SLVT 12.7% of 218,377 cells (top 21.7%, slice 12.6%, tile manager 8.3%),
IR share (VDD 1.858% through a slice and 1.656% through the tile manager,
VSS 1.677% and 1.546%), the port-slack record and every self-test.

The make's summary table (``build/full_signoff/summary.txt``, written by
the resumed steps' script with the make's own summary command; the detail
column left out)::

  step                       result seconds
  flow/psc_slice             PASS      2695
  flow/psc_tile_mgr          PASS      4859
  flow/psc_top               PASS      1160
  signoff/psc_slice          PASS      1647
  signoff/psc_tile_mgr       PASS      1024
  signoff/psc_top            PASS      1397
  floorplan/psc_slice        PASS         6
  floorplan/psc_tile_mgr     PASS         2
  floorplan/psc_top          PASS         1
  xstate/rtl                 PASS        90
  xstate/final               PASS        59
  xstate/selftest            PASS        87
  scan_shift/psc_slice       PASS        45
  scan_shift/psc_tile_mgr    PASS        38
  scan_shift/psc_top         PASS       755
  scan_shift/selftest        PASS        37
  slvt_share                 PASS         9
  slvt_share/selftest        PASS         1
  flat_timing                PASS       888
  flat_timing/selftest       PASS       229
  port_slack                 PASS         0
  abstract/selftest          PASS        23
  ir_share                   PASS         0
  ir_share/selftest          PASS         1
  STEPS PASS: all 24 steps passed

The table holds the top's flow time of the resumed run (1,160 s); the
stopped run had spent 3,054 s before it. The build took 17:02 to 19:14 for
the first ``make signoff``, and 19:58 to 20:45 for the resumed top and its
steps: 2 h 59 min of running in all. What this build is not: one
uninterrupted ``make signoff`` at a single commit. The partitions were
built at ``297cafa``, whose ECO script differs from ``dc6d6ee``'s only in
the branch taken after a DRT-1231 stop, which the tile manager's ECO did
not take. A clean ``make signoff`` at ``dc6d6ee`` or later has not been
run.
