Integration notes
=================

These notes are for the team that places 512 copies of ``caloundra_gemm``
on the accelerator die. The behaviour at the ports is specified in
``doc/interface.rst``. Figures come from the trial placement (runs r03 and
r04) and are estimates until the macro is routed and signed off.

Abutment
--------

Macros are abutted east to west in rows. The load link enters on M6 on the
west edge, in the north part of the die, and leaves on the east edge at the
same offsets and on the same layer, so the ``link_out_*`` pins of one macro
meet the ``link_in_*`` pins of its east neighbour pin for pin. Both sides of
that joint are timed flop to flop with a 500 ps budget each, which is why no
logic sits between the link pins and their registers. The link of a row
needs no stall or acknowledge: each beat reaches the macro ``k`` places
down the row ``k`` cycles after the first.

Programming a macro
-------------------

1. Release ``reg_rst_n`` and ``rst_n`` with both clocks running (at least 8
   cycles of each clock in reset).
2. Write the macro's id to ID, which also sets VALID, and the A and B
   formats of each buffer to FORMAT.
3. Send the 512 beats of a block for either buffer (256 A, 256 B, any
   order), and then for the other buffer if a second block follows.
4. Set CONTROL.RUN. Blocks then run in the order in which their buffers
   became full, and their results leave on the result port in the same
   order, each block in row-major order.
5. Read FLAGS for the arithmetic flags and OVERRUN, and write ones to clear
   them.

After a core reset of one macro its VALID bit is clear, so the host must
write the id again before loading it. The link keeps running through the
reset for the macros east of it.

Clocks and resets
-----------------

``clk`` enters on the south edge below the middle of the tile array. The
insertion delay from the pin to any flop is budgeted at 566 ps nominal at SS
(595 ps after the 5% derate), so that the latency across a row of macros
stays balanced. ``reg_clk`` is asynchronous and may come from any 100 MHz
source. Both resets are asynchronous inputs, synchronised inside.

Power
-----

The macro's supply straps are VDD and VSS pairs of 1.6 um on M8 and M9,
every 9.6 um, and they run to the macro's edges so that abutted copies join.
The static IR-drop limit of 3% per rail is shared as 0.75% in the tile and
2.25% in the top.

The top's IR analysis assumes flip-chip bumps on a square grid of 57.6 um for
each rail, the VSS grid offset by (28.8, 28.8) um from the VDD grid, so that
neighbouring VDD and VSS bumps are 40.7 um apart. Each bump lands on an M9
strap of its rail through a 16 um pad, which the analysis takes as eight
points 2 um apart along the strap. Where a rail's outermost bumps lie more
than half a pitch from an edge, one more column or row of bumps is placed on
the edge strap, standing for the bumps of the neighbouring copy. This is
optimistic by up to half a pitch of strap at the edges, so the chip's own
bump map must be checked against it.

Views
-----

``make handoff`` writes the GDS, the LEF abstract, Liberty models at SS, TT
and FF, the netlist, the SPEF and both modes' SDC into ``build/handoff``.
No view is released yet. r12 wrote them from a top that is not signed off,
and its Liberty models differ from flat timing by up to 358 ps at the ports,
against the 10 ps that the chip's timing needs.
