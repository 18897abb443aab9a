R32 and r33: the top's clock slew, and the views against flat timing in the shift mode
======================================================================================

r31 left two faults open at the top of release 1.1: 19 flops behind the
sequencer's gate at up to 128.9 ps of clock slew at TT against 60 ps, and
a shift-mode comparison of the views with flat timing that had every
gated register unclocked. r32 reran the top from its routed database
through the ECO stage with clock buffers beside the slow pins, and ran
the project's checks with the corrected flat timing. r33 reran the last
hold round of r32's top to buffer the one clock pin that r32's reroute
had left slow.

Both runs went on from r31's build in its clone, so the tile and the
top's stages up to detailed route are r31's (``4a7cd48``), and each stage
reran only where its inputs' content changed.

r32: clock buffers in the ECO stage
-----------------------------------

Cause. The tree builder spreads each gate's buffers over the bounding box
of that gate's flops. The sequencer's flops lie in the south-east corner,
at (255 to 270, 29 to 34) um, while its ``clk_en`` registers sit beside
the tiles, so two leaf buffers of the gate's tree stood at (133.6, 36.9)
and (195.2, 34.4) um and drove the flops over 177 um and 165 um of wire.
From r31's routed top, at TT::

   clk_en[11]$_SDFF_PP1_/CLK ^ 122.17:128.92 v 119.76:126.63
   net clknet_3_6_0_clock_gate_0_gated_net: 14 clock pins from 127.1 to 128.9 ps
   net net15806: 5 clock pins at 68.3 to 69.2 ps, 5 at 53.8 to 54.5 ps

Fix (``2ed1ec1``). In the ECO session, before the hold repair and the full
reroute, ``flow/top_clock_eco.tcl`` measures every register clock pin at
TT on the routed extraction. Pins over 48 ps (80% of the limit,
``CLOCK_SLEW_TARGET_PS``) are grouped by net and by distance (within
30 um of another pin of the group), and each group gets a buffer of its
net's driver type at its centre. On r31's routed top that placed four
buffers for 31 pins; under the placement estimate their pins went from
137 to 271 ps to 10 to 22 ps.

The first start of r32 was ended by the kernel's out-of-memory killer at
80% of the ECO's first routing pass (the router at 35 GB), with two flat
timing runs of the shift trial beside it. It was started again with
nothing else running.

From ``6_eco.log`` and ``6_eco_hold.rpt``::

   [INFO FLW-0099] clock ECO: 1405 delay cells added, removed or swapped by build/caloundra_gemm/reports/6_eco_clock.plan
   [INFO FLW-0134] clock ECO: buffer clock_slew_017791 at (251.8, 117.6) um takes 5 clock pins of net15806 from wire15808
   [INFO FLW-0134] clock ECO: buffer clock_slew_117792 at (262.1, 32.6) um takes 5 clock pins of net15806 from wire15808
   [INFO FLW-0134] clock ECO: buffer clock_slew_217793 at (266.5, 29.6) um takes 14 clock pins of clknet_3_6_0_clock_gate_0_gated_net from clkbuf_3_6_0_clock_gate_0_gated_net
   [INFO FLW-0134] clock ECO: buffer clock_slew_317794 at (262.6, 31.3) um takes 7 clock pins of clknet_3_5_0_clock_gate_0_gated_net from clkbuf_3_5_0_clock_gate_0_gated_net
   [INFO FLW-0037] threshold swaps: 66 cells one flavour faster
   [INFO FLW-0032] 128 cells added, 1043 moved or resized, 1337 nets touched, 35044 wires removed
   [INFO FLW-0033] detailed route left 0 violations

   hold misses at any corner on the extracted parasitics, scan_en free: 2
     b_data[1175]$_DFF_P_/SI                 -11.6 ps ->    13.7 ps with HB2xp67_ASAP7_75t_R (setup at SS 850.6 ps)
     u_b_feed.launch_data[251]$_DFF_P_/SI     -1.3 ps ->    12.7 ps with HB1xp67_ASAP7_75t_R (setup at SS 930.7 ps)
   delay cells added: 2, wires routed again: 36610, router violations: 0

Sign-off of r32's top (``signoff run --record``, ``e9b4387``, which
changes only the project's timing scripts against ``2ed1ec1``)::

   OPEN  clocks       21 of 24 items passed, 438 s
         fail slew/func/TT: 77.733 ps (at most 60), clk_en[4]$_SDFF_PP1_/CLK; 1 of 5061 pins over
   FAIL  rebuilt      2 of 11 items passed, 2 s
   SIGNOFF FAIL caloundra_gemm (not signed off): 27 passed; failed: rebuilt; open: clocks

``rebuilt`` compares the committed ``handoff/`` (release 1.0's views) with
the build's, and fails until they are renewed. The one slow pin is new:
``clk_en[4]`` had 46.6 ps in r31, under the target, and stayed on its leaf
when the seven flops beside it moved to a buffer. With those loads gone the
net's capacitance fell from 19.6 to 16.7 fF, yet after the reroute from
the driver at (154.7, 34.2) um to the new buffer at (262.6, 31.3) um the
pin at (227.5, 42.2) um read 77.7 ps. The shape of the new route was not
read. The ECO stage measures the pins only before its own edits and
reroute.

Other figures of r32's top: setup +26.9 ps at SS (``link_in_data[7]`` to
its ``link_out_data`` register), hold +0.1 ps at FF (the scan hop
``b_data[1057]`` to ``b_data[1078]``), sign-off power 132.8 mW at TT
(estimate), cell area 4,573.5 um2, IR drop 1.975% and 1.988%, DRC, LVS
and routing clean. The tile's sign-off on the same database as r31 passed
again (26 checks).

Fix for r33 (``2057025``). The last hold round (``flow/eco_hold.tcl``)
measures the clock pins again on the ECO's extraction and buffers any
group over the target ahead of its delay cells and full reroute.

Views against flat timing in the shift mode
-------------------------------------------

Cause. OpenSTA 3.1.0 disables a clock gate's ``CLK`` to ``GCLK`` arcs when
its test enable is held at 1. On the tile's netlist under ``scan_en`` at 1::

   root_gate CLK GCLK constant SE=1
   register clock pins without a clock arrival: 2074 of 2074

r31's shift runs therefore had every tile register and the top's gated
registers unclocked, which left the scan ports untimed and produced the
8,544 tile and 322 top items timed in the views alone.

Fix (``e9b4387``). ``flow/sta_liberty.py`` writes the kit's sequential
libraries into the build without the condition ``(ENA) + (!ENA * SE)`` on
each clock gate's falling ``CLK`` to ``GCLK`` arc (10 gates a library), and
the timing scripts read that copy. The same tile netlist then has 0 of
2,074 clock pins without a clock. Each flat and tile-model run now reports
its register clock pins without a clock, and the check fails on any.

``make flat-timing`` on r32's databases: **PASS in both modes**. From
``build/scripts/flat_timing.rpt`` (limit 10 ps, model less flat):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup, hold
     - Tile pins
     - Top ports
   * - func SS
     - +15.8, +8.8 ps
     - 5,004 items, setup within +1.7 ps, hold within +3.6 ps
     - 733 items, within +5.4 and -3.8 ps
   * - func TT
     - +173.6, +8.7 ps
     - within +1.7 and +2.2 ps
     - within +5.7 and -4.5 ps
   * - func FF
     - +256.5, +0.1 ps
     - within +1.5 and +1.3 ps
     - within +5.9 and -4.9 ps
   * - shift SS
     - +922.9, +8.8 ps
     - 5,020 items, within +1.7 and +3.6 ps
     - 750 items, within +5.4 and -3.8 ps
   * - shift TT
     - +981.8, +8.7 ps
     - within +1.7 and +2.2 ps
     - within +5.7 and -4.5 ps
   * - shift FF
     - +1,016.1, +0.1 ps
     - within +1.5 and +1.3 ps
     - within +5.9 and -4.9 ps

In both modes no register clock pin is without a clock, no item is timed
in one view only, and in the shift mode all 16 tile ``scan_in`` and
``scan_out`` pins and all 17 top ``scan_in`` and ``scan_out`` ports are
timed for setup and hold in every view. The tile's ``rst`` pins, 83.4 ps
apart in r31's shift run, match like the other pins.

Other project checks on r32
---------------------------

- ``clock-insertion``: FAIL at SS, skew 115.6 ps judged against 100 ps,
  from ``core_reset`` to ``u_b_feed.launch_data[124]``; TT 95.3 ps and FF
  86.5 ps pass (r31: 115.7, 91.3 and 83.3 ps). The clock buffers made the
  sequencer's flops the latest at TT and FF.
- ``abutment``: PASS at SS, TT and FF; with the views setup +79.0 ps at SS
  and hold +174.2 ps at FF, flat across two copies +76.9 and +173.7 ps.
- ``vt-mix``: PASS, SLVT 5.7% in the tile, 5.1% in the top's 32,714 own
  cells, 5.7% over the macro. ``utilisation``: PASS, tile 58.9% at the
  start and 61.7% routed.
- ``make flat-timing-selftest`` on r32's data at ``e9b4387``: every case
  failed as it must. ``sta_liberty.py`` refused its own output (``10 clock
  gates, 0 falling CLK to GCLK conditions``); the shift runs with the kit's
  clock gates failed with 4,436 register clock pins without a clock in the
  tile-model run, 1,464 tile items timed in one view only, and untimed
  ``scan_out`` pins; the FF tile view at SS and the shift runs under the
  functional SDC failed as before.
- ``flow/check_floorplan.py`` on r32's routed ``final.odb``, by hand: 29 of
  29 rules pass (36,614 routed nets, no signal pin or wire on M8 or M9).
- ``idle-power``: PASS, 3.533 mW idle against 84.535 mW at full load
  (4.18%, estimate).
- ``scan-shift`` and ``xprop`` on r32 were stopped unfinished, to leave
  memory to r33's router; r33 below replaces r32's top.

r33: the last hold round with the clock pins measured again
-----------------------------------------------------------

``make top-gds handoff NUM_THREADS=12`` at ``2057025`` in a clone of its
own, with a copy of r32's tile and top folders. Only the last hold round
reran at the top (the tile's round passed its database through unchanged,
so nothing after it reran). From ``6_eco_hold.log`` and
``6_eco_hold.rpt``::

   [INFO FLW-0134] clock ECO: buffer clock_slew_017923 at (227.5, 42.2) um takes 1 clock pins of clknet_3_5_0_clock_gate_0_gated_net from clkbuf_3_5_0_clock_gate_0_gated_net
   hold misses at any corner on the extracted parasitics, scan_en free: 2
   groups of clock pins over 48 ps of slew at TT: 1
   clock buffers added: 1
   delay cells added: 2, wires routed again: 36609, router violations: 0
   setup ss  WNS    33.7 ps ... hold  ff  WNS     0.4 ps   (functional and shift scan_en)

``make release-views`` then copied the top's views into the clone's
``handoff/``, which sign-off compares with the rebuild.

The first sign-off of r33 was ended by the out-of-memory killer at 376 s
(its Python process at 12 GB, beside the flat timing runs and a CI run).
The second (``-j 8``) showed the slew mended and failed ``clocks`` only on
the waiver that was no longer needed::

   FAIL  clocks       24 of 25 items passed, 509 s
         fail pending/slew/*: nothing fails under the pending row caloundra_gemm:clocks:slew/*: remove the row

It was stopped, the row was taken out of ``signoff/pending`` (``9dfe40c``),
and sign-off was run once more::

   FAIL  levels       0 of 1 items passed, 0 s
         fail gemm_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL caloundra_gemm (not signed off): 28 passed; failed: levels

r33's clone held no tile sign-off. r32's tile sign-off (SIGNOFF PASS, 26
checks) had judged the same tile GDS (``cmp`` equal), and with its folder
copied in, ``signoff run --only levels`` passed. Every other check of the
whole run passed: clock slew 0 of 5,061 pins over at TT (worst 46.9 ps,
``b_format_chain[34]``), ``rebuilt`` 11 of 11 against the renewed views,
setup +27.7 ps at SS (``link_in_data[93]`` to its ``link_out_data``
register), hold +0.4 ps at FF (the scan hop ``b_data[1057]`` to
``b_data[1078]``), DRC, LVS, routing and IR drop clean. Its power, 79.96 mW,
leaves out the tiles' own runs and is not comparable with r32's 132.8 mW.
A whole sign-off with the tile's run in the same build was not run, so the
top is not yet signed off.

``make flat-timing`` on r33's databases (``2057025``): **PASS in both
modes**. Flat setup +16.9 ps at SS and hold +0.4 ps at FF in both modes;
the tile's pins within +1.7 ps (setup) and +3.6 ps (hold), the top's ports
within +5.9 and -4.9 ps, at every corner and in both modes; no register
clock pin without a clock and no item timed in one view only.

``clock-insertion``, ``abutment``, ``vt-mix``, ``utilisation``,
``idle-power``, ``scan-shift`` and ``xprop`` were not run on r33: the
sign-off runs took the time and memory left. r32's figures above stand for
a top that differs from r33's by one clock buffer, two delay cells and the
reroute.
