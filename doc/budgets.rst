Timing budgets
==============

Tile port budgets
-----------------

The tile is signed off on its own, so each of its ports needs a budget that
stands for the logic outside it. A budget is the delay outside the tile,
counted from the mean clock arrival at the tile's registers, which is how the
sign-off reads every port delay. In the array a tile output comes straight
from a flop and crosses a channel of at most 10 um into the input register of
the neighbouring tile. The chain input is the exception: ``sum_in_*`` passes
the insert multiplexer first, and ``sum_in_valid`` also stalls the
normalizer.

We size the budgets from that tile-to-tile path at 1111 ps:

- 30 ps of setup uncertainty leaves 1081 ps for the path.
- The channel costs at most 10 ps. Ten micrometres of M4 or M5 is about
  200 ohm and 2 fF, so the wire itself stays under 1 ps, and the rest covers
  the extra load on the driver.
- The clock skew between neighbouring tiles is taken as 60 ps.

The skew figure follows from the clock plan. The top tree reaches the 16 tile
clock pins through balanced branches in the channels, and every tile has the
same internal tree because it is one hardened block. Two neighbours therefore
differ by the top tree's skew between their pins, which we hold to 25 ps, and
by the derate on the latency that they do not share. That latency is the last
top branch (about 60 ps) and the whole tile tree (280 ps). A 5% late derate
on one side against a 5% early derate on the other gives 0.10 x 340 ps, or
34 ps. We round the sum of 59 ps up to 60 ps. The clock tree's overall limit
of 100 ps also covers tiles at opposite corners of the array, which never
exchange data.

If the source tile's output budget is O and the destination's input budget
is I, the source may spend 1081 - O inside, the destination 1081 - I, and the
path closes at the top when::

   (1081 - O) + (1081 - I) + 10 + 60 <= 1081, that is I + O >= 1151 ps

Every pair of ports gets I + O = 1200 ps, which leaves 49 ps for repeaters in
a channel or a larger skew.

Hold is split the same way. The destination's clock may be 60 ps late, so
the top needs 68 ps of path delay (skew and 8 ps of hold uncertainty) beyond
the destination register's hold time. Every tile port has a minimum delay of
-30 ps. An output then must not change until 38 ps after the tile's mean
clock, and an input path must add 38 ps to its register's hold time, which
gives 76 ps together.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Time inside the tile (ps)
   * - ``a_in_*``, ``b_in_*``
     - 600, min -30
     -
     - 481
   * - ``a_out_*``, ``b_out_*``
     -
     - 600, min -30
     - 481
   * - ``sum_in_*``
     - 400, min -30
     -
     - 681
   * - ``sum_out_*``
     -
     - 800, min -30
     - 281
   * - ``clk_en``, ``rst``
     - 500, min -30
     -
     - 581
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 334, min -30
     - 334, min -30
     - 747

The split within each pair follows what each side has to do:

- The A and B streams get 600 ps on both sides. The stream register feeds
  ``a_out_*`` or ``b_out_*`` directly and sits somewhere between the two
  edges, so either side may have to cross the 66 um tile. In a trial
  synthesis, timed before placement, the longest flop-to-pin path took about
  210 ps at SS.
- The chain moves 200 ps towards its input. ``sum_out_*`` comes from the slot
  register alone (about 110 ps before placement), while ``sum_in_valid``
  drives the insert multiplexer and the stall of both normalizer stages,
  about 150 register enables.
- ``clk_en`` and ``rst`` come from top registers that are balanced to the
  tiles' registers, and both open the root clock gate. The gate's clock pin
  sits at the tile's clock entry, about 255 ps ahead of the registers, so its
  enable check keeps about 325 ps of the 581 ps. The top keeps 500 ps less
  its clock-to-output for the wires from the sequencer and the reset
  synchroniser, which cross the array.
- Scan ports take 30% of the period, as at the top. In the shift mode every
  port has 3000 ps (30% of 10 ns) with the same -30 ps minimum. The scan
  enable mode, which leaves ``scan_en`` free so that its own paths are timed
  at the shift period, keeps these budgets.

The trial synthesis also shows what the minimum delays cost. Outputs meet
their 38 ps at the fast corner from clock-to-output alone, with about 5 ps to
spare, while each input path needs about 46 ps of hold buffering there. These
figures are estimates from an unplaced netlist with ideal clocks.
