R16: both levels on the frozen outline
======================================

This build carries what r12 did not: the frozen outline (tile 78.57 um, top
482.76 x 402.30 um), the top's own clock trunk with a tap at every SRAM clock
pin, the top's grid and bump feed points of r15, the ECO stage between
routing and GDS, the tile views with measured interface arcs, and the
``scan_enable`` sign-off mode. It ran in the release clone, where stages
rerun only on new content, so r12's synthesis of both levels was reused
(same RTL and scripts).

How it ran
----------

- ``make tile-gds`` at ``c8ae004`` (20:52 to 21:35 UTC): the tile from its
  floorplan to GDS on 8 threads.
- ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at
  ``83b4b0f`` from 22:31 UTC: the tile's ECO stage (no hold miss, so no
  change), its views with measured interface arcs, the tile's whole sign-off
  beside the top's build, and the top from its floorplan. Sign-off
  configuration and constraints of later commits were pulled into the clone
  before the runs that read them (``scan_enable`` mode, ``cb33ce5``).
- Three starts were stopped. A dry run of ``make signoff`` started the
  tile's sign-off for real, because its recipe line also calls make. The
  next start reran the tile's clock tree, whose stamp had changed, and the
  one after was stopped at the top's placement to take in the measured tile
  views (``83b4b0f``).
- Once the top's GDS was written (02:16 UTC) the make was stopped, and the
  top's whole sign-off, the hand-off views and the project's checks were
  started by hand side by side, to fit the session. They are the steps of
  ``make signoff`` in another order.
- The tile's clock tree stage was not rerun for ``2b38d66``, which changed
  only a comment in ``flow/cts.tcl`` and the own tree in
  ``flow/top_clock_tree.tcl``, then part of every level's stamp (``e9a4700``
  limits it to the top). The tile's stamp was rewritten with ``make
  build/gemm_tile/stamps/cts`` and ``4_cts.odb`` touched, so that r16's
  tile is the one routed at ``c8ae004``. A clean checkout rebuilds it.

Tile
----

SIGNOFF PASS, 27 checks passed (not applicable: frozen, macros, antenna,
rebuilt, levels, faults; record written). A second run of the timing checks
with the ``scan_enable`` mode passed all six and renewed the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (79.11 um)
     - r16 (78.57 um, frozen)
   * - Start utilisation
     - 58.1%
     - 58.4%
   * - Placed cells, cell area
     - 29,894, 3,691 um2
     - 29,629, 3,670 um2
   * - Setup at SS, hold at FF
     - +13.9 ps, +8.5 ps
     - +15.8 ps, +12.6 ps
   * - Power (workload, TT)
     - 3.37 mW
     - 3.35 mW
   * - Static IR drop (fed at the top's via stacks)
     - 0.70%
     - 0.098% (limit 0.75%)
   * - Mutants killed
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``scan_enable`` mode, worst hold
     - not timed
     - passes (r12's database: +25.3 ps at FF)

Top
---

Placement on the frozen outline started at 59.3% and placed 26,453 cells
(60.0% utilisation, WNS -2.1 ps at SS with ideal clocks). The own tree's
flop groups, tile branches and the 16 SRAM taps were balanced to 432 ps at
SS on placement parasitics (groups' means 425 to 440 ps):

::

   [INFO FLW-0085] clock tree: target 432.0 ps at the flops, tiles' internal 147.1 ps

After the tree and repair (4,901 hold buffers, r12 4,676), setup at SS was
-48.8 ps on 2 endpoints and hold at FF +14.7 ps on estimated parasitics. The
route stage's global route needed 12 rounds to clear overflow (r12 4), on 7%
fewer resources, and ended with none. Repair there left setup at +5.1 ps
and hold at +20.0 ps.

Detailed routing took 2 hours 25 minutes on 8 threads (r12: 1 hour 30
minutes). It started from 10,437 violations (r12: 7,160), stood at 17 on M3
(10 spacing, 7 shorts) from the 6th to the 30th iteration, and cleared them
in the 43rd. The ECO stage found no hold miss and passed the database
through:

::

   hold endpoints under 10.0 ps at any corner, scan_en free: 2, under 0 ps: 0

.. list-table::
   :header-rows: 1

   * - Figure (after detailed routing, tile views, flow's extraction)
     - r12
     - r16
   * - Setup at SS
     - -59.4 ps, 19 endpoints
     - -26.5 ps, 7 endpoints (TNS -95.6 ps), all at ``link_out_data`` ports
   * - Setup at TT and FF
     - +70.7 ps, +147.0 ps
     - +84.2 ps, +157.2 ps
   * - Hold at SS, TT, FF
     - +3.6 ps at FF
     - +24.7 ps, +18.5 ps, +4.7 ps
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Slew over 320 ps at SS
     - 9 pins (sign-off)
     - 16 pins in the flow's report, worst 459 ps (``place9218/A``)

The worst path leaves ``link_out_data[133]``'s register, clocked at 372.8 ps
against the mean's 405.5 ps, and crosses most of the die through two BUFx3
and a BUFx16f to the port buffer, which hold repair had made an HB2xp67
delay cell. The port registers sit far from the east edge, so the own tree
alone does not clear the output budget. The SRAM clock pin of
``u_operand_buffer.g_buffer[0].g_operand[0].g_half[1]`` reads 297.3 ps at
SS after routing against 436.4 ps for the latest flop, although its tap was
balanced to 425 ps on placement. Both are open.

The top's whole sign-off started at 02:16 UTC on the ECO's output, beside
the hand-off views and the project's checks. A ``make handoff`` started
beside it rewrote the tile's LEF and SS Liberty with the code of
``365b727`` before it was stopped, because ``-o`` on the views' stamp did
not hold them. That code gives a byte-identical SS view on r12's tile, and
the LEF comes from the same database. The hand-off views were then written
by running each rule's command directly.

Sign-off and checks
-------------------

The top's whole sign-off (``--record``, 8 jobs) and the project's checks
(two streams beside it, the scan and X-propagation checks given copies of
the final netlists so that make did not reconsider the stages) ran on the
ECO's output.

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r16
   * - slack (setup and hold, 3 modes, SS/TT/FF)
     - -49.3 ps at SS on 14 outputs
     - -32.1 ps at SS on 14 ``link_out_data`` outputs (0.157 ns in all), all else met, ``scan_enable`` included
   * - clocks (tree, port skew, clock slew at TT)
     - slew 74.2 ps on 10 flops
     - pass (the pending row fails only because nothing fails under it)
   * - electrical
     - 9 pins over 320 ps at SS
     - 11 pins at SS, 6 at TT and FF, worst 459.5 ps (``place9218/A``)
   * - ir (limit 2.25%)
     - not run
     - 2.01% VDD, 2.03% VSS (pass; the pending row fails as for clocks)
   * - ``make flat-timing``, flat setup at SS
     - -18.4 ps, 6 endpoints
     - -7.4 ps, 9 endpoints
   * - views against flat timing (10 ps)
     - 117.5 ps tile, 358.4 ps top
     - tile 42.9 ps on two pins of tile 0,0 (all others within 7.7 ps), top 13.5 ps on ``scan_in[13]``
   * - ``make clock-insertion``, skew SS/TT/FF
     - 198.5, 165.8, 149.2 ps
     - 154.1, 111.4, 87.3 ps; insertion at most 451.4 ps
   * - ``make abutment``, setup at SS
     - +85.2 ps
     - +35.8 ps (pass at every corner)
   * - ``make idle-power``
     - 13.41%
     - 13.09% (estimate)
   * - vt-mix, utilisation, scan-shift, xprop
     - pass
     - pass

Each tile spreads its own flops over about 77 ps at SS once the early and
late derates are applied (its entry to flops from 358 to 436 ps), which
leaves little of the 100 ps for the top. The top's earliest clock pin is the
SRAM of ``u_operand_buffer.g_buffer[0].g_operand[0].g_half[1]`` at 297.3 ps.
Without it the top's flops start near the tiles' earliest flops, so the
SRAM tap that went early between placement and routing is the first thing
to mend.

The whole run ended at 03:44 UTC (4,970 s, DRC the longest):

::

   SIGNOFF FAIL caloundra_gemm (not signed off): 25 passed; failed: ir, clocks, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

ir, clocks and record failed only with "nothing fails under the pending
row", so their rows are removed. DRC passed on the new grid (402 of 2,009
windows), and LVS, power (138.29 mW), coverage, gatesim, equivalence,
mutants, levels and goals (die area 194,214 um2 within 194,215) passed. The
run wrote the top's figures to ``runs/signoff.csv``.

Next
----

- Place the ``link_out_data`` registers at the east edge and keep hold
  repair off the output port buffers, for the output setup and the slew.
- Balance the SRAM taps again after routing, or on global-route
  parasitics, and count the tiles' own 77 ps in the top's skew budget.
- Move ``scan_in[13]``'s first buffer to its pin, and find why tile 0,0's
  ``a_in_last`` and ``b_in_last`` differ from their views by 43 ps.
- Leave the chip's router the tracks between the M8 and M9 straps in the
  abstract.

Not checked
-----------

- Whether the regenerated tile LEF and SS Liberty equal the ones the top
  was built with (the older files were overwritten).
- A clean checkout of this commit through ``make signoff``: r16 reused r12's
  synthesis and ran its steps as described above.
