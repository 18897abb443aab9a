R24: release 1.0, make signoff from a clean clone at dd22d09
=============================================================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a new clone of
main at ``dd22d09``, with an empty ``build/``, started at 17:29 UTC on a
machine of 15 cores. It built both levels from the RTL to GDS, the ECO
stage with the clock balance, the hand-off views, both whole sign-offs and
the project's checks, and ended with::

   signoff: both levels and every project check passed

Times on this machine (file times in the build): the tile's synthesis ended
at 17:30 and its GDS at 17:48, and its whole sign-off at 18:10 beside the
top's build; the top's synthesis 17:50, placement 17:59, the tree 18:02,
global route 18:24, detailed route 19:04, the ECO stage 19:49, GDS 19:51,
the views 19:53, its whole sign-off 20:19, and the last project check at
about 21:08. r24 is release 1.0.

Verdicts
--------

From ``build/signoff/gemm_tile.log`` and ``build/signoff/caloundra_gemm.log``::

   SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS caloundra_gemm: 29 passed; not applicable: lock, frozen, antenna, faults, record
   PASS  rebuilt      11 of 11 items passed

``lock`` is not applicable in a clone that stands alone; the locked limits
are the committed copies under ``signoff/``. ``--record`` wrote
``runs/signoff.csv``. Against the record of r23's second sign-off, only the
top's wire length moved, from 639,306 to 639,305 um.

Release bars
------------

With signoff/pending empty, ``signoff run CONFIG --release`` ran at each
level on the same build, each with its own ``--out``
(``build/signoff_release/LEVEL``; ``-j 5`` for the tile and ``-j 6`` for the
top, from 20:33 UTC, beside the last project checks)::

   SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS caloundra_gemm: 30 passed; not applicable: lock, frozen, antenna, faults

Both runs' ``report.json`` give the verdict PASS with ``release`` true. The
``record`` check, which a ``--record`` run does not judge, compared each
level's figures with the ``runs/signoff.csv`` just written: 21 of 21 items
at the tile and 23 of 23 at the top passed. The top's run took 48 minutes,
most of it ``drc`` (2,858 s) and ``mutants`` (1,922 s).

Figures
-------

Sign-off, over the ``func``, ``shift`` and ``scan_enable`` modes at SS, TT
and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - gemm_tile
     - caloundra_gemm
   * - Setup WNS
     - +23.5 ps (SS)
     - +23.6 ps (SS)
   * - Hold WNS
     - +11.9 ps (FF)
     - +6.4 ps (FF)
   * - Worst slew (limit 320 ps)
     - 246.8 ps (SS)
     - 258.5 ps (SS)
   * - Cells synthesised, placed
     - 27,338, 29,644
     - 22,559, 34,894 (the top's own)
   * - Die area
     - 6,173.2 um2
     - 194,214 um2
   * - Utilisation (sign-off)
     - 63.4%
     - 60.4% (with the tiles and SRAMs)
   * - Timed endpoints
     - 15,055
     - 49,820
   * - Static IR drop, VDD and VSS
     - 0.098% and 0.090% (limit 0.75%)
     - 2.01% and 2.03% (limit 2.25%)
   * - Power at TT, the bench's whole run
     - 3.35 mW
     - 139.48 mW, of which 118.87 mW in macros, the tiles and SRAMs
       together, as read in r26 (estimate)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Bench
     - 11 of 11
     - 15 of 15; 252.06 MACs per cycle, block latency 344 cycles

The top's tree stage inserted 5,025 hold buffers, as in r19 and r20.

Project checks
--------------

All pass; ``build/signoff/failed`` was not written.

- ``clock-insertion``: skew judged 86.1 ps at SS, 64.9 ps at TT, 63.9 ps at
  FF (whole path 99.0, 74.6 and 72.1 ps), against 100 ps; insertion 317.2 to
  416.2 ps at SS, against 595 ps; ``reg_clk`` 51.5 to 62.7 ps at SS.
- ``flat-timing``: flat setup +12.2 ps at SS, +168.0 ps at TT, +255.0 ps at
  FF; hold +27.9, +15.6 and +6.4 ps. Views against flat timing: the tile's
  pins within 5.5 ps (5,004 items each for setup and hold), the top's ports
  within 9.8 ps (733 setup and 731 hold items), 0 beyond 10 ps at any
  corner.
- ``abutment``: 276 link pins meet, none without a check. Views: setup
  +96.9 ps at SS, hold +161.0 ps at FF. Flat across two copies with the
  pair's own nets: setup +95.3 ps and hold +296.1 ps at SS, +354.2 and
  +211.1 ps at TT, +504.3 and +158.1 ps at FF.
- ``vt-mix``: SLVT 5.4% of the tile's 29,644 logic cells, 5.1% of the top's
  own 34,894, 5.4% of the whole macro's 509,198.
- ``utilisation``: tile 58.9% at the start and 63.4% routed; top core 7.8%.
- ``idle-power``: 13.08% (11.896 mW idle against 90.937 mW at full load;
  standard cells at TT, zero-delay activity: an estimate).
- ``scan-shift``: 17 chains, 38,237 stages, every chain shifts (chains 0 to
  15: 2,388 stages, 2,382 for chain 3; chain 16 on ``reg_clk``: 35).
- ``xprop``: RTL and final netlists pass.

Against r23
-----------

Every stage reran from an empty build on 12 threads and gave r23's results:
the hand-off Liberty, LEF, SDCs and pin order equal the committed files
byte for byte, the three layout pictures redrawn from r24's databases
(``make pictures``' commands) equal the committed ones byte for byte, and
every figure above equals r23's, but for the top's wire length (1 um less).
