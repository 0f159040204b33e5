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
