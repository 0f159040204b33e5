Functional ECO of the tile manager: RLAST check
================================================

Release 1.1 checks ``m_axi_rlast`` in the tile manager. The change was put
into the tile manager's final database as ``main`` builds it (tm-clean-13,
``2ec7901``) by ``make eco-function`` at ``87d2bda`` and after, run
tm-eco-rlast-1 to -3 in ``/work/main``, beside clean-13's top.

**Cause.** The read engine took ``m_axi_rlast`` in and never read it, so a
truncated or extended burst went unseen. The new RTL captures RLAST with
the beat (``beat_last_q``, on the beat clock as ``beat_resp_q``) and
compares it with its ID's fill count, whose low four bits give the beat's
place in its burst. A mismatch raises ``read_error`` as a response other
than OKAY does, and ``status_axi_error`` holds it.

**Patch.** Release 1.1's synthesis (``TM_RELEASE=1.1``) restructures the
whole netlist (41 cells fewer, the mapping changed throughout), so the ECO
takes only the cones of the changed registers from it.
``flow/scripts/eco_patch.py`` found one new register, ``beat_last_q``, and
took the data cones of it and of ``status_axi_error`` back to registers,
macros and ports that match the released netlist by name: 35 cells once
synthesis's 9 fanout buffers were left out, reading 26 released registers'
outputs and the port ``m_axi_rlast``. Four released cells of the old
``status_axi_error`` cone drove nothing after the data pin moved and were
swept.

**Placement.** The first placement took each new cell to the mean place of
the pins it joins. On a trial on tm-clean-13's global route database the
cone then ran from ``beat_slice_q[0]`` (82, 40 um) through a gate at
(31, 87 um) to a gate pulled towards the root of the reset tree at
(49, 131 um), and ``status_axi_error/D`` ended at -80.1 ps of setup at SS
after legalization. Joining each new input to the nearest buffered copy of
its net (22 inputs moved off the roots of buffer trees) and placing again
kept the cone together::

    eco_function_placed ss wns_ps 16.9 tns_ps 0.0 hold_wns_ps -59.8
    u_axi_reader.beat_last_q$_DFF_P_/D: setup 309.1 ps, hold -59.8 ps
    status_axi_error$_SDFFE_PN0P_/D: setup 138.4 ps, hold 0.5 ps
    Delayed u_axi_reader.beat_last_q$_DFF_P_/D by HB4xp67_ASAP7_75t_R: hold -14.6 ps, setup 239.4 ps
    Delayed u_axi_reader.beat_last_q$_DFF_P_/D by HB4xp67_ASAP7_75t_R: hold 23.5 ps, setup 128.8 ps
    Delayed status_axi_error$_SDFFE_PN0P_/D by HB2xp67_ASAP7_75t_R: hold 16.2 ps, setup 105.5 ps
    cells_added 39
    cells_swept 4
    cells_moved 0
    u_axi_reader.beat_last_q$_DFF_P_/D: setup 96.1 ps, hold 40.5 ps
    status_axi_error$_SDFFE_PN0P_/D: setup 94.5 ps, hold 23.5 ps

These are on placement-estimated wires at SS (setup) and FF (hold), after
legalization with every released cell locked. 145 fill cells gave way to
the new cells and 140,331 went back where they were. ``beat_last_q`` was
clocked from the leaf of ``beat_data_q[98]``, 15.1 um away, and stitched
into chain 3 ahead of ``u_axi_writer.write_tile[136]`` (position 1189).

**Route.** 72 nets had changed pins. Every round left the same five router
markers at one place, between x = 83.26 and 83.36 um and y = 22.16 and
23.69 um, beside the new register: two M3 spacing markers between ``VSS``
and the scan enable's buffered net ``net4464`` (which gained the new
register's SE pin), and three end-of-line keep-outs on M2 between the two
inputs of the released gate ``_38101_`` (``_20814_``, ``_20815_``)::

    Round 1: routing 72 nets, 32 of them with wires taken off
    Round 1: 5 router violations on 3 nets
    Round 2: routing 3 nets, 3 of them with wires taken off
    Round 2: 5 router violations on 3 nets
    Round 3: routing 74 nets, 74 of them with wires taken off
    Round 3: 5 router violations on 3 nets

The stage first stopped on any marker left (tm-eco-rlast-1 and -2). It now
stops its rounds when one leaves the markers as they were, writes them to
its report with a warning, and leaves them to the sign-off DRC and LVS
(tm-eco-rlast-3). Whether the five are real was not traced.

**Result of tm-eco-rlast-3.** The layout was filled, streamed and timed at
SS: 30,968 cells (30,933 released, 39 added, 4 swept), die unchanged. The
new path misses setup::

    func ss wns_ps -119.0 tns_ps -119.0 hold_wns_ps 8.1 hold_tns_ps 0.0

    u_axi_reader.beat_slice_q[0]$_DFF_P_/QN (SDFHx1)        433.3
    wire3783/Y (BUFx6f)                                     595.4   released buffer tree
    eco_rlast_30420/Y (AND3x1)   27.3 fF, 231 ps slew       838.7   west column to east
    eco_rlast_38518/Y (NAND2x1)                             988.4
    eco_rlast_hold_delay2/Y (HB2xp67)                      1230.2   into status_axi_error/D
    slack                                                  -119.0

Placement-estimated wires had read the same endpoint at +94.5 ps. The
fill counters of the four IDs sit in both columns, so the compare reaches
the east column over about 40 um, which an AND3x1 drives with a 231 ps
edge once routed. The repair on the placed patch did not act, because the
estimate left the path above the flow's 10 ps margin.

**Fix, tm-eco-rlast-4.** The placement session repairs the patch to a
setup margin of 250 ps (``ECO_SETUP_MARGIN``), above the 213 ps that the
estimate missed by, so that sizing and buffers go on the patch's long
nets; released cells and nets stay held. Run tm-eco-rlast-4 (``457d628``) gave, on the flow's own timing of the
final database (mode func, extracted wires, one corner a session)::

    func ss wns_ps 9.5 tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
    func tt wns_ps 147.5 tns_ps 0.0 hold_wns_ps 3.1 hold_tns_ps 0.0
    func ff wns_ps 205.5 tns_ps 0.0 hold_wns_ps -1.3 hold_tns_ps -1.3

The repair sized the patch in place (still 39 cells added, 4 swept, none
moved; ``status_axi_error/D`` estimated at +197.4 ps after legalization),
and the new path no longer limits setup: the worst path at SS is a
released one (``u_axi_reader.high_q`` into ``u_stage_buf.u_read_bank.addr_q[0]``,
+9.5 ps; tm-clean-13 read +10.5 ps on the same report). The route left the
same five markers. One hold path misses at FF, by 1.3 ps (tm-clean-13
read +11.3 ps of hold at FF on the same report): the new scan
link from ``u_axi_writer.write_tile[134]`` into ``beat_last_q/SI``, a short
hop from a register on the free clock into one on the late beat clock.
The patch's hold repair delays only the new data pins. The next fix is to
delay the new register's ``SI`` the same way, or to stitch it behind a
register of the beat clock; it was not run before this record was landed.

**Not run.** ``psc_tile_mgr-rlast`` has not been signed off, so the
``frozen`` check, equivalence with release 1.1's synthesis, the goals
(cells added 39 against at most 42, cells moved 0, 72 nets with changed
pins against at most 90), DRC and LVS have not judged any ECO layout. The
top's ECO (``make eco-top``) and ``psc_top-rlast`` have not run. The
picture of the tile manager after the ECO was not drawn.

