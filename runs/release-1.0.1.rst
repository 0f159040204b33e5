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
BUFx16f (``clkbuf_5_24__f_clk_regs``, x 96.552 to 97.740 um). From its
place that rail piece is fed only beyond the macro's edges; this was
inferred from the positions, and the grid under the halo was not traced.
The slice is 1.08 um taller than in release 1.0, because its outline
follows the cell count, so its rows lie differently against the macros.
The routed slice (``runs/psc_slice_route_clean14.png``, drawn by
``flow/scripts/route_image.py`` from slice-clean-14's GDS) shows the
vertical supply straps stopping at each macro's edge. The fix, not applied: keep clock buffers out of the rows under a macro's
halo, or feed those rail pieces from the macro's side, then build the slice
again. The row is listed in ``signoff/pending``.

What was not run
----------------

- The tile manager and the top of release 1.0.1 were not signed off, and
  the top was not built. Flat timing, the port-slack record, the top's
  crossings with the new static list, and the other own checks of
  ``make signoff`` were not run on release 1.0.1.
- The slice misses its IR limit (above).
- Release 1.1's ECO was not run on release 1.0.1's layouts, and neither
  ``-rlast`` configuration was signed off.
- The hand-off views of release 1.0.1 were not written.
- CI (``.ci/run`` in a fresh clone of ``7dd18f4`` with an empty ``HOME``)
  passed, 28 steps in 1,246 s, beside the flow runs.
