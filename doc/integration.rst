PPI scan converter integration
==============================

``psc_top`` is a hard block of 426.762 x 325.35 um in ASAP7. It holds four
hardened slices and one hardened tile manager, runs on one clock, ``clk``, at
841.7 ps, routes M1 to M7 and takes its supplies on M7 straps. Its function
and ports are given in the interface description, and this page gives what
you need to place it in a chip: pins, supplies, clock, reset, test, budgets
and the views.

This page describes release 1.0, the block of run clean-11
(``runs/clean-signoff.rst``, Eleventh run): one uninterrupted ``make
signoff`` from a fresh checkout at ``c29c34c`` built every level, ran the
sign-off command on each and ran every own check. Every level gives SIGNOFF
PASS on that build: psc_slice-clean-11, psc_tile_mgr-clean-11 and
psc_top-clean-11, on the layouts slice-clean-11, tm-clean-11 and
top-clean-11. ``signoff run --release`` passes at each level on the same
build, and flat timing across the levels meets setup and hold at SS and FF
in both modes and all four slice contexts. The hand-off views are written
from those layouts. The open items and their figures are listed at the end
of this page. Every figure names the run that made it; figures that name
older runs (top-eco-1, clean-4, clean-5, clean-7, clean-8 or clean-9) were
not measured again on clean-11.

Release 1.0.1
-------------

Release 1.0.1 mends two faults of release 1.0. In release 1.0 the slices
stop writing tiles while your spoke source pauses inside a spoke packet,
and for good after a spoke packet that ends at its header or that your
source never finishes, until the next spoke header arrives. Release 1.0
also counts a tick in ``status_overrun`` when the tick starts the next
sweep at once. If your source can pause, stop or send a one-word spoke
packet, you need release 1.0.1.

The ports, budgets, supplies, clock and modes do not change. The slice is
1.08 um taller (152.064 x 153.630 um), because its outline follows its
cell count, and the top, with two slices in each column, is 2.16 um
taller (426.762 x 327.510 um), so its pins along the west and east edges
may stand elsewhere than in release 1.0. Release 1.0.1 is
signed off at every level (clean-15, ``runs/release-1.0.1.rst``), with flat
timing met across both levels. Its hand-off views are written by
``make handoff HANDOFF_RUNS="psc_slice=slice-clean-15 psc_tile_mgr=tm-clean-14 psc_top=top-clean-15"`` from clean-15's layouts. Their read-back in a fresh
``sta`` session with the stand-alone SDC matches the flat run at the
binding corners (setup at SS, hold at FF) but misses its 2 ps tolerance on
hold at SS and setup at FF (``runs/release-1.0.1.rst``), so read the
stand-alone SDC's slacks at those two corners against the flat figures
there.

Release 1.1
-----------

Release 1.1 adds to release 1.0.1 one function of the tile manager: it checks
``m_axi_rlast`` against its own beat count of each ID and sets
``status_axi_error`` on a mismatch, as it does on a response other than
OKAY. The beat is still written where the count puts it. Nothing changes
at the pins: the ports, their budgets, the outline, the pin places and
order, the supplies and the clock are release 1.0's, and you need change
nothing in your integration. If your interconnect truncates or extends
bursts, ``status_axi_error`` now shows it.

The change is put into the released tile manager layout (release
1.0.1's, tm-clean-14) by a functional ECO (``make eco-function``): released cells locked and none moved, the new
cells placed in the gaps and only the nets whose pins changed routed again.
The top's layout takes the new tile manager and delays the new timed input
``m_axi_rlast`` on its way to it (``make eco-top``). Release 1.1 is not
signed off yet and its views are not handed off: the ECO's latest layout of
the tile manager (tm-eco-rlast-17) adds 37 cells, sweeps 4, moves none and
routes exactly the 70 nets whose pins changed, but it leaves five pin
shorts at new cells and misses setup at SS by 37.1 ps on the RLAST check's
path (``runs/eco-rlast-17.rst``). Integrate release 1.0.1 until release
1.1's views are handed off.

Views
-----

``make handoff`` collects the views of the final databases into
``build/handoff/``. It reads the databases as they stand and rebuilds
nothing. Corners are SS (0.63 V, 100 C), TT and FF, with one set of RC rules
for every corner.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - levels and corners
   * - layout
     - ``gds/psc_top.gds`` with both partitions' layouts merged,
       ``gds/psc_slice.gds``, ``gds/psc_tile_mgr.gds``
     - every level
   * - abstract
     - ``lef/psc_top.lef``, ``lef/psc_slice.lef``, ``lef/psc_tile_mgr.lef``
     - every level
   * - timing
     - ``lib/LEVEL_ss.lib``, ``lib/LEVEL_tt.lib``, ``lib/LEVEL_ff.lib``
     - every level at SS, TT and FF
   * - netlist
     - ``verilog/LEVEL.v`` without supply pins, ``verilog/LEVEL_pg.v`` with
       ``VDD`` and ``VSS``
     - every level
   * - parasitics
     - ``spef/LEVEL_ss.spef``, ``spef/LEVEL_tt.spef``, ``spef/LEVEL_ff.spef``
     - every level at SS, TT and FF
   * - constraints
     - ``sdc/psc_top_func_CORNER.sdc`` and ``sdc/psc_top_shift_CORNER.sdc``
       for ``ss``, ``tt`` and ``ff``, and the same six files for
       ``psc_slice`` and for ``psc_tile_mgr``
     - one file per level, mode and corner, stand-alone

Each Liberty view is written by ``flow/scripts/abstract.tcl`` in a session
with its one corner loaded, from the level's constraints without the input
driving cell. OpenSTA's model generator leaves the constraints'
on-chip-variation derates (0.95 early, 1.05 late, and 0.90 and 1.10 on the
SRAMs) out of the input pins' setup and hold constraints, so the script
moves every such constraint by the pin's slack with the derates less its
slack without them. Before it moves them, it checks that each model value
equals the period less the uncertainty less the pin's underated slack, to
0.5 ps; ``make abstract-selftest`` shows the step refusing a model with one
value moved by 1 ps. The constraints are scalars taken at an input
transition of 0: a slow edge at a partition pin costs the first cell inside
more than the view shows (17 ps behind a 64 ps edge at ``s1_up_valid`` in
top-eco-1),
which only flat timing sees. The clock-to-output arcs are cell arcs, which
the reading tool derates itself.

You integrate ``psc_top`` from its GDS, LEF, Liberty and the netlist with
supply pins. The partitions' views serve a flat analysis of the block, with
each level's SPEF at its own corner. The constraint files are plain SDC
with literal values, written by ``scripts/handoff_sdc.tcl`` from the
project's constraints after they are applied (``write_sdc``), so you need
no script of the project to read them. The port budgets' reference
register, which the project's constraints choose from the clock arrivals at
each corner, is written into each file by name, with its distance from the
mean arrival in a comment (see Port budgets); read each corner with its own
file. ``make handoff-check`` reads each file back in OpenSTA with the
hand-off netlist and that corner's Liberty, beside the project's
constraints read the same way, and fails unless the clocks, case analysis,
port delays and the port paths' slacks agree. Timing through the SRAMs in
every view is an estimate (see SRAM timing).

Pins
----

Every signal pin is on the die edge, on M4 on the west and east edges and on
M5 on the north and south edges. The spoke stream enters on the west at the
channel between ``u_slice0`` and ``u_slice1``, the frame-memory port leaves
on the east beside the tile manager, frame tick and status are on the north
above the tile manager, and clock, reset and test are on the south. The
tables below are generated by ``scripts/pin_table.py`` from the top's final
DEF of top-clean-11. After a new run of the top, write them again::

  python3 scripts/pin_table.py build/psc_top/6_final.def --source top-route-N --out doc/pins.inc

.. include:: pins.inc

Supplies
--------

``VDD`` (0.7 V) and ``VSS`` are the block's only supply pins, each a set of
M7 straps that run the full height of the die, 0.544 um wide and 20 um apart
(``VSS`` and ``VDD`` alternate every 10 um). The chip grid must join its M8
straps to these straps. The block's analysis assumes an ideal supply at feed
points on every M7 strap about 19 um apart in y (10.577 to 314.773 um), 357
points on ``VDD`` and 374 on ``VSS``, which stand for the chip's M8 straps
crossing at a pitch of 20 um or less. The points are written by
``flow/psc_top/power_sources.tcl`` into ``signoff/psc_top.sources.toml``.
Your M8 pitch over the block must therefore be 20 um or less, with vias at
every crossing, or the block's drop will exceed the figures below.

Inside the block, M7 feeds M6 straps over the whole die (8.64 um pitch per
net), which join the partitions' M5 supply pins and the M5 straps in the
channels, and M1 and M2 rails carry the supply along every row. The block
draws 494.4 mW at TT in the eight-view workload (psc_top-clean-11); the
slices draw 112.4 mW each and the tile manager 37.4 mW in their own runs
(psc_slice-clean-11, psc_tile_mgr-clean-11). The SRAM power in these figures is
what the kit's Liberty gives, so it is an estimate.

The specification's limit of 2.5% static drop per rail is the block's, from
the M7 feed points to every cell. It is shared as 1.0% inside a partition and
1.5% in the top, because the two drops add. ``make ir-share``
(``scripts/ir_share.py``) adds the sign-off figures rail by rail:

.. list-table:: Static drop per rail, % of 0.7 V
   :header-rows: 1

   * - path
     - rail
     - partition
     - top
     - block
   * - through a slice
     - ``VDD``
     - 0.599 (psc_slice-clean-11)
     - 1.176 (psc_top-clean-11)
     - 1.775
   * - through a slice
     - ``VSS``
     - 0.551
     - 1.118
     - 1.669
   * - through the tile manager
     - ``VDD``
     - 0.397 (psc_tile_mgr-clean-11)
     - 1.176
     - 1.573
   * - through the tile manager
     - ``VSS``
     - 0.420
     - 1.118
     - 1.538

The block therefore takes up to 1.78% on ``VDD`` and 1.67% on ``VSS``,
within the 2.5% limit (IR PASS, clean-11). The top's own drop is 1.18% of
0.7 V (8.2 mV). Any drop in the chip grid up to the M7 feed points comes on
top of these figures.

Clock
-----

``clk`` enters on the south edge at x = 238.140 um on M5 (top-clean-11). It is the block's
only clock, with no asynchronous clock and no generated clock inside. Each
level builds its own tree, and the top's tree balances its channel registers
against the partitions' insertion delays. The insertion delay below is the
mean arrival at the block's registers, counted from the ``clk`` pin, and the
top's Liberty view includes it in its arcs. Balance your tree to the block's
pin with it.

.. list-table:: Clock insertion delay, mode func
   :header-rows: 1

   * - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - ``psc_top``, at the block's pin
     - 644.9
     - 482.2
     - 390.3
     - psc_top-clean-11
   * - ``psc_slice``, inside the block
     - 284.8
     - 207.8
     - 165.1
     - psc_slice-clean-11
   * - ``psc_tile_mgr``, inside the block
     - 315.3
     - 234.6
     - 189.1
     - psc_tile_mgr-clean-11

The top's port registers lie within 20.6 ps of the mean (psc_top-clean-11),
and its registers' arrivals spread over 43.8 ps at SS and 35.0 ps at FF
(the flow's final timing of top-clean-11). The constraints
assume no source latency at the pin and 25 ps of setup and 8 ps of hold
uncertainty.

Reset
-----

``rst_n`` enters on the south edge at x = 167.004 um on M5. It is
asynchronous and active low, and it is also ``ARESETn`` of the frame-memory
port, so drive the frame memory's reset from the same net. It must stay low
for at least 8 rising edges of ``clk``, with the clock running, and be
released synchronously to ``clk``. The count of 8 covers the synchronizer,
the two reset stages to every flip-flop, and the four edges after the fall
by which every status output is 0, with margin. The testbench and the
four-state reset check apply exactly 8. Shorter resets are not tested.

Counted in rising edges of ``clk`` after ``rst_n`` falls (F\ *n*) or rises
(R\ *n*):

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 20 80

   * - edge
     - effect
   * - ``rst_n`` falls
     - The AXI valids and readies go low at once, through one gate each.
   * - F2
     - ``spoke_ready`` is low after this edge. The last spoke word is
       transferred at it and is discarded.
   * - F3
     - Every flip-flop of the top and the partitions takes its reset.
   * - F4
     - Every ``status_*`` output is 0.
   * - R2
     - The synchronizer releases.
   * - R4
     - ``frame_tick`` is taken from this edge on.
   * - R5
     - The logic leaves reset, and ``spoke_ready`` is high after this edge.
   * - R6
     - The first spoke word can be transferred.

``spoke_ready`` comes from registers only and changes only at a rising edge of
``clk``. Before review case R2-4 it was gated by the synchronizer and could
fall at any moment after ``rst_n`` fell, inside the source's setup window. A
copy of the top's second reset stage now closes the port at F2, when the
ingest's reset is asserted. The spoke source need not be reset, and it loses
the first packet after release, because the ingest discards words up to and
including the first ``spoke_last``.

The constraints time every path from ``rst_n`` within one period (841.7 ps)
without the clock latency at its end, and from ``rst_n`` to the five AXI
handshake pins within one period including their outside budget. ``rst_n``
has no hold check.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
     - ``scan_mode``
     - constraints
   * - ``func``
     - 841.7 ps (1.188 GHz)
     - 0
     - 0
     - ``psc_top_func.sdc``
   * - ``shift``
     - 5.0 ns (200 MHz)
     - 1
     - 1
     - ``psc_top_shift.sdc``

Both files set the enables by case analysis and read the common
``psc_top.sdc``. Change ``scan_en`` and ``scan_mode`` only while ``clk`` runs
at the shift period, and hold both at 0 in functional operation. With
``scan_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` resets the
flip-flops directly during test. The flow's own constraints leave the
enables free and give their paths five functional periods, a multicycle that
neither sign-off mode reads.

Scan chains
-----------

Every flip-flop but the two of the reset synchronizer is a scan flip-flop
(``SDFH*``), and every clock gate is held open by ``scan_en``. The block has
24 chains with 34,577 scan flops, from ``scan_in[n]`` to ``scan_out[n]``,
stitched by location after placement. A link through a flop's inverting
output inverts the data, so take the expected shift patterns from the chain
order in each level's ``reports/scan_chains.txt``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - level
     - flops a chain
     - run
   * - ``scan_in[3:0]`` to ``scan_in[15:12]``, four per slice
     - ``u_slice0`` to ``u_slice3``
     - 1,509 to 1,510
     - slice-clean-11
   * - ``scan_in[19:16]``
     - ``u_tile_mgr``
     - 1,638 to 1,639
     - tm-clean-11
   * - ``scan_in[23:20]``
     - the top's own flops
     - 968
     - top-clean-11

The scan ports are wired from the south pins to the partitions without a
register of the top. ``make scan-shift LEVEL=psc_top CHECK_STAGE=6_final``
shifts a pattern through every chain of the final netlists at 5.0 ns. On the
final databases of clean-11 (in its steps) it passes::

  SCAN PASS: 24 chains, 34577 scan flops, 968 to 1639 a chain

Port budgets
------------

Each budget is the time that the chip's side of a path may take. For an
input, the data must arrive at the pin at most the max figure after the
clock edge at the block's registers, and no earlier than the min figure. For
an output, the chip's side needs the max figure before the next edge and
holds for the min figure after it. Every figure counts from the clock
arrival at the block's register nearest the mean insertion delay above, not
from the ``clk`` pin. The constraints assume a BUFx2 driving every input and
4 fF on every output.

.. list-table:: Port budgets of psc_top, max / min (ps)
   :header-rows: 1

   * - ports
     - direction
     - func
     - shift
   * - ``spoke_valid``, ``spoke_last``, ``spoke_data``
     - in
     - 460 / 0
     - 460 / 0
   * - ``spoke_ready``
     - out
     - 460 / 0
     - 460 / 0
   * - ``m_axi_*`` inputs (ready, B, R)
     - in
     - 340 / 0
     - 340 / 0
   * - ``m_axi_*`` outputs (AW, W, AR, ``bready``, ``rready``)
     - out
     - 340 / 0
     - 340 / 0
   * - ``frame_tick``
     - in
     - 380 / 0
     - 380 / 0
   * - ``status_*``
     - out
     - 380 / 0
     - 380 / 0
   * - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 210 / 0
     - 1,250 / 0
   * - ``rst_n``
     - in
     - 841.7 from the clock edge itself, no hold
     - the same

The spoke source lies across the die and gets 460 ps, the frame-memory port
is an adjacent fabric port and gets 340 ps, and the scan ports get a quarter
of the period. In psc_top-clean-11 every input meets these budgets, the
whole top by at least 23.1 ps at SS, and flat timing of the same build
meets them in every context (+10.1 ps of setup at SS, +6.0 ps of hold at
FF; ``runs/port-slack-clean-11.rst``).

SRAM timing
-----------

The kit gives the SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) a
typical timing view only, which the flow and sign-off use at every corner.
Each partition's constraints derate the SRAM cells' delays by 10%, late by
1.10 and early by 0.90 (``set_timing_derate ... [get_lib_cells
*/fakeram_256x64]`` in ``psc_slice.sdc``, and likewise for
``fakeram_256x128`` in ``psc_tile_mgr.sdc``), on top of the 5% derate of
every cell and net. The derate step of the partitions' Liberty views (see
Views) carries these derates into the input pins' setup and hold
constraints; the clock-to-output arcs are cell arcs without them, which the
reading tool derates at its own rate. The flat
timing (``scripts/flat_timing.tcl``) sets the same derates, because the top's
constraints have no SRAM of their own. Every timing figure on a path through
an SRAM is therefore an estimate, and so are the SRAM power and the IR drop
that follows from it.

Open items
----------

``signoff/pending`` is empty. The release build (clean-11) is one
uninterrupted ``make signoff`` from a fresh checkout at ``c29c34c``: it
gives SIGNOFF PASS at ``psc_slice``, ``psc_tile_mgr`` and ``psc_top``, its
flat timing meets setup and hold at SS and FF in both modes, and every own
check passes (``runs/clean-signoff.rst``, Eleventh run). What the chip team
should still know:

.. list-table:: Thin margins and limits of the views
   :header-rows: 1
   :widths: 20 45 35

   * - item
     - figure
     - run
   * - hold at the tile manager's link down into the top, flat
     - +6.0 ps at FF (``u_tile_mgr/g_slice[0].u_link_dn.dn_data[30]`` into
       the top's ``u_dn_mgr0/skid_data[30]``); the 14 worst flat hold paths
       at FF are all on this link, from +6.0 to +8.9 ps. Both ends are
       inside the block
     - flat timing of clean-11 (func_ff)
   * - hold at the AXI inputs, flat
     - +37.7 ps at FF (``m_axi_rdata[80]``). In clean-9 it was +2.6 ps:
       flat timing counts the input budgets from the mean arrival over
       every level's registers, which at FF comes 18.6 to 19.7 ps before
       the top's own mean (read on clean-10), and the top's ECO then kept
       only 15 ps of hold on input paths. It keeps 30 ps since
       ``e566cc8``. Hold at the block's AXI inputs rests on your source
       meeting the min budget of 0
     - flat timing of clean-11 (func_ff); clean-9; clean-10
   * - setup at the tile manager's links, flat
     - +16.9 ps at SS on ``u_slice1``'s up link into the tile manager
       (``u_up_mgr1/out_valid`` into ``g_slice[1].u_link_up.up_ready``),
       the thinnest partition port group; +19.4 ps at SS in mode func on
       the tile manager's scan inputs (``scan_in[19]``, a 210 ps budget),
       which had +95.4 ps in clean-9
     - ``runs/port-slack-clean-11.rst``; clean-9
   * - setup at the spoke inputs
     - the ingest registers arrive 93 to 124 ps before the budgets'
       reference register at SS and 52 to 76 ps after it at FF (clean-5,
       clean-7), so each spoke path pays for its FF hold in SS setup. The
       top delays these inputs with SLVT delay cells and keeps 20 ps of
       flow-only setup margin on them. In clean-11 no spoke or AXI input is
       among the 20 worst flat setup paths at SS, so each has at least
       +15.9 ps; they missed by 5.8 ps in clean-4 and by 8.4 ps in clean-7.
       Because of the budgets' reference above, flat setup at the inputs
       comes about 19 ps below the top's own figure at SS, and flat hold
       about 19 ps below it at FF
     - the flat runs of clean-4, clean-7 and clean-11; clean-10
   * - setup at the AXI handshake inputs, flat
     - they missed by 8.3 ps at SS in clean-5 (``m_axi_awready``,
       ``m_axi_wready``). The tile manager's own sign-off read these paths
       14.5 to 18.2 ps faster than flat timing, so its flow keeps 25 ps of
       setup margin on them; the AXI group's flat setup is +30.4 ps at SS
       in clean-11 (``m_axi_rdata[28]``)
     - clean-5; clean-11
   * - setup inside the slices, flat
     - +10.1 ps at SS (``merge_side[1]`` into ``u_merge.write_data[35]``
       in each slice), the slice's own figure
     - flat timing of clean-11
   * - input edges at partition pins
     - the views' constraints are scalars taken at an edge of 0; since
       ``297cafa`` each data input of the views carries the kit's limit of
       320 ps (``max_transition``), which the top's repairs and sign-off
       hold. In top-clean-11 the slowest edge at SS over the 1,681
       partition input pins is 313.3 ps (``u_tile_mgr/s2_up_data[3]``); in
       clean-8, without the limit, it was 580 ps and cost a flat miss of
       88.7 ps. A top that drives these views must keep every partition pin
       within the limit
     - top-clean-11 (read after the run from its final database with the
       views and SS parasitics, ``report_check_types -max_slew`` with no
       violator)
