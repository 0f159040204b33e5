Release 1.0.1: two mends and a new run
======================================

Release 1.0 stalled the slices while a spoke packet paused, and for good
after a spoke packet that ended at its header or that the source never
finished. It also counted a tick in ``status_overrun`` when the same tick
started the next sweep at once. Both faults were mended in the RTL and the
three levels were built again from scratch in one run, clean-14, rather
than patched by ECO. The build directory was empty at the start, so no
database of an earlier run was reused.

Causes and mends
----------------

**The announce.** ``psc_bank_writer`` drove ``announce_valid`` from
``next_active``, which is high from a spoke header to the end of its packet
whether or not a word arrives. A header that carried ``spoke_last`` also set
it, so it stayed high until the next header. ``psc_fetch`` holds every lane
read of the announced bank, and a group issues only when all its lanes have
issued, so the walk stopped for as long as the source paused inside a
packet. The mend (``a57e38c``) announces only with a word of the open packet
at the slice's pins (``bc_valid`` and not ``bc_first``), and a header with
``spoke_last`` leaves the packet closed.

**The overrun count.** ``psc_tile_sched`` counted ``tick_q & dealing_q``,
also in the cycle in which ``start`` takes that tick to begin the next sweep
at once (a sweep with no view enabled ends in its first cycle, and a tick
can meet a sweep's last deal). The mend (``a57e38c``) counts a tick only
when it is deferred.

Tests
-----

Each new bench run fails with its fault put back by the sign-off command's
fault check (``[[fault]]`` entries with ``tests/cases/announce_open_packet.patch``
and ``tests/cases/overrun_on_start.patch``) and passes on the mended RTL
(``b232f0f``):

.. list-table:: New bench runs
   :header-rows: 1

   * - run
     - level
     - fault put back
     - mended
   * - ``spoke_end`` (a one-word spoke packet; packets cut after 1, 2, 31
       and 62 payload words)
     - ``psc_slice``
     - 40 bursts read, no tile written in 90,000 cycles, watchdog
     - every part's tiles match the model, 1.965 to 1.981 pixels per cycle
   * - ``spoke_gaps`` (eight views, read latency 256, spoke words 11,149
       cycles apart)
     - ``psc_slice``
     - 0.046 to 0.184 pixel per cycle per slice
     - 1.837 to 1.883 pixels per cycle per slice (floor 1.0)
   * - ``tick_start`` (2 and 600 consecutive ticks with no view enabled,
       then ticks during a sweep)
     - ``psc_tile_mgr``
     - ``status_overrun`` 1, then 600
     - 0, then exact counts of deferred ticks

The bench cannot place a tick in the exact cycle of a sweep's last deal with
tiles in flight, since the deal is not seen at the ports, so that case is
covered only through the sweep with no view enabled.

The announce's timing, and the slice's synthesis
-------------------------------------------------

The mend puts the spoke pins (255 ps input budget at SS) in front of the
fetch's issue decision. In the first try, the path from ``bc_valid`` to the
fetch's stage enables read -0.3 ps at the slice's placement (estimate, ideal
clock), seven gates deep before the enable's fanout tree. ``859ccbe``
selects the group's completion by the announce last; yosys ``equiv_induct``
proved the old and new ``psc_fetch`` equal (1,903 equivalence cells), and a
copy with the selection swapped failed it.

The slice built on ``859ccbe`` then reached global route at -94.2 ps (TNS
-6,673 ps), on ``u_row_seed`` paths, and was stopped. The cause was not the
new path. ABC maps the flattened slice as one network, and the small RTL
change moved its mapping of units far from the change. Timed on the
synthesized netlists alone (SS, no wires, every input and output delay at
0), the latest arrival at a register was:

.. list-table:: Slice synthesis, latest register arrival at SS
   :header-rows: 1

   * - RTL
     - cells
     - latest arrival (ps)
     - where
   * - ``da9c3de`` (release 1.0's slice)
     - 39,081
     - 727
     - ``u_row_seed.gain_low``
   * - ``a57e38c`` (announce mend)
     - 38,279
     - 795
     - ``u_row_seed.gain_low``
   * - ``859ccbe`` (with the fetch's selection)
     - 37,963
     - 842
     - ``u_merge.queue``
   * - ``859ccbe``, announce without ``~bc_first``
     - 39,037
     - 741
     - ``g_lane[0].u_interp.value``
   * - ``7dd18f4`` (``next_active`` kept as a net)
     - 40,007
     - 681
     - ``u_row_seed.partial``

``7dd18f4`` keeps ``next_active`` as a net of its own (a ``keep``
attribute), which holds the announce's register side apart from the late
pins. Every register had at least 127 ps of slack on that netlist, and the
``bc_valid`` path 179.5 ps with its budget. Its slice reached the clock tree
at -3.8 ps (TNS -12.2 ps), against -75.8 ps for ``859ccbe``. The attribute
was chosen among the variants above by their synthesized timing: the
slice's margin rests on a mapping that a small RTL change can move by 100
ps, which is listed as a weakness.

Clean-14
--------

Clean-14 is the build of ``7dd18f4`` in the project's own ``build/``,
which was empty at the start. The slice and the tile manager were started
by hand with the flow's targets (``make final timing abstract``, four
threads, eight to route), and ``make signoff SIGNOFF_FLAGS=--record`` was
started at 17:28 once the slice was built. It found the slice up to date,
but synthesized the tile manager again, because the tile manager's file
list takes every ``rtl/*.sv`` and two slice files had changed after its
first build (tm-14a, which had reached GDS at +11.8 ps of setup at SS and
+8.0 ps of hold at FF in the flow's timing). That second build of the tile
manager was at its ECO stage at 19:20, and the top had not started, so the
run could not finish within the session; it was stopped at 19:53.

The slice was signed off by hand beside it (``signoff run
signoff/psc_slice.toml -j 4``, run psc_slice_hand14, 35 minutes):

.. list-table:: slice-clean-14 against slice-clean-11 (release 1.0)
   :header-rows: 1

   * - figure
     - slice-clean-11
     - slice-clean-14
   * - setup at SS, mode func
     - +10.1 ps
     - +13.8 ps (``u_fetch.group_delay_inside[0]``)
   * - hold at FF
     - +9.9 ps
     - +8.1 ps
   * - synthesized cells
     - 39,071
     - 39,997
   * - placed cells
     - 42,879 (clean-13)
     - 43,463
   * - die
     - 23,197 um2
     - 23,362 um2 (152.064 x 153.630 um)
   * - static IR drop, worst rail
     - 0.60%
     - 1.186% (VSS), over the 1.0% limit
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: ir, and record (synthesized cells outside the
       recorded band; a ``--record`` run takes the new figure)

Its bench (15 items, gate-level simulation 24 items), coverage, mutants
(96.7% and 95.0%), faults (both caught), equivalence, crossings, DRC, LVS
and every timing check passed. The IR check's report::

    fail drop/VSS: 1.186 % (at most 1), 8.3 mV at clkbuf_5_24__f_clk_regs (97.146, 108.54)

The worst nodes are the VSS rail of the row just under the halo of
``u_tile_buffer.g_side[0]`` (macro from x 91.96 to 108.68 um, y 110.544 um
up; the row's top edge is at 108.54 um), where the clock tree placed a
BUFx16f (``clkbuf_5_24__f_clk_regs``, x 96.552 to 97.740 um). The cause
was first inferred from the positions; it was traced in the grid for
clean-15 (below). The row was listed in ``signoff/pending``.

Clean-15
--------

**The cause, traced.** The via stacks of the slice's grid database were
listed by rail (an OpenROAD script over the VSS and VDD special wires of
``pdn.odb``). The M5 straps cross the macros. The core grid, however, stops
at the macros' halo, which was the 2.0 um placement halo: under the north
macros (y 110.544 um) its edge fell at 108.544 um, inside the VSS rail at
108.54 um (0.018 um wide) that tops the last row of cells. pdngen placed no
M2 to M5 via where the rail meets the grid's edge, so of the 85 crossings of
that rail with a strap only 7 had a via, all in the channels (x 23.9, 67.1,
72.5, 76.0, 115.7, 142.7, 148.1 um); the rows below had all 85. The rail's
cells under a macro were fed along M1 and M2 from up to about 20 um away.

**The fix** (``7003b76``): the power grid's halo is 1.5 um in the slice
(``grid_halo`` in ``flow/psc_slice/settings.tcl``, read by
``flow/scripts/pdn.tcl``; the tile manager keeps its placement halo). The
grid's edge then falls between rails under both rows of macros (109.044 and
44.604 um), and the rebuilt grid has a via at all 85 crossings of the rail
at 108.54 um. The placement halo and the rows are unchanged. The top's grid
had met the same fault earlier and has its own narrower halo.

**The run.** The slice was built again from its floorplan at ``7003b76``
on clean-14's synthesized netlist (slice-clean-15, 20:35 to 21:28, four
threads and eight to route); its clock tree read -3.8 ps as in clean-14,
its global route -9.2 ps (-12.5 in clean-14), and the routed slice +12.1 ps.
The tile manager of clean-14 (tm-clean-14) was up to date and was signed off
by hand meanwhile (psc_tile_mgr_s16: SIGNOFF PASS). ``make signoff
SIGNOFF_FLAGS=--record`` at ``7003b76`` then ran from 21:28 to 23:57 and
built only the top.

.. list-table:: Clean-15 sign-off
   :header-rows: 1

   * - level
     - sign-off run
     - setup at SS
     - hold at FF
     - IR drop, worst rail
     - verdict
   * - slice
     - psc_slice_full (clean-15), then psc_slice_s16 (``37ade9e``)
     - +12.1 ps (``u_fetch.group_delay_inside[1]``)
     - +9.0 ps
     - 0.788% VDD, 0.692% VSS (limit 1.0%)
     - FAIL only on the pending row that nothing failed under any more;
       with the row removed, SIGNOFF PASS, 29 passed
   * - tile manager
     - psc_tile_mgr_full (clean-15)
     - +11.8 ps
     - +7.2 ps
     - 0.469% VSS
     - SIGNOFF PASS, 29 passed
   * - top
     - psc_top_full (clean-15)
     - +14.8 ps (``m_axi_arready``)
     - +14.4 ps
     - 1.194% VDD (limit 1.5%)
     - SIGNOFF PASS, 29 passed; crossings: 2 reset and 80 static crossings

The other steps of the run all passed: floorplan, four-state (RTL and final
netlists), scan shift through every chain (24 at the top, 34,577 scan flops),
SLVT share (at most 32%), flat timing (mode func: +11.8 ps of setup at SS,
+9.1 ps of hold at FF; mode shift: +200.3 ps and +9.1 ps), the port-slack
record (``runs/port-slack-clean-15.rst``: worst setup 22.2 ps at the tile
manager's AXI ports, worst hold 11.4 ps at ``u_slice1``'s link up), the IR
share (1.98% at most, slice VDD with the top's, limit 2.5%) and every
self-test. The routed top is ``runs/psc_top_route_clean15.png`` and the
routed slice ``runs/psc_slice_route_clean15.png``, each drawn by
``flow/scripts/route_image.py`` from its GDS.

Release runs
------------

With the record committed (``0c25a8e``), ``signoff run --release`` ran on
each level side by side (slice and tile manager at four jobs, top at seven,
01:09 to 02:00 on 2026-12-30): psc_slice_release16, psc_tile_mgr_release16
and psc_top_release16 each give SIGNOFF PASS, 30 passed, with the record
check passed and nothing left unrun. ``signoff/pending`` is empty. CI
(``.ci/run`` in a fresh clone of ``0c25a8e`` with an empty ``HOME``) passed
beside them, 28 steps in 2,076 s.

Hand-off views
--------------

``make handoff HANDOFF_RUNS="psc_slice=slice-clean-15 psc_tile_mgr=tm-clean-14 psc_top=top-clean-15"`` at ``06cccc6`` wrote 37 files and their manifest into
``build/handoff`` in about two minutes. ``make handoff-check
HANDOFF_JOBS=8`` then read them back in 136 s and gave HANDOFF CHECK FAIL,
2 faults, both in the top's timing with the stand-alone SDC against the
flat run (tolerance 2 ps)::

    timing ss: setup WNS 11.83 ps, flat 11.8 ps, difference +0.03 ps, within 2.0 ps
    timing ss: hold WNS 19.49 ps, flat 31.5 ps, difference -12.01 ps, OVER 2.0 ps
    timing ff: setup WNS 185.07 ps, flat 168.9 ps, difference +16.17 ps, OVER 2.0 ps
    timing ff: hold WNS 9.12 ps, flat 9.1 ps, difference +0.02 ps, within 2.0 ps

The FF setup miss was expected from clean-13's trial (the flat run picks
its reference register again at each corner, while a stand-alone file
names one). The SS hold miss has the same cause, read from the two runs'
path reports on 2026-12-30. The stand-alone ``psc_top_func.sdc`` gives the
input ports their delays from ``u_dn_mgr0/skid_data[83]$_DFF_P_/CLK``,
whose early clock arrives at 569.9 ps at SS; the flat run at SS took
``status_late[13]$_DFF_P_/CLK``, at 588.8 ps. The hand-off's worst hold
path at SS starts at an input port (``scan_in[20]`` into
``u_bcast3/bc_data[58]$_DFF_P_/SI``, 19.49 ps), where the flat run's worst
is between two registers (``u_slice1/u_tile_buffer.up_data[34]`` into
``u_up_slice1/skid_data[34]``, 31.5 ps). The manifest, views, GDS and SDC
parts passed.

Hand-off SDC per corner
-----------------------

The two timing items above come from one reference register for both
corners. Since ``11f7ec8`` ``scripts/handoff_sdc.tcl`` writes each level
and mode at SS, TT and FF, each in a session with that corner alone loaded
(and a partition's SPEF of that corner), as sign-off and the flat run read
the constraints; the read-back's timing part reads the top's func file of
its corner, and its SDC part compares every file at its corner.

On 2026-12-30 this machine held no build, and ``make`` at ``6a55fbd`` began
rebuilding release 1.0.1 from an empty ``build/`` at 15:00. Its slice
(slice-18) gives slice-clean-15's final figures (43,473 cells, +12.1 ps
setup at SS). The six slice files written from slice-18's database and
read back with ``handoff_check.py --parts sdc --sdc-levels psc_slice``
pass::

    wrote .../psc_slice_func_ss.sdc: 1043 lines, reference pins g_line[0].u_bank.rdata[26]$_DFFE_PP_/CLK (-0.07 ps from the mean)
    wrote .../psc_slice_func_ff.sdc: 1043 lines, reference pins u_merge.queue[301]$_DFFE_PP_/CLK (+0.03 ps from the mean)
    sdc psc_slice_func_ss: compared 1 clocks, 2 case values, 1364 port paths, 680 port delays and 352 other commands
    HANDOFF CHECK PASS: sdc

The top's files and the whole read-back need the top of the rebuild,
which had not been built when this was written; until ``make handoff`` and
``make handoff-check`` run on it, the two timing items stay open.

Release 1.1's ECO on release 1.0.1
----------------------------------

Beside the slice's build, release 1.1's ECO (``make eco-function``, four
threads) ran on tm-clean-14 (tm-eco-rlast-15). It added 37 cells, swept 4
and moved none, and ended its second route round with 12 router
violations. The flow's timing of its final database misses setup by 6.7 ps
at SS (``u_axi_reader.beat_slice_q[0]`` to ``status_axi_error``) and hold by
7.3 ps at FF (into ``u_axi_reader.beat_last_q``). The top's ECO (``make
eco-top``, four threads, at ``06cccc6``) on top-clean-15 and these views
crashed in its place step: OpenROAD stopped with signal 11 inside
``repair_timing`` (``rsz::UnbufferMove::doMove``, from
``estimateSlewsAfterBufferRemoval``). Neither ``-rlast`` configuration
was signed off. The crash's cause and fix, the top's ECO run after it and
the crossing check of ``psc_top-rlast`` (which passes) are in
:doc:`eco-rlast-17`.

What was not run
----------------

- The ``psc_top-rlast`` configuration, which shares the top's static
  crossing entry, was not signed off: it needs release 1.1's ECO layouts of
  the tile manager and the top, and those are not clean (above). Its
  crossing check alone passes on top-eco-rlast-17 (:doc:`eco-rlast-17`).
- Clean-14's CI (``.ci/run`` in a fresh clone of ``7dd18f4`` with an empty
  ``HOME``) passed, 28 steps in 1,246 s, beside the flow runs.
