R31: the release 1.1 build
==========================

r31 is the first build of release 1.1's changes from the RTL to GDS: the
top's 13 clock gates, two-pass hold repair with chains linked leaf by leaf,
port buffers at both levels and ECO threshold swaps under 30 ps.
``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` started at 20:12 UTC
in a clean clone of ``d3c66ee`` with an empty ``build/``. The top missed
hold after its ECO stage, so the flow gained a last hold round
(``flow/eco_hold.tcl``), and the build went on from the ECO stage's
databases at ``4a7cd48``. The top then passed timing and failed sign-off
on the clock slew of 19 flops behind the sequencer's gate. Release 1.1 is
therefore not signed off, and ``handoff/`` still holds release 1.0's views.

Sequence
--------

File times in the build, UTC:

- tile: synthesis 20:15, placement 20:19, tree 20:21, detailed route 20:31,
  ECO and GDS 20:32; sign-off PASS (26 checks).
- top: synthesis 20:34, placement 20:42, tree 20:45, global route 21:11,
  detailed route 21:57, ECO stage 22:53 (clock balance with 1,405 delay
  cells added, removed or swapped, 72 threshold swaps, 123 hold cells, 5
  slew buffers, every wire routed again), views 23:00.
- first sign-off of the top (``d3c66ee``), stopped after ``slack``::

     FAIL  slack        51 of 54 items passed, 150 s
           fail hold/func/FF: -0.011765 ns (at least 0), u_link_port.capture_index[2]$_DFFE_PP_/QN to b_data[1175]$_DFF_P_/SI; 2 of 14502 endpoints miss, by 0.01182 ns in all

  The ECO stage had repaired hold with estimated wires on its new cells
  and then routed every wire again; its own report after the reroute read
  the same -11.8 ps, and nothing acted on it.
- ``0622752``, ``a6673b3``, ``f33e5e3``, ``4a7cd48``: the ECO stage's
  outputs become ``6_1_eco.*``, and ``flow/eco_hold.tcl`` puts a delay cell
  in front of each endpoint that still misses hold on that extraction
  (copying the files unchanged where none misses). The ECO stage's four
  files were renamed by hand to ``6_1_eco.*`` at both levels, which is what
  the renamed rule writes from the same inputs, and the build went on with
  ``make``. With only the new cells' nets open, the router stopped after 9
  minutes with ``[ERROR DRT-1231] Pin g_merge\[1\].u_merge.input_value\[18\]$_SDFF_PP0_/SE
  does not have access point``, an untouched pin beside a new delay cell;
  the round now routes every signal wire again, as the ECO stage does
  (36,606 wires, 0 router violations, 00:50).
  While the first of these runs stopped, a second ``make signoff`` was
  started in the same clone and the two overlapped for a few minutes in the
  project checks; both were stopped, the partial sign-off folders set
  aside, and one run started again.
- ``flow/eco_hold.tcl`` on the top (``6_eco_hold.rpt``)::

     hold misses at any corner on the extracted parasitics, scan_en free: 2
       b_data[1175]$_DFF_P_/SI                -11.8 ps ->    13.6 ps with HB2xp67_ASAP7_75t_R (setup at SS 850.8 ps)
       u_b_feed.launch_data[251]$_DFF_P_/SI    -0.1 ps ->    14.1 ps with HB1xp67_ASAP7_75t_R (setup at SS 927.8 ps)
     delay cells added: 2, wires routed again: 36606, router violations: 0

  After the reroute the worst hold at FF was +0.4 ps on another scan hop
  (``b_data[1057]`` to ``b_data[1078]``), from +13.6 and +14.1 ps estimated
  on the two mended hops: routing every wire again moves every hold figure
  by a few picoseconds.
- views 00:54; ``make release-views`` copied them into the clone's
  ``handoff/`` so that ``rebuilt`` compares like with like; the top's
  sign-off (``--record``) and the project checks from 00:54. The tile's
  sign-off ran again on the unchanged tile (PASS, 26 checks), and
  ``signoff run signoff/gemm_tile.toml --release`` passed with 27 checks.

Sign-off of the top
-------------------

From ``build/signoff/caloundra_gemm.log`` (``4a7cd48``, ``--record``, 00:54 to 01:23)::

   SIGNOFF FAIL caloundra_gemm (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, faults, record

``rebuilt`` passed 11 of 11 against the clone's ``handoff/`` after ``make
release-views``; ``handoff/`` in the repository keeps release 1.0's views,
since this top is not signed off.

Worst paths, over the ``func``, ``shift`` and ``scan_enable`` modes::

   setup/func/SS: 0.028607 ns, link_in_data[7] to link_out_data[7]$_DFF_P_/D
   hold/func/FF:  0.000436 ns, b_data[1057]$_DFF_P_/QN to b_data[1078]$_DFF_P_/SI
   setup/shift/SS: 0.92284 ns, u_register_port.core_rdata[8]$_SDFFCE_PN0P_/QN to reg_rdata[8]$_DFFE_PP_/D
   hold/shift/FF and hold/scan_enable/FF: as hold/func/FF

The hold path is a scan hop between two B feed registers on one gated
tree, launched at 285.1 ps and captured at 336.2 ps at FF through two
different leaves of the feed gate's tree (``max_length15806`` and two ECO
leaf delay cells on the capture side). Other figures: slew at most 281.4 ps
(limit 320 ps), static IR drop 1.97% on VDD and 1.99% on VSS (limit
2.25%), 32,710 placed cells of the top's own, 49,928 timed endpoints, port
skew at most 15.6 ps at SS against 55.6 ps, bench 15 of 15 (252.06 MACs a
cycle), coverage 100% and 99.7%, mutants 26 of 30 and 18 of 20.

Sign-off's power figure, 132.79 mW at TT over the bench's run, now adds
up from its own instance list (``power/instances.tsv``, 293,769 rows): the
top's standard cells 14.72 mW, the 8 operand SRAMs' Liberty 20.50 mW and
the 4 result SRAMs' 19.92 mW, the 16 tiles at the 3.303 mW of the tile's
own run (52.85 mW, entered with no figure of their own in the list), and
the limits' ``macro_mw`` (8 x 2.5 + 4 x 1.2 = 24.8 mW): 132.79 mW, of
which the report's ``macro_power_mw`` is the last four, 118.07 mW. This is
the sum that r26 inferred for r24 (139.48 mW), now read from sign-off's
own report.


The clock slew miss (``clocks``, at most 60 ps at TT)::

   fail slew/func/TT: 128.91 ps (at most 60), clk_en[11]$_SDFF_PP1_/CLK; 19 of 5061 pins over

A timing run at TT on the final netlist and SPEF lists the 19 pins on two
leaf nets of the sequencer gate's tree (``clock_gate_0``): 14 flops on
``clknet_3_6_0_clock_gate_0_gated_net`` at 127.1 to 128.9 ps, driven by a
BUFx8 at (133.2, 36.7) um through 177 um of wire to flops at x = 263 to
269 um, and 5 ``clk_en`` flops on ``net15806`` at 68.3 to 69.2 ps, 85 um
north of the rest of that net's loads. The tree builder clusters a gated
net's sinks from the gate's tap (208.8, 76.2) um, and the sequencer's
column and tile-enable registers lie along the south-east tile column.
Nothing in the flow reads clock slew against sign-off's 60 ps. A buffer
beside each far group (or the gate's registers placed near its tap) mends
it; that needs another ECO and route of the top.

Project checks
--------------

Run one after another beside the top's sign-off, as ``make signoff`` runs
them, at ``4a7cd48`` to ``98da35c`` (the checks' scripts are the same in
both):

- ``flat-timing``: **FAIL**, in the shift mode alone (below). Functional
  mode, flat: setup +17.0 ps at SS, +177.7 ps at TT, +264.1 ps at FF; hold
  +9.3, +9.1 and +0.4 ps. Views against flat timing: the tile's pins within
  3.6 ps (5,004 items each for setup and hold), the top's ports within
  6.2 ps (733 setup and 731 hold items), 0 beyond 10 ps at any corner.
- ``clock-insertion``: **FAIL** at SS. Skew judged 115.7 ps at SS (128.7 ps
  with the derate on the whole path), 91.3 ps at TT and 83.3 ps at FF,
  against 100 ps; the earliest flop is ``core_reset`` at 406.6 ps and the
  latest ``u_b_feed.launch_data[124]``, behind the B feed's gate, at
  535.3 ps. Insertion at most 535.3 ps at SS against 595 ps; the tiles'
  flops 420.0 to 511.7 ps, each tile's own spread about 88 ps.
- ``abutment``: PASS. No link pin fails to meet across the edge. Views:
  setup +83.0 ps at SS, hold +175.4 ps at FF. Flat across two copies:
  setup +80.8 ps at SS, hold +174.8 ps at FF.
- ``vt-mix``: PASS, SLVT 5.7% of the tile's 28,596 logic cells, 5.1% of the
  top's own 32,710 and 5.7% of the whole macro's 490,246.
- ``utilisation``: PASS, tile 58.9% at the start and 61.7% routed; top
  core 7.5%, south strip 19.4%.
- ``idle-power``: PASS, 4.18%: 3.536 mW idle against 84.521 mW at full
  load (standard cells at TT, zero-delay activity: an estimate); in the
  idle window the top's own cells draw 2.909 mW and the 16 tiles 0.627 mW.
- ``scan-shift`` and ``xprop`` were still running when this record was
  written; their results are not part of it.
  ``make power-breakdown`` was not run on r31.

Floorplan check
---------------

``flow/check_floorplan.py`` on r31's top, by hand at ``80f76eb`` (the
script that ``make top-check`` runs): 29 of 29 rules pass on the top's
``2_2_pdn.odb`` and on ``final.odb``. On the routed top: 797 pins on their
edges and layers, 276 link pins paired on M6, channels 7.83 um, north band
26.73 um, 8 operand SRAMs MY and 4 result SRAMs with pins east, hold bands
5 and 7 um, signal routing up to M7 with no signal pin or wire on M8 or M9
(36,610 routed nets), and VDD and VSS strap pairs on M8 and M9 9.60 um
apart against at most 37 um.

Views against flat timing in the shift mode
-------------------------------------------

``make flat-timing`` now runs each view in both modes. The functional mode
passes (figures above). The shift mode fails:

From ``build/scripts/flat_timing.rpt``, shift mode (limit 10 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat setup, hold
     - Tile pins compared (the 16 ``rst`` pins)
     - Top ports compared
     - Timed in the views alone
   * - SS
     - +975.0, +29.0 ps
     - setup worst -83.4 ps, hold +2.2 ps
     - 589 setup within 5.7 ps, 587 hold within 4.0 ps
     - 8,544 tile items, 322 top items
   * - TT
     - flat setup above 1 ns, hold +16.4 ps
     - setup -37.4 ps, hold -21.9 ps
     - within 6.0 and 4.7 ps
     - as at SS
   * - FF
     - flat setup above 1 ns, hold +8.5 ps
     - setup -10.4 ps, hold -28.5 ps
     - within 6.2 and 5.2 ps
     - as at SS

At every corner the rule that the scan ports be timed in each view fails:
16 of 16 tile ``scan_in``, 16 of 16 tile ``scan_out``, 16 of 17 top
``scan_in`` and 14 of 17 top ``scan_out``. The tile's ``rst`` pins, the
only tile pins compared, differ by up to 83.4 ps.

``make flat-timing-selftest`` on r31's data (01:25 to 01:32) passed: the
run without the tile's SPEF stopped, the tile's FF view at SS failed the
functional comparison, and the shift comparison run under the functional
SDC failed with ``shift ss: 16 tile items scan_out* untimed`` (and 17 top
``scan_out`` ports), which the comparison before this change would have
passed.

Two things stand out. The tile's and the top's Liberty views time the
functional data pins in the shift mode (their checks and arcs carry no
``scan_en`` condition), where flat timing has the scan flops' D inputs
switched off; so 8,544 tile-pin and 322 top-port items are timed in the
views alone, among them ``res_ready`` with -263.6 ps of hold at SS in the
top view, which a chip team timing shift with these views would see as a
false miss. And flat timing leaves 16 of the 17 ``scan_in`` ports and
every tile ``scan_in`` and ``scan_out`` untimed in the shift mode, which
the functional mode times (``scan_in`` of tile 0,0: 755.7 ps setup and
-179.8 ps hold from the clock edge at SS). A flat run by hand at SS under
the shift SDC shows why: ``report_checks -from scan_in[15]`` finds the
path to the first scan flop of tile 3,3 unconstrained, its endpoint an
unclocked flop, and ``report_disabled_edges`` lists every ICG's ``CLK`` to
``GCLK`` arc as disabled by ``constant SE=1``. OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so the shift SDC's
case analysis on ``scan_en`` leaves the tiles' registers, and the top's 13
gated groups, without a clock in the flat and tile-model runs. Sign-off
times such registers itself, so this bears on the comparison, not on the
sign-off's shift timing. The flat runs need ``scan_en`` held at 1 on the
scan flops' SE pins and the tiles' scan-out gating, but not on the ICGs'
SE pins. Both stay open in ``signoff/pending`` (``flat-timing-shift``).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r24)
     - Release 1.1 build (r31)
   * - Tile: setup at SS, hold at FF (sign-off, all modes)
     - +23.5 ps, +11.9 ps
     - +30.8 ps, +7.0 ps
   * - Top: setup at SS, hold at FF (sign-off, tile views, all modes)
     - +23.6 ps, +6.4 ps
     - +28.6 ps, +0.4 ps
   * - Flat: setup at SS, hold at FF (functional mode)
     - +12.2 ps, +6.4 ps
     - +17.0 ps, +0.4 ps
   * - Flat clock skew judged at SS, TT, FF (limit 100 ps)
     - 86.1, 64.9, 63.9 ps
     - 115.7, 91.3, 83.3 ps
   * - Flat insertion, latest at SS (limit 595 ps)
     - 416.2 ps
     - 535.3 ps
   * - Clock slew at the flops (sign-off, 60 ps at TT)
     - no pin over
     - 19 pins over, worst 128.9 ps
   * - Hold cells of the top's tree stage
     - 5,025
     - 1,561 (1,364 and 197 in the two passes)
   * - Hold cells of the tile's tree stage
     - not counted (1,366 in r26's rebuild)
     - 351
   * - Hold cells after the tree at the top (route stage, ECO stage, last round)
     - not counted
     - 24, 123, 2
   * - Port buffers
     - tile: HB3xp67 delay cells; top: the ports that buffer_ports reached
     - tile: BUFx4f at all 359 ports; top: 158 BUFx4f
   * - Cells placed and routed: tile, top's own
     - 29,644, 34,894
     - 28,596, 32,710
   * - Standard-cell area (sign-off): tile, top
     - 3,672, 4,772 um2 (runs table)
     - 3,575 um2, 4,573 um2
   * - Sign-off power at TT over the bench's run: tile, top
     - 3.35 mW, 139.48 mW
     - 3.30 mW, 132.79 mW
   * - Idle against full load (standard cells, TT, estimate)
     - 11.90 against 90.94 mW (13.08%)
     - 3.536 against 84.521 mW (4.18%)

What was not run
----------------

- ``signoff run --release`` on the top: not run, since the top fails
  ``clocks``.
- ``scan-shift`` and ``xprop``, which had not finished.
- A clean rebuild at ``4a7cd48``: the build ran the ECO stage at
  ``d3c66ee`` and the last hold round at ``4a7cd48``; the two stages'
  inputs are the same at both commits, so a rebuild should repeat it, but
  that was not shown.
- The layout pictures were not redrawn; the README's picture is still
  r24's.
