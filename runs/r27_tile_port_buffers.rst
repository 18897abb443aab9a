R27: trial, a BUFx4f at every tile port
=======================================

Release 1.0's tile keeps ``buffer_ports``' own choice, the hold cell
HB3xp67, at every port, and repair resized 140 of them to HB4xp67. Every
tile-to-tile path of the array therefore carried a delay cell that hold
repair had chosen. This trial gives the tile the top's port buffer
(``gemm_tile_PORT_BUFFER = BUFx4f``, with ``gemm_tile_PORT_BUFFER_ALL = 1``
for the ports that ``buffer_ports`` passes over) and builds it to GDS.

Set-up
------

``make tile-gds NUM_THREADS=3`` in a clone of ``638eaad`` with the two
settings given on the command line, beside r26. The ECO stage was then run
once more by hand on the trial's routed database, with threshold swaps on
every setup endpoint under 30 ps instead of under the 5 ps setup margin
(``ECO_SETUP_TARGET_PS``, new).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, extracted parasitics)
     - r26 tile (release 1.0's settings)
     - r27, BUFx4f ports
     - r27 with the ECO swaps under 30 ps
   * - Port wires that reach a BUFx4f alone
     - 0 of 359 (218 reach HB3xp67, 140 HB4xp67)
     - 359 of 359
     - 359 of 359
   * - Hold cells after the tree stage
     - 1,366
     - 1,469
     - 1,469
   * - Hold-type cells in the final tile
     - 1,761
     - 1,513
     - 1,513
   * - Cells, final (no fill, tap or decap)
     - 29,644
     - 29,759
     - 29,759
   * - Setup WNS at SS, routed
     - +23.5 ps
     - +16.3 ps
     - +30.0 ps (242 cells one flavour faster)
   * - Hold WNS at FF, routed
     - +13.5 ps
     - +18.7 ps
     - +18.7 ps
   * - SLVT share
     - 5.4%
     - 5.4%
     - 5.48%

The worst setup path is the same in both builds and lies inside the tile,
from ``b_out_data[33]`` to a PE's ``aligned_product[21]``, so the port
buffers do not touch it. It lost 7.2 ps to a slightly different placement
of its cells (data arrival 1210.7 ps against 1204.9 ps, capture clock 1.3 ps
earlier)::

    r26  +23.5 ps   b_out_data[33]$_DFF_P_ -> pe_row[0].pe_column[2].element.aligned_product[21]$_SDFF_PN0_
    r27  +16.3 ps   the same path

Release 1.0's threshold swaps acted only below the 5 ps setup margin, so
nothing mended it. With swaps under 30 ps the ECO stage changed 242 cells
to a faster flavour and met +30.0 ps, with hold unchanged and no reroute.

Changes that followed
---------------------

Both settings are the tile's defaults from here on, and the ECO stage swaps
under ``ECO_SETUP_TARGET_PS`` (30 ps) at both levels. No sign-off was run on
the trial; the tile is signed off in the release build.
