# lapeer-psc: PPI scan converter with persistence

This repository holds one implementation of the PPI scan converter of a
marine radar display processor, in ASAP7 at 1.188 GHz (841.7 ps). It takes
the radar's 64-bit spoke stream, keeps the latest 32 spokes in line banks,
and sweeps up to eight 4K views once per frame, merging the decayed old
pixel with a bilinear sample of the spokes and writing it back to frame
memory over a 256-bit AXI4 master. The top `psc_top` holds four hardened
slices `psc_slice` (ten SRAMs each) and a hardened tile manager
`psc_tile_mgr` (two SRAMs).

![Routed top, top-clean-5](runs/psc_top_route.png)

The routed top of run top-clean-5 (the fifth clean run), drawn by
`flow/scripts/route_image.py` from its GDS: the four slices in two columns on the west, the tile manager
east of them with its staging pair at mid-height, the SRAMs in grey, and the
links and the spoke broadcast crossing the east slices on M6 (purple) and M7.

One clean `make signoff`, run from a fresh clone at `f7f74b9` (clean-5,
`runs/clean-signoff.rst`), rebuilt every level to GDS and gave SIGNOFF PASS
at `psc_slice`, `psc_tile_mgr` and `psc_top`, with the lock compared and the
record written (`runs/signoff.csv`). The own checks of the same run pass
(floorplan, four-state, scan shift through all 24 chains, SLVT share, IR
share and every self-test) but one: flat timing misses setup at SS by 8.3 ps
at the tile manager's AXI write handshake (`m_axi_awready` and
`m_axi_wready` into `u_axi_writer`) and by 5.0 ps at `m_axi_arready` into
the AXI reader's address registers. The tile manager's flow-only hold margin
on those inputs had put two RVT delay cells (238 ps at SS) on each
write-handshake input net. The margin is now on `m_axi_arready` alone, with
25 ps of flow-only setup margin on the three handshake inputs (`431d6c6`).
The sixth run (clean-6), from that commit, was stopped after the
partitions' flows. The detailed route had made one of the tile manager's
port paths 31.3 ps slow (`s1_up_valid` into `u_link_up.up_ready`). The
threshold-swap stage held port-path cells, so it could not repair that path
and ended at -23.8 ps. The stage now swaps those cells as well (`f476cac`).
On a copy of clean-6's routed tile manager it ends at +11.0 ps. The seventh
run (clean-7) started from that commit at 07:47; its state is in the list
below the table. Release
1.0 is therefore not made. Each figure below names the run that made it and
the commit that the run built from. Timing through the SRAMs rests on their
typical-only view with a 10% derate, so it is an estimate, and so are the
SRAM power and IR drop.

| target | specification's limit | measured | run, commit |
|---|---|---|---|
| clock, setup at SS, mode func | 841.7 ps (1.188 GHz), WNS >= 0 | slice +10.1 ps; tile manager +9.7 ps; top +10.1 ps | clean-5 (`f7f74b9`, fresh clone, `make signoff`): its sign-off runs psc_slice-clean-5, psc_tile_mgr-clean-5, psc_top-clean-5 |
| hold at FF, mode func | met | slice +9.9 ps; tile manager +13.2 ps; top +9.0 ps | same runs |
| flat timing across both levels, four slice contexts | setup and hold met at SS and FF | **not met** in clean-5: setup -8.3 ps at SS (`m_axi_awready`, `m_axi_wready` into the tile manager's AXI writer; `m_axi_arready` -5.0 ps); func_ff (hold +9.0 ps), shift_ss and shift_ff pass; the spoke inputs meet. Met before on the stage-by-stage layouts (top-eco-2, slice-route-4, tm-eco-7: +4.6 ps setup, +5.6 ps hold); **not met** in clean-7 either: setup -8.4 ps at SS (`spoke_data[18]`), hold -0.2 ps at FF (`m_axi_rdata[2]`); missed in three clean builds, so listed with its best figure (-5.8 ps, clean-4) in `signoff/pending` | `make flat-timing FLAT_STAGE=after` in clean-5's `make signoff` (`f7f74b9`); `runs/flat-timing.rst` for top-eco-2; clean-7 (`f476cac`) |
| port slack of every group, every context, before and after the rebudget | recorded | recorded in `runs/flat-timing.rst` before the rebudget and after it on top-eco-2; clean-5's port-slack step passed (worst hold 11.2 ps, tile manager link down, func FF), its table not committed | flat before (top-route-1, `4eb470d`) and after (top-eco-2, `e605c44`); clean-5 |
| one slice constraint set and abstract for all four placements | unchanged in every context | one set; the slice signs off on it (SIGNOFF PASS), and the top on its views | psc_slice-clean-5, psc_top-clean-5 |
| uncertainty | setup 25 ps, hold 8 ps | 25 ps and 8 ps in every level's SDC, held by the sign-off command's `sdc` check at 3 corners | psc_slice-clean-5, psc_tile_mgr-clean-5, psc_top-clean-5 |
| input and output delay | spoke 460 ps, AXI4 340 ps, frame tick and status 380 ps | budgets as specified, met in the top's sign-off; the flow alone keeps 20 ps more setup on the spoke inputs and, in the tile manager, 35 ps more hold on `m_axi_arready` and 25 ps more setup on `m_axi_arready`, `m_axi_awready` and `m_axi_wready` (from `431d6c6`) (flow-only blocks in `constraints/`) | psc_top-clean-5 |
| no asynchronous clocks | one clock | `clk` only; 0 unlisted crossings at every level (the top lists `rst_n` and 80 constant outputs) | same sign-off runs |
| scan shift at 200 MHz, mode shift | setup and hold met | met at every level in its sign-off run | same sign-off runs |
| full scan | every flip-flop but the synchronizer | 34,576 scan flops in 24 chains (967 to 1,639 a chain); the shift simulation at 5.0 ns passes through every chain | clean-5 (`make scan-shift LEVEL=psc_top CHECK_STAGE=6_final` in its `make signoff`) |
| clock gating | gates in the RTL | 8 clock gates a slice, 50 in the tile manager, 24 in the top | final netlists of the same runs |
| starting utilization, slice and tile manager | 56% | 55.7% and 55.8% (floorplan check); 58.1% and 62.1% placed at the end | clean-5 |
| SLVT share of cells | <= 32% | slice 12.6%, tile manager 8.5%, top 22.7%, all 12.8% (217,752 cells) | clean-5 (`make slvt-share CHECK_STAGE=6_final` in its `make signoff`) |
| static IR drop per rail, partition and top added | <= 2.5% (1.0% partition, 1.5% top) | VDD 1.81% through a slice and 1.68% through the tile manager (top 1.21%, slice 0.60%, tile manager 0.47%); VSS 1.67% and 1.59% (IR PASS) | clean-5 (`make ir-share` on psc_top-clean-5, psc_slice-clean-5, psc_tile_mgr-clean-5) |
| spoke latency, port to every slice's line banks | <= 5 cycles | 5 | bench `workload`, psc_slice-full-7 and psc_top-full-5 |
| max-hold merge with forwarding, decay included | one cycle | one register stage (`psc_merge`, the held window `queue[1:0]`, then `write_data`); unit bench at 2 and 3 lanes passes, and fails on a copy without forwarding; worst path into the window +10.4 ps at SS | `make merge-bench` and `make merge-selftest` (`5ea206e`); `scripts/merge_timing.tcl` on slice-route-4 (`runs/merge.rst`) |
| pixels per cycle per slice, eight-view workload | >= 1.0 | 1.859 (1.102 at a 700-cycle read latency) | bench `workload`, psc_slice-full-7 and psc_top-full-5 |
| size | about 125,000 cells, 42 SRAMs | 217,752 placed cells without taps, 42 SRAMs | clean-5 (`make slvt-share`) |
| die area (locked goal) | slice 23,430, tile manager 12,730, top 140,240 um2 | 23,197; 12,602; 138,847 um2 | same sign-off runs |
| pins on the die edge | spoke stream west, AXI4 east, frame tick and status north; slice ports east | as required (`doc/integration.rst`, generated by `scripts/pin_table.py`) | top-route-7; slice-route-4 (floorplan check) |
| channels between partitions | <= 10 um | 9.88 to 9.98 um (`scripts/check_top_floorplan.tcl`) | top-route-7 |
| routing layers | partitions M1 to M5, top M1 to M7 | no net above M5 in either partition, none above M7 in the top | same sign-off runs |
| port registers within 5% of the period of their mean | 42.1 ps | slice 34.4 ps; tile manager 10.7 ps; top 20.2 ps | same sign-off runs |
| coverage, lines and branches | >= 90% | slice 100% and 99.6%; tile manager 98.8% and 98.6%; top 99.6% and 99.1% | same sign-off runs |
| mutants caught (all / control) | 85% / 70% | slice 96.7% / 95%; tile manager 100% / 90%; top 96.7% / 95% | same sign-off runs |
| DRC and LVS, every level | no violation beyond a stock block's, LVS clean | DRC and LVS pass at all three levels | same sign-off runs |
| every level signs off | SIGNOFF PASS | slice, tile manager and top PASS, lock compared, from one clean `make signoff` | same sign-off runs |

`signoff/pending` holds two rows of the project's own: `clean_signoff` (no clean run has passed every step) and `flat_timing` (flat timing of a clean run, missed in three clean builds, best figure -5.8 ps of setup at SS in clean-4). What is still open:

- Flat timing of the clean run (above), and the seventh clean run
  (clean-7, `f476cac`, 07:47 to 12:29, STEPS FAIL, 3 of 24):
  - `psc_slice`: SIGNOFF PASS (setup +4.9 ps at SS, hold +9.3 ps at FF).
  - `psc_tile_mgr`: SIGNOFF FAIL on one check, `clocks`. One port register
    of 1,744 (`g_slice[0].u_link_dn.header_q[2]`) arrives 44.2 ps before
    the mean at SS, against the 42.1 ps limit. Setup (+11.0 ps), hold
    (+10.6 ps), IR, DRC and LVS pass. The clock balancer could delay only
    the inputs of branches, and this register sat alone beside 14
    buffers. It now delays such a register at its own pin (`002dc29`). On
    clean-7's placed tile manager the tree's spread at SS is 20.2 ps
    against 63.9 ps (trial t8). A whole tile-manager flow at that commit
    (trial t9, scratch clone, without the lock) gives SIGNOFF PASS, with
    the port registers within 20.4 ps of their mean; the top was not
    rebuilt on it.
  - `psc_top`: SIGNOFF FAIL on `levels` alone, because the tile manager's
    run failed. Setup +21.0 ps, hold +5.7 ps, IR 1.24%, DRC and LVS pass.
  - Flat timing fails: setup -8.4 ps at SS on the spoke inputs, and hold
    -0.2 ps at FF on `m_axi_rdata[2]` into the tile manager. The other
    own checks pass (IR share VDD 1.83%, SLVT, scan, four-state,
    floorplan, self-tests).
  - Flat timing of the clean runs has now missed in three builds
    (clean-4, clean-5, clean-7), each time at a top input path. The spoke
    inputs' cause stays: the ingest registers arrive 93 to 124 ps before
    the budgets' reference at SS, and after it at FF. So their FF hold is
    paid in SS setup, and the top's last hold repair spends the flow's
    20 ps margin. Bringing those registers nearer the reference in the
    top's tree has not been tried.
- Release 1.0: `signoff run --release` was run at
  every level on clean-5's build, and `make handoff` wrote the views from
  it (`runs/handoff.rst`), but the release waits on one clean run in which
  every step passes.
- The ECO's route rounds can leave router markers, which only the sign-off
  DRC judges (none in clean-5). Rebuilds are not bit-identical at fixed
  thread counts (the slice's global-route TNS was -576.4 ps in clean-4 and
  -577.6 ps in clean-5). The swap stage's slew swap has never been tried on a bad
  input, and hop detection skips scan nets. The ECO's setup session and
  its hold repair still hold the cells between the ports and their first
  registers; only the swap stage now changes them. In `flow/scripts/eco.tcl` the
  route session takes its hold exception off the input paths with
  `unset_path_exceptions`, which also drops the constraints' own hold
  exceptions from inputs for the rest of that session; nothing is timed
  there after it, but the clock-tree and global-route stages now read the
  constraints again after the same step. Flow code is duplicated in the
  clock trunks, the pad loops, the flavour swap and the hand-off `sha256`.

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
check, the merge's unit bench, the flow of `psc_slice` through detailed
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
