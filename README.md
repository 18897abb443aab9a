# Caloundra-GEMM

Caloundra-GEMM is a BF16/FP8 matrix macro for a training accelerator on ASAP7
at 900 MHz. It multiplies a 16 x 256 block of A by a 256 x 16 block of B and
returns the 16 x 16 FP32 result. Sixteen hardened tiles of 4 x 4 processing
elements do the arithmetic, and the top holds eight 256x128 operand SRAMs,
four 64x64 result SRAMs, the load link, the merge adders, the register port
and the sequencer. The die arrays 512 copies, abutted east to west.

![Routed top level of r19: the 4 x 4 tile array, the operand SRAMs in the west strip and the merge units in the south strip, cells coloured by unit](runs/caloundra_gemm_route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the tile's port
budgets in [doc/budgets.rst](doc/budgets.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the tests and checks in
[doc/verification.rst](doc/verification.rst), notes for the chip team in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The RTL was frozen at commit `e18cc1c`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Two such
changes have been made since, neither changing a functional output: the
assertions of `55fa7c5` (reasons in [r09](runs/r09_top_route_signoff.rst)),
and the tiles' `scan_in` on the top's `scan_in[c]` ports (`be66042`, for
r09's equivalence miss at the tiles' pins).

The latest whole build with sign-off is r16 ([runs/r16_frozen_outline_build.rst](runs/r16_frozen_outline_build.rst)),
the first on the frozen outline. Its tile is signed off: SIGNOFF PASS, 27
checks passed. Its top's whole sign-off gives SIGNOFF FAIL with 25 checks
passed; the misses are output setup at SS (-32.1 ps on 14 `link_out_data`
ports) and slew (11 pins over 320 ps at SS). Nothing at the top is signed
off. Of the project's checks, flat-timing and clock-insertion fail and the
other six pass. Each open miss is in `signoff/pending`. Release 1.0 has not
been made, because it needs one `make signoff` from a clean checkout with
both levels signed off.

r17 ([runs/r17_top_ports_and_rebalance.rst](runs/r17_top_ports_and_rebalance.rst))
put real buffers at the top's ports, split long wires at 100 um at
placement and balanced the clock groups again on the global routes; its
trial set the `link_out` registers by script half-way across the north band
(`flow/place_link_registers.py`), which took every `link_out_data` port off
the worst paths at global route. r18
([runs/r18_top_two_repair_rounds.rst](runs/r18_top_two_repair_rounds.rst))
built the top with all of that, two rounds of repair on the global routes
and the ECO's threshold swaps, and reached -2.7 ps at SS on one path with
hold met and 4 pins over the slew limit at global route before the machine
was shut down in detailed routing. r19
([runs/r19_release_build.rst](runs/r19_release_build.rst)) is the release
build, `make signoff` from the RTL at `b48777e` (after a first start at
`50ffbaa` stopped at the top's placement). Its tile is signed off again
(SIGNOFF PASS, 26 checks). Its top reached global route with setup -4.8 ps
at SS on 6 paths (TT +158.2 ps, FF +237.3 ps), hold met at every corner and
no pin over the slew limit; its detailed routing, ECO, sign-off and project
checks follow, and their figures replace r16's below once recorded.

The figures below come from r16 where the row names it, from r17 where it
names r17, and otherwise from r12 (files of commit `63cb72a`). r16's tile
was routed at `c8ae004`, its views and whole sign-off ran at `83b4b0f`, and
its `scan_enable` timing run with the configuration of `cb33ce5`. r16's top
was built from `83b4b0f` and signed off with the configuration of
`365b727`, and its hand-off views were written with the code of `365b727`;
the committed top abstract was opened on M8 and M9 by
`flow/lef_open_layers.py` at `6293688`. Figures at the top rest on the
SRAMs' typical-only views and are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 63.0 MACs per cycle per PE column | 63.02 (252.06 MACs per cycle, 4 columns) | bench `workload`, r16 |
| Block latency | at most 350 cycles | 344 | bench `workload`, r16 |
| Bench | BENCH PASS in every run | tile 11 of 11, top 15 of 15 | r16 |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% and 100% | r16 |
| Mutants | 26 of 30, 14 of 20 | tile 28 of 30, 19 of 20; top 28 of 30, 18 of 20, the same seven survivors, none of which can be seen at the ports ([doc/verification.rst](doc/verification.rst)) | r16 |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks passed, in the release build from the RTL (r16: 27, with the `scan_enable` mode's six timing checks also passing) | [r19](runs/r19_release_build.rst) |
| Top sign-off | SIGNOFF PASS | FAIL: 25 checks passed; open: slack and electrical; ir, clocks and record failed only on pending rows that nothing failed under (removed since) | [r16](runs/r16_frozen_outline_build.rst) |
| Setup and hold, tile | no violation | setup +23.5 ps at SS, hold +11.9 ps (sign-off, all modes and corners) | r19 |
| Setup and hold, top | no violation at any corner | with the tile's views: setup -32.1 ps at SS on 14 `link_out_data` ports (0.157 ns in all), every other setup and hold item met in the `func`, `shift` and `scan_enable` modes at SS, TT and FF; r17 at global route (flow's estimate): setup -16.5 ps at SS on 31 `link_out_data` ports, +104.1 ps at TT, +176.7 ps at FF, hold +18.3 ps at FF | r16; r17 |
| Setup and hold, flat | no violation at any corner | setup +5.6 ps at SS, +174.4 ps at TT, +261.5 ps at FF; hold +11.9 ps at FF | `make flat-timing`, r19 |
| Slew, top | at most 320 ps on every pin at every corner | 11 pins over at SS, worst 459.5 ps (r16, sign-off); r17 at global route: 6 pins over at SS, worst 354.4 ps (flow's estimate) | sign-off `electrical`, r16; r17 |
| Views against flat timing | within 10 ps on interface paths | tile pins within 5.5 ps at SS; top ports within 9.8 ps (`link_in_index[0]`, setup at SS), `scan_in[13]` 5.3 ps (r16: 13.5 ps) | `make flat-timing`, r19 |
| Tile size | about 23,000 cells (46,000 in the limits) | 27,338 synthesised, 29,629 routed; PE_COLS = 4 | [r01](runs/r01_tile_sizing.rst), r16 |
| Top's own logic | about 16,000 cells (32,000 in the limits) | 22,559 synthesised, 32,030 logic cells routed | r16 |
| SLVT share | at most 35% of cells | tile 5.4%, top 4.6%, whole macro 5.3% | `make vt-mix`, r19 |
| Outline | 1.2:1, die area at most 194,215 um2 (top) and 6,174 um2 (tile) | 482.76 x 402.30 um (194,214 um2) and 78.57 um square (6,173.2 um2), frozen in `c09a044`; r12 was built at 491.18 x 409.32 um | [r04](runs/r04_top_placement.rst), r16 |
| Tile | square, 58% starting utilisation | 78.57 um square, 58.9% at the start with scan flops, 63.4% routed | `make utilisation`, r19 |
| Channels | at most 10 um | 7.83 um | r16 |
| Clock insertion and skew | at most 595 ps and 100 ps at every corner, tiles included | flat, after the derate: insertion at most 458.4 ps at SS (met); skew 122.9 ps at SS (missed; r16 154.1 ps), 89.5 ps at TT and 71.8 ps at FF (met); the SRAM clock pins at 337.8 to 395.9 ps at SS, inside the flops' spread (r16: one at 297.3 ps) | `make clock-insertion`, r19 |
| Static IR drop | at most 3% per rail (0.75% tile, 2.25% top, split moved at the outline freeze) | tile 0.098%; top 2.01% on VDD and 2.03% on VSS with the bump model of [r15](runs/r15_top_ir_trials.rst) | sign-off `ir`, r16 |
| Idle power | at most 15% of full load | 13.09%: 11.71 mW idle against 89.45 mW at full load (standard cells, TT, zero-delay activity; estimate) | `make idle-power`, r16 |
| Routing | no overflow, no router marker, no open or short | tile and top clean | r16 |
| DRC, LVS | clean | tile: pass; top: pass on the new grid (402 of 2,009 windows, as the command samples them) | r16 |
| Scan | full scan, chains shift | tile: one chain of 2,074 flops; top: 17 chains, 38,237 stages, every chain shifts | `make scan-shift`, r16 |
| Reset | no control output unknown after reset | RTL and final netlists: pass | `make xprop`, r16 |
| Abutment | link pins meet, link timed across the edge | pass at SS, TT and FF with the hand-off views; setup +95.4 ps at SS, hold +185.0 ps at FF; 276 link pins meet | `make abutment`, r19 |

ASAP7 has no LVS deck: sign-off's LVS traces the GDS's metal to every pin.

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

`make signoff` rebuilds both levels from the RTL to GDS, passes each routed
database through the ECO stage (`flow/eco.tcl`: cells on setup misses and
drivers of pins over the slew limit go to a faster threshold flavour of the
same footprint, which needs no routing (`flow/eco_vt_swap.tcl`); hold is
repaired and the level routed again only where an endpoint still misses),
writes the hand-off views
(`make handoff`: GDS, LEF and Liberty at SS, TT and FF of the top and the
tile, the top's netlist, SPEF, pin order and the constraints of both modes at
each corner with port delays as numbers), runs `signoff run` at each level in
three modes (`func`, `shift`, and `scan_enable`, which times `scan_en` itself
at the shift period) and then the project's own checks, which sign-off does
not make. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the build.
`make release-views` copies the top's LEF, Liberty, constraints and pin order
into `handoff/`.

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
input. `make handoff-lef-selftest` does the same for the step that opens M8
and M9 in the top's abstract: it must refuse to open M7, which carries
signal wires. `make eco-swap-selftest` (in CI) shows the ECO's threshold
swaps refusing a pair of cells of another drive or function, and stopping on
a slew report line that they cannot read. A stage of the flow reruns only when the content of its inputs
changes. `make pictures` redraws the placement pictures and the routed top's picture in `runs/`, and
`make ir-sources` rewrites the IR feed points from both power grids.

## Closed and open

Closed: scan chains stitched at both levels with each clk chain starting at
its tile, the clock trees, routing, fill and GDS of both levels, `make
signoff` from a clean checkout to GDS (r12), hand-off views with constraints
by mode and corner and a pin order, committed under `handoff/`, the top's
abstract open on M8 and M9 between its straps, the ECO stage in every build,
the `scan_enable` sign-off mode, the tile's sign-off on the frozen outline
(r16), the top's IR drop (2.01% and 2.03%), clock slew and port skew, DRC
and LVS on the new grid (r16), the two-macro check (r16), the tile's views
against flat timing (within 7.7 ps, r16 data read again), the project's
checks with their self-tests, coverage in CI, both reviews' cases (S1 to S4
in [doc/design_review.rst](doc/design_review.rst)), the notes for the chip
team ([doc/integration.rst](doc/integration.rst)), and the RTL freeze with
its outline.

Open, each in `signoff/pending` with its figure where sign-off judges it:

- top output setup at SS: -32.1 ps on 14 `link_out_data` ports (r16), and
  -16.5 ps on 31 at r17's global route. Attempts so far: the own clock tree
  (r16) and real port buffers (r17) did not clear it, because the registers
  sit in the west strip and their output crosses the die. Setting the
  registers half-way across the north band cleared it in a trial up to
  global routing, where 7 other paths at SS (-10.6 ps) and 4 slew pins
  remain; it waits for a routed, signed-off build;
- slew: 11 pins over 320 ps at SS, worst 459.5 ps (r16); 6 pins, worst 354.4
  ps, at r17's global route, on the same output wires;
- flat skew: 154.1 ps at SS and 111.4 ps at TT against 100 ps (r16). One
  operand SRAM's clock pin went early between placement and routing, which
  r17's second balance corrects on the global routes; r17 has not reached
  the flat check;
- flat setup at SS: -7.4 ps on 9 `link_out_data` ports (r16);
- views against flat timing at the top's `scan_in[13]` (13.5 ps at SS, r16);
- the tile's 356 port buffers are HB3xp67 delay cells, as `buffer_ports`
  chose them; a trial with BUFx4f in their place kept the tile's timing
  (setup +12.1 ps at SS, hold +18.8 ps at FF) and is for the next tile build;
- the 100 um wire limit at the top's placement adds delay on long paths
  (repair warns below 173 um) and is to be set again with the registers
  moved;
- r17's tree stage reports 5,102 hold buffers and the trial's 43, with the
  same area growth, which is not yet explained;
- release 1.0, which waits for a clean `make signoff` with both levels
  signed off;
- kept as they are, with no design change: the B stream's valid and last,
  which travel through every tile unread (mutant survivors with no test that
  can reach them), and the top's registers without clock gates of their own,
  whose idle power is within the limit (13.09%, r16, an estimate).
