R19: the release build
======================

r19 is the release build: ``make signoff NUM_THREADS=12
SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` in a clone of main, both levels from
the RTL, with everything that r16 to r18 put in the flow: at the top,
``BUFx4f`` port buffers, long wires split at 100 um at placement, the 276
``link_out`` registers set on the north band before global placement, the
own clock tree with its second balance on the global routes, two rounds of
repair on the global routes with a 20% slew margin, and the ECO stage's
threshold swaps; and, new in r19, the wire from each top port to its buffer
kept from repair.

How it ran
----------

- First start, at ``50ffbaa`` (13:06 UTC): the tile from the RTL to GDS and
  its views (35 minutes on 12 threads), the tile's whole sign-off beside the
  top's build, and the top from the RTL. The top's placement stopped at
  setup repair: ``50ffbaa`` marked both the port buffers and the port wires
  as not to be touched, and repair may not put a buffer in front of a load
  pin of a marked cell::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output12763/A' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net net12763

  ``b48777e`` marks the port wires only (on a small case with forced wire
  splits, setup and hold repair ran without error and put every hold cell
  after the port buffers).
- Second start, at ``b48777e`` (15:05 UTC), in the same clone. The tile's
  placement stamp was rewritten by hand and its later files touched in
  order, since ``b48777e`` changed ``flow/place.tcl`` only where a level
  names a port buffer, which the tile does not; a clean checkout would rebuild the
  same tile. The top restarted from its placement; synthesis, floorplan,
  grid and scan swap were kept. The tile's sign-off ran again beside it.

Tile
----

The tile was built from the RTL at ``50ffbaa`` in 35 minutes on 12 threads.
Its figures equal r16's where both were read (27,338 cells synthesised,
die 6,173.2 um2). The ECO stage found nothing to mend:

::

   gemm_tile before the ECO, functional scan_en, extracted parasitics
   setup ss  WNS    23.5 ps  TNS       0.0 ps  failing endpoints 0
   hold  ff  WNS    13.5 ps  TNS       0.0 ps  failing endpoints 0
   threshold swap round 1: 0 setup endpoints under 5 ps, 0 pins over the slew limit

Its whole sign-off passed at both starts:

::

   SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off's own figures: setup +23.5 ps and hold +11.9 ps over its modes and
corners, power 3.35 mW, die 6,173.2 um2, cell area 3,671.7 um2, 15,055
timed endpoints.

Top: placement to global route
------------------------------

All at SS with the 5% derate, functional mode, on the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - placement
     - WNS +6.8 ps, 28,664 cells, utilisation 60.1%, SLVT 3.4%
     - WNS +6.0 ps, 28,678 cells, utilisation 60.1%, SLVT 3.4%
   * - clock tree and hold repair
     - setup -12.1 ps on 2 endpoints; hold +16.0 ps at FF; 43 hold buffers
     - setup +8.2 ps; hold +15.3 ps at FF; 5,314 hold endpoints, 5,025 hold buffers
   * - global route, after the balance and two rounds of repair
     - setup -2.7 ps on 1 endpoint; hold +13.8 ps at FF; 4 pins over the slew limit
     - setup -4.8 ps on 6 endpoints (TNS -16.6 ps), +158.2 ps at TT, +237.3 ps at FF;
       hold +44.7, +21.4 and +9.7 ps at SS, TT and FF; no pin over the slew limit
   * - clock groups after the second balance
     - 422.0 to 438.4 ps
     - 413.9 to 429.4 ps

The 20% slew margin took the four pins of r18 off the report. The six
setup misses run from the link port's capture registers, clocked at
439.9 ps, to the operand buffer's counters, clocked at 378.8 ps, through
22 cells; they are the paths of r17's trial (-10.6 ps), and of the size that
the ECO's threshold swaps mend.

Port buffers
------------

A read of the global-route database (a script of a few lines run by hand, not committed) found
609 port wires kept, each with its BUFx4f: every output but 22 of the
``reg_rdata`` outputs, and 175 inputs. The other inputs had no port buffer to keep:
``buffer_ports`` leaves a port alone when every cell on its wire is already
a buffer, which is the case for 105 of the 256 ``link_in_data`` ports, 14 of
the 17 ``scan_in`` ports and most of the link's control inputs. Those ports
now meet an HB4xp67 hold cell (the link inputs) or a BUFx6f (the scan
inputs) as their first cell, which repair may move and resize. So the keep
does not reach ``scan_in[13]``, whose view miss r16 found; the cause given
for that miss in ``50ffbaa`` (repair taking the buffer out) is not
confirmed by r19, where the port never had one. The next step is to put a
port buffer on those ports as well.

Tile trial with BUFx4f port buffers
-----------------------------------

Beside the top's build, a second clone at ``b48777e`` built the tile with
``gemm_tile_PORT_BUFFER=BUFx4f`` on 3 threads, so that its 356 port
buffers are real buffers with their wires kept (r16's tile has HB3xp67
delay cells there). At global route it matched the release tile: setup
+5.5 ps at SS (release tile +5.9 ps), +114.1 ps at TT (+99.9 ps), hold
+20.0 ps at FF (+18.0 ps), no pin over the slew limit, 28,084 cells at
placement in both. It was stopped in detailed routing, since with the top's
router at 34 GB the two left 5 GB of the machine's 47 GB free. It has no
routed figures and no sign-off.

Top: detailed routing and the ECO
---------------------------------

Detailed routing ran from 16:18 to 17:49 UTC on 12 threads (r16: 2 hours
25 minutes on 8), peak 38.6 GB. It started from 11,834 violations after the
first pass and ended with none after 17 passes (3,263, 2,852, 169, 38, ...,
2, 0). 334,623 vias; cell area 116,199 um2 (60% of the core rows).

After routing, on the flow's extraction with the tile views:

::

   caloundra_gemm before the ECO, functional scan_en, extracted parasitics
   setup ss  WNS    21.5 ps  TNS       0.0 ps  failing endpoints 0
   setup tt  WNS   180.3 ps  TNS       0.0 ps  failing endpoints 0
   setup ff  WNS   260.5 ps  TNS       0.0 ps  failing endpoints 0
   hold  ss  WNS    38.9 ps  TNS       0.0 ps  failing endpoints 0
   hold  tt  WNS    22.4 ps  TNS       0.0 ps  failing endpoints 0
   hold  ff  WNS    11.9 ps  TNS       0.0 ps  failing endpoints 0
   threshold swap round 1: 0 setup endpoints under 5 ps, 0 pins over the slew limit
   hold endpoints under 10.0 ps at any corner, scan_en free: 0, under 0 ps: 0

The six capture-to-counter misses of the global routes (-4.8 ps) were met
once routed, with no pin over the slew limit, so the ECO stage passed the
database through unchanged (FLW-0030). It is the first build whose routed
top meets setup, hold and slew at every corner in the flow's own timing.

Project checks
--------------

Run by ``make signoff`` one after another beside the top's whole sign-off,
on the final databases and the hand-off views.

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r19
   * - ``make flat-timing``: flat setup at SS, TT, FF; hold at FF
     - -7.4 ps at SS (9 ``link_out_data`` ports)
     - +5.6, +174.4, +261.5 ps; hold +11.9 ps; PASS
   * - views against flat timing, limit 10 ps (SS)
     - tile pins 7.7 ps (read again), top ports 13.5 ps at ``scan_in[13]``
     - tile pins within 5.5 ps, top ports within 9.8 ps (``link_in_index[0]``,
       setup); ``scan_in[13]`` 5.3 ps; PASS
   * - ``make clock-insertion``: flat skew at SS, TT, FF
     - 154.1, 111.4, 87.3 ps
     - 122.9, 89.5, 71.8 ps; insertion at most 458.4 ps; FAIL at SS
   * - ``make abutment`` (hand-off views): setup at SS, hold at FF
     - +35.8 ps, +211.2 ps
     - +95.4 ps, +185.0 ps; 276 link pins meet; PASS
   * - ``make vt-mix``: SLVT share, tile, top, whole macro
     - 5.2%, 6.1%, 5.3%
     - 5.4%, 4.6%, 5.3%; PASS
   * - ``make utilisation``: tile core at the start and routed
     - 58.9%, 63.4%
     - 58.9%, 63.4%; PASS

At SS the flat skew is the latest tile flop (458.4 ps, tile 3,0) less the
earliest top flop (335.5 ps, the B feed's lane 3 skew registers). Each tile
spreads its flops over 77 to 80 ps once the early and late derates are put
on its own tree, tile row 0 enters 25 ps before row 3, and the top's own
flops spread over 102.4 ps. The SRAM clock pins, 297.3 ps in r16, read
337.8 to 395.9 ps, inside the flops' spread.

Top: whole sign-off
-------------------

``signoff run signoff/caloundra_gemm.toml --record -j 12`` ran from 18:06
to 18:54 UTC on the final database, DRC the longest (3,000 s):

::

   FAIL  rebuilt      2 of 11 items passed, 2 s
   FAIL  electrical   19 of 20 items passed, 396 s
           fail pending/*: nothing fails under the pending row caloundra_gemm:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 403 s
           fail pending/*: nothing fails under the pending row caloundra_gemm:slack: remove the row
   PASS  drc          3 of 3 items passed, 3000 s
   SIGNOFF FAIL caloundra_gemm (not signed off): 26 passed; failed: slack, electrical, rebuilt;
   not applicable: lock, frozen, antenna, faults, record

Every check of the design passed: setup +24.6 ps and hold +11.9 ps over the
``func``, ``shift`` and ``scan_enable`` modes at SS, TT and FF with the
tile's views; no pin over the slew limit (worst 308.4 ps at FF, 297.4 ps at
SS); IR drop 2.01% on VDD and 2.03% on VSS (limit 2.25%); DRC with no
violation on 402 of 2,009 windows; LVS, routing, equivalence, bench (15 of
15), coverage (100% of lines and branches) and mutants (28 of 30, 18 of 20)
passed; power 139.3 mW (an estimate, the SRAMs' views being typical only).
Three checks failed on the project's own records, not on the design:

- ``rebuilt``: the Liberty and constraints under ``handoff/`` were r16's.
  The LEF and the pin order were equal to the rebuild.
- ``slack`` and ``electrical``: their rows in ``signoff/pending`` had no
  failing item under them.

``79fb578`` commits r19's views and removes both rows (and the flat-timing
row, since ``make flat-timing`` passes), and ``abb1584`` commits the
figures that ``--record`` wrote. The top's whole sign-off was then run
again, without ``--record``, on the same build at ``abb1584``
(``--out build/signoff2/caloundra_gemm``), so that the record check compares
the build with the committed figures. Its verdict is given below.

``make signoff`` itself ended when the top's sign-off returned its failure:
the recipes run under ``bash -e``, so the failing ``signoff run`` ended the
recipe before the project's checks were waited for and before the verdicts
were written, and the last checks (idle-power, scan-shift, xprop) went on
without make. Each of them wrote its log and passed. ``2d1659d`` lets those
exit codes through and reads every verdict from its log.

Project checks after the sign-off
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r19
   * - ``make idle-power``
     - 13.09%
     - 12.89%: 11.69 mW idle against 90.73 mW at full load (estimate); PASS
   * - ``make scan-shift``
     - 17 chains, 38,237 stages, every chain shifts
     - the same; PASS
   * - ``make xprop``
     - pass
     - RTL and final netlists; PASS

Second whole sign-off of the top
--------------------------------

``signoff run signoff/caloundra_gemm.toml -j 12 --out
build/signoff2/caloundra_gemm`` ran from 19:02 to 19:54 UTC in the release
clone at ``abb1584``, on r19's final database and hand-off views:

::

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  electrical   19 of 19 items passed, 463 s
   PASS  slack        54 of 54 items passed, 472 s
   PASS  drc          3 of 3 items passed, 2950 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS caloundra_gemm: 30 passed; not applicable: lock, frozen, antenna, faults

So r19's top is signed off by the sign-off command, with the views and
pending rows of ``abb1584``. It was not a ``make signoff`` of that commit:
the build ran at ``b48777e``, whose files differ from ``abb1584`` only in
the committed views, ``signoff/pending``, the files under ``runs/`` and the
documents. A clean ``make signoff`` at one commit with both levels signed
off has not been run.
