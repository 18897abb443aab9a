R20: a release build at 0370b4c, stopped at the top's route stage
==================================================================

r20 was started to repeat r19 as one ``make signoff`` of a single commit:
``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
main at ``0370b4c`` (20:10 UTC), whose flow equals r19's ``b48777e`` apart
from how ``make signoff`` collects its verdicts (``2d1659d``) and the
committed views and pending rows of ``79fb578``.

It was stopped at 22:56 UTC, during the top's route stage (global routing
done, ``5_1_grt.odb`` written, detailed routing not started), so that the
machine could run the clock ECO trials of r21 alone: a top's detailed route
holds about 38 GB of the machine's 47 GB, and two cannot run at once. By
then the flow had changed under it (``4e870f7`` onwards add the ECO stage's
clock balance), so a finished r20 would no longer have been the build that
the repository makes.

What it finished
----------------

- The tile from the RTL to GDS and its views, in the same stages and times
  as r19 (synthesis 20:10, placement 20:21, tree 20:26, route stage
  20:26 to about 20:50).
- The tile's whole sign-off, beside the top's build::

     SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

  Its figures equal r19's: setup +23.5 ps, hold +11.9 ps, power 3.35 mW,
  27,338 cells synthesised, die 6,173.2 um2, 15,055 timed endpoints.
- The top from the RTL through placement, the clock tree and global
  routing. Its logs were not read further, and nothing of the top was signed
  off.

Not run: the top's detailed route, ECO, GDS, hand-off views and sign-off,
and the project's checks.
