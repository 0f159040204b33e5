Release 1.1's ECO on release 1.0.1: the top's crash, held routing
===================================================================

Release 1.1's ECO (``make eco-function`` on the tile manager, then ``make
eco-top``) ran on release 1.0.1's layouts (tm-clean-14, top-clean-15) on 2026-12-29
and left the top's ECO crashed and the tile manager's with router markers
and timing misses (tm-eco-rlast-15, :doc:`release-1.0.1`). This record
covers the runs of 2026-12-30 from 02:19, in ``/work/main`` with four
threads a run.

The top's ECO
-------------

**Cause.** The place step of ``flow/scripts/eco_function.tcl`` repaired
setup after the patch went in, with every released cell and net held. The
top has no patch, only the delay cells on its new timed pin, so there was
nothing that the repair could touch. OpenROAD's ``repair_timing`` still
tried to remove buffers on the top's worst flow paths (``scan_out[17]``,
-43.6 ps on placement-estimated wires), and stopped with signal 11 in
``rsz::UnbufferMove::doMove``, from ``estimateSlewsAfterBufferRemoval``.

**Fix** (``ddb81e4``). The step repairs setup only on a level with patch
cells or new registers.

**Run top-eco-rlast-17.** ``make eco-top`` at ``ddb81e4``'s scripts (its
route step is ``fbe110c``'s, which ``ddb81e4`` leaves as it was), on
top-clean-15 and tm-eco-rlast-15's views, ran through::

    u_tile_mgr/m_axi_rlast is reached from port m_axi_rlast by routed nets net5449, m_axi_rlast
    Delayed u_tile_mgr/m_axi_rlast by HB1xp67_ASAP7_75t_SL: hold -32.8 ps, setup 147.8 ps   (third cell, placement estimate)
    cells_added 3
    cells_moved 0
    Round 1: routing 4 nets, 1 of them with wires taken off
    Round 1: 0 router violations on 0 nets
    func ss wns_ps 28.5 tns_ps 0.0 hold_wns_ps 36.9 hold_tns_ps 0.0
    func ff wns_ps 191.6 tns_ps 0.0 hold_wns_ps 13.1 hold_tns_ps 0.0

The last two lines are the flow's timing of the final database (extracted
wires, one corner a session). With the routed wires the new pin's hold at
FF is +14.1 ps (``m_axi_rlast`` through ``input5449`` and the three delay
cells into ``u_tile_mgr``, whose view asks 148.6 ps of hold there).

**Crossing check of psc_top-rlast.** ``signoff run
signoff/psc_top_rlast.toml --only crossings --out
build/signoff/psc_top_rlast_cross17`` at ``ddb81e4`` on this layout::

    PASS  crossings    4 of 4 items passed, 54 s
    clocked/func   0 registers whose clock pin can switch and takes no clock of the SDC
    unlisted/func  0 crossings with no [[crossing]] entry
    reset/rst_n    2 crossings
    static/u_tile_mgr.m_axi_araddr[0]   80 crossings

The static entry, which ``psc_top`` and ``psc_top-rlast`` share, lists the
80 tied bits by name, and takes exactly those 80 crossings in both
configurations (psc_top_full at clean-15 read the same 80 and 2). Only the
crossing check ran: ``psc_top-rlast`` is not signed off, because the tile
manager's ECO under it is not clean (below).

The tile manager's ECO: holding the released wires
--------------------------------------------------

**Cause of tm-eco-rlast-15's markers.** Its route rounds gave the router
the 70 nets whose pins changed, with every other net's wires in place. The
router's later passes rip up whatever lies in a marker's way, released
wires too: the final DEF differs from tm-clean-14's in the wires of 371
released nets besides the 70, and 10 of its 12 markers lie between two
released nets, each beside a new cell. The goal of the ``-rlast``
configuration allows 90 rerouted nets.

**Cause of the setup miss.** ``eco_rlast_net15008`` (the patch's
``OAI21x1`` at 32.5, 90.7 um driving the ``AO21x1`` at 72.5, 75.9 um) was
routed 157 um long for pins 55 um apart (8.1 um on M2, 23.2 on M3, 51.6 on
M4, 74.4 on M5), and extracted at 25.5 fF of wire against 9.5 fF
estimated at placement. The released net that it reads from
``beat_slice_q[0]`` (``net3764``, after the buffer ``wire3769``) went from
9.7 to 28.2 fF. The path ``beat_slice_q[0]`` to ``status_axi_error`` reads
+32.9 ps with ideal clocks on the extracted wires, and about +280 ps on
the placement estimate, so the placement step's repair, even to a 250 ps
margin, never saw it.

**Cause of the hold miss.** ``beat_last_q`` was stitched ahead of
``u_axi_writer.write_tile[134]``, so its ``SI`` came from a register on the
free clock, while it sits on the later beat clock (-7.3 ps at FF).

**Fixes** (``f582a38`` to ``4e8762e``, ``flow/scripts/eco_function.tcl``):

- Each route round holds every net but the ones it routes: their wires
  become special wires for the router's session, which the router neither
  rips nor moves, and the nets carry a copy of their own wires, which the
  originals replace after the round. Four tries were needed to get there:
  the router crashed writing its access points while the released ones
  stood (signal 11 in ``dbITerm::setAccessPoint``: they now come off
  first); it dropped the held nets' wires when it wrote its result (the
  originals are now kept apart); with the special shapes alone it ran
  wires through the held ones (37 markers after the first round, against
  5 with the copies); and a second round that took a marked net on an
  SRAM pin stopped on DRT-0218 with that net's wires already gone (a round
  now puts its nets' wires back if it fails, and nets on a macro pin or a
  port stay held). A round that the router still stops is taken back, and
  the rounds end with the one before.
- A later round routes the nets that the markers name, held ones too, with
  the changed nets beside them, at 12 passes a round (the marker count did
  not move after the eleventh pass in the trials).
- ``beat_last_q`` goes into chain 3 ahead of a register whose predecessor
  is on its own gated clock (``u_axi_reader.beat_data_q[8]``, position 598),
  so its scan input is a hop within one clock branch and needs no delay
  cell.
- The placement step can read wires at ``ECO_WIRE_RC_SCALE`` times the
  platform's resistance and capacitance for the patch's repair (not used
  by ``make eco-function``; see below).

**Run tm-eco-rlast-17** (``make eco-function`` at ``4e8762e``,
ROUTE_THREADS=8, from 05:18; timed and its views written by 05:40): the
placement is tm-eco-rlast-15's apart from the stitch, 37 cells
added, 4 swept, none moved::

    Stitched u_axi_reader.beat_last_q$_DFF_P_ into chain 3 ahead of u_axi_reader.beat_data_q\[8\]$_DFF_P_ (position 598)
    Round 1: held 31692 nets as 638960 special shapes
    Round 1: routing 70 nets, 32 of them with wires taken off
    Round 1: 5 router violations on 10 nets
    WARNING: round 2 stopped and was taken back: the router stopped in round 2: DRT-0218
    func ss wns_ps -37.1 tns_ps -37.1 hold_wns_ps 28.3 hold_tns_ps 0.0
    func ff wns_ps 221.8 tns_ps 0.0 hold_wns_ps 10.5 hold_tns_ps 0.0

Against tm-clean-14's final DEF, 33 released nets have new wires and 37
nets are new: exactly the 70 nets whose pins changed, against the goal's
90 (tm-eco-rlast-15: 371 released and 37 new). Hold at FF now passes
(+10.5 ps). Setup does not: the same path as before,
``beat_slice_q[0]`` through ``wire3769``, ``eco_rlast_30293`` (201 ps with
the released net's far branch) and ``eco_rlast_30295`` (``OAI21x1`` into
28.8 fF of wire), misses by 37.1 ps at SS. Holding the released wires
does not shorten the patch's long net: the global router routes it around
them just as far.

The five markers are shorts between a patch net or a changed net and a
held net, each at a new cell's pin: at ``eco_rlast_38325`` (88.0,
78.7 um, ``_08925_``), beside ``eco_rlast_30300`` (72.6 to 73.1, 76.0 um,
``_20308_`` and ``rd_out[122]``), at 73.8, 76.2 um (``_09926_`` and
``net3656``) and at 31.9, 91.2 um (``_15052_``). The second round, which
would route the held nets in them again, stopped each time on DRT-0218:
the new guide of such a net missed its pins (``rd_out[122]`` in the third
try, ``_20308_`` in the fourth).

**Trial with the scaled repair** (tm-eco-rlast-17b, a scratch build under
``/var/cache``, the same route scripts, four threads): the placement step
with ``ECO_WIRE_RC_SCALE=3``, ``ECO_SETUP_MARGIN=50`` and ``repair_timing``
alone (``repair_design`` at that scale put 9 buffers on 4 nets, over the
goal of 42 cells) added 38 cells (one buffer, 30 cells resized), read
``status_axi_error/D`` at -573.4 ps scaled before the repair and -193.8
after, and routed to the same five markers. Extracted and timed at SS with
the flow's constraints in a probe session, it misses by 15.3 ps on the same
path (``eco_rlast_30293`` 201 ps, ``eco_rlast_30295`` now
``OAI21x1_ASAP7_75t_SL`` into 30.5 fF).

**Trial with the patch's input nets free** (tm-eco-rlast-17c, scratch,
placement step only): the same scaled repair with the dont-touch taken off
the released nets that the patch reads, so that it could buffer the long
branch of ``net3764``, stopped at once: OpenROAD's ``repair_timing`` tried to
move a held released cell's pin (``ODB-0370``, term B of ``_36305_``).

**What is left.** The cone places ``eco_rlast_30293`` and
``eco_rlast_30295`` in the west column among their loads, so that both the
released net from ``wire3769`` and the patch's ``OAI21x1`` output cross
the block, and no size of those cells makes up for it; the fix at the
cause is a placement of the cone that leaves the long crossing to a cell
that can drive it, within the goal of 42 cells. The five pin shorts need
the new cells placed where the held wires leave their pins free, or the
held nets in the way routed again with guides that reach their pins. Until
both are done, ``psc_tile_mgr-rlast`` and ``psc_top-rlast`` are not signed
off; neither ran whole.

Trial: placing new cells by their input nets' drivers (2026-12-30)
-------------------------------------------------------------------

**Idea.** ``mean_place`` in ``flow/scripts/eco_function.tcl`` places a new
cell at the mean of every pin of every net it joins. For an input net with
many loads that is the mean of those loads, not of the driver whose branch
the new cell adds; this is how ``eco_rlast_30293`` lands among the far
loads of ``beat_slice_q[0]``'s net. The trial counted an input net at its
driver and the output net at the mean of its loads, each net with the same
weight.

**Run tm-eco-rlast-18** (``make eco-function``, ROUTE_THREADS=8, in a
scratch tree at ``43a16bf`` with that change, on tm-18, the tile manager
of this machine's rebuild, from 19:37 beside the rebuild's top)::

    Swept 4 cells that drove nothing
    Joined 16 new inputs to buffered copies of their nets
    status_axi_error$_SDFFE_PN0P_/D: setup 161.5 ps, hold 37.5 ps   (placed, before repair)
    status_axi_error$_SDFFE_PN0P_/D: setup 229.6 ps, hold 37.8 ps   (legalized)
    cells_added 37
    cells_moved 0
    Round 1: routing 69 nets, 31 of them with wires taken off

Round 1 ended with 12 router violations on 19 nets (the passes read 377,
86, 83, 65, 65, 26, 24, 24, 21, 20, 20 and 12), against 5 in
tm-eco-rlast-17's round 1: the new places put more new pins under held
wires. The session ended during round 2, so the trial has no extracted
timing. The placement estimate of the patch's endpoint is no measure of the
long net, which the route detours (see above). The change is not
committed; the placement rule above is all it changes.
