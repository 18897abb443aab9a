R07: caloundra_gemm first pass through the clock tree and global route
======================================================================

The top was rebuilt from its floorplan on the frozen RTL (``e18cc1c``) with
the routed tile of r06 as its macro: ``make top-gds handoff NUM_THREADS=8``
on the files of commit ``ac8de78``. Two trial runs on a copy of the database
came first and changed the flow before this run:

- With ``scan_en`` free at the core period, the stage after the tree saw
  about 2,900 failing scan enable paths and a clk-to-reg_clk path through
  chain 16's output gate at -2.9 ns, and repair stopped on them. The top's
  flow SDC now bounds ``scan_en`` by one 10 ns shift period
  (``constraints/caloundra_gemm_flow.sdc``); a trial tree then repaired
  setup to +5.4 ps with 20 resized cells.
- Incremental global routing during repair ran an edge's usage below zero
  (GRT-0228), with and without the tree's non-default rules. The route stage
  now routes whole again after repair.

Placement and scan
------------------

26,197 cells placed at 60.0% of the strips' rows, setup WNS +4.8 ps at SS
(estimated parasitics, ideal clock). The stitcher shared the 5,018 clk flops
of the top among the 16 tile chains, 308 to 314 each, and put the 35
reg_clk flops on chain 16.

Clock tree
----------

TritonCTS built a macro tree to the 16 tile pins and a register tree to the
5,018 flops, with SLVT buffers. Arrival at SS after the tree, with
estimated parasitics and the 5% late derate (from a separate OpenSTA read of
``4_cts.odb``):

.. code-block:: text

   top flops  452 ps min, 469 p10, 491 p50, 595 p90, 619 max
   tile pins  321 to 398 ps (the tile adds 143 to 191 ps inside)

So the flops inside the tiles arrive at about 470 to 600 ps and the top's at
452 to 619 ps. On this estimate the insertion limit of 595 ps is missed by
about 25 ps and the skew limit of 100 ps by about 70 ps, mostly from the
late tail of the register tree in the north band and the 77 ps spread of
the tile pins. The flat figures after routing come from ``make
clock-insertion``.

Repair after the tree fixed setup to +5.0 ps (345 resized, 1 buffer) and
hold to a 20 ps margin with 8,065 buffers, almost all on the shift paths and
on the SRAM inputs.

Global route
------------

No overflow on any layer, so none over tile row 0 or the north band either
(design review B3):

.. code-block:: text

   M2 14.6%, M3 11.0%, M4 8.6%, M5 4.6%, M6 5.5%, M7 0.6% of the tracks
   wire length 698,156 um

Repair on the global-route estimates left setup at -34.5 ps on 11 endpoints
(TNS -0.13 ns, all ``link_out_data``) and hold at +20 ps after 800 more
buffers.

Detailed route
--------------

Detailed routing took 44 minutes for its first iteration (7,427
violations) and was in its second at the stop of this record, so the top's
routed database, GDS, whole sign-off run and the project's checks on it are
open.
