# Caloundra-GEMM

Caloundra-GEMM is a BF16/FP8 matrix macro for a training accelerator on ASAP7
at 900 MHz. It multiplies a 16 x 256 block of A by a 256 x 16 block of B and
returns the 16 x 16 FP32 result. Sixteen hardened tiles of 4 x 4 processing
elements do the arithmetic, and the top holds eight 256x128 operand SRAMs,
four 64x64 result SRAMs, the load link, the merge adders, the register port
and the sequencer. The die arrays 512 copies, abutted east to west.

![Routed top level of r24, release 1.0: the 4 x 4 tile array, the operand SRAMs in the west strip and the merge units in the south strip, cells coloured by unit](runs/caloundra_gemm_route.png)

## Release 1.0

Release 1.0 is commit `dd22d09`. Run r24
([runs/r24_release.rst](runs/r24_release.rst)) built it with `make signoff
NUM_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of that commit,
with an empty `build/`: from the RTL to GDS, the ECO stage, the hand-off
views, both whole sign-offs and the project's checks.

- **gemm_tile: SIGNOFF PASS**, 26 checks passed.
- **caloundra_gemm: SIGNOFF PASS**, 29 checks passed, `rebuilt` (11 of 11)
  among them: the committed LEF, Liberty at SS, TT and FF, hand-off SDCs
  and pin order equal the rebuild byte for byte.
- **Project checks: all pass** (`flat-timing`, `clock-insertion`,
  `abutment`, `vt-mix`, `utilisation`, `idle-power`, `scan-shift`,
  `xprop`).
- `signoff run --release` at each level on the same build, with
  signoff/pending empty: **PASS at both levels** (tile 27 checks, top 30,
  the `record` check of the figures among them).

Release 1.0 rebuilds from its commit: `git checkout dd22d09` in a clean
clone, then `make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`. Commits
after it carry the release 1.1 work below, which changes the default build,
so `make signoff` on the present head builds that work and not release 1.0.
Every figure in the targets table is r24's unless its row names another
run. Figures of the top rest on the SRAMs' typical-only views and are
estimates.

## Release 1.1

Release 1.1 takes out the top's idle power and the cells that serve no
function, buffers every port, and finds the cause of the top's hold cells,
with the same limits. r31 ([runs/r31_release_1_1_build.rst](runs/r31_release_1_1_build.rst))
built it with `make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record` from a
clean clone of `d3c66ee`, and went on from the ECO stage at `4a7cd48`. Its
top failed sign-off on the clock slew of 19 flops behind the sequencer's
gate. r32 and r33 ([runs/r32_top_clock_slew.rst](runs/r32_top_clock_slew.rst))
reran the top from r31's routed database: the ECO stage now buffers groups
of clock pins over 48 ps at TT (`2ed1ec1`, four buffers), and the last hold
round measures them again on the ECO's extraction (`2057025`, one buffer).
The tile and the top's stages up to detailed route are r31's.

- **gemm_tile: SIGNOFF PASS** (26 checks, r31 and again in r32 on the same
  database), and `signoff run --release` PASS (27 checks, r31): setup
  +30.8 ps at SS, hold +7.0 ps at FF.
- **caloundra_gemm (r33, `9dfe40c`)**: the whole sign-off passed 28 checks
  and failed one, `levels`, because the tile's own sign-off was not in that
  build's folder; with r32's tile sign-off of the same GDS (PASS) copied in,
  `signoff run --only levels` passed. **The top is not yet signed off by a
  whole run.** Clock slew: 0 of 5,061 pins over (worst 46.9 ps at TT), and
  `rebuilt` 11 of 11 with the renewed views. Setup +27.7 ps at SS, hold
  +0.4 ps at FF.
- **Project checks**: `flat-timing` passes in the functional and the scan
  shift mode (r32 and r33); `clock-insertion` fails on the flat skew at SS
  (115.6 ps against 100 ps, r32; TT and FF pass); `abutment`, `vt-mix`,
  `utilisation` and `idle-power` (4.18%, estimate) pass on r32; `scan-shift`
  and `xprop` were not run on r32 or r33 (they passed on r24's netlists).
- `handoff/` holds r33's views of the top; `runs/signoff.csv` holds the
  figures of r33's whole run (its power leaves out the tiles' own runs).
  `signoff run --release` was not run on r33's top.

What release 1.1 changes, against release 1.0's r24: the tile from r31, the
top from r33 where the row names no other run (figures of the top rest on the
SRAMs' typical-only views and are estimates):

| Figure | Release 1.0 (r24) | Release 1.1 |
|---|---|---|
| Setup at SS, tile and top (sign-off) | +23.5 ps, +23.6 ps | +30.8 ps, +27.7 ps |
| Hold at FF, tile and top (sign-off) | +11.9 ps, +6.4 ps | +7.0 ps, +0.4 ps |
| Flat setup at SS, hold at FF | +12.2 ps, +6.4 ps | +16.9 ps, +0.4 ps |
| Flat clock skew judged at SS (limit 100 ps), insertion | 86.1 ps, at most 416.2 ps | 115.6 ps (r32), at most 535.3 ps (r31) |
| Clock slew at the flops (60 ps at TT) | no pin over | no pin over (r31: 19 pins, worst 128.9 ps) |
| Hold cells of the top's tree stage | 5,025 | 1,561 (r31) |
| Port buffers | tile: HB3xp67 delay cells | tile: 359 BUFx4f; top: 158 BUFx4f |
| Cells placed and routed, tile and top's own | 29,644, 34,894 | 28,596, 32,714 (r32; r33 adds one clock buffer) |
| Sign-off power at TT, tile and top | 3.35 mW, 139.48 mW | 3.30 mW, 132.8 mW (r32; r33's run, without the tile's run in its folder, read 79.96 mW, which is not comparable) |
| Idle against full load (standard cells, TT, estimate) | 11.90 against 90.94 mW (13.08%) | 3.53 against 84.54 mW (4.18%, r32) |

- **The top's own clock gates** (13 gates: four operand bitmaps, two feeds,
  four merge units, the result port, the sequencer and the register port's
  controls), each on a tap of its own beside the trunk, with `scan_en` as
  test enable. The plan was reviewed before its RTL (G1 to G20 in
  [doc/design_review.rst](doc/design_review.rst)); four placements were
  tried ([r28](runs/r28_top_clock_gates.rst)). The link capture register
  stays ungated, since its gate's enable from `link_in_valid` missed by
  106.1 ps at SS.
- **The cause of the tree-stage hold cells**
  ([r26](runs/r26_release_rebuild_hold_cause.rst)): 4,210 of release 1.0's
  5,025 mended scan hops, which have +17.6 ps of hold at FF on one clock
  leaf against the 20 ps repair margin, and 47% of hops crossed leaves. Hold
  is now repaired in two passes (scan inputs to 10 ps, the rest to 20 ps),
  and every chain is linked again leaf by leaf after the tree.
- **A buffer at every port**: BUFx4f at all 359 tile ports in place of the
  HB3xp67 delay cells ([r27](runs/r27_tile_port_buffers.rst)), and every top
  signal port with a load buffered (158 in r31).
- **ECO threshold swaps under 30 ps** of setup (`ECO_SETUP_TARGET_PS`), and
  a last hold round on the ECO's own extraction.
- `make power-breakdown` splits the idle-power windows by the top's clock
  tree and gates, the top's registers and logic by unit, and the tiles'
  clock network, registers and logic.

Still to do for release 1.1: a whole sign-off of r33's top with the tile's
run in the same build, `signoff run --release` on it, the
project checks that r33 did not run (`clock-insertion`, `abutment`,
`vt-mix`, `utilisation`, `idle-power`, `scan-shift`, `xprop`), one clean
`make signoff` of the present head, and the rows of signoff/pending.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 63.0 MACs per cycle per PE column | 63.02 (252.06 MACs per cycle, 4 columns) | bench `workload`, r24 |
| Block latency | at most 350 cycles | 344 | bench `workload`, r24 |
| Bench | BENCH PASS in every run | tile 11 of 11, top 15 of 15 | sign-off `bench`, r24 |
| Coverage | 90% lines and branches | tile 100% and 100% (210 lines, 99 branches), top 100% and 100% (744 lines, 309 branches) | sign-off `coverage`, r24 |
| Mutants | 26 of 30, 14 of 20 | tile 28 of 30, 19 of 20; top 28 of 30, 18 of 20, the same survivors as r16, none of which can be seen at the ports ([doc/verification.rst](doc/verification.rst)) | sign-off `mutants`, r24 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | [r24](runs/r24_release.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | [r24](runs/r24_release.rst) |
| Setup and hold, tile | no violation | setup +23.5 ps at SS, hold +11.9 ps at FF (all modes and corners) | sign-off `slack`, r24 |
| Setup and hold, top | no violation at any corner | with the tile's views: setup +23.6 ps at SS, hold +6.4 ps at FF, over the `func`, `shift` and `scan_enable` modes at SS, TT and FF (r16: setup -32.1 ps at SS on 14 `link_out_data` ports) | sign-off `slack`, r24 |
| Setup and hold, flat | no violation at any corner | setup +12.2 ps at SS, +168.0 ps at TT, +255.0 ps at FF; hold +27.9, +15.6 and +6.4 ps | `make flat-timing`, r24 |
| Slew | at most 320 ps on every pin at every corner | no pin over in any mode or corner; worst 258.5 ps (top) and 246.8 ps (tile) at SS (r16: 11 pins over at SS, worst 459.5 ps) | sign-off `electrical`, r24 |
| Views against flat timing | within 10 ps on interface paths at each corner | r24, functional mode: tile pins within 5.5 ps, top ports within 9.8 ps (setup at SS) at every corner; r33, functional and scan shift modes: tile pins within 3.6 ps, top ports within 5.9 ps at every corner, every tile and top scan port timed in each view | `make flat-timing`, r24 and r33 |
| Tile size | about 23,000 cells (46,000 in the limits) | 27,338 synthesised, 29,644 placed and routed; PE_COLS = 4 | [r01](runs/r01_tile_sizing.rst), r24 |
| Top's own logic | about 16,000 cells (32,000 in the limits) | 22,559 synthesised, 34,894 placed and routed (clock tree, hold and port buffers included) | r24 |
| SLVT share | at most 35% of cells | tile 5.4%, top 5.1%, whole macro 5.4% | `make vt-mix`, r24 |
| Outline | 1.2:1, die area at most 194,215 um2 (top) and 6,174 um2 (tile) | 482.76 x 402.30 um (194,214 um2) and 78.57 um square (6,173.2 um2), frozen in `c09a044` | [r04](runs/r04_top_placement.rst), r24 |
| Tile | square, 58% starting utilisation | 78.57 um square, 58.9% at the start with scan flops, 63.4% routed | `make utilisation`, r24 |
| Channels | at most 10 um | 7.83 um | r16 |
| Clock insertion and skew | at most 595 ps and 100 ps at every corner, tiles included, after the derate | skew judged without the derate on the shared trunk, as the architecture budgets it: 86.1 ps at SS, 64.9 at TT, 63.9 at FF (whole path 99.0, 74.6 and 72.1 ps); insertion at most 416.2 ps at SS (r19, without the ECO stage's clock balance: 110.0 ps judged at SS) | `make clock-insertion`, r24 |
| Static IR drop | at most 3% per rail (0.75% tile, 2.25% top, split moved at the outline freeze) | tile 0.098% on VDD and 0.090% on VSS; top 2.01% on VDD and 2.03% on VSS with the bump model of [r15](runs/r15_top_ir_trials.rst) | sign-off `ir`, r24 |
| Idle power | at most 15% of full load | 13.08%: 11.90 mW idle against 90.94 mW at full load (standard cells, TT, zero-delay activity; estimate) | `make idle-power`, r24 |
| Power at full load | none set | top 139.48 mW over the whole bench run with the 16 tiles and SRAMs (macros 118.87 mW: the tiles at their own run's figure, the SRAMs' Liberty and the limits' `macro_mw`, as sign-off's own instance list reads in [r31](runs/r31_release_1_1_build.rst); estimate), tile 3.35 mW, at TT | sign-off `power`, r24 |
| Routing | no overflow, no router marker, no open or short | tile and top clean; the top's ECO reroute ended with 0 violations | sign-off `routing`, r24 |
| DRC, LVS | clean | tile and top pass | sign-off `drc` and `lvs`, r24 |
| Scan | full scan, chains shift | tile: one chain of 2,074 flops; top: 17 chains, 38,237 stages, every chain shifts | `make scan-shift`, r24 |
| Reset | no control output unknown after reset | RTL and final netlists: pass | `make xprop`, r24 |
| Abutment | link pins meet, link timed across the edge | 276 link pins meet; hand-off views: setup +96.9 ps at SS, hold +161.0 ps at FF; flat across two copies: setup +95.3 ps at SS, hold +158.1 ps at FF; pass at SS, TT and FF | `make abutment`, r24 |

ASAP7 has no LVS deck: sign-off's LVS traces the GDS's metal to every pin.

## Documents

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the tile's port
budgets in [doc/budgets.rst](doc/budgets.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the tests and checks in
[doc/verification.rst](doc/verification.rst), notes for the chip team in
[doc/integration.rst](doc/integration.rst), the released views in
[handoff/README.rst](handoff/README.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## History

The RTL was frozen at commit `e18cc1c`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Two such
changes have been made since, neither changing a functional output: the
assertions of `55fa7c5` (reasons in [r09](runs/r09_top_route_signoff.rst)),
and the tiles' `scan_in` on the top's `scan_in[c]` ports (`be66042`, for
r09's equivalence miss at the tiles' pins).

r23 ([runs/r23_clean_release.rst](runs/r23_clean_release.rst)) was the first
clean `make signoff` with every check passing but one: the top failed
`rebuilt` on the order of the SRAMs' two derate lines in four hand-off SDCs,
which OpenSTA's `write_sdc` does not keep. `405ff19` writes them sorted and
`adbca93` commits the SDCs so written; r24 is the clean build of the commit
that carries the fix, and its figures equal r23's. r22
([runs/r22_release_eco_balance.rst](runs/r22_release_eco_balance.rst)) was
the same flow resumed on r19's build, r21
([runs/r21_clock_eco.rst](runs/r21_clock_eco.rst)) tried the clock balance
in the ECO stage on copies of r19's routed top, and r19
([runs/r19_release_build.rst](runs/r19_release_build.rst)) was the last
build without it.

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
placement with the floorplan check and its own failing case, `signoff
run --early` at both levels, and the top through its power grid with the
top's floorplan check and its two failing cases (`make top-check
top-check-selftest`). It ends with a line `ci: N passed, M failed`.

`make signoff` rebuilds both levels from the RTL to GDS, passes each routed
database through the ECO stage (`flow/eco.tcl`: at the top, the clock tree
is first balanced again on the routed extraction (`flow/top_clock_eco.tcl`,
planned in a run with the slow corner alone); cells on setup misses and
drivers of pins over the slew limit go to a faster threshold flavour of the
same footprint, which needs no routing (`flow/eco_vt_swap.tcl`); where the
clock balance changed the tree or an endpoint still misses hold, slew is
repaired with a margin, hold is repaired, every wire is routed again and
the swaps run once more on the new extraction),
writes the hand-off views
(`make handoff`: GDS, LEF and Liberty at SS, TT and FF of the top and the
tile, the top's netlist, SPEF, pin order and the constraints of both modes at
each corner with port delays as numbers), runs `signoff run` at each level in
three modes (`func`, `shift`, and `scan_enable`, which times `scan_en` itself
at the shift period) and then the project's own checks, which sign-off does
not make. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the build.
`SIGNOFF_ARGS="--record --release"` applies sign-off's release bars as well,
under which an open item fails; for release 1.0 they were run on r24's
build after it, one `signoff run --release` a level (the two flags together
have not been run).
`make release-views` copies the top's LEF, Liberty, constraints and pin order
into `handoff/`.

| Target | Checks |
|---|---|
| `flat-timing` | setup and hold flat across the hierarchy at each corner, and the Liberty views within 10 ps of flat timing on interface paths, in the functional and scan shift modes |
| `clock-insertion` | flat insertion at most 595 ps and skew at most 100 ps at each corner, tiles included; skew without the derate on the trunk that two flops share, with the whole-path figure reported beside it |
| `abutment` | link pins of two abutted macros meet, with setup and hold across the link |
| `vt-mix` | SLVT at most 35% per level and overall |
| `utilisation` | the tile's core and the top's strips |
| `idle-power` | standard-cell power idle against full load, at most 15% |
| `power-breakdown` | the same windows by clock tree, unit and tile, with rows that must add up to the design's total |
| `scan-shift` | a shift through every chain of the final netlists |
| `xprop` | four-state reset simulation of the RTL and the final netlists |

Each has a `-selftest` target that passes only when the check fails on a bad
input. `make handoff-lef-selftest` does the same for the step that opens M8
and M9 in the top's abstract: it must refuse to open M7, which carries
signal wires. `make eco-swap-selftest` (in CI) shows the ECO's threshold
swaps refusing a pair of cells of another drive or function, and stopping on
a slew report line that they cannot read. A stage of the flow reruns only when the content of its inputs
changes. `make pictures` redraws the placement pictures and the routed top's picture in `runs/`, and
`make ir-sources` rewrites the IR feed points from both power grids.

## Closed and open

Closed: release 1.0 (`dd22d09`), built by one clean `make signoff` (r24)
with SIGNOFF PASS at both levels, `signoff run --release` passing at both
levels and every project check passing; scan chains stitched at both levels
with each clk chain starting at its tile, the clock trees, routing, fill
and GDS of both levels, the ECO stage, the flat clock skew at every corner
(86.1 ps judged at SS; the third attempt, the balance in the ECO stage on
the routed extraction), the ECO reroute's wire stubs of r21 (the ECO stage
writes its database before extraction, `67af653`), the top's setup and hold
at every mode and corner and its slew, flat setup and hold and the views
against flat timing at the tile's pins and the top's ports, the two-macro
check flat across two copies and with the views (`flow/pair_spef.py`), the
order of the hand-off SDCs' derate lines (`405ff19`, r23), repeatable
builds (r24 on 12 threads repeated r23's views and pictures byte for byte),
the top's IR drop, DRC and LVS, hand-off views with constraints by mode and
corner and a pin order, committed under `handoff/` and equal to the
rebuild, the `scan_enable` sign-off mode, the project's checks with their
self-tests, coverage in CI, both reviews' cases (S1 to S4 in
[doc/design_review.rst](doc/design_review.rst)), the notes for the chip
team ([doc/integration.rst](doc/integration.rst)), and the RTL freeze with
its outline.

Also closed: the interface's six open cases (resets seen at the outputs, an
access in flight at a core reset, bits outside the fields, start latencies,
a beat at a buffer's last read, slower functional clocks), the top's
floorplan check in CI (`make top-check`, 29 rules, run on r31's and r32's
routed tops as well), the views against flat timing in the scan shift mode
(the timing scripts read a copy of the kit's sequential cells whose clock
gates pass the clock with `scan_en` held at 1; r32 and r33 pass), the
clock slew behind the sequencer's gate (r33), and the reading of sign-off's
`power` figure (r31).

Open (the skew, hold and hold-cell items with a row in signoff/pending):

- release 1.1: a whole sign-off of the top with the tile's run beside it,
  `signoff run --release` on the top, and the project checks that r33 did
  not run (above);
- flat clock skew at SS with the gates: 115.6 ps judged against 100 ps
  (r32; TT and FF pass), from `core_reset` to the B feed's gated registers;
- hold at FF of at least +10 ps at both levels: +7.0 ps at the tile (r31)
  and +0.4 ps at the top (r33), both on scan hops;
- the tree stage's hold cells at the top: 1,561 in r31 against at most
  1,000, after three attempts (5,025 in release 1.0);
- kept as they are, with no design change: the B stream's valid and last,
  which travel through every tile unread (mutant survivors with no test that
  can reach them), and the top's gates held open or with a superset enable,
  which change only power (mutant survivors of the gated RTL, r28).
