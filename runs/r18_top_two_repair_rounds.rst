R18: the top with placed link registers and two rounds of repair, cut off in detailed routing
============================================================================================

r18 rebuilt the top on r16's tile with everything that r17 and its trial
had put in the flow: ``BUFx4f`` port buffers, long wires split at 100 um at
placement, the 276 ``link_out`` registers set by script half-way across the
north band before global placement (``flow/place_link_registers.py``), the
second clock balance on the global routes, and, new in r18, two rounds of
repair on the global routes (``93024b5``) and the ECO stage's threshold
swaps (``93024b5``, ``a7cd6f6``). It ran in the release clone at
``a7cd6f6`` with ``make top-gds NUM_THREADS=8``. The tile's stamps for the
scan swap, routing and the ECO were rewritten by hand, because the changed
scripts leave the tile's flow as it was; a clean checkout rebuilds the same
tile.

The machine was shut down while the top was in detailed routing (about
60% through the router's first pass, 28 minutes in), so r18 has no routed
database, no ECO, no sign-off and no flat check. Its build folder was lost
with the machine. The figures below were read from the stage reports while
the run was alive; no report of r18 is committed, since none survived.

Figures by stage
----------------

All at SS with the 5% derate, in the functional mode, on the flow's own
parasitic estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - placement
     - WNS +6.8 ps
     - not timed
     - 28,664 cells, utilisation 60.1%, SLVT 3.4%
   * - clock tree
     - -12.1 ps on 2 endpoints (capture registers)
     - +16.0 ps at FF after repair
     - 4,956 hold endpoints found, mended with 43 hold buffers and 83
       resizes (r17's tree stage: 5,360 endpoints, 5,102 buffers)
   * - global route, after the balance and two rounds of repair
     - -2.7 ps on 1 endpoint at SS; +128.2 ps at TT; +207.3 ps at FF
     - +36.9 ps at SS, +24.9 ps at TT, +13.8 ps at FF
     - clock groups 422.0 to 438.4 ps after the balance; 4 pins over the
       slew limit, worst 352.2 ps

What it showed
--------------

- **No ``link_out_data`` port misses.** The registers set in the north band
  took the output crossing off the worst paths, as in r17's trial.
- **The one setup miss** (-2.7 ps) runs from ``link_in_data[8]`` to its
  ``link_out_data[8]`` register. An HB4xp67 hold cell (113.8 ps) sat between
  the input port and its BUFx4f port buffer, and the ``link_out`` registers
  were clocked at 383.4 ps against a mean of 445 ps, so hold repair had
  delayed the input. The threshold swaps of the ECO stage mend misses of
  this size without routing (r16's routed top: -26.5 to +5.2 ps with 66
  cells), but the delay cell at a port is a sign that those registers are
  still clocked early.
- **Slew.** Each round of repair mended four pins over the limit on its own
  estimate, and the global routes made anew after the round brought four
  back: ``output12775/A`` and ``output12794/A`` (AO21x1 drivers on 77 um and
  66 um of wire to a port buffer) at up to 352.2 ps against 320 ps. The
  ECO's threshold swaps do not mend slew that the wire sets: on r16's
  routed top they took 11 pins to 8.
- **Hold buffers.** The tree stage found about the same number of hold
  endpoints as r17 (4,956 against 5,360) and mended most of them with 43
  buffers on shared drivers and 83 resizes, where r17 put in 5,102 buffers.

Changes that followed
---------------------

``50ffbaa`` keeps each top port's buffer and the wire from the port to it
out of repair, so that no delay cell stands between a port and its buffer
and no port is left without one (the cause of r16's ``scan_in[13]`` view
miss), and repairs slew on the global routes with a 20% margin at the top.
Both are in the release build that followed.
