# lapeer-psc: PPI scan converter with persistence

This repository holds one implementation of the PPI scan converter of a
marine radar display processor, in ASAP7 at 1.188 GHz (841.7 ps). It takes
the radar's 64-bit spoke stream, keeps the latest 32 spokes in line banks,
and sweeps up to eight 4K views once per frame, merging the decayed old
pixel with a bilinear sample of the spokes and writing it back to frame
memory over a 256-bit AXI4 master. The top `psc_top` holds four hardened
slices `psc_slice` (ten SRAMs each) and a hardened tile manager
`psc_tile_mgr` (two SRAMs).

![Top level after placement](runs/psc_top_place.png)

The picture is the top after detailed placement on placement-stage abstracts
of the partitions (run `top-place-1`): slices in grey on the west, the tile
manager on the east, and the top's own cells in the channels.

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model and every level through detailed placement are in place. The slice is
routed to GDS and signed off at its own level (SIGNOFF PASS, run
psc_slice-full-4; see `runs/slice-route.rst`). The tile manager does not route yet: its
staging pair blocked global routing across the block's width, and with
columns of rows beside the pair the first global route is clear but 609
overflows remain after repair (`runs/tm-route.rst`). The top waits for it.
`signoff/pending` lists every open item.

| target | specification's limit | measured | run, commit |
|---|---|---|---|
| clock, setup at SS | 841.7 ps, WNS >= 0 | slice +8.2 ps after routing; at placement tile manager -17.7 ps, top -22.9 ps | `slice-route-3` (`c9a1ecd`), `tm-place-3` (`441874f`), `top-place-1` (`3cd1d2b`) |
| hold at FF | met | slice +3.5 ps; others not routed | `slice-route-3` |
| pixels per cycle per slice, eight-view workload | >= 1.0 | 1.859 | bench `workload`, `5fce24c` |
| spoke latency, port to every slice's line banks | <= 5 cycles | 5 | bench `workload`, `5fce24c` |
| starting utilization, slice and tile manager | 56% | 55.8% and 55.9% | `slice-place-4`, `tm-place-3` |
| SLVT share of cells | <= 32% | slice 10.6%, tile manager 5.8%, top 23.1% | `slice-place-4`, `tm-place-3`, `top-place-1` |
| static IR drop per rail | <= 2.5% (1.0% partition, 1.5% top) | slice 0.70%; others not run | `slice-route-3` |
| channels between partitions | <= 10 um | 9.84 to 9.98 um | `top-place-1` |
| coverage, lines and branches | >= 90% | pass at every level (slice 100% and 99.6%) | `signoff --only coverage`, `5fce24c` |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 29/19, tile manager 30/18, top 29/19 | `signoff --only mutants`, `5fce24c` |

Each run is described in `runs/`. Timing through the SRAMs rests on their
typical-only view with a 10% derate, and the top's figures on
placement-stage abstracts of the partitions, so both are estimates.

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
bench, coverage and mutant checks at every level, the four-state reset check, the
flow of `psc_slice` through detailed placement with the floorplan and scan
check, the scan shift simulation, the SLVT share, and `signoff run --early`
on every level. Its last line counts the steps that passed and failed.

## Build

| command | result |
|---|---|
| `make synth LEVEL=psc_slice` | ORFS synthesis at SS, `build/psc_slice/1_synth.v` |
| `make place LEVEL=psc_slice` | own stages through detailed placement, with the floorplan check |
| `make abstract LEVEL=psc_slice` | placement-stage LEF and Liberty for the top |
| `make place LEVEL=psc_top` | the top on the partitions' abstracts |
| `signoff run signoff/psc_slice.toml` | the sign-off command at one level |

`LEVEL` is `psc_slice`, `psc_tile_mgr` or `psc_top`. Every stage writes a
database under `build/LEVEL/` and restarts from the previous one.

## Documents

- `doc/spec.rst`: the specification, with floorplan, budgets and clocking
- `doc/interface.rst`: ports, registers and where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
