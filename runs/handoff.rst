Hand-off views and their read-back
==================================

Views of release 1.0 (the eleventh clean run)
---------------------------------------------

``make handoff HANDOFF_RUNS="psc_slice=slice-clean-11
psc_tile_mgr=tm-clean-11 psc_top=top-clean-11"`` wrote the views at
``018dd37`` (clean tree, a fresh clone whose ``build`` is clean-11's) from
the layouts of clean-11, one uninterrupted ``make signoff`` at ``c29c34c``
that signs off at every level. The folder has 40 files and the manifest
(863 MB), and the manifest names the commit and the three runs. ``make
handoff-check`` against the build's flat timing (``build/flat/after`` of
clean-11) printed::

  manifest: 40 of 40 files match, commit 018dd37755f4 (clean), runs slice-clean-11, tm-clean-11, top-clean-11
  timing ss: setup WNS 10.13 ps, flat 10.1 ps, difference +0.03 ps, within 2.0 ps
  timing ss: hold WNS 24.24 ps, flat 24.3 ps, difference -0.06 ps, within 2.0 ps
  timing ss: setup TNS 0.0 ps (flat 0.0), hold TNS 0.0 ps (flat 0.0)
  timing ff: setup WNS 162.71 ps, flat 162.7 ps, difference +0.01 ps, within 2.0 ps
  timing ff: hold WNS 5.97 ps, flat 6.0 ps, difference -0.03 ps, within 2.0 ps
  timing ff: setup TNS 0.0 ps (flat 0.0), hold TNS 0.0 ps (flat 0.0)
  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run

so the handed-over netlists, SPEF and SDC reproduce the flat figures.
``make handoff-selftest`` on the same views failed on each of its three
faults, as it must:

- the cut slice Liberty: a checksum miss in the manifest and a syntax
  error in the views' session (STA-1866);
- the slice's SPEF in place of the tile manager's: 697,106 unlisted
  warnings, 5,116 drivers without parasitics, and hold -104.20 ps against
  the flat run's 24.3 ps;
- the tile manager's GDS in place of the slice's: the wrong top cell, and
  the slice missing from the top's merge.

The build, the check and the self-test took about 5 min (03:36 to 03:41),
beside the release sign-off runs. These are the views of release 1.0.

Views of the ninth clean run
----------------------------

``make handoff HANDOFF_RUNS="psc_slice=slice-clean-9
psc_tile_mgr=tm-clean-9 psc_top=top-clean-9"`` wrote the views at
``18a8881`` (clean tree, a fresh clone whose ``build`` is clean-9's) from
the layouts of clean-9, which sign off at every level. The folder has 40
files and the manifest (863 MB), and the manifest names the commit and the
three runs. ``make handoff-check`` against the build's flat timing
(``build/flat/after`` of clean-9) printed::

  manifest: 40 of 40 files match, commit 18a8881e41e1 (clean), runs slice-clean-9, tm-clean-9, top-clean-9
  timing ss: setup WNS 10.13 ps, flat 10.1 ps, difference +0.03 ps, within 2.0 ps
  timing ss: hold WNS 1.61 ps, flat 1.6 ps, difference +0.01 ps, within 2.0 ps
  timing ss: setup TNS 0.0 ps (flat 0.0), hold TNS 0.0 ps (flat 0.0)
  timing ff: setup WNS 166.53 ps, flat 166.5 ps, difference +0.03 ps, within 2.0 ps
  timing ff: hold WNS 2.66 ps, flat 2.6 ps, difference +0.06 ps, within 2.0 ps
  timing ff: setup TNS 0.0 ps (flat 0.0), hold TNS 0.0 ps (flat 0.0)
  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run

so the handed-over netlists, SPEF and SDC reproduce the flat figures.
``make handoff-selftest`` first stopped on its own fault: with the tile
manager's SS SPEF replaced by the slice's, the read-back failed on 5,116
drivers without parasitics and on hold (-85.57 ps against the flat
1.6 ps), but setup came out 10.13 ps against the flat 10.1 ps, and the
self-test asked for a setup miss, which clean-8's flat setup miss had
given. The self-test now takes a setup or a hold miss (``c4cd4f9``); run
again at that commit on the same views, it failed on each of its three
faults, as it must:

- the cut slice Liberty: a checksum miss in the manifest and a syntax
  error in the views' session;
- the slice's SPEF in place of the tile manager's: 5,116 drivers without
  parasitics, and hold -85.57 ps against the flat 1.6 ps;
- the tile manager's GDS in place of the slice's: the wrong top cell, and
  the slice missing from the top's merge.

These were the views of release 1.0 until clean-11's replaced them.

Views of the eighth clean run
-----------------------------

``make handoff HANDOFF_RUNS="psc_slice=slice-clean-8
psc_tile_mgr=tm-clean-8 psc_top=top-clean-8"`` wrote the views at
``23ec5df`` (clean tree, a second fresh clone whose ``build`` is clean-8's)
from the layouts of the eighth clean ``make signoff`` (``c417134``), which
sign off at every level. The folder has 40 files (862 MB), and the manifest
names the commit and the three runs. ``make handoff-check`` against the
run's flat timing (``build/flat/after`` of clean-8, whose func_ss run
fails) printed::

  manifest: 40 of 40 files match, commit 23ec5dfffcdc (clean), runs slice-clean-8, tm-clean-8, top-clean-8
  timing ss: setup WNS -88.69 ps, flat -88.7 ps, difference +0.01 ps, within 2.0 ps
  timing ss: hold WNS 6.60 ps, flat 6.6 ps, difference -0.00 ps, within 2.0 ps
  timing ss: setup TNS -132.3 ps (flat -132.3), hold TNS 0.0 ps (flat 0.0)
  timing ff: setup WNS 150.66 ps, flat 150.7 ps, difference -0.04 ps, within 2.0 ps
  timing ff: hold WNS 9.94 ps, flat 9.9 ps, difference +0.04 ps, within 2.0 ps
  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run

so the handed-over netlists, SPEF and SDC reproduce the flat figures, the
miss included. ``make handoff-selftest`` on these views failed on each of
its three faults, as it must:

- the cut slice Liberty: a checksum miss in the manifest and a syntax
  error in the views' session;
- the slice's SPEF in place of the tile manager's: 5,116 drivers without
  parasitics, setup 10.13 ps and hold -92.37 ps against the flat run's
  -88.7 and 6.6 ps;
- the tile manager's GDS in place of the slice's: the wrong top cell, and
  the slice missing from the top's merge.

The build, the check and the self-test took about 10 min, beside the
release sign-off runs, which the replacement of the machine cut off.

Views of the fifth clean run
----------------------------

``make handoff HANDOFF_RUNS="psc_slice=slice-clean-5
psc_tile_mgr=tm-clean-5 psc_top=top-clean-5"`` wrote the views at
``d156355`` (clean tree, a second fresh clone whose ``build`` is clean-5's)
from the layouts of the fifth clean ``make signoff`` (``f7f74b9``), which
sign off at every level. The folder has 40 files, and the manifest names
the three runs. ``make handoff-check`` against the run's flat timing
(``build/flat/after`` of clean-5, whose SS run fails) printed::

  timing ss: setup WNS -8.36 ps, flat -8.3 ps, difference -0.06 ps, within 2.0 ps
  timing ss: hold WNS 24.95 ps, flat 24.9 ps, difference +0.05 ps, within 2.0 ps
  timing ss: setup TNS -50.2 ps (flat -49.1), hold TNS 0.0 ps (flat 0.0)
  timing ff: setup WNS 155.31 ps, flat 155.3 ps, difference +0.01 ps, within 2.0 ps
  timing ff: hold WNS 8.95 ps, flat 9.0 ps, difference -0.05 ps, within 2.0 ps
  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run

so the handed-over netlists, SPEF and SDC reproduce the flat figures, the
miss included. ``make handoff-selftest`` was not run again on these views.
These views were not a release: flat
timing of the same build misses (``runs/clean-signoff.rst``).

Views of the stage-by-stage layouts
-----------------------------------

``make handoff`` wrote the views at ``450f8f0`` (clean tree) from the
layouts that sign off at every level: slice-route-4 (psc_slice-full-7),
tm-eco-7 (psc_tile_mgr-full-9) and top-eco-2 (psc_top-full-5). The
partitions' Liberty views are those of ``bb6df70``, with the derated input
constraints; the top's were written again by the same script, whose derate
step left ``scan_en``, ``scan_mode`` and ``rst_n`` unchecked (they are timed
under path exceptions) and checked every other input. The folder has 40
files (876 MB), and the manifest names the three runs.

``make handoff-check`` printed ``HANDOFF CHECK PASS`` against the flat run
on the same layouts (``build/flat/after``, FLAT PASS)::

  timing ss: setup WNS 4.57 ps, flat 4.6 ps, difference -0.03 ps, within 2.0 ps
  timing ss: hold WNS 14.29 ps, flat 14.3 ps, difference -0.01 ps, within 2.0 ps
  timing ff: setup WNS 166.86 ps, flat 166.9 ps, difference -0.04 ps, within 2.0 ps
  timing ff: hold WNS 5.63 ps, flat 5.6 ps, difference +0.03 ps, within 2.0 ps
  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run

``make handoff-selftest`` failed on each of its three faults, as it must
(the cut Liberty: a syntax error in the views and a checksum miss; the
wrong SPEF: 7,803 drivers without parasitics, setup -4.25 ps and hold
-79.64 ps against the flat run; the wrong GDS: the top cell and the merge).
These views are not the release's: release 1.0 waits on a clean
``make signoff``, whose databases the views will be written from.

Earlier builds
--------------

``make handoff`` wrote the hand-off views into ``build/handoff`` from the
final databases of the slice (slice-route-4, ``ebe9869``), the tile manager
(tm-route-7, ``6db16f0``, final stage ``efcd772``) and the top
(top-route-2, ``ccc88d5``), at commit ``6e0ffe2`` with a clean tree. Those
databases are not signed off (see Flat timing after the rebudget in the
flat timing record). The views will be written again from the release
databases, and the figures below hold only for these runs.

The folder has 40 files (877 MB). The GDS files, the final netlists, the
SPEF files, the partitions' LEF and Liberty and the constraints are copied
from the databases' build and the checkout. Seven files are written here,
each in an openroad session of its own:

- the top's LEF abstract, by the partitions' abstract script with
  ``LEVEL=psc_top``, which now keeps the top's M7 supply straps whole and
  writes into a folder of the caller's choice;
- the top's Liberty at SS, TT and FF, by the same script, one corner a
  session, on the partitions' models of that corner and the top's SPEF,
  from ``constraints/psc_top.sdc`` read with ``abstract_view`` set, which
  now leaves out ``set_driving_cell`` as the partitions' constraints do;
- each level's netlist with ``VDD`` and ``VSS``, from its final database.

The build took 41 s on two CPUs (largest process 1.2 GB). The manifest
names the commit, the three runs with the commits from the runs table, and
the size and sha256 of every file.

Read-back
~~~~~~~~~

``make handoff-check`` took 122 s on two CPUs (largest process 2.8 GB) and
printed ``HANDOFF CHECK PASS``. At ``c5bbd54``, which only clears a stale
timing summary before each session, every part was run again on the same
folder and gave the same figures. Every file matched the manifest. The top
was timed in ``sta`` from the three handed-over netlists, the top's SPEF
and each partition's SPEF read with ``read_spef -path`` for its instance,
and ``sdc/psc_top_func.sdc``, with the SRAM derate of the partitions'
constraints. The flat timing run after the rebudget (``build/flat/after``)
gave the reference. The worst slack must agree within 2 ps.

.. list-table:: Worst slack, mode func
   :header-rows: 1

   * - corner, check
     - read-back (ps)
     - flat run (ps)
     - difference (ps)
   * - SS, setup
     - -47.14
     - -47.1
     - -0.04
   * - SS, hold
     - -4.61
     - -4.6
     - -0.01
   * - FF, setup
     - +153.71
     - +153.7
     - +0.01
   * - FF, hold
     - -29.55
     - -29.7
     - +0.15

Total negative slack is reported but not compared. Setup at SS agrees
(-935.1 ps in both), while hold differs (-13.9 ps against -15.2 at SS,
-3,307.8 against -3,303.5 at FF). The flat script stitches every partition
port net to its top net in one file, and separate reads with ``-path``
leave out the wire on one side of each partition pin, which is the likely
cause. It was not traced path by path. No driver with a load
was left without parasitics, and ``check_setup`` was clean.

Each partition's LEF and Liberty were read into openroad at SS, TT and FF
as the top's flow reads them, and the top's netlist linked on them (four
``psc_slice`` and one ``psc_tile_mgr``). The top's own LEF and Liberty were
read back the same way. In every view the pins equal the netlist's ports
and directions (341 on the slice, 1,801 on the tile manager, 836 on the
top), and each netlist with supply pins has the same ports and ``VDD`` and
``VSS``. The only warning is the listed one from the kit's own Liberty
(STA-1212, 30 times in each session that reads it), which the flow
suppresses. KLayout found one top
cell in every GDS, and in ``psc_top`` four ``psc_slice`` and one
``psc_tile_mgr`` placements, each with the outline, shapes per layer and
placements of the partition's own GDS.

Self-test
~~~~~~~~~

``make handoff-selftest`` runs the read-back on linked copies of the folder
with one fault each, and each run must fail. It needs the hand-off folder
and the flat run, so it does not run in CI. It took 114 s and printed:

.. code-block:: text

   FAIL manifest: lib/psc_slice_ss.lib differs from its sha256 in the manifest
   FAIL views partitions_ss: the session stopped (1): [ERROR STA-1866] .../lib/psc_slice_ss.lib line 5351, unterminated string constant
   FAIL timing ss: 692475 unlisted warnings, the first: Warning 1648: .../spef/psc_tile_mgr_ss.spef line 371339, instance _53744_:B not found.
   FAIL timing ss: 7799 drivers without parasitics
   FAIL timing ss: setup WNS -35.95 ps against the flat run's -47.1 ps
   FAIL timing ss: hold WNS -30.00 ps against the flat run's -4.6 ps
   FAIL gds psc_slice: top cell psc_tile_mgr, expected psc_slice
   handoff-selftest: the read-back failed on the cut Liberty, the wrong SPEF and the wrong GDS, as it must

The faults were the slice's SS Liberty cut in half, the tile manager's SS
SPEF replaced by the slice's, and the slice's GDS replaced by the tile
manager's. A first version of the SPEF fault cut the file to its header,
which ``sta`` rejected as a syntax error before any timing, so the fault
now swaps in a file that parses. A missing flat run, a missing manifest
and a missing view were each seen to fail by hand.

Not checked
~~~~~~~~~~~

The top's Liberty gives ``min_clock_tree_path`` on ``clk`` above
``max_clock_tree_path`` at every corner (rise: 348.0 and 317.6 ps at SS,
325.3 and 209.1 ps at FF), and the cause in the model generator was not
found. The hand-off README says not to use those two figures. Every model
lists ``VDD`` and ``VSS`` as input pins without arcs. The models' arcs were
read, not timed against the flat run, and the shift mode was not timed in
the read-back. The netlists with supply pins were compared by their ports
only.

The views were built again at ``21f739f`` (clean tree) from the same three
layouts, now with the partitions' GDS of top-drc-1 and the top's GDS
streamed over them, and read back against the same flat run::

  HANDOFF CHECK PASS: manifest, timing, views, gds, slack within 2.0 ps of the flat run
