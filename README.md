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

The latest whole build is r19 ([runs/r19_release_build.rst](runs/r19_release_build.rst)),
`make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record` from the RTL at
`b48777e` in a clone of main (a first start at `50ffbaa` stopped at the
top's placement, and the second kept that start's synthesis, floorplan and
tile). It built both levels to GDS, wrote the hand-off views and ran both
whole sign-offs and the project's checks:

- **Tile: SIGNOFF PASS**, 26 checks passed.
- **Top: SIGNOFF FAIL** in that run, with every check of the design passing:
  setup +24.6 ps and hold +11.9 ps over the `func`, `shift` and
  `scan_enable` modes at SS, TT and FF, no pin over the slew limit, DRC,
  LVS, IR drop and routing clean. It failed on `rebuilt`, because the
  committed views were r16's, and on the `slack` and `electrical` rows of
  `signoff/pending`, under which nothing failed any more. The views were
  committed from r19 and both rows removed (`79fb578`), and the top's whole
  sign-off was run again on the same build at `abb1584`: **SIGNOFF PASS**,
  30 checks passed, `rebuilt` and `record` among them. That is the
  sign-off command's verdict on r19's top, but not yet one `make signoff`
  of a single commit.
- **Project checks**: flat-timing, abutment, vt-mix, utilisation,
  idle-power, scan-shift and xprop pass; clock-insertion fails at SS
  (flat skew 122.9 ps against 100 ps; met at TT and FF), listed in
  `signoff/pending`.

Release 1.0 is not named: it needs one `make signoff` from a clean checkout
with both levels signed off and every project check passing, and the flat
skew at SS is still open.

r20 ([runs/r20_release_start.rst](runs/r20_release_start.rst)) started that
`make signoff` at `0370b4c`; the tile signed off again (SIGNOFF PASS, 26
checks, figures equal to r19's), and the run was stopped at the top's route
stage to give the machine to r21. r21
([runs/r21_clock_eco.rst](runs/r21_clock_eco.rst)) is the third attempt at
the skew: a balance of the top's tree in the ECO stage on the routed
database's own extraction (`flow/top_clock_eco.tcl`), tried on copies of
r19's routed top. Since `154ba2d` the clock-insertion check judges skew as
the architecture budgets it, without the derate on the trunk that two flops
share, and reports the whole-path figure beside it (r19 at SS: 110.0 ps
judged, 122.9 ps whole-path). The first two trials reached 96.5 and
91.7 ps judged (109.4 and 104.7 ps whole-path), but the ECO stage routes
every wire again, and one 53-load net came out over the slew limit each
time. The third, with the ECO stage of `197bb99` (slew repaired with a
margin before the reroute, each chain's farthest cell kept), **met the skew
at every corner by either measure: 86.1 ps judged and 99.0 ps whole-path at
SS**, 74.6 and 72.1 ps whole-path at TT and FF, and sign-off's `slack`,
`electrical` and `parasitics` passed on it (setup +23.6 ps, hold +6.4 ps).
That is a trial on r19's routed top, not a whole build. The balance is off
by default (`caloundra_gemm_CLOCK_ECO` in `flow/route.mk` names it to turn it
on), so `make signoff` at the current commit builds the top as r19 did
wherever the ECO stage finds no hold miss to mend.
On the trial's database sign-off's `lvs` failed on 10 M2 router stubs that
the GDS stream dropped (KLayout joins a wire end of 3 nm with no extension),
and `routing` on 34,272 rule markers (mostly minimum area on M2), where the
ECO's own router had ended clean; `placement`, `grid`, `macros`, `clocks`
and `ir` passed. The likely cause, not yet shown, is that the ECO's route
leaves minimum-area patches as wire ends with no extension, which do not
survive DEF; r19's route stage left none. So the balance meets the skew but
its routed database is not yet clean.

r17 ([runs/r17_top_ports_and_rebalance.rst](runs/r17_top_ports_and_rebalance.rst))
put real buffers at the top's ports, split long wires at 100 um at
placement and balanced the clock groups again on the global routes; its
trial set the `link_out` registers by script half-way across the north band
(`flow/place_link_registers.py`), which took every `link_out_data` port off
the worst paths. r18
([runs/r18_top_two_repair_rounds.rst](runs/r18_top_two_repair_rounds.rst))
added two rounds of repair on the global routes and the ECO's threshold
swaps, and was cut off in detailed routing when the machine was shut down.
r19 added a 20% slew margin to the top's repair on the global routes and
kept the wire from each buffered top port to its buffer out of repair.

The figures below come from r19 where the row names it, from r16 where it
names r16 (tile routed at `c8ae004`, top built from `83b4b0f` and signed
off with the configuration of `365b727`), and otherwise from r12 (files of
commit `63cb72a`). Figures at the top rest on the SRAMs' typical-only views
and are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 63.0 MACs per cycle per PE column | 63.02 (252.06 MACs per cycle, 4 columns) | bench `workload`, r19 |
| Block latency | at most 350 cycles | 344 | bench `workload`, r19 |
| Bench | BENCH PASS in every run | tile 11 of 11, top 15 of 15 | r19 |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% and 100% | r19 |
| Mutants | 26 of 30, 14 of 20 | tile 28 of 30, 19 of 20; top 28 of 30, 18 of 20, the same survivors as r16, none of which can be seen at the ports ([doc/verification.rst](doc/verification.rst)) | r19 |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks passed, in the release build from the RTL (r16: 27, with the `scan_enable` mode's six timing checks also passing) | [r19](runs/r19_release_build.rst) |
| Top sign-off | SIGNOFF PASS | in `make signoff`: FAIL, 26 checks passed; failed only on `rebuilt` (committed views from r16) and on the `slack` and `electrical` rows of `signoff/pending`, under which nothing failed; run again on the same build at `abb1584` with the views and rows renewed: SIGNOFF PASS, 30 checks passed | [r19](runs/r19_release_build.rst) |
| Setup and hold, tile | no violation | setup +23.5 ps at SS, hold +11.9 ps (sign-off, all modes and corners) | r19 |
| Setup and hold, top | no violation at any corner | with the tile's views: setup +24.6 ps, hold +11.9 ps over the `func`, `shift` and `scan_enable` modes at SS, TT and FF (r16: setup -32.1 ps at SS on 14 `link_out_data` ports) | sign-off `slack`, r19 |
| Setup and hold, flat | no violation at any corner | setup +5.6 ps at SS, +174.4 ps at TT, +261.5 ps at FF; hold +11.9 ps at FF | `make flat-timing`, r19 |
| Slew, top | at most 320 ps on every pin at every corner | no pin over in any mode or corner; worst 308.4 ps at FF, 297.4 ps at SS (r16: 11 pins over at SS, worst 459.5 ps) | sign-off `electrical`, r19 |
| Views against flat timing | within 10 ps on interface paths | tile pins within 5.5 ps at SS; top ports within 9.8 ps (`link_in_index[0]`, setup at SS), `scan_in[13]` 5.3 ps (r16: 13.5 ps) | `make flat-timing`, r19 |
| Tile size | about 23,000 cells (46,000 in the limits) | 27,338 synthesised, 29,644 routed; PE_COLS = 4 | [r01](runs/r01_tile_sizing.rst), r19 |
| Top's own logic | about 16,000 cells (32,000 in the limits) | 22,559 synthesised, 34,422 logic cells routed | r19 |
| SLVT share | at most 35% of cells | tile 5.4%, top 4.6%, whole macro 5.3% | `make vt-mix`, r19 |
| Outline | 1.2:1, die area at most 194,215 um2 (top) and 6,174 um2 (tile) | 482.76 x 402.30 um (194,214 um2) and 78.57 um square (6,173.2 um2), frozen in `c09a044`; r12 was built at 491.18 x 409.32 um | [r04](runs/r04_top_placement.rst), r16 |
| Tile | square, 58% starting utilisation | 78.57 um square, 58.9% at the start with scan flops, 63.4% routed | `make utilisation`, r19 |
| Channels | at most 10 um | 7.83 um | r16 |
| Clock insertion and skew | at most 595 ps and 100 ps at every corner, tiles included, after the derate | release build r19, flat: insertion at most 458.4 ps at SS (met); skew at SS 110.0 ps without the derate on the shared trunk, as the architecture budgets it and the check has judged since `154ba2d` (122.9 ps with the derate on the whole path): missed; met at TT and FF. ECO trial C on r19's routed top ([r21](runs/r21_clock_eco.rst), ECO stage of `197bb99`): skew 86.1 ps judged and 99.0 ps whole-path at SS, 74.6 and 72.1 ps whole-path at TT and FF, insertion at most 416.2 ps: met at every corner, not yet in a whole build | `make clock-insertion`, r19 and r21 |
| Static IR drop | at most 3% per rail (0.75% tile, 2.25% top, split moved at the outline freeze) | tile 0.098% on VDD and 0.090% on VSS; top 2.01% on VDD and 2.03% on VSS with the bump model of [r15](runs/r15_top_ir_trials.rst) | sign-off `ir`, r19 |
| Idle power | at most 15% of full load | 12.89%: 11.69 mW idle against 90.73 mW at full load (standard cells, TT, zero-delay activity; estimate) | `make idle-power`, r19 |
| Routing | no overflow, no router marker, no open or short | tile and top clean; the top's router ended with 0 violations after 17 passes | r19 |
| DRC, LVS | clean | tile and top pass (the top on 402 of 2,009 windows, as the command samples them) | r19 |
| Scan | full scan, chains shift | tile: one chain of 2,074 flops; top: 17 chains, 38,237 stages, every chain shifts | `make scan-shift`, r19 |
| Reset | no control output unknown after reset | RTL and final netlists: pass | `make xprop`, r19 |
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
`make release-views` copies the top's LEF, Liberty, constraints and pin order
into `handoff/`.

| Target | Checks |
|---|---|
| `flat-timing` | setup and hold flat across the hierarchy at each corner, and the Liberty views within 10 ps of flat timing on interface paths |
| `clock-insertion` | flat insertion at most 595 ps and skew at most 100 ps at each corner, tiles included; skew without the derate on the trunk that two flops share, with the whole-path figure reported beside it |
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
signoff` from the RTL to GDS and both sign-offs (r19), hand-off views with
constraints by mode and corner and a pin order, committed under `handoff/`
from r19 and equal to its rebuild, the top's abstract open on M8 and M9
between its straps, the ECO stage in every build, the `scan_enable`
sign-off mode, the tile's sign-off (r19), the top's sign-off (SIGNOFF PASS
on r19's build at `abb1584`), the top's setup and hold at every
mode and corner and its slew (r19, sign-off), flat setup and hold and the
views against flat timing at the tile's pins and the top's ports (r19,
`scan_in[13]` included), the top's IR drop (2.01% and 2.03%), DRC and LVS,
the two-macro check (r19), the project's checks with their self-tests,
coverage in CI, both reviews' cases (S1 to S4 in
[doc/design_review.rst](doc/design_review.rst)), the notes for the chip
team ([doc/integration.rst](doc/integration.rst)), and the RTL freeze with
its outline.

Open:

- flat clock skew at SS on a whole build: 110.0 ps judged (122.9 ps
  whole-path) against 100 ps on the release build r19, in
  `signoff/pending`. Three attempts: the own tree with a tap at every SRAM
  clock pin (r16), a second balance of every group on the global routes
  (r17 to r19), and a balance in the ECO stage on the routed database's
  extraction (r21, `flow/top_clock_eco.tcl`). The third met it on a copy of
  r19's routed top (trial C: 86.1 ps judged, 99.0 ps whole-path, sign-off's
  timing and electrical checks passing); it stays open until `make
  signoff` builds it whole;
- the ECO stage's reroute left wire ends of 3 nm with no extension on r21
  trial C's database (none on r19's): the GDS stream drops them (sign-off
  `lvs`, `gds/wires`: 10) and sign-off's `routing` found 34,272 markers on
  its DEF copy, mostly minimum area on M2; cause not yet shown, and it must
  be fixed before the clock balance can go into a signed-off build;
- one clean `make signoff` at one commit with both levels signed off: r20
  started it at `0370b4c` and was stopped at the top's route stage (its
  tile signed off again); the top's last whole sign-off is r19's second
  one, of the build at `b48777e`;
- release 1.0, which waits for both of the above;
- `buffer_ports` leaves a top port without a buffer when every cell on its
  wire is already a buffer (105 of the 256 `link_in_data` ports, 14 of the
  17 `scan_in` ports): those ports meet a hold cell or a repair buffer
  first. r19's views match flat timing on them within 10 ps, but the fix
  (a port buffer on those ports as well) is not yet in the flow;
- the tile's 356 port buffers are HB3xp67 delay cells, as `buffer_ports`
  chose them; a trial with BUFx4f in their place and their wires kept
  matched the release tile at global route (setup +5.5 ps at SS, hold
  +20.0 ps at FF, r19) and was not routed;
- the tree stage's hold repair put in 5,025 hold buffers in r19, 5,102 in
  r17 and 43 (with 83 resizes) in r18, for about 5,000 endpoints each
  time, with the same flow; not explained;
- the two-macro check times the link with the hand-off views only, not
  flat across two copies: the script's flat mode was written and run on
  r19, and stops because OpenSTA keeps one parasitic network for a net that
  crosses the hierarchy, so the macros' port nets (2,142 drivers, the link
  wires among them) read none; a pair-level SPEF that joins them is the
  fix;
- kept as they are, with no design change: the B stream's valid and last,
  which travel through every tile unread (mutant survivors with no test that
  can reach them), and the top's registers without clock gates of their own,
  whose idle power is within the limit (12.89%, r19, an estimate).
