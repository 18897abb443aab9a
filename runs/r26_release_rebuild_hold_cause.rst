R26: release 1.0 rebuilt, and what the top's tree-stage hold cells mend
=====================================================================

r26 rebuilt release 1.0's design on a new machine of the same kind, from a
clean clone of ``638eaad`` (release 1.0's RTL, flow and settings), with
``make top-cts`` and then ``make top-gds`` on 12 threads, the thread count
of r24. It gives the databases that the release 1.1 work reads, since
r24's were lost with its machine. It repeated r24 where the two can be
compared: the top's tree stage found 5,314 hold endpoints and put in 5,025
hold cells, and global route ended at -4.8 ps on 6 endpoints at SS and
+9.7 ps of hold at FF, as in r24.

Hold cells of the top's tree stage
----------------------------------

Each hold cell of r26's ``4_cts.odb`` was read with what it drives and
what drives it (a short script run by hand, not committed).

.. list-table::
   :header-rows: 1

   * - The hold cell drives
     - Cells
   * - one scan input (SI) alone, from a flop's QN
     - 3,844
   * - a scan input and other loads
     - 366
   * - the SRAMs' inputs, directly or through their INV and buffer drivers
     - about 330
   * - the link capture register's enable multiplexer, behind a port buffer
     - 118
   * - a link input port directly (ports that ``buffer_ports`` left without
       their BUFx4f)
     - 118
   * - a flop's D
     - 128
   * - other logic
     - about 120
   * - total
     - 5,025

To see why, a copy of the tree stage was run on r26's ``3_place.odb`` up to
the hold repair (same script, 3 threads) and its database written there.
Every flop input below the 20 ps repair margin at FF was then read with the
flow's estimate, the driver of its scan input and the clock leaf of both
flops (``clkbuf_leaf_*``, the tree builder's last buffer).

.. list-table::
   :header-rows: 1

   * - Endpoints below 20 ps at FF
     - Count
     - Hold slack, median and worst
   * - scan input, both flops on one clock leaf
     - 2,161
     - +17.6 ps, +9.8 ps (none below 0)
   * - scan input, the flops on two leaves
     - 1,915
     - +13.1 ps, -24.1 ps (113 below 0)
   * - D of the link capture register (through its enable multiplexer)
     - 255
     - -20.5 ps, -38.9 ps
   * - D of other flops
     - 172
     - mostly above +10 ps

What it shows:

- **The margin, not the clock.** A hop from one flop's QN straight to the
  next flop's SI has +17.6 ps of hold at FF when both sit on one leaf, so
  nothing clocks these launches early or these captures late. The 20 ps
  repair margin is above what such a hop has, and repair put a cell on
  every one of them. The margin was set in r06 for the 4 to 6 ps by which
  flat timing reads hold inside a block worse than the block alone, which
  concerns paths at a tile's pins, not hops inside one level.
- **The chain order.** The stitch orders each chain by location in 5 um
  bands, which crossed clock leaves on 1,915 of 4,076 hops (47%). Such a
  hop carries the skew between two leaves, which took 113 hops below zero.
- **The link capture register.** Its 276 flops sit at the far end of the
  west_3 tap's tree, clocked at FF up to 324 ps against a tap mean of
  302 ps, while the port's minimum delay counts from the mean arrival of
  every register. With its enable multiplexer in front, 255 of its inputs
  were below zero.
- **The SRAMs' inputs** want 50 ps of hold in the typical-only views, with
  the 10% derate that the SDC gives them. That is a property of the
  memory views, and the clock plan cannot move it: the SRAM clock pins are
  counted in the flat skew, which has 14 ps to spare (r24: 86.1 ps against
  100 ps).
- r18's 43 cells were not reproduced. Its databases were lost, and r19 to
  r26 all put in 5,025 on the same inputs and thread count.

Fixes that followed
-------------------

Each was tried on a copy of r26's tree-stage database before repair, with
the tile views of r26 (r29 below), and then went into the default flow:

- hold repair in two passes at both levels (``repair_hold`` in
  ``flow/common.tcl``): every endpoint but the scan inputs to
  ``HOLD_MARGIN_PS`` (20 ps), then the scan inputs to
  ``SCAN_HOLD_MARGIN_PS`` (10 ps, the hold target);
- every chain linked again leaf by leaf after the clock tree
  (``flow/scan_reorder.tcl``), keeping each chain's flops and its last
  flop, followed by the placement stage's wire repair;
- the link capture register behind a clock gate of its own, which would
  take away its enable multiplexer and balance it as a group of its own,
  was tried in r30 and left out, since the gate's enable missed setup
  (r28).

.. list-table::
   :header-rows: 1

   * - Tree stage of the top, on r26's placement
     - Hold cells
     - Hold at FF (estimate)
   * - r26 (one pass, 20 ps)
     - 5,025
     - +15.3 ps
   * - r29a: two passes
     - 1,155 + 521 = 1,676
     - +10.0 ps
   * - r29b: two passes after the chains are linked by leaf, the new hops'
       wires repaired
     - 1,142 + 49 = 1,191
     - +10 ps (scan inputs, repair's own figure)
   * - r30: every change with 14 gates, on r27's tile
     - 1,476 + 202 = 1,678
     - +0.5 ps (functional mode, stage report)
   * - r30b: as r30 with the link capture register ungated
     - 1,442 + 184 = 1,626
     - +9.5 ps (functional mode, stage report)

With the gates the count rises again by about 430. The gated groups are
balanced as groups of their own, which adds clock that two communicating
groups do not share, and the flops' target arrival rose from 426.1 ps to
497.3 ps, with the derates acting on more delay. Of r30b's 1,626 cells, 181
mend scan hops, about 620 the INV drivers behind flops (the SRAMs' write
data and flop-to-flop pipeline hops), 245 the SRAMs' inputs directly,
about 350 the link's input paths, and the rest other logic. The target of
at most 1,000 stays open, in signoff/pending as ``tree-stage-hold-cells``.
The hop count across leaves after the new linking was 362 of 5,036 in r29b
and 424 of 5,044 in r30b (``4_scan_reorder.rpt``).

Power before the gates
----------------------

``make power-breakdown`` on r26's routed top (``5_route.odb`` with its
SPEF, before the ECO stage, which the machine's time did not leave for
this run) and its routed tile, TT, the bench's windows:

.. list-table::
   :header-rows: 1

   * - Row (mW)
     - Full load
     - Idle
     - Whole run
   * - top clock tree
     - 5.403
     - 5.403
     - 5.403
   * - top registers (link 1.139, operand buffer 1.092, feeds 0.901 and
       0.916, merge units 2.099, result port 0.330, others 0.148 at full
       load)
     - 6.626
     - 5.660
     - 6.327
   * - top logic (of which flow-inserted buffers, hold cells among them)
     - 11.260 (9.267)
     - 0.032
     - 8.629
   * - tiles: clock network, registers, logic
     - 10.019, 19.297, 38.139
     - 0.025, 0.114, 0.456
     - 8.362, 15.838, 29.354
   * - standard cells
     - 90.744
     - 11.691 (12.88%)
     - 73.912
   * - SRAMs, from their typical-only views (left out above)
     - 40.335
     - 40.287
     - 40.324

r24's ``make idle-power`` on its final top read 11.90 mW against 90.94 mW
(13.08%); r26's routed top, before the ECO stage's few hundred cells, reads
11.69 mW against 90.73 mW. The idle power is the top's clock tree and its
registers' clock pins (94%); the tiles behind their root gates draw
0.60 mW.

Sign-off's ``power`` figure of r24's top, 139.48 mW, counts the whole run.
By our reading it adds up as the top's own standard cells (20.4 mW in r26's
whole run: tree 5.40, registers 6.33, logic 8.63), the 16 tiles at their own
sign-off's 3.35 mW each (53.6 mW; 53.5 mW flat in r26's whole run), and the
12 SRAMs at their views' 40.3 mW plus the ``macro_mw`` of the limits (2.5 mW
for each of the eight 256x128 and 1.2 mW for each of the four 64x64, 24.8
mW): 138.8 mW against 139.48 mW. The 118.87 mW that r24's record called
"SRAMs" is then the macros together, tiles and SRAMs (118.9 mW by the same
sum). r24's sign-off report was lost with its machine, so this sum was not
checked against its instance list; the release build's ``power`` report
will show it.
