# Caloundra-GEMM

Caloundra-GEMM is a BF16/FP8 matrix macro for a training accelerator on ASAP7
at 900 MHz. It multiplies a 16 x 256 block of A by a 256 x 16 block of B and
returns the 16 x 16 FP32 result. Sixteen hardened tiles of 4 x 4 processing
elements do the arithmetic, and the top holds eight 256x128 operand SRAMs,
four 64x64 result SRAMs, the load link, the merge adders, the register port
and the sequencer. The die arrays 512 copies, abutted east to west.

![Placed top level: the 4 x 4 tile array, the operand SRAMs in the west strip and the merge units in the south strip](runs/caloundra_gemm_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the tile's port
budgets in [doc/budgets.rst](doc/budgets.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the tests and checks in
[doc/verification.rst](doc/verification.rst), notes for the chip team in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The RTL is frozen at commit `e18cc1c`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

The tile is signed off: its first whole `signoff run` gave SIGNOFF PASS
(r06). The top's first pass reached global route with no overflow (r07),
and its detailed route was still running when this record was made, so the
top's GDS, its whole sign-off run and the project's checks on the routed top
are open. Nothing at the top is signed off.

## Targets and results

Tile figures come from the build and sign-off run of r06, whose inputs equal
commit `2807576`; function figures from the sign-off runs named. Figures at
the top rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 63.0 MACs per cycle per PE column | 63.02 (252.06 MACs per cycle, 4 columns) | bench `workload`, r06 |
| Block latency | at most 350 cycles | 344 | bench `workload`, r06 |
| Bench | BENCH PASS in every run | 11 of 11 runs | r06; top `--only bench` on `e18cc1c` |
| Coverage | 90% lines and branches | tile 100% and 100%; top passes (3 of 3 items) | r06; top `--only coverage` on `e18cc1c` |
| Mutants | 26 of 30, 14 of 20 | tile 28 of 30, 19 of 20; top 28 of 30, 18 of 20 | r06; top `--only mutants` on `e18cc1c` |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks passed | [r06](runs/r06_tile_signoff.rst) |
| Top sign-off | SIGNOFF PASS | open | |
| Setup at SS, tile | no violation | +17.7 ps | r06 |
| Hold at FF, tile | no violation | +11.4 ps | r06 |
| Setup and hold, top and flat | no violation at any corner | top at global route: setup -34.5 ps on 11 `link_out_data` endpoints, hold repaired to a 20 ps margin (estimates); flat open | [r07](runs/r07_top_first_pass.rst) |
| Tile size | about 23,000 cells (46,000 in the limits) | 27,098 synthesised, 31,149 routed; PE_COLS = 4 | [r01](runs/r01_tile_sizing.rst), r06 |
| Top's own logic | about 16,000 cells (32,000 in the limits) | 22,549 synthesised, 26,197 placed | r07 |
| SLVT share | at most 35% of cells | tile 5.5% routed | r06 |
| Outline | 1.2:1 | 482.76 x 402.30 um | [r04](runs/r04_top_placement.rst) |
| Tile | square, 58% starting utilisation | 78.57 um square, 58.3% after the scan swap, 64.3% routed | r06 |
| Channels | at most 10 um | 7.83 um | r04 |
| Clock insertion and skew | at most 595 ps and 100 ps at every corner, tiles included | tile alone at SS: 143 to 191 ps; whole macro at SS after the tree (estimate): about 452 to 619 ps, skew about 167 ps, so both miss; flat after routing open | r06, r07 |
| Static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.73% from the via-stack points; top open | r06 |
| Idle power | at most 15% of full load | open | |
| Routing | no overflow, no router marker, no open or short | tile clean; top: no global-route overflow, detailed route open | r06, r07 |
| DRC, LVS | clean | tile: pass (LVS traces metal to pins; ASAP7 has no LVS deck) | r06 |
| Scan | full scan, chains shift | tile: one chain of 2,074 flops shifts in simulation | `make scan-shift-tile` |
| Reset | no control output unknown after reset | RTL: pass | `make xprop-rtl` |

## Tools

- `signoff` (the project's sign-off command, 1.6d), which judges every check.
- Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog.
- Python 3 (standard library only) for the model, the case generator, the
  floorplan scripts and the checks, and KLayout's Python module for the GDS.
- GNU make and the ASAP7 platform of OpenROAD-flow-scripts, used where it lies
  in `$FLOW_HOME/platforms/asap7`.

## Tests

```
make test
```

runs what CI runs (`.ci/run`): the model's self-test with the check that the
committed cases regenerate byte for byte, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile through
placement with the floorplan check and its own failing case, and `signoff
run --early` at both levels. It ends with a line `ci: N passed, M failed`.

`make signoff` rebuilds both levels from the RTL to GDS, writes the hand-off
views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC of the top), runs `signoff run` at each level and then the project's
own checks, which sign-off does not make:

| Target | Checks |
|---|---|
| `flat-timing` | setup and hold flat across the hierarchy at each corner, and the Liberty views within 10 ps of flat timing on interface paths |
| `clock-insertion` | flat insertion at most 595 ps and skew at most 100 ps at each corner, tiles included |
| `abutment` | link pins of two abutted macros meet, with setup and hold across the link |
| `vt-mix` | SLVT at most 35% per level and overall |
| `utilisation` | the tile's core and the top's strips |
| `idle-power` | standard-cell power idle against full load, at most 15% |
| `scan-shift` | a shift through every chain of the final netlists |
| `xprop` | four-state reset simulation of the RTL and the final netlists |

Each has a `-selftest` target that passes only when the check fails on a bad
input. A stage of the flow reruns only when the content of its inputs
changes. `make pictures` redraws the placement pictures in `runs/`, and
`make ir-sources` rewrites the IR feed points from both power grids.

## Closed and open

Closed in this milestone: scan chains stitched at both levels, the clock
trees, routing, fill and GDS of the tile, the tile's whole sign-off run,
the project's checks with their self-tests, `make signoff` and `make
handoff`, coverage in CI, the second review's cases (S1 to S3 in
[doc/design_review.rst](doc/design_review.rst)), and the RTL freeze.

Open:

- the top's detailed route, GDS and whole sign-off run, and the project's
  checks on the routed top (flat timing, insertion and skew, idle power,
  abutment, scan shift and the netlist reset simulation);
- the clock tree of the whole macro misses both limits on the estimate
  after the tree (about 619 ps against 595, and about 167 ps of skew against
  100): the register tree's late tail in the north band and the spread of
  the tile pins need a tree of our own design;
- the B stream's valid and last travel through every tile but are never
  read, which the tile's mutant survivors show;
- the top has no clock gates of its own, so idle power rests on the tiles'
  gates;
- the stage timing summaries (`*_timing.rpt`) give the worst slack of the
  first path group only; at the top that is not the worst path, so top
  figures are taken from sign-off and the project's checks.
