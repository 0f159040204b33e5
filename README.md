# lapeer-psc: PPI scan converter with persistence

This repository holds one implementation of the PPI scan converter of a
marine radar display processor, in ASAP7 at 1.188 GHz (841.7 ps). It takes
the radar's 64-bit spoke stream, keeps the latest 32 spokes in line banks,
and sweeps up to eight 4K views once per frame, merging the decayed old
pixel with a bilinear sample of the spokes and writing it back to frame
memory over a 256-bit AXI4 master. The top `psc_top` holds four hardened
slices `psc_slice` (ten SRAMs each) and a hardened tile manager
`psc_tile_mgr` (two SRAMs).

![Routed top, top-clean-15](runs/psc_top_route_clean15.png)

The routed top of run top-clean-15 (release 1.0.1),
drawn by `flow/scripts/route_image.py` from its GDS: the four slices in two
columns on the west, the tile manager east of them with its staging pair at
mid-height, the SRAMs in grey, and the links and the spoke broadcast
crossing the east slices on M6 (purple) and M7.

## Release 1.0.1

Release 1.0.1 is release 1.0 with two faults mended, built again from
scratch. The ports, budgets, supplies, clock and modes are release 1.0's.
The slice's outline comes from its cell count, and is 1.08 um taller
(152.064 x 153.630 um), and the top 2.16 um taller (426.762 x 327.510 um).

- **A spoke packet that pauses, or ends at its header, no longer holds a
  line bank away from the lanes.** A slice announces a bank only in the
  cycle before a payload word is written, with a word of the open packet at
  its pins, and a spoke header with `spoke_last` leaves the packet closed
  (`rtl/psc_bank_writer.sv`). In release 1.0 the walk stopped while a
  source paused inside a spoke packet, and for good after a one-word spoke
  packet or a packet that the source never finished.
- **A tick that starts the next sweep at once is no longer counted in
  `status_overrun`** (`rtl/psc_tile_sched.sv`). Only a deferred tick counts.
- `rtl/psc_fetch.sv` selects an issue group's completion by the announce
  last, because the announce now comes late from the spoke pins (same
  function, proved by `yosys equiv_induct`).
- The slice's power grid stops 1.5 um from its macros, inside the 2.0 um
  placement halo, so that the last rail under the north macros has its
  vias to the straps (`flow/psc_slice/settings.tcl`).

The bench runs `spoke_end` and `spoke_gaps` (slice) and `tick_start` (tile
manager) fail with each fault put back, through the sign-off command's
faults, and pass on the mended RTL (`runs/release-1.0.1.rst`).

**Status: signed off at every level.** The layouts are clean-15's: the
slice built at `7003b76` (slice-clean-15), the tile manager at `7dd18f4`
(tm-clean-14; its sources are the same at `7003b76`), and the top in
`make signoff SIGNOFF_FLAGS=--record` at `7003b76` (top-clean-15), whose
record is `runs/signoff.csv` (`0c25a8e`):

| level | sign-off run | setup at SS | hold at FF | IR drop, worst rail | verdict |
|---|---|---|---|---|---|
| slice | psc_slice_s16 (`37ade9e`) | +12.1 ps | +9.0 ps | 0.79% (VDD) | SIGNOFF PASS, 29 passed |
| tile manager | psc_tile_mgr_full (clean-15) | +11.8 ps | +7.2 ps | 0.47% (VSS) | SIGNOFF PASS, 29 passed |
| top | psc_top_full (clean-15) | +14.8 ps | +14.4 ps | 1.19% (VDD, limit 1.5%) | SIGNOFF PASS, 29 passed |

- Flat timing across both levels (clean-15) passes in both modes at SS and
  FF: +11.8 ps of setup at SS and +9.1 ps of hold at FF in mode func. The
  port-slack record is `runs/port-slack-clean-15.rst` (worst setup 22.2 ps
  at the tile manager's AXI ports, worst hold 11.4 ps at `u_slice1`'s link
  up). The IR share sums to 1.98% at most (slice VDD with the top's, limit
  2.5%).
- The top's crossing check passes with its static entry naming the 80
  tied AXI bits one by one (80 crossings, `psc_top_full`), and so does
  `psc_top-rlast`'s, which shares the entry, on release 1.1's top ECO
  layout (psc_top_rlast_cross17, that check alone).
- Every step of clean-15's `make signoff` passed but one, the slice's
  sign-off: its only miss was the pending row for the IR drop that the
  grid fix above removed, which the command asked to take out. The row was
  removed (`37ade9e`) and the slice was signed off again on the same
  layout (psc_slice_s16); the top's levels check read that run.
- `signoff run --release` on each level, against the committed record
  (`0c25a8e`), gives SIGNOFF PASS with 30 checks passed at every level and
  nothing open (psc_slice_release16, psc_tile_mgr_release16,
  psc_top_release16, 01:09 to 02:00 on 2026-12-30). `signoff/pending` is
  empty.
- CI (`.ci/run` on a fresh clone of `0c25a8e`, empty `HOME`) passed, 28
  steps in 2,076 s beside the release runs.
- Hand-off views: `make handoff HANDOFF_RUNS="psc_slice=slice-clean-15 psc_tile_mgr=tm-clean-14 psc_top=top-clean-15"`
  at `06cccc6` writes them from clean-15's layouts into `build/handoff`
  (37 files with their manifest). Its read-back, `make handoff-check`,
  FAILS on two items of the top's timing in a fresh `sta` session with the
  stand-alone SDC against the flat run: hold at SS reads 19.49 ps against
  31.5 ps, and setup at FF 185.07 ps against 168.9 ps (tolerance 2 ps).
  The binding figures agree: setup at SS 11.83 against 11.8 ps, hold at FF
  9.12 against 9.1 ps. The FF setup miss is the one expected below (the
  flat run picks its reference register again at each corner, while a
  stand-alone file names one). The SS hold miss has the same cause: the
  stand-alone file's reference clock pin (`u_dn_mgr0/skid_data[83]`) has its
  early clock at 569.9 ps at SS, the flat run's (`status_late[13]`) at
  588.8 ps, so an input port's hold path (`scan_in[20]`, 19.49 ps) reads
  worse there than any path of the flat run (`runs/release-1.0.1.rst`,
  Hand-off views). Manifest, views, GDS and SDC parts pass.
- The hand-off SDC is now written per corner (`11f7ec8`): every level
  and mode has a file at SS, TT and FF (`sdc/LEVEL_MODE_CORNER.sdc`, 18
  files), each written with that corner alone loaded, so that its port
  budgets count from the register that sign-off and the flat run pick at
  that corner. The read-back's SDC part passes on the six slice files
  written from slice-18's database (a rebuild of the slice on another
  machine on 2026-12-30, whose flow gives slice-clean-15's 43,473 cells
  and +12.1 ps at SS); the reference register lies 0.07 ps from the mean
  at SS and 0.03 ps at FF. The views of release 1.0.1 have not been
  written again with these files, and the whole `make handoff-check`
  has not run on them, so its two timing items stay open.

## Release 1.1 (waiting, not signed off)

Release 1.1 adds one function to the tile manager: it checks `m_axi_rlast`.
On every R transfer RLAST must be high on the 16th beat of that ID's burst
and low on beats 1 to 15, with the count kept for each ID. A mismatch sets
`status_axi_error` until reset, as a response other than OKAY does, and the
beat is still written where the count puts it (`doc/spec.rst`,
Frame-memory port; `doc/interface.rst`). No port, register, budget or
throughput figure changes, and nothing changes at the block's pins.

Release 1.1 waits; its layout is not closed. Its function is in `rtl/`
and is tested in CI; its ECO is not part of `make signoff` or CI.

**Two versions of two files.** `rtl/` holds release 1.1. The two files that
the change touches are kept as released in `rtl/release_1_0/`
(`psc_axi_reader.sv` and `psc_tile_mgr.sv`), and the build of releases 1.0
and 1.0.1 reads them there, in the same order as before. Every other file
in `rtl/` is shared, so the mends of release 1.0.1 are in release 1.1's
function too. `eco/rlast_check.patch` is the change as a patch on the
released files (`make eco-rtl-check` applies it to a copy and requires the
result to equal `rtl/`). The released sign-off configurations
(`signoff/psc_*.toml`) read the `release_1_0` files, and the `-rlast`
configurations read release 1.1's.

**The ECO** (`make eco-function`, then `make eco-top`; `mk/eco.mk`,
`flow/scripts/eco_patch.py`, `flow/scripts/eco_function.tcl`) is not part
of `make signoff` or CI. It synthesizes release 1.1, takes the fan-in cones
of `status_axi_error` and of the new `beat_last_q` (35 cells), places them
in the tile manager's final database with every released cell locked,
stitches `beat_last_q` into chain 3 behind a register on its own gated
clock, and routes only the nets whose pins changed, with every other net's
wires held, before it fills, streams and writes the views. On release
1.0.1's tile manager (tm-clean-14) the latest run, tm-eco-rlast-17 at
`4e8762e` (`runs/eco-rlast-17.rst`), added 37 cells, swept 4, moved none
and routed exactly the 70 changed nets again (goal: at most 90). Its hold
at FF passes (+10.5 ps, flow timing), but it is not clean: five pin shorts
at new cells are left, and setup misses by 37.1 ps at SS on
`beat_slice_q[0]` to `status_axi_error`, whose cone crosses the block twice
through an `INVx1` and an `OAI21x1` (a trial that repairs the patch on
wires read at three times their estimate misses by 15.3 ps). The top's ECO
(`make eco-top`) runs: on tm-eco-rlast-15's views it delayed
`u_tile_mgr/m_axi_rlast` by three cells with no router violation
(top-eco-rlast-17, +28.5 ps setup at SS and +13.1 ps hold at FF, flow
timing), and on that layout the crossing check of `psc_top-rlast` alone
(`--only crossings`, psc_top_rlast_cross17) passes with the same 80 static
and 2 reset crossings as `psc_top`. Neither `-rlast` configuration has
been signed off, and release 1.1 has no hand-off views.

**Function of release 1.1.** The tile manager's twelve bench runs (the ten
released ones and `rlast_early`, `rlast_mixed`) pass on release 1.1's RTL,
and the two new runs fail with the check taken out
(`tests/cases/no_rlast_check.patch`, the sign-off command's faults), with
coverage and mutants above their bars (`signoff/psc_tile_mgr_rlast.toml
--only lock,design,bench,coverage,mutants,faults`, in CI). The top's twelve
runs pass with the two RLAST runs as its extra bench
(`signoff/psc_top_rlast.toml --only lock,design,bench`, in CI). The
tile manager's `tick_start` run of release 1.0.1 is not among release
1.1's twelve runs, which is the bench's maximum.

**Findings on release 1.0** (`runs/release-1.0-findings.rst`,
`runs/rebuild-spread.rst`):

- The slice's rebuild spread is the tool's: no input of its global route
  stage changed between `c29c34c` and `cac5af1`, and one `cts.odb` gives
  230 or 231 buffers in two runs at four threads, and the same database
  twice at one thread. Clean-13's slice signs off at +11.2 ps of setup at
  SS (+10.1 in clean-11, +4.9 in clean-12). Running that stage at one
  thread is the planned fix; release 1.0.1 was built without it.
- Clean-12's 48 ECO router markers could not be traced: its build is gone,
  and the rebuilt top (top-clean-13) ends its ECO route with none.
- The top's AXI input delay cells all serve the flow's 30 ps input margin,
  not hold at 0 ps; the fix at the cause (budget the inputs' hold from the
  capture registers' arrival, and let the ECO count the global route's
  cells) is planned, not applied.
- The hand-off SDCs no longer need the sign-off installation: each level,
  mode and (since `11f7ec8`) corner gets a plain SDC written by
  `scripts/handoff_sdc.tcl`, which the
  read-back loads in OpenSTA beside the project's constraints and compares
  (clocks, case analysis, port delays, port paths' slacks). On clean-13's
  final netlists all six files pass that part. The full `make
  handoff-check` was not run on clean-13: with the stand-alone files the
  top's FF setup reads 184.08 ps against 174.14 ps with the project's
  constraints, because the flat run picks its reference register again at
  each corner while a stand-alone file names one, so its comparison with
  the flat run at FF is expected to miss its 2 ps tolerance.
- `main` builds release 1.0.1, not release 1.0: clean-11 (`c29c34c`) is
  release 1.0's build, and clean-13 (`2ec7901`) is the base on which release
  1.1's ECO last ran.

## Release 1.0

Release 1.0 is the block of run clean-11 (`runs/clean-signoff.rst`,
Eleventh run): one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone at `c29c34c`, 00:33 to 03:17 (2 h 44 min), built every level
from the committed files, ran the sign-off command on each and ran every
own check. Its record of figures is `runs/signoff.csv` (`2c367b1`), and its
hand-off views are written from its layouts (`make handoff`,
`runs/handoff.rst`).

- **Signed off at every level.** The sign-off command gives SIGNOFF PASS
  at `psc_slice`, `psc_tile_mgr` and `psc_top`, with the lock compared and
  the record written (psc_slice-clean-11, psc_tile_mgr-clean-11,
  psc_top-clean-11). `signoff run --release` then gives SIGNOFF PASS at
  each level on the same build, with nothing open (psc_slice-release-11,
  psc_tile_mgr-release-11, psc_top-release-11; `runs/clean-signoff.rst`,
  Release runs of the eleventh run).
- **Flat timing met.** Flat timing across both levels passes at SS and FF
  in both modes and all four slice contexts: +10.1 ps of setup at SS
  (inside the slices) and +6.0 ps of hold at FF (the tile manager's link
  down into the top) in mode func.
- **Every own check passes** in the same run: floorplan, four-state, scan
  shift through all 24 chains, SLVT share, IR share, the port-slack record
  and every self-test. The summary is STEPS PASS, all 24 steps.
  `signoff/pending` is empty.
- **How it got there.** The build first documented as release 1.0,
  clean-9, was not one run: its top's ECO route stopped on a router error
  and the top was resumed at a later commit. The first uninterrupted run, clean-10 at `a3804ad`, failed
  at the top: `spoke_ready` missed its output budget by 12.7 ps at SS, and
  flat timing missed hold by up to 4.1 ps at FF on the spoke and AXI
  inputs (`runs/clean-signoff.rst`, Tenth run). The fixes are in
  `e566cc8`: the top's synthesis target gives `top_rst_n` its own register
  again (synthesis had merged it into `spoke_open`, which then drove every
  top unit's reset and was placed beside the tile manager), placement keeps
  `spoke_open` beside its loads, and the ECO keeps 30 ps of hold on input
  paths. Clean-11 is the first uninterrupted run with them.
- **After the release.** The swap stage was fixed at `cac5af1` (see the
  weaknesses below). One uninterrupted `make signoff` at that commit,
  clean-12 (04:39 to 07:55, no record written), also gives STEPS PASS, all
  24 steps, with SIGNOFF PASS at every level (slice +4.9 ps, tile manager
  +10.5 ps, top +21.0 ps of setup at SS; +9.3, +10.3 and +8.2 ps of hold at
  FF) and flat timing met (+4.9 ps setup at SS, +8.2 ps hold at FF;
  `runs/clean-signoff.rst`, Twelfth run). Its layouts are not the
  release's.

Each figure below names the run that made it; every clean-11 figure comes
from commit `c29c34c`. Timing through the SRAMs rests on their typical-only
view with a 10% derate, so it is an estimate, and so are the SRAM power and
IR drop.

| target | specification's limit | measured | run, commit |
|---|---|---|---|
| clock, setup at SS, mode func | 841.7 ps (1.188 GHz), WNS >= 0 | slice +10.1 ps; tile manager +10.5 ps; top +23.1 ps | clean-11 (`c29c34c`): its sign-off runs psc_slice-clean-11, psc_tile_mgr-clean-11, psc_top-clean-11 |
| hold at FF, mode func | met | slice +9.9 ps; tile manager +10.3 ps; top +14.6 ps | same runs |
| flat timing across both levels, four slice contexts | setup and hold met at SS and FF | met: setup +10.1 ps at SS (`merge_side[1]` into `u_merge.write_data[35]` in each slice) and hold +6.0 ps at FF in mode func (`u_tile_mgr/g_slice[0].u_link_dn.dn_data[30]` into the top's `u_dn_mgr0`), hold +24.3 ps at SS; shift_ss and shift_ff pass. Missed before in five clean builds (clean-4, -5, -7, -8, -10) | `make flat-timing FLAT_STAGE=after` in clean-11's steps (`c29c34c`); `runs/flat-paths.rst` |
| port slack of every group, every context, before and after the rebudget | recorded | before the rebudget and after it on top-eco-2 in `runs/flat-timing.rst`; after it on clean-11 in `runs/port-slack-clean-11.rst` (thinnest: the tile manager's link down +6.0 ps hold at FF, its up link from `u_slice1` +16.9 ps setup at SS, its AXI inputs +30.4 ps setup at SS and +37.7 ps hold at FF) | flat before (top-route-1, `4eb470d`) and after (top-eco-2, `e605c44`); clean-11 (`c29c34c`) |
| one slice constraint set and abstract for all four placements | unchanged in every context | one set; the slice signs off on it (SIGNOFF PASS), the top on its views, and flat timing meets in all four contexts | psc_slice-clean-11, psc_top-clean-11, clean-11's flat timing |
| uncertainty | setup 25 ps, hold 8 ps | 25 ps and 8 ps in every level's SDC, held by the sign-off command's `sdc` check at 3 corners | psc_slice-clean-11, psc_tile_mgr-clean-11, psc_top-clean-11 |
| input and output delay | spoke 460 ps, AXI4 340 ps, frame tick and status 380 ps | budgets as specified, met in the top's sign-off; the flow alone keeps 20 ps more setup on the spoke inputs and, in the tile manager, 35 ps more hold on `m_axi_arready` and 25 ps more setup on `m_axi_arready`, `m_axi_awready` and `m_axi_wready` (flow-only blocks in `constraints/`) | psc_top-clean-11 |
| no asynchronous clocks | one clock | `clk` only; 0 unlisted crossings at every level (the top lists `rst_n` into its synchronizer and 80 constant outputs) | same sign-off runs |
| scan shift at 200 MHz, mode shift | setup and hold met | met at every level in its sign-off run | same sign-off runs |
| full scan | every flip-flop but the synchronizer | 34,577 scan flops in 24 chains (968 to 1,639 a chain); the shift simulation at 5.0 ns passes through every chain | clean-11 (`make scan-shift LEVEL=psc_top CHECK_STAGE=6_final` in its steps) |
| clock gating | gates in the RTL | 8 clock gates a slice, 50 in the tile manager, 24 in the top (ICGx cells in the final netlists) | clean-11 |
| starting utilization, slice and tile manager | 56% | 55.7% and 55.8% (floorplan check); 58.1% and 62.3% placed at the end | clean-11 |
| SLVT share of cells | <= 32% | slice 12.6%, tile manager 8.3%, top 23.7%, all 12.8% (218,219 cells) | clean-11 (`make slvt-share CHECK_STAGE=6_final` in its steps) |
| static IR drop per rail, partition and top added | <= 2.5% (1.0% partition, 1.5% top) | VDD 1.78% through a slice and 1.57% through the tile manager (top 1.18%, slice 0.60%, tile manager 0.40%); VSS 1.67% and 1.54% (IR PASS) | clean-11 (`make ir-share` on psc_top-clean-11, psc_slice-clean-11, psc_tile_mgr-clean-11) |
| spoke latency, port to every slice's line banks | <= 5 cycles | 5 | bench `workload` in psc_slice-clean-11 and psc_top-clean-11 |
| max-hold merge with forwarding, decay included | one cycle | one register stage (`psc_merge`, the held window `queue[1:0]`, then `write_data`); unit bench at 2 and 3 lanes passes, and fails on a copy without forwarding; the slice's worst path at SS ends at the merge's write stage (`merge_side[1]` into `u_merge.write_data[35]`), +10.1 ps | `make merge-bench` and `make merge-selftest` (`5ea206e`, `runs/merge.rst`); psc_slice-clean-11 |
| pixels per cycle per slice, eight-view workload | >= 1.0 | 1.859 (1.102 at a 700-cycle read latency) | bench `workload` in psc_slice-clean-11 and psc_top-clean-11 |
| size | about 125,000 cells, 42 SRAMs | 218,219 placed cells without taps, 42 SRAMs | clean-11 (`make slvt-share`) |
| die area (locked goal) | slice 23,430, tile manager 12,730, top 140,240 um2 | 23,197; 12,602; 138,847 um2 | same sign-off runs |
| pins on the die edge | spoke stream west, AXI4 east, frame tick and status north; slice ports east | as required (`doc/integration.rst`, generated by `scripts/pin_table.py` from top-clean-11) | top-clean-11; slice-clean-11 (floorplan check) |
| channels between partitions | <= 10 um | 9.882 to 9.984 um (`scripts/check_top_floorplan.tcl`) | clean-11 |
| routing layers | partitions M1 to M5, top M1 to M7 | no net above M5 in either partition, none above M7 in the top | same sign-off runs |
| port registers within 5% of the period of their mean | 42.1 ps | slice 34.4 ps; tile manager 20.4 ps; top 20.6 ps | same sign-off runs |
| coverage, lines and branches | >= 90% | slice 100% and 99.6%; tile manager 98.8% and 98.6%; top 99.6% and 99.1% | same sign-off runs |
| mutants caught (all / control) | 85% / 70% | slice 96.7% / 95%; tile manager 100% / 90%; top 96.7% / 95% | same sign-off runs |
| DRC and LVS, every level | no violation beyond a stock block's, LVS clean | DRC and LVS pass at all three levels | same sign-off runs |
| every level signs off | SIGNOFF PASS | slice, tile manager and top PASS, lock compared, recorded; `signoff run --release` PASS at each level | same sign-off runs; release runs psc_slice-release-11, psc_tile_mgr-release-11, psc_top-release-11 (`runs/clean-signoff.rst`) |

`signoff/pending` is empty. What is still open, and the weaknesses known:

- **Thin flat margins.** In clean-15 (release 1.0.1) the thinnest flat
  hold is +9.1 ps at FF, the thinnest port group hold +11.4 ps at FF
  (`u_slice1`'s link up) and setup +22.2 ps at SS (the tile manager's AXI
  ports; `runs/port-slack-clean-15.rst`), and the tile manager alone has
  +7.2 ps of hold at FF. Clean-13, the rebuild that release 1.1 starts
  from, has +2.5 ps of flat hold at FF on the tile manager's link down
  (`g_slice[0].u_link_dn.dn_data[58]` into `u_dn_mgr0/skid_data[58]`).
  In clean-11 the thinnest flat hold is +6.0 ps at FF, on the
  tile manager's link down into the top's `u_dn_mgr0` (the 14 worst hold
  paths at FF are all on that link, +6.0 to +8.9 ps); the thinnest port
  group setup is +16.9 ps at SS, on `u_slice1`'s up link into the tile
  manager (clean-11, `runs/port-slack-clean-11.rst`). The tile manager's
  scan inputs in mode func have +19.4 ps of setup at SS, against +95.4 ps
  in clean-9.
- **The inputs' flat window.** Flat timing counts the input budgets from
  the mean arrival over every level's registers, which at FF comes 18.6 to
  19.7 ps before the top's own mean (read on clean-10), so flat setup at
  the inputs comes about 19 ps below the top's own figure at SS and flat
  hold about 19 ps below it at FF. The ECO keeps 30 ps of hold on input
  paths for this (`e566cc8`); the AXI inputs have +37.7 ps of flat hold at
  FF in clean-11 (+2.6 ps in clean-9).
- **Weaknesses.**
  - The ECO's route rounds can leave router markers, which only the
    sign-off DRC judges. Clean-11 and clean-13 had none; in top-clean-12
    both rounds ended with 48 markers in the router's own report (47 at the
    east edge's AXI inputs, among 988 hold delay cells), and the sign-off
    DRC, routing and LVS checks found no violation in the final layout.
    Clean-12's build is gone, so why was not traced
    (`runs/release-1.0-findings.rst`). Its retry after DRT-1231 ran on
    real stops in top-clean-9, top-fix-10, top-clean-12 and top-clean-13.
    On a made-up case it runs with stand-ins for the global and detailed
    routers, which stop once with top-clean-9's two DRT-1231 lines (`make
    eco-retry-check`): the round adds both pins' nets and routes again, and
    ends the stage with an error on a stop that adds no net, on a pin of no
    cell and on another router error; the check fails on three wrong copies
    of the stage (`make eco-retry-check-selftest`). The stand-ins do not
    route, so the check says nothing of the second route's result.
  - Rebuilds are not bit-identical at fixed thread counts: the slice's
    setup at SS was +11.2 ps in clean-10, +10.1 ps in clean-11, +4.9 ps in
    clean-12 and +11.2 ps in clean-13 from the same slice sources. No input
    of its global route stage changed, and two runs of that stage on one
    `cts.odb` at four threads inserted 230 and 231 buffers, while two at
    one thread wrote identical databases (`runs/rebuild-spread.rst`). The
    slice's margin is about this spread. The stage is still run at four
    threads, since release 1.0's layouts are not rebuilt.
  - The swap stage of release 1.0 (`c29c34c`) took the first of the
    paths that `find_timing_paths` returns, one for each path group. At the
    top that is the `rst_n` bound (a `set_max_delay` path with over 400 ps
    of slack), so there it swapped 9 cells that gained nothing (top-clean-11)
    and never reached the worst clocked endpoint; and it looked up an output
    port over the slew limit, or a port endpoint, with `get_pins`, which
    would have stopped the stage with STA-2200. Both are fixed after the
    release (the worst path over every group, ports looked up as ports). The
    stage's loops now run on a made-up case (`make swap-check`) and fail on
    three wrong copies of the stage (`make swap-check-selftest`). On
    clean-11's routed databases the fixed stage makes the same swaps in the
    slice and the tile manager, and at the top it takes the flow's SS setup
    from +0.3 to +4.5 ps (swap-trial-11, `runs/clean-signoff.rst`); in
    clean-12 it took the top from -5.6 to +3.7 ps. Clean-11 was built
    before the fix, so release 1.0's layouts carry the old swaps.
  - The slice's timing rests on ABC's mapping of the whole flattened
    slice, which a small RTL change can move by over 100 ps in units far
    from the change: the latest register arrival of the synthesized slice
    was 727 ps at `da9c3de`, 842 ps at `859ccbe` and 681 ps at `7dd18f4`,
    whose `keep` on `next_active` was chosen among the variants tried by
    that figure (`runs/release-1.0.1.rst`).
  - The read ordering holds an AR only against writes already offered on
    AW. A write that the slice has not yet offered (its tile still in the
    write staging) is not ordered against a read of the same tile in the
    next sweep; this was found by reading the RTL and not simulated, and a
    sweep of 4,080 tiles makes it unlikely outside very short sweeps.
  - The tile manager's `tick_start` run is in `designs/psc_tile_mgr.json`
    only; release 1.1's configuration is at the bench's twelve runs.
  - The bench cannot place a tick in the exact cycle in which a sweep
    deals its last tile while tiles are in flight, since the deal is not
    seen at the ports; the overrun mend is tested there only through a
    sweep with no view enabled (`tick_start`).
  - Hop detection skips scan nets.
  - The ECO's setup session and its hold repair still hold the cells
    between the ports and their first registers; only the swap stage
    changes them.
  - In `flow/scripts/eco.tcl` the route session takes its hold exception
    off the input paths with `unset_path_exceptions`. That also drops the
    constraints' own hold exceptions from inputs for the rest of that
    session. Nothing is timed there after it, and the clock-tree and
    global-route stages read the constraints again after the same step.
  - The ingest registers arrive 93 to 124 ps before the budgets'
    reference at SS and 52 to 76 ps after it at FF (clean-5, clean-7), so
    the spoke inputs pay for their FF hold in SS setup; they missed flat
    setup by 5.8 and 8.4 ps in clean-4 and clean-7, and meet in clean-8,
    clean-9 and clean-11.
  - Flow code is duplicated in the clock trunks, the pad loops, the
    flavour swap (also between the swap stage's setup and slew loops), the
    hand-off `sha256`, the changed-net list of the two ECO stages
    (`eco.tcl` and `eco_function.tcl`, kept apart so that release 1.0's
    stage is not edited) and the kit's Liberty loop of the flat timing and
    the hand-off SDC writer. `rtl/release_1_0/` repeats two RTL files on
    purpose.

The partitions' Liberty views carry the constraints' on-chip-variation
derates on their input constraints, which the model generator leaves out
(`flow/scripts/abstract.tcl`, `runs/flat-timing.rst`).

The top is clocked from its own trunk of buffers along the channels
(`flow/psc_top/clock_trunk.tcl`), and its hops across the slices have a
driver at the source and a receiver where they leave the slice
(`runs/top-route.rst`). The tile manager and the top were closed by the
ECO stage (`make eco ROUTED_STAGE=eco`, `runs/tm-eco.rst`,
`runs/top-route.rst`). The stage now runs in two sessions: setup repair by
sizing and threshold swaps on a global route of its own, then slew and hold
repair and the route of the changed and unwired nets without one
(`flow/scripts/eco.tcl`). The slice's final database comes from threshold
swaps alone on its detailed route (`make swap`, `ROUTED_STAGE = swap` in
`flow/psc_slice/config.mk`), which may give a scan flop another flavour;
slice-route-4 was built before this stage.

The RTL was frozen at `c42f21f` and changed once since, at the top only,
for review case R2-4 (`spoke_ready` now changes only at a clock edge;
`cd8df90`).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis), Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and Python 3 with numpy and pytest. `.ci/run` installs
pytest.

## Test

```
make ci
```

runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at every level, the four-state reset
check, the merge's unit bench, the swap stage's list of pins over the slew
limit on a two-buffer case and its two loops on a made-up case, the ECO
route's retry after DRT-1231 with stand-in routers, the flow of `psc_slice` through detailed
placement with the floorplan and scan check, the scan shift simulation, the
SLVT share, and `signoff run --early` on every level. Steps that don't
depend on each other run side by side on 15 cores: the function checks, the
four-state checks and both partitions' flows start together, and the top is
synthesized once both partitions' placement-stage abstracts exist. Each
step's log is printed in a fixed order at the end, and the last line counts
the steps that passed and failed.

## Build

| command | result |
|---|---|
| `make synth LEVEL=psc_slice` | ORFS synthesis at SS, `build/psc_slice/1_synth.v` |
| `make place LEVEL=psc_slice` | own stages through detailed placement, with the floorplan check |
| `make final timing abstract LEVEL=psc_slice` | clock tree, routing, threshold swaps (the slice) or the ECO stage (the tile manager and the top), fill, GDS, SPEF at SS, TT and FF, and the LEF and Liberty views for the top |
| `make abstract LEVEL=psc_slice ABSTRACT_DB=place` | placement-stage LEF and Liberty, for a top built before its partitions are routed |
| `make place LEVEL=psc_top` | the top on the partitions' views, with its floorplan check (channels, edge margin, partition and port pins) |
| `signoff run signoff/psc_slice.toml` | the sign-off command at one level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks, with a summary table in `build/full_signoff/summary.txt` (hours); `SIGNOFF_FLAGS=--record` writes the record of new layouts, and `--release` is a run of its own after it |
| `make handoff` | the hand-off views of every level in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF and SDC by mode, with a manifest of the commit, the runs and a sha256 for each file |
| `make handoff-check` | reads the views back: the top's timing in a fresh `sta` session against the flat run within 2 ps, LEF and Liberty in openroad, GDS in KLayout; `make handoff-selftest` sees it fail on three bad views (`runs/handoff.rst`) |

`LEVEL` is `psc_slice`, `psc_tile_mgr` or `psc_top`. Every stage writes a
database under `build/LEVEL/` and restarts from the previous one.

The project's own checks cover what the sign-off command does not measure:
the four-state reset check (`make xstate`), a scan shift through every chain
(`make scan-shift`), the merge's one-cycle write-back and forwarding (`make
merge-bench`), the SLVT share (`make slvt-share`), flat timing across both
levels with the port-slack record (`make flat-timing`), and the IR drop of
both levels added per rail (`make ir-share`). Each has a self-test that must
see it fail on a bad input (`xstate-selftest`, `scan-selftest`,
`merge-selftest`, `slvt-selftest`, `flat-selftest`, `ir-selftest`). The
five-cycle spoke bound is a goal of the top's sign-off configuration, so the
sign-off command judges it. No SDC limits the slew on clock paths, so no own
clock-slew check is needed; the sign-off command holds clock-pin slew at TT
to 60 ps.

## Documents

- `doc/spec.rst`: the specification, with floorplan, budgets and clocking
- `doc/interface.rst`: ports, registers and where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: pins, supplies, clock, reset, test, budgets, views
  and open items, for the chip team
- `runs/`: the table of runs and a record of each run that decided something
