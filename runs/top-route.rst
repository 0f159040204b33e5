Top to GDS and its first sign-off run
=====================================

Run top-route-1 (``4eb470d``) took ``psc_top`` from synthesis on the
partitions' final views (slice-route-3 and tm-route-6) through the clock
tree, global and detailed routing, fill, GDS with the partitions' layouts
merged, and extraction (``make final timing LEVEL=psc_top``, 8 threads).

Over the slices only M6 and M7 are free, and the global router's stock
reserve of a quarter left 3 M6 tracks in a gcell for the 376 nets that cross
``u_slice2`` (the west slices' link hops, the broadcast and the
configuration pipe). The first route overflowed by 12,813 horizontally.
With no reserve on M6 and M7 it was clear, first time and after each of the
three repairs. The tile manager's clock pin hung on an unbuffered 372 um
branch, which slowed the whole tree (605 ps mean insertion at SS) and took
4,952 hold buffers; with a buffer every 60 um on that branch where rows
exist, the tree needed 47. The detailed router went from 10,352 violations
to 0 in nine passes (37.5 min).

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, SS / FF (ps)
     - overflow
   * - global route, before repair
     - -143.2
     - +17.6 / -37.7
     - 0
   * - global route, after repair
     - -47.8
     - -30.3 / -33.6
     - 0
   * - routed and extracted
     - -95.2 (TNS -1,165.3)
     - -26.2 / -73.0
     - 0 router violations

The extracted top has 17,257 cells of its own (3,113 um2), and its
registers' clock arrivals spread over 170 ps at SS (mean 459 ps).

Sign-off run psc_top-full-1
---------------------------

``signoff run signoff/psc_top.toml -j 8`` ran on this layout. The tile
manager's part rests on its tm-route-6 views, and every path through an
SRAM on a typical-only view, so the timing figures are estimates. Lock,
design, bench, coverage, equivalence, gatesim, grid, placement, routing,
parasitics, macros, power, constrained, sdc, coverage and mutants passed,
20 checks in all, and the verdict was SIGNOFF FAIL. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -32.8 ps (func, SS, 7 endpoints), outputs -77.9 ps
       (``m_axi_wdata``, 24 endpoints), hold -44.0 ps at FF (398 endpoints)
     - the tile manager's late subtree; the top's clock spread
   * - clocks
     - port registers 86.5 ps from their mean against 42.1 (9 of 124, the
       ingest registers); clock-pin slew 140 ps at TT against 60 at
       ``mgr_rst_n``
     - the top's tree
   * - electrical
     - slew up to 880 ps against 320 (180 pins at SS)
     - repeaters of the hops across the east slices cannot stand over them
       and were legalized to the ends of each crossing
   * - ir
     - 8.9% on VDD, 8.6% on VSS, against the top's share of 1.5%
     - not yet analysed
   * - lvs
     - 2 shorts among top ports: ``m_axi_araddr[0:3]`` and
       ``m_axi_arburst[0]``, ``m_axi_arlen[0:2]``
     - the tile manager drives several constant outputs from one net
   * - crossings
     - 82 unlisted: ``rst_n`` into the synchronizer, and the tile manager's
       constant AXI outputs, which its view gives no timing arc
     - no ``[[crossing]]`` entry for ``rst_n``; the constant outputs
   * - structure
     - the 85 allowed constant outputs and unread inputs matched nothing
       at the top, where they come from the tile manager's view; the
       entries are removed
     - configuration
   * - drc
     - 4,312 markers of M4.W.3 (an M4 vertical width an even multiple of the
       minimum), the first at (169.21, 192.38) um in ``psc_top``
     - not yet analysed
   * - levels
     - the tile manager's own run failed
     - tm-route-6
   * - record
     - no figures recorded for the top
     - the run was not made with ``--record``

The DRC deck took 1,567 s of the run's time.

The project's own checks on the final netlists: the four-state check passes
on all three levels together, and the scan shift (``make scan-shift
LEVEL=psc_top CHECK_STAGE=6_final``) passes through all 24 chains of the top
with the partitions' netlists, 34,576 scan flops, 967 to 1,639 a chain.

Trials on the clock tree and the long hops
------------------------------------------

Runs top-trial-1 to top-trial-7 took the top from placement or the clock
tree to global route on the partitions' top-route-1 views (slice-route-3,
tm-route-6), each in a build folder of its own, at 4 threads. They judge one
change at a time at the tree and global-route stages. The tree spread is
over all 3,873 of the top's registers at SS on the stage's own parasitics;
the slack is after the stage's repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree spread SS / FF (ps)
     - global-route spread SS (ps)
     - setup SS (ps)
     - hold FF (ps)
     - worst hop slew (ps)
   * - top-route-1
     - stock tree
     - 138.8 / 122.2
     -
     - -95.2 extracted
     - -73.0 extracted
     - 880 at sign-off
   * - top-trial-1
     - clock padding, 4 rounds at 24 ps a buffer
     - 45.6 / 41.1
     -
     - -69.0 at the tree
     - -63.0 at the tree
     -
   * - top-trial-4
     - hop drivers and receivers, one crossing each
     - 48.4 / 61.1
     - 65.3
     - -87.5
     - -26.3
     - 636
   * - top-trial-5
     - padding again on the global route, hops released to repair
     -
     - 65.0
     - -76.9
     - -11.4
     - 501
   * - top-trial-6
     - M2 to M4 blocked in the rowless channel, placed anew
     - 67.1 / 96.5
     - 166.2
     - -59.1
     - -91.0
     - 515
   * - top-trial-7
     - tree cells fixed in place after padding
     -
     - 51.3
     - -58.1
     - -15.1
     - 515

The tree builder's own balance left 139 ps between the top's registers,
because they lie in narrow channels over the whole die and the builder
balances on straight wires of one layer. Padding each early branch with
buffers at its input, from the leaves up, brought this to 46 ps at the tree
(top-trial-1). On the global route the gated trees of the link stages came
out 30 ps behind the register tree; a second padding there closed that
(top-trial-5). In top-trial-6 the spread then grew to 166 ps during repair,
because legalizing the repair's buffers in the crowded channels moved tree
buffers up to 90 um from their branches. Fixing every tree cell in place
after the padding kept it at 51 ps (top-trial-7), and the partitions' mean
arrivals came within -4 to +24 ps of the top's registers at SS.

The hop drivers did not cure every hop. The router sent some down-link hops
from the tile manager to the west slices along the channel between the east
slices on M2, where no row can take a repeater (top-trial-4, 636 ps), and
along the strip at the slices' edges that their abstracts leave open on M2
to M4 once that channel was blocked (top-trial-7, 515 ps at 5 receivers).
The blockage now covers those strips too; it is first tried in top-route-2.

Trials 2 and 3 stopped at the tree. In trial 2 a reset net that fans out
over the die had been given one hop, which put -450 ps on the reset paths
(hops are now single crossings of at most 230 um). Trial 3 stopped in the
reorder of the scan chains at a hop net kept from repair (the hop step now
leaves scan nets alone).

Top on the new tree, hops and partitions (top-route-2)
------------------------------------------------------

Run top-route-2 (``ccc88d5``) built the top again from synthesis, with the
spoke-port reset change of review case 4, on slice-route-4 and tm-route-7,
at 6 threads and 8 for the detailed router. It has the clock padding at the
tree and on the global route with the tree cells fixed after each, the hop
drivers and receivers, M2 to M4 blocked in the rowless channel and along the
slices' edges beside it, the scan chains ordered on the built tree, the
flow's scan-enable multicycle at five periods, and the partitions' supply
pins in pieces.

At global route the top's registers spread over 46 ps at SS (634 to 680
ps), each partition's mean arrival lay within -3.4 to +6.4 ps of the
registers' mean at SS and -4.7 to +17.5 ps at FF, no pin broke a slew or
capacitance limit, and setup was -8.4 ps with hold +3.2 ps at FF. The
detailed router reached 0 violations in 12 passes. The clock padding used
132 buffers at the tree and 86 on the global route; hold repair added 677
buffers at the tree.

The tile manager's views were then written again from tm-route-7's final
database, whose nets had been renamed apart from its cells, and the top's
final stage ran once more on them (the top's own 172 nets that shared a
cell's name were renamed too). Extracted, with those views:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - setup WNS at SS (ps)
     - -95.2
     - -30.6 (-17.4 in sign-off)
   * - hold WNS at FF (ps)
     - -73.0
     - -15.2 (-10.1 in sign-off, 87 endpoints)
   * - registers' clock spread at SS (ps)
     - 170
     - 46 at global route
   * - port registers from their mean at SS (ps)
     - 86.5
     - 43.1 (1 of 127 over 42.1)
   * - slew over 320 ps at SS
     - 180 pins, 880 ps
     - 40 pins, 416 ps
   * - static IR drop, VDD
     - 8.9%
     - 2.6%
   * - own cells, cell area (um2)
     - 17,257, 3,113
     - 15,125, 2,733

The setup miss is on the spoke inputs, where the global-route stage's hold
repair put two HB4 cells (225 ps) on each ``spoke_data`` bit: its port
budgets count from the register nearest the mean as chosen before the
tree's second padding, which moved the mean by tens of picoseconds. The hold
miss is on ``m_axi_rdata`` into the tile manager, whose rewritten views ask
for up to 15 ps more hold than the views that the top was repaired on. The
slew misses are 40 hop receivers whose nets the router still ran on M2 and
M3 beside the channels. The IR drop now peaks at 18.5 mV on the VDD rail of
the first row above the tile manager (y = 238.41 um), which the grid joins
to M5 with 2 vias where the rows above have 19, because the via enclosures
reach into the tile manager's grid halo.

Sign-off run psc_top-full-2 (``dd901bc`` checkout, top-route-2 layout, not
recorded) ended::

  SIGNOFF FAIL psc_top (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

LVS, crossings, parasitics, equivalence, gatesim, bench, coverage and
mutants pass: one tie cell for each constant output of the tile manager
cleared the shorts among the top's AXI ports, and the reset and the tiles'
constant outputs are now listed crossings. The failures are the setup, hold,
skew, slew and drop figures in the table above, and:

- drc: 4,360 markers of M4.W.3 on the partitions' M4 grid-via pads over the
  SRAMs' supply pins. The SRAM cells are abstracts without layout, so in the
  top's windows the 96 nm pads stand alone; in a partition's own run the
  deck's windows hold the LEF pin beneath. Drawing the LEF pins into the SRAM
  cells cured these but broke M4.S.2 in the slice (the SRAM abstract's signal
  pins lie 24 nm from its supply pins), so it was taken back out.
- levels: the tile manager's report (psc_tile_mgr-full-4) predates the top's
  RTL change of review case 4.
- record: the top has no recorded figures yet.

The scan shift on the final databases of top-route-2, slice-route-4 and
tm-route-7 (``make scan-shift LEVEL=psc_top CHECK_STAGE=6_final``) passes::

  SCAN PASS: 24 chains, 34576 scan flops, 967 to 1639 a chain

The ECO stage ran on top-route-2's routed database in a scratch build
(repair on the extracted wires from -18.8 ps setup at SS and -6.7 ps hold at
FF, 593 nets changed, 321 of them rerouted). Its detailed route fell from
3,243 violations to 430 in four passes and stayed there, so it is not used.

Sign-off run psc_top-full-3 judged top-route-2's layout again with its GDS
streamed anew over the partitions' GDS of top-drc-1, and with the
partitions' runs psc_slice-full-7 and psc_tile_mgr-full-6 on those files
(not recorded)::

  SIGNOFF FAIL psc_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

DRC now passes over the whole die (3,106 s), and LVS still passes. The slack,
clocks, electrical and ir figures are those of psc_top-full-2, and levels is
open only because the tile manager's run is OPEN.

Port budgets, hops, grid halo and the tree (top-route-3)
--------------------------------------------------------

Run top-route-3 built the top again from the power grid, at 8 threads, on
slice-route-4 and the final views of tm-route-7, with four changes at the
causes found in psc_top-full-2:

- The global-route stage reads the constraints only after the routed
  padding. The port budgets count from the register nearest the mean
  arrival, and read before the padding they had put two HB4 cells on every
  ``spoke_data`` bit.
- The hop nets are routed in the clock's class, which keeps them on M4 to
  M7, and then handed back to repair as signals. On top-route-2's tree the
  hops with over 60 um of M2 and M3 fell from 61 to 9, and their M2 and M3
  wire from 10,630 um to 2,427 um (a global route of each, in a scratch
  session).
- The partitions' grid halo is 0.27 um, half the placement halo. The VDD
  rail at y = 238.41 um above the tile manager now has 17 via stacks to M5,
  as the rails above it have; it had none.
- The tree builder runs without obstruction awareness (below).

Trials on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Each trial started from the same placement. The spread is over the top's
3,873 registers on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree before padding, SS / FF (ps)
     - tree after padding, SS / FF (ps)
     - global route, SS / FF (ps)
   * - top-trial-8
     - stock options, pads counted at 24 ps
     - 292.8 / 239.9
     - 44.5 / 72.4
     - 65.6 / 74.9 after two routed rounds
   * - top-trial-9
     - ``-distance_between_buffers 60``
     - 244.9 / 213.9
     -
     -
   * - top-trial-10
     - ``-distance_between_buffers 100``
     - 230.1 / 191.7
     -
     -
   * - top-trial-11
     - ``-balance_levels``
     - 292.8 / 239.9
     -
     -
   * - top-trial-12
     - ``-no_obstruction_aware``, pads counted at 24 ps
     - 144.8 / 121.2
     - 41.9 / 37.6, mean 789.5
     - 86.5 / 48.4
   * - top-route-3
     - ``-no_obstruction_aware``, first pad counted at 35 ps
     - 144.8 / 121.2
     - 54.7 / 42.6, mean 708.9
     - 82.4 / 52.2

With obstruction awareness the tree builder placed its branch points in the
channels on either side of a slice, and a branch from the clock pin to the
status registers north of the tile manager crossed the die four times
(``clkbuf_1_1_0`` at x = 166 um, ``clkbuf_1_1_1`` at 320 um, ``clkbuf_2_3_1``
at 166 um, ``wire8161`` at 320 um). Without it the spread before padding
halved. Padding then showed a second fault. The first buffer of a pad takes
the slow edge at the end of its branch's wire and took 35 to 40 ps on the
placement estimate and 40 to 76 ps on the routed one (read from top-route-2's
flat paths), not the 24 ps of a step. Each round therefore overshot the
latest branch, and the next round padded every branch up to the overshoot:
in top-trial-12 the mean rose 264 ps. Pads are cells and the long branches
are wire, and wire does not scale from SS to FF, so the more the padding,
the wider the tree at FF. top-trial-8 ended at 44.5 ps at SS and 72.4 ps at
FF. In top-trial-12 the ingest registers sat 24 ps before the mean at SS and
38 ps after it at FF on the global route, so that no delay on the spoke
inputs could meet both setup and hold (-6.1 ps setup and -22.9 ps hold after
the global route's repair). The pads are now
counted at their measured first delay, 35 ps at the tree and 45 ps on the
routed estimate, and rounded down there.

The trials also found that OpenSTA crashes in ``report_clock_skew``
(SIGSEGV in ``ClkSkews``) in a session whose clock was propagated after the
constraints were read. The global-route stage now reports the tree's
arrivals without the skew report when it reads its constraints late.

top-route-3 at global route had setup -17.1 ps at SS (``scan_out[23]`` from
``status_late[1]``, a chain end north of the tile manager and its port on
the south edge, and the spoke inputs at -9.3 ps) and hold +2.1 ps at FF. The
detailed router reached 0 violations. Extracted, setup was +1.9 ps at SS,
but the tree had spread to 156.0 ps at SS and 123.7 ps at FF, and hold was
-65.3 ps at FF (TNS -2,882.8 ps) inside the configuration pipe, whose
capture branch ran 164 ps after its launch branch at FF::

  func ss wns_ps 1.9 tns_ps 0.0 hold_wns_ps -3.7 hold_tns_ps -3.7
  func ff wns_ps 139.3 tns_ps 0.0 hold_wns_ps -65.3 hold_tns_ps -2882.8
  func ss clock_pin_slew_ps 118.6 at u_slice1/clk

On that branch ``clkbuf_1_1_1_clk_regs`` took 122.7 ps at FF, behind a
239 um net (M6 162 um), and ``clkbuf_3_4_0_clk_regs`` 88.0 ps. The global
route had estimated the tree at 82.4 ps. The long branches that the tree
builder draws across the slices run on M6 beside the hops, which now also
keep to M4 to M7. top-route-3 was not signed off.

The hops in the clock's class left M2 and M3, but 32 hop receivers still
broke the 320 ps slew limit at SS once extracted, up to 455.0 ps at
``hop_receiver6473`` (top-route-2: 40 receivers, up to 415.5 ps). That hop
runs 153 um on M6 over a slice and 107 um on M5 along the channels at both
ends, 263 um in all, while the hop step admits a source-to-load span of
230 um measured straight. Its wire of about 3.9 kOhm and 45 fF is more than
a BUFx12f can drive within the limit. Wider wire is the next fix: the deck
forbids an even multiple of the minimum width on M4 to M7 (M4.W.3 to
M7.W.3), so a rule of three times the width, which cuts the resistance to a
third, would be the one to try on the hop nets.

Clock spacing (top-route-4)
---------------------------

Run top-route-4 (``ea0e6e4``) took top-route-3's clock-tree database to a
new global route with the clock nets at twice the spacing on M4 to M7
(``create_ndr``, ``assign_ndr -all_clocks``), against the coupling beside
the hops. At global route the tree spread over 78.0 ps at SS and 45.5 ps at
FF, and after repair hold was +3.0 ps at FF and setup -28.3 ps at SS, on the
reset's path from ``rst_n`` through the synchronizer's clear to the five
AXI handshake outputs (one period less their 340 ps budget), which runs
about 300 um from the reset group south of the slices' middle channel to
the east edge::

  global_route ss wns_ps -28.3 tns_ps -123.7 hold_wns_ps 23.6
  global_route ff wns_ps 113.8 tns_ps 0.0 hold_wns_ps 3.0

The wider clock spacing left less room on M4 to M7. The detailed router's
first pass ended at 6,900 violations (top-route-3: about 3,300) and its
later passes went 898, 658, 74, 32, 31, 5, 4 and then 1 for over 30 passes.
The run was stopped after 2 h 28 min at 1 violation without writing its
database, so top-route-4 has no extracted figures. Whether the spacing
brings the extracted tree back to the global route's estimate is not known.

Clock trunk (top-route-5 and top-route-6)
-----------------------------------------

The extracted tree of top-route-3 was twice as wide as its global-route
estimate. Its cause was in the tree's shape: the tree builder drew branches
of up to 239 um without a buffer, across the slices on M6, where the
extracted net ``clknet_1_1_0_clk_regs`` carried 53.5 fF (45.2 fF of it
coupling) behind 3.56 kOhm, and ``clkbuf_1_1_1_clk_regs`` took 122.7 ps at
FF against 77.8 ps on the global route. The branches that the padding
delayed were buffers and the others were wire, so a tree balanced at SS
came apart at FF. The top is now clocked from its own trunk
(``flow/psc_top/clock_trunk.tcl``): chains of BUFx16f every 25 um along the
channels, a tap for each group of registers and each group of clock gates,
and short trees below the taps. Four trials on top-route-3's placement led
to it:

.. list-table:: Clock trials (SS; spread and mean of the registers' arrival)
   :header-rows: 1

   * - trial
     - change
     - stage
     - spread (ps)
     - mean (ps)
     - result
   * - top-trial-13
     - trunk buffers every 50 um
     - clock tree
     - 60.6
     - 727.3
     - each stage took 40 ps, mostly wire: estimated at the platform's clock
       wire resistance in place of M5's, the padded tree read 163 ps
   * - top-trial-14
     - every 25 um, hops' receivers across from their source
     - global route
     - 60.4
     - 862.5
     - slice 2 hung on an 8-buffer branch arrived last, and the padding
       delayed the rest by about 210 ps; setup -26.9 ps (``rst_n`` to
       ``m_axi_rready``), hold -28.3 ps at FF (spoke inputs)
   * - top-trial-15
     - partitions hung by the latest register, ``clk`` below slice 3,
       reset group and ``rst_n`` below the tile manager
     - global route
     - 72.0
     - 672.5
     - setup +15.7 ps, hold -9.7 ps at FF on 77 spoke inputs, where
       ``repair_timing`` inserted nothing (RSZ-0064)
   * - top-route-5
     - delay cells at the spoke inputs' pins (``flow/scripts/port_hold.tcl``),
       first pad counted at 30 ps
     - routed, extracted
     - 77.2 (76.6 at global route)
     - 624.3
     - see below

top-route-5 (``c45f256``) routed to 0 violations in 42 min, from 5,921 in the
first pass. Extracted, its tree spread 77.2 ps at SS and 48.7 ps at FF,
where its global route had estimated 76.6 and 53.9 ps, so the trunk made the
estimate hold. Setup was +1.0 ps at SS and hold +8.7 ps at FF (+24.0 ps at
SS). A sign-off run of the timing and power groups alone on it
(``--only slack,clocks,electrical,ir,power,parasitics,corners``, not
recorded) gave::

  PASS  slack   setup_slack_ns=0.014111 hold_slack_ns=0.010152
  PASS  ir      (nothing under the pending row psc_top:ir)
  OPEN  clocks  port_skew/func/SS/clk: 0.046776 ns (at most 0.042085),
                u_dn_slice0/skid_data[92]$_DFF_P_/CLK at 0.5775, mean 0.6243;
                2 of 127 port registers over
  OPEN  electrical  slew/func/SS: 6 pins over; worst hop_receiver6838/A
                0.4317 ns (at most 0.32)

The clock gates of slice 0's link were 51 ps before the mean on the global
route. The tree is padded branch by branch where one trails a sibling by a
whole pad, and early branches on several levels had added up unseen.
top-route-6 (``f4e8a97``) pads each tap's sinks as one group to the latest
group's mean after those rounds, at the tree and on the routed estimate.
Its tree spread 42.1 ps at SS and 27.6 ps at FF once extracted, against
36.1 and 36.1 ps on its global route, with setup +35.5 ps at SS and hold
-5.1 ps at SS (``spoke_data[63]``, a hop with no delay cell), -1.9 ps at TT
and -0.8 ps at FF. It routed to 0 violations in 40.7 min. It was not signed
off.

.. list-table:: Extracted, at SS unless named
   :header-rows: 1

   * - run
     - setup (ps)
     - hold SS / FF (ps)
     - tree spread SS / FF (ps)
     - mean insertion (ps)
     - pins over the slew limit
   * - top-route-3
     - +1.9
     - -3.7 / -65.3
     - 156.0 / 123.7
     - 
     - 32 hop receivers, up to 455.0 ps
   * - top-route-5
     - +1.0
     - +24.0 / +8.7
     - 77.2 / 48.7
     - 624.3
     - 6, up to 431.7 ps
   * - top-route-6
     - +35.5
     - -5.1 / -0.8
     - 42.1 / 27.6
     - 630.6
     - 6, up to 413.7 ps

Slew
~~~~

Four of top-route-5's six pins, and two of top-route-6's, were hop
receivers of scan nets that run 210 um up a channel, from the south edge to
a slice's scan pins, among the channel's vertical buses. The global route
estimated them at 192 to 199 ps, and extraction gave 414 to 432 ps: on
these buses coupling is most of a net's capacitance (86% on top-route-3's
hop ``hop6469``), which the platform's layer values leave out. A hop whose
middle lies on a row now gets a second driver there (70 hops). The other
pins were nets that cross a slice at an offset from their loads and were
not taken for hops, so that repair's buffers stood at the channel ends
with up to 211 um of wire between them (``wire7819``, 365.7 ps), and one
configuration bit driven by an INVx3 over 252 um (``u_cfg_pipe/_662_``,
359.6 ps). The hop's receiver now stands where the run from the source
leaves the partition that it crosses, and drives the rest, which takes 604
nets as hops where 512 were before.

top-route-7
~~~~~~~~~~~

top-route-7 (``a09a8f9``) has both hop changes and repairs slew 30% under
the limit on the routed estimate. Its global route had setup +15.4 ps and
hold +5.6 ps at FF, with the tree over 36.9 ps at SS. It routed to 0
violations in 42.6 min (5,627 in the first pass, 20.1 GB at peak).
Extracted, setup was -8.8 ps at SS on one path, hold +4.5 ps at SS and
+2.0 ps at FF, and the tree spread 49.0 ps at SS and 28.6 ps at FF around
a mean of 626.2 ps at SS. A whole sign-off run on it, from a work tree
without the lock and without the partitions' own runs, so that lock was
not compared and levels could not pass, gave SIGNOFF FAIL with 23 checks
passed, DRC and LVS among them. clocks and ir passed their items and
failed only because their pending rows no longer had anything to cover::

  OPEN  slack       output_setup/func/SS: -0.007657 ns (at least 0),
                    u_up_slice3/out_data[2]$_DFF_P_/QN to scan_out[21]
  OPEN  electrical  slew/func/SS: 3 pins over; worst
                    u_dn_mgr1/out_data[99]$_DFF_P_/SI 0.3807 ns (at most 0.32),
                    u_up_slice2/_931_/Y 0.3248 ns
  PASS  drc         (98,217 markers in 17 rules that stock blocks break too)
  PASS  lvs

The hop receivers were all under the limit but one (``hop_receiver6027``,
322.1 ps in the flow's own report). The worst pin is a scan input: scan
nets are left out of the hops, since the chains are ordered again after
the tree, and this one crosses from the tile manager's channel. The setup
miss is the end of the top's scan chain 21, whose last flop stands in
``u_up_slice3`` and whose port is on the south edge below the tile
manager, timed in the functional mode with a quarter of the period outside.

ECO on top-route-7 (top-eco-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``make eco LEVEL=psc_top ROUTED_STAGE=eco``) ran on
top-route-7's routed database with the tile manager's new views of
tm-eco-7, whose port arcs lie within 3.5 ps of tm-route-7's, so the top's
repair and budgets hold. The top sets ``eco_hold_ports`` to 0, since its
ports face the chip and its setup miss lay on a port path. The stage
repaired hold only up to the 1.9 ps that the database already had, and
routed 2 nets again, to 0 violations in one round (17 then 0, 17.0 min,
13.4 GB at peak)::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  Round 1: 0 router violations on 0 nets
  eco_route ss wns_ps 17.9 tns_ps 0.0 hold_wns_ps 4.5

Two pins stayed over the slew limit on the ECO's own wires. The swap step
now also gives the driver of such a pin a faster flavour where that lowers
the slew and keeps hold, which needs no wire::

  Swapped hop_driver6028 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL:
    slew 322.1 to 317.0 ps at hop_receiver6027/A
  Swapped u_up_slice2/_931_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L:
    slew 324.8 to 265.1 ps at u_up_slice2/_931_/Y
  Pins over the slew limit after the swaps: 0

.. list-table:: top-route-7 before and after the ECO, extracted
   :header-rows: 1

   * - figure
     - top-route-7
     - top-eco-1
   * - setup at SS
     - -8.8 ps (``scan_out[21]``)
     - +17.9 ps
   * - hold at SS / TT / FF
     - +4.5 / +4.0 / +2.0 ps
     - +4.5 / +4.0 / +2.0 ps
   * - pins over the slew limit at SS
     - 3 (380.7 ps at worst)
     - 0
   * - tree spread at SS / FF, mean at SS
     - 49.0 / 28.6 ps, 626.2 ps
     - unchanged
   * - router violations
     - 0
     - 0

Hold at FF is +2.0 ps, under the 15 ps margin of the flow. The margin
covers the difference between the flow's timing and sign-off's; sign-off
read the same path with more room on top-route-5 (+10.2 ps against
+8.7 ps).

Sign-off run psc_top-full-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/psc_top.toml -j 12 --record`` ran on top-eco-1 from
the repository's root, with the tile manager's tm-eco-7 (psc_tile_mgr-full-9,
SIGNOFF PASS) and the slice's slice-route-4 (psc_slice-full-7) in place::

  PASS  slack       36 of 36 items passed
  PASS  clocks      10 of 10 items passed
  PASS  electrical  13 of 13 items passed
  PASS  ir          2 of 2 items passed
  PASS  drc         3 of 3 items passed
  PASS  lvs         7 of 7 items passed
  PASS  levels      2 of 2 items passed
  SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: psc_top-full-4 against psc_top-full-3
   :header-rows: 1

   * - figure
     - psc_top-full-3 (top-route-2)
     - psc_top-full-4 (top-eco-1)
   * - setup at SS
     - -17.4 ps
     - +15.9 ps
   * - hold at FF
     - -10.1 ps
     - +2.5 ps
   * - port registers from their mean, SS
     - 43.1 ps
     - 20.3 ps
   * - registers' spread, SS
     - 
     - 49.0 ps, mean 626.2 ps
   * - pins over the slew limit
     - 40
     - 0
   * - IR drop, VDD
     - 2.64%
     - 1.22%
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 29 passed

Hold at FF is +2.5 ps, under the flow's margin of 15 ps: the ECO stage
repairs hold only up to the slack that the routed database has, so that it
adds no cell that needs a new route. The record was written with
``--record``, so its check was not compared in this run.

ECO on the derated partition views (top-eco-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing on top-eco-1 missed setup by 35.0 ps on ``u_up_mgr1`` into the
tile manager's ``s1_up_valid``, which the top's sign-off passed at +18.9 ps,
because the partitions' views left the constraints' derates out of their
input constraints (:doc:`flat-timing`). With the derated views of
``bb6df70``, the top's sign-off timing of top-eco-1 failed on that path at
-20.8 ps, as flat timing did. The ECO stage then ran again on top-route-7's
routed database (``e605c44``)::

  eco_before ss wns_ps -20.8 tns_ps -29.5 hold_wns_ps 4.5
  eco_before ff wns_ps 173.8 tns_ps 0.0 hold_wns_ps 1.9
  [INFO RSZ-0040] Inserted 1 buffers.
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  66 endpoints of input paths have under 15.0 ps of hold
  Delayed 54 endpoints of input paths at their own pins
  Round 1: routing 112 nets, 56 of them with wires taken off
  Round 1: 0 router violations on 0 nets
  Swapped 12 cells, SLVT share 12.4%
  eco_after ss wns_ps 3.4 tns_ps 0.0 hold_wns_ps 21.1
  eco_after ff wns_ps 168.5 tns_ps 0.0 hold_wns_ps 7.7

The 54 delay cells (``HB1xp67``) sit at the pins of ``u_ingest/word_data``,
two scan inputs of ``u_slice3`` and two of the tile manager's AXI inputs:
``port_hold_margin`` asks 15 ps of hold at every corner on the endpoints of
input paths, since flat timing counts the input budgets from a mean arrival
10.6 ps earlier at SS than the top's own runs. A first trial let the stage
take an ``HB4xp67`` as well, and put one behind the 19.6 fF hop of
``spoke_data[31]``: the stage read +17.9 ps of setup after inserting it,
because the driver's net loses its extracted wire when the cell goes in,
and sign-off timing read -78.5 ps. The stage now takes only
``port_hold_cells``.

Sign-off run psc_top-full-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/psc_top.toml -j 8 --record`` ran on top-eco-2 from the
repository's root, with slice-route-4 and tm-eco-7 and their derated views,
in 31 min::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       2 of 2 items passed
  SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: psc_top-full-4 against psc_top-full-5
   :header-rows: 1

   * - figure
     - psc_top-full-4 (top-eco-1)
     - psc_top-full-5 (top-eco-2)
   * - setup at SS
     - +15.9 ps
     - +2.3 ps (``spoke_data[8]`` into its delayed ``word_data`` pin)
   * - hold at FF
     - +2.5 ps
     - +8.3 ps (``spoke_data[22]``)
   * - port registers from their mean, SS
     - 20.3 ps
     - 20.3 ps
   * - IR drop, VDD / VSS
     - 1.22% / 1.12%
     - 1.22% / 1.12%
   * - cell area
     - 2,744 um2
     - 2,747 um2
   * - flat timing (four runs)
     - FLAT FAIL, setup -35.0 ps, hold -2.4 ps at SS
     - FLAT PASS, setup +4.6 ps, hold +5.6 ps (FF)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

The setup slack on the spoke inputs is thin: the budget leaves those paths
20 to 30 ps at SS, and the delay cells took most of it. The record was
written with ``--record``, so its check was not compared in this run.
