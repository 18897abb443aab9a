R23: make signoff from a clean clone at 9913076
================================================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a new clone of
main at ``9913076``, with an empty ``build/``, started at 11:39 UTC. It built
both levels from the RTL to GDS, the ECO stage with the clock balance on
(the default since ``67af653``), the hand-off views, both whole sign-offs
and the project's checks. Times on this machine: the top's synthesis ended
at 11:57, placement 12:04, the tree 12:07, global route 12:28, detailed
route 13:06, the ECO stage 13:48, GDS 13:49 and the views 13:54; the top's
sign-off and the checks ran until about 15:50.

Verdicts at 9913076
-------------------

::

   SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL caloundra_gemm (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, faults, record
   FAIL  rebuilt      7 of 11 items passed
           fail handoff/caloundra_gemm_func_ff.sdc: differs from build/handoff/caloundra_gemm_func_ff.sdc
           fail handoff/caloundra_gemm_func_ss.sdc: differs from build/handoff/caloundra_gemm_func_ss.sdc
           fail handoff/caloundra_gemm_shift_ff.sdc: differs from build/handoff/caloundra_gemm_shift_ff.sdc
           fail handoff/caloundra_gemm_shift_ss.sdc: differs from build/handoff/caloundra_gemm_shift_ss.sdc

The Liberty at SS, TT and FF, the LEF and the pin order equalled the
committed files from r22 byte for byte, so the clean build repeated r22's
resumed one. The four SDCs differed only in the order of the SRAMs'
derate lines (``set_timing_derate -cell_delay ... [get_lib_cells ...]``),
which OpenSTA's ``write_sdc`` does not keep from run to run. Every other
check of the top passed, among them ``slack``, ``electrical``, ``clocks``,
``routing``, ``drc``, ``lvs`` and ``ir``.

Top figures (sign-off, all modes and corners): setup +23.6 ps, hold
+6.4 ps, 22,559 cells synthesised, die 194,210 um2, 49,820 timed endpoints,
power 139.48 mW (estimate: the SRAMs' views are typical only). Tile: setup
+23.5 ps, hold +11.9 ps, 27,338 cells synthesised, die 6,173.2 um2, power
3.35 mW.

Fix and second sign-off
-----------------------

``405ff19`` makes ``flow/handoff_sdc.tcl`` write the derates of library
cells sorted, where the first stood (and stop if there are none). In the
same build tree, pulled to that commit, ``make handoff`` reran only the six
hand-off SDC rules (their generator's content had changed), and ``make
release-views`` copied them to ``handoff/``; ``adbca93`` commits them. The
top's whole sign-off was then run again on the same build at ``adbca93``
(``signoff run signoff/caloundra_gemm.toml --record -j 12``, 16:16 to 16:41
UTC)::

   PASS  rebuilt      11 of 11 items passed
   SIGNOFF PASS caloundra_gemm: 29 passed; not applicable: lock, frozen, antenna, faults, record

Its figures equal the first run's (setup +23.6 ps, hold +6.4 ps, 49,820
timed endpoints), and ``--record`` wrote them to ``runs/signoff.csv``.

Project checks at 9913076
-------------------------

All pass.

- ``clock-insertion``: skew judged 86.1 ps at SS, 64.9 ps at TT, 63.9 ps
  at FF (whole path 99.0, 74.6 and 72.1 ps), against 100 ps; insertion at
  most 416.2 ps, against 595 ps. These equal r21 trial C's and r22's.
- ``flat-timing``: flat setup +12.2 ps at SS, +168.0 ps at TT, +255.0 ps at
  FF; hold +27.9, +15.6 and +6.4 ps. Views against flat timing: the tile's
  pins within 5.5 ps, the top's ports within 9.8 ps (setup at SS).
- ``abutment``: 276 link pins meet, none mismatched. Views: setup +96.9 ps
  and hold +301.7 ps at SS, setup +355.1 and hold +214.9 ps at TT, setup
  +504.9 and hold +161.0 ps at FF. Flat across two copies with the pair's
  own nets: setup +95.3 ps and hold +296.1 ps at SS, +354.2 and +211.1 ps
  at TT, +504.3 and +158.1 ps at FF; 276 pins timed, none without a check.
- ``vt-mix``: SLVT 5.4% in the tile, 5.1% of the top's own cells, 5.4% of
  the whole macro.
- ``utilisation``: tile 58.9% at the start and 63.4% routed; top core 7.8%.
- ``idle-power``: 13.08% (11.896 mW idle against 90.937 mW at full load;
  standard cells at TT, zero-delay activity: an estimate).
- ``scan-shift``: 17 chains, 38,237 stages, every chain shifts.
- ``xprop``: RTL and final netlists pass.

What r23 is
-----------

One ``make signoff`` from a clean clone, with every check passing at both
levels but the top's ``rebuilt`` on the order of four lines. The second
sign-off at ``adbca93`` runs on this build, not on a new clean build of
``adbca93``; the two commits differ in the hand-off SDC generator and its
output and in the docs, and no stage before the hand-off SDCs reads either.
