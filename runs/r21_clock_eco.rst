R21: the clock balance in the ECO stage, on r19's routed top
============================================================

The flat skew at SS was the last miss of r19 (122.9 ps against 100 ps, in
``signoff/pending``). Two attempts had balanced the top's tree on estimates:
the own tree with a tap at every SRAM clock pin (r16), and a second balance
of every group on the global routes (r17 to r19). r21 is the third: a
balance in the ECO stage on the routed database's own extraction
(``flow/top_clock_eco.tcl``). Both trials below ran ``make top-eco`` in a
clone of main with r19's build copied in (tile and top up to
``5_route.odb`` and ``5_route.spef``, from ``b48777e``), on 10 or 12
threads, and were then measured by ``make clock-insertion`` (flat, SS, TT
and FF) and ``signoff run --only slack,clocks,electrical,parasitics`` on
their own ``--out``.

Cause, read on r19
------------------

Read from r19's routed database and extraction at SS, with the sign-off
derates (scratch runs of the plan script and of a tree walk over the flat
netlist):

- The tile branches had been balanced at global route within 15 ps, but
  came 22.8 ps apart once extracted (tile pins 246.0 ps on the north row
  against 268.7 ps on the south row, without derate). About 13 ps of that
  was the 15 ps step of the route stage's balance (one delay cell more on
  the south row), the rest the estimate's error on the long branch wires.
- The earliest flops were the B feed's lane 3 skew registers (335.5 ps,
  early) and SRAM clock pins (337.8 ps); the latest, tile 3,0's flops
  (458.4 ps, late). The flat measure counts the twelve SRAM clock pins
  with checks among its registers (5,018 flops and 12 SRAM pins make the
  top's 5,030).
- Taking out the derate on the trunk that two flops share (late less early
  arrival at their last common pin) leaves 110.0 ps: the worst pair shares
  the tree up to ``clock_trunk_centre``, whose late less early arrival is
  12.9 ps. So the miss is not an artefact of counting the derate on the
  shared trunk.

The plan reads what the flat check reads: each tile's flops at its clock
pin plus its view's shortest and longest internal clock paths (133.3 and
162.3 ps at SS, derated, and widened by 6 ps a side, since r19's latest tile
flop came 5.4 ps after the view's longest path), each leaf driver of the
top's flops at its flops' earliest early and latest late arrival, and each
SRAM clock pin. It may remove delay cells in front of a tile branch or tap,
add them, make up to two of them a slower threshold flavour as a trim, and
put one or two delay cells of any flavour in front of an early leaf driver.

Trial A: one pass (``6ac2823``)
-------------------------------

::

   clock ECO plan at SS alone on the extracted parasitics, sign-off derates, tiles by their view's internal paths
   tile allowance: 6 ps on each side
   delay cell BUFx2_ASAP7_75t_SL: early 15.1 ps, late 17.3 ps
   delay cell BUFx2_ASAP7_75t_L: early 17.6 ps, late 20.0 ps
   delay cell BUFx2_ASAP7_75t_R: early 22.6 ps, late 25.7 ps
   before: earliest early 335.5 ps, latest late 459.0 ps, spread 123.5 ps
   plan: earliest early 336.5 ps, spread 90.1 ps, 348 leaf delay cells

429 cells were added, removed or swapped; hold repair then added 15 cells,
every wire was routed again (0 violations after 17 passes), and the ECO's
own timing read setup +29.1 ps at SS and hold +10.1 ps at FF.

Flat (``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Without the shared trunk's derate (ps)
     - r19 skew (ps)
   * - SS
     - 324.3
     - 433.8
     - 109.4 (fail)
     - 96.5
     - 122.9
   * - TT
     - 253.0
     - 329.4
     - 76.4
     - 66.6
     - 89.5
   * - FF
     - 214.9
     - 286.0
     - 71.0
     - 62.8
     - 71.8

The tile rows came within 9.1 ps of each other (latest flops 424.7 to
433.8 ps), from 25.0 ps in r19; the earliest flop was now a merge unit's
flag register (324.3 ps), 12 ps earlier than planned. The plan script run
again on the trial's own routed database and extraction read 110.0 ps
(earliest 324.3, latest 434.3 ps), so its measure agrees with the flat
check; the plan itself had missed. Replaying the trial's plan on r19's
database in a scratch session gave 115.7 ps: a removed or added cell also
changes the load on the stage before it, which a step measured on one cell
does not hold (a leaf cell in front of a BUFx12f added 12.8 ps at the leaf
where the step said 15.1 ps).

Sign-off on the trial's database (``--only``, not a whole run): slack
passed (54 of 54 items), parasitics passed, electrical failed on six loads
of one BUFx8 at 324.3 ps at FF (limit 320 ps): every wire had been routed
again and that net came out longer. The ``clocks`` check was stopped
unfinished when the trial's database was overwritten by trial B.

Two fixes followed (``bf1c6d0``): the threshold swaps run again on the ECO's
own extraction, and the plan runs in passes on its own copy of the
database, each planned on the arrivals that the edits before it left.

Trial B: three passes (``bf1c6d0``)
-----------------------------------

The plan run applied each pass to its own copy of the database and planned
the next on the arrivals that it left (spread as read in the plan run):

::

   pass 1  as it stands 123.5 ps, planned 88.8 ps, 358 leaf delay cells
   pass 2  as it stands 116.2 ps, planned 90.0 ps, 323 leaf delay cells
   pass 3  as it stands 129.0 ps, planned 92.6 ps,  51 leaf delay cells
   after 600 actions, in the plan run: earliest early 290.4 ps, latest late 377.6 ps, spread 87.2 ps

The passes did not converge: each moved every group again. 929 cells were
added, removed or swapped in the ECO session, hold repair added 103 cells,
and the route ended with 0 violations. The ECO's own timing read setup
+8.2 ps at SS and hold +6.6 ps at FF; the new threshold swaps after the
route took the BUFx8 of trial A to SLVT, and 13 pins were still over the
slew limit (worst 341.8 ps, the same net).

Flat (``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew, whole path (ps)
     - Without the shared trunk's derate (ps)
   * - SS
     - 292.6
     - 397.3
     - 104.7
     - 91.7
   * - TT
     - 225.2
     - 306.8
     - 81.6
     - 71.8
   * - FF
     - 188.9
     - 259.6
     - 70.7
     - 62.6

The insertion fell by 61 ps at SS (latest flop 397.3 ps against 458.4 ps),
since the passes took out most of the delay cells that the earlier
balances had put in. The latest flops came 19.7 ps later than the plan run
read: pass 3 had removed the last delay cell in front of every tile branch,
so the long net from the trunk changed its load, and the plan run, which
loses that net's extracted parasitics when its pins change, read the
tiles early. The earliest was now an SRAM read clock (292.6 ps).

Two more fixes followed (``197bb99``): a chain keeps the cell farthest from
its tap (the load of the long net), and where the ECO routes again it first
runs ``repair_design`` with a 15% slew margin on the routed parasitics. In
``154ba2d`` the check's verdict moved to the skew without the derate on the
shared trunk, as the architecture budgets it (see the README).

Trial C: the farthest cell kept, slew repaired before the route (``197bb99``)
-----------------------------------------------------------------------------

::

   pass 1  as it stands 123.5 ps, planned 88.8 ps, 358 leaf delay cells
   pass 2  as it stands 116.2 ps, planned 91.5 ps, 164 leaf delay cells
   pass 3  as it stands  98.9 ps, planned 95.9 ps,  16 leaf delay cells
   after 454 actions, in the plan run: earliest early 316.9 ps, latest late 416.3 ps, spread 99.4 ps

698 cells added, removed or swapped. ``repair_design`` with the 15% slew margin put 3
buffers on 2 nets, hold repair 31 buffers, and the route ended with 0
violations after its stubborn-tile passes. The ECO's own timing read setup
+22.1 ps at SS and hold +6.4 ps at FF, with no pin over the slew limit, and
the swaps after the route found nothing to do.

Flat (``make clock-insertion`` at ``197bb99``, whose verdict still counted
the derate on the whole path):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew, whole path (ps)
     - Without the shared trunk's derate (ps)
     - Verdict
   * - SS
     - 317.2
     - 416.2
     - 99.0
     - 86.1
     - pass
   * - TT
     - 243.9
     - 318.6
     - 74.6
     - 64.9
     - pass
   * - FF
     - 202.0
     - 274.2
     - 72.1
     - 63.9
     - pass

The skew is met at every corner by either measure: 99.0 ps whole-path at
SS, 1.0 ps inside the limit, and 86.1 ps as the architecture budgets it.
Insertion at most 416.2 ps. The tiles' flops lie between 333.9 and
416.2 ps at SS, the top's between 317.2 (an operand SRAM's clock pin) and
406.5 ps.

Sign-off on the trial's database (``signoff run --only
slack,electrical,parasitics``, not a whole run)::

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   figures: period_ns=1.111 setup_slack_ns=0.023583 hold_slack_ns=0.00637

Setup +23.6 ps and hold +6.4 ps over the ``func``, ``shift`` and
``scan_enable`` modes at SS, TT and FF (r19: +24.6 and +11.9 ps). The hold
margin is 5.5 ps smaller than r19's: the clock edits move the capture clock
of many paths, and the ECO's hold repair, which aims at a 10 ps margin, left
6.4 ps, as sign-off reads it too.

What trial C is not: a whole build. It is r19's routed top passed through
the ECO stage of ``197bb99``; ``make signoff`` at a commit with the ECO
balance on has not been run, and the layout checks of this database (DRC,
LVS, IR, antennas) are in the next section.

Trial C: layout checks
----------------------

``make top-gds`` (flow/stream_gds.py) streamed the trial's database with 11
KLayout warnings that r19's GDS did not have::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...)

They sit on router wires that end in a 3 nm stub with no extension, such
as ``... VIA23 ( 60990 * ) ( 60993 * 0 ) ;`` in ``final.def``. Then
``signoff run --only placement,macros,grid,routing,antenna,clocks,ir,drc,lvs``
on its own ``--out``::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 16.317 um, on M2 at 60.996 29.655 um, on M2 at 60.996 135.963 um, on M2 at 128.814 152.937 um, on M2 at 80.934 155.637 um and 5 more
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  macros       15 of 15 items passed

The ten shapes are those stubs. ``routing`` then failed too, with 34,272
rule markers (Min_Area on M2 25,498, on M3 1,792, on M4 2,397, on M5 1,972;
Corner_Spacing on M2 to M7 2,444; three end-of-line markers on M4), where
the ECO's own router had ended with 0 violations and r19's database passed
the same check. Sign-off's routing check reads a copy of the database that
it writes to DEF and reads back (``layout/export.tcl``), so the likely
cause, not yet shown, is the same: the router's minimum-area patches,
written as wire ends with no extension, do not survive the DEF, and r19's
route left none of them. Why the ECO's route leaves them and the route
stage's does not is open; ``drc`` had not finished when this record was
written. Until that is settled, the trial's database is not clean in
routing or LVS, and a whole build with the clock balance would fail there
too.
