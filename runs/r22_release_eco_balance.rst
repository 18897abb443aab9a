R22: the ECO clock balance on r19's routed top, in make signoff
================================================================

r22 ran ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a clone of
main at ``67af653``, then ``11fb3da``, and signed off at ``9913076``. It is a
resumed build, not a clean checkout: the clone held r19's build, and each
stage reran only where the content of its inputs had changed. The tile's
stages and the top's stages up to ``5_route.odb`` were reused, and the
tile's and the top's ECO stages ran again. r20 shows that the reused stages
equal a clean build: its clean clone at ``0370b4c``, also on 12 threads,
gave r19's files byte for byte (the top's ``1_synth.v``,
``2_1_floorplan.odb``, ``3_place.odb`` and ``5_1_grt.odb``, the tile's
``5_route.odb`` and ``final.odb``; the top's ``4_cts.odb`` differed in 6
bytes, and the tile's SPEF only in its ``*DATE`` line).

The machine was replaced before r22's results were committed. Its databases,
logs, reports and the ``runs/signoff.csv`` that ``--record`` wrote were lost
with it. The figures below were read from its logs and reports while it ran.
The hand-off views committed in ``9913076`` (Liberty at SS, TT and FF and the
six hand-off SDCs) are r22's. The last line of the top's whole sign-off log
(the ``record`` check and the verdict) was not read before the machine was
replaced, so r22 has no top verdict of record.

Cause and fix of r21's stubs
----------------------------

r21 trial C's routed database failed sign-off's ``lvs`` (10 M2 wire ends of
3 nm) and ``routing`` (34,272 markers, mostly minimum area on M2), where its
own router had ended clean. The ECO stage wrote the database, DEF and
netlist after extraction, and extraction rewrites each routed wire and drops
the router's minimum-area patches. The route stage already wrote them
before extraction. ``67af653`` writes them before extraction in the ECO stage
too, and moves the threshold swaps and the timing after the ECO into a
finishing run on that database (``flow/eco_finish.tcl``). The same commit
turned the clock balance on by default (``caloundra_gemm_CLOCK_ECO``).

Attempts
--------

- First resume on 8 threads (04:00 UTC): the ECO's detailed route was
  killed for memory at about 29 GB, since a flat two-macro trial of 11 GB
  ran beside it. The whole make was stopped.
- Second resume on 8 threads: stopped at detailed routing, to run on 12
  threads as r19 and r20 did.
- A clean build in a second clone on 7 threads was started and stopped to
  free memory; only the tile's stages were built.
- Third resume on 12 threads: ran to the end, below.

ECO stage
---------

- Plan run at SS alone on the extraction, with the sign-off derates: 454
  actions, spread 123.5 ps before and 99.4 ps planned, as in r21 trial C.
- 34 cells added and 538 moved or resized; 631 nets touched. Every wire was
  routed again: 0 violations after 25 iterations (detailed routing from
  about 05:39 to 07:22 UTC).
- The finishing run made 0 late threshold swaps.
- The GDS stream gave none of the "Joining path" warnings of r21 trial C.
- The ECO's own timing after the route: setup +19.1 ps at SS, +170.0 ps at
  TT, +253.6 ps at FF; hold +27.9 ps at SS, +15.6 ps at TT, +6.4 ps at FF;
  no pin over the slew limit.

Sign-off
--------

- Tile, at ``11fb3da``: ``SIGNOFF PASS gemm_tile``, 26 checks passed.
- Top, whole run at ``9913076`` with ``--record -j 12``, after the views
  were committed: every check read up to ``drc`` passed, among them
  ``rebuilt`` (11 of 11), ``slack`` (54 of 54), ``electrical``, ``lvs``
  (7 of 7), ``routing`` (6 of 6), ``drc`` (3 of 3), ``ir``, ``levels`` and
  ``goals``. The ``record`` check and the verdict were not read.
- The top's own sign-off inside ``make signoff`` was stopped, since it would
  have failed ``rebuilt`` against r19's committed views.

Project checks
--------------

- ``clock-insertion``: pass at every corner.

  ========  ==================  ============  =====================
  Corner    Skew, judged (ps)   Whole path    Insertion (ps)
  ========  ==================  ============  =====================
  SS        86.1                99.0          317.2 to 416.2
  TT        64.9                74.6          243.9 to 318.6
  FF        63.9                72.1          202.0 to 274.2
  ========  ==================  ============  =====================

  At SS the top's own flops and SRAM pins lie from 317.2 ps (an operand
  SRAM's clock pin) to 406.5 ps, and the latest flop is in tile 1,2. The
  register port's clock ``reg_clk`` spread from 51.5 to 62.7 ps at SS and
  from 38.3 to 46.5 ps at TT.
- ``flat-timing``: pass. Flat setup +12.2 ps at SS, +168.0 ps at TT,
  +255.0 ps at FF; hold +27.9, +15.6 and +6.4 ps. The views are within
  10 ps of flat timing: the tile pins within 5.5 ps (SS), the top's ports
  within 5.5 ps (``link_in_index[0]``, hold at SS).
- ``abutment`` with the hand-off views: pass, 276 link pins meet pin for
  pin, none mismatched; setup +96.9 ps and hold +301.7 ps at SS, setup
  +504.9 ps and hold +161.0 ps at FF. The flat runs of the pair were in
  progress when the machine was replaced and were not read. The flat mode
  was run on r21 trial C's pair at SS while it was written (``11fb3da``):
  276 link pins timed, 0 unannotated drivers, setup +95.3 ps, hold
  +296.1 ps.
- ``vt-mix``, ``utilisation``, ``idle-power``, ``scan-shift`` and ``xprop``
  had not finished, and were not read.

Hold buffers of the tree stage
------------------------------

r19 and r20 both put in 5,025 hold buffers at the tree stage, from the same
inputs on 12 threads. The other counts (5,102 in r17, 43 in r18) came from
other inputs or thread counts. The same inputs and thread count repeat
exactly.

What r22 is not
---------------

A clean ``make signoff``: it resumed r19's build. Its results were not
committed before the machine was replaced, and the top's verdict, the
flat abutment runs and five project checks were not read. r23 repeats it
from a clean clone of ``9913076``.
