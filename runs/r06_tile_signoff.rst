R06: gemm_tile with its scan chain, routed and signed off
==========================================================

The tile was rebuilt from placement with three changes since r05, and then
given its first whole ``signoff run``:

- the placement stage stitches the scan chain by location after global
  placement (one chain, 2,074 SDFH flops) and ends it on an AND with the scan
  enable, so ``scan_out`` stays low outside shift as the RTL ties it;
- every port gets a buffer, which the sign-off's electrical check asks for;
- hold is repaired to a 20 ps margin instead of 5 ps, to absorb the 4 to 6 ps
  by which flat timing reads hold inside a block worse than the block alone.

The run is ``make tile-gds top-views NUM_THREADS=6`` on the files of commit
``2807576``, then ``signoff run signoff/gemm_tile.toml -j 4 --record``.

Build
-----

The hold repair after the tree inserted 2,169 buffers, almost all on the
shift paths from one flop's QN to the next one's SI, and the route stage 40
more. Global routing had no overflow (M2 46.9%, M3 47.0%, M4 10.4%, M5 5.0%
of the tracks), and detailed routing converged in seven iterations:

.. code-block:: text

   violations by iteration: 6666, 712, 398, 20, 1, 1, 0
   wire length 115,236 um, 288,403 vias

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Cells placed (with taps, tree and repair)
     - 28,433 (placed)
     - 31,149
   * - Utilisation of the core
     - 60.4% placed
     - 64.3% routed
   * - Setup WNS at SS, routed
     - +19.0 ps
     - +17.7 ps
   * - Hold WNS at FF, routed
     - -1.2 ps
     - +11.4 ps (sign-off)
   * - Clock insertion at SS, min to max
     - 139 to 185 ps
     - 143 to 191 ps
   * - SLVT share
     - 4.8% placed
     - 5.5%

Sign-off
--------

``SIGNOFF PASS gemm_tile: 26 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults, record``. The record check had no
row to compare with, so this run wrote ``runs/signoff.csv``. Main figures
from its report:

.. code-block:: text

   setup slack func SS 17.7 ps, hold slack func FF 11.4 ps, shift SS 6.41 ns
   clock arrival at SS 166 ps (mean), skew 19 ps, port skew 9.6 ps
   power 3.49 mW on the workload run, IR drop 0.73% (5.1 mV) from the 30
     via-stack points a rail
   lines and branches 100%, mutants 28 of 30 and 19 of 20
   drc 0 judged markers on 36 of 64 windows, lvs 7 of 7

Notes the run printed, which we keep in view:

- ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cell pins and
  extracted no devices.
- DRC ran on 36 of the tile's 64 windows. 10,617 markers in 11 rules that
  stock blocks break too were not judged.
- Equivalence and the RTL comparison were made with ``scan_en`` at 0 and do
  not cover ``scan_out``. The chain itself is checked by ``make
  scan-shift-tile``, which passed: 2,074 stages, not inverted (an even count
  of SDFH stages), 1,271 buffers on the chain.
- The mutant survivors are those of r02: the B stream's valid reset (the
  tile reads only the A stream's valid and last) and the root gate's enable.
