Integration notes
=================

These notes are for the team that places 512 copies of ``caloundra_gemm``
on the accelerator die and times and powers them from the hand-off views.
The behaviour at the ports is specified in ``doc/interface.rst``. Figures
name the run that gave them. Every figure at the top rests on the SRAMs'
typical-only Liberty views and is an estimate.

Abutment and orientation
------------------------

Every copy is placed in orientation R0, and copies abut east to west in
rows. The load link enters on M6 on the west edge, in the north part of the
die, and leaves on the east edge at the same offsets and on the same layer,
so the ``link_out_*`` pins of one macro meet the ``link_in_*`` pins of its
east neighbour pin for pin. A mirrored copy would put its link inputs on
the east edge, so copies must not be flipped about the vertical axis. The
pin order file (``handoff/caloundra_gemm.pins``) lists every pin with its
edge, offset and layer.

Both sides of the link joint are timed flop to flop with a 500 ps budget
each, counted from the mean clock arrival at the macro's registers, which is
why no logic sits between the link pins and their registers. The link of a
row needs no stall or acknowledge: each beat reaches the macro ``k`` places
down the row ``k`` cycles after the first. ``make abutment`` times two
abutted copies joined by their hand-off views at SS, TT and FF, and checks
that every link pin meets its partner, and times the same pair again flat,
from both copies' netlists and parasitics with the pair's own link wires
(``flow/pair_spef.py``). On r24 (release 1.0) the 276 link pins met their partners; with
the views the link met setup with 96.9 ps to spare at SS and hold with
161.0 ps at FF, and flat with 95.3 ps and 158.1 ps, with the clock pins of
both copies at the same arrival.

Clocks
------

``clk`` enters on the south edge below the middle of the tile array. The
macro's own tree is balanced, so the chip's tree must deliver ``clk`` to the
``clk`` pin of every copy at the same time. Any skew between the pins of two
neighbouring copies comes out of the link budget of their joint.

The insertion from the ``clk`` pin to the flops, tiles included, read flat
by ``make clock-insertion`` (latest under the late derate, earliest under
the early derate):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flop (ps)
     - Latest flop (ps)
     - ``reg_clk``, earliest to latest (ps)
   * - SS
     - 317.2
     - 416.2
     - 51.5 to 62.7
   * - TT
     - 243.9
     - 318.6
     - 38.3 to 46.5
   * - FF
     - 202.0
     - 274.2
     - 31.7 to 38.6

These are r24's figures, release 1.0 (``make signoff`` from a clean clone
at ``dd22d09``; r23 at ``9913076`` gave the same), with the macro's tree balanced again in the ECO stage on the
routed database's extraction. The skew, without the derate on the trunk
that two flops share, is 86.1 ps at SS, 64.9 ps at TT and 63.9 ps at FF
(99.0, 74.6 and 72.1 ps with the derate on the whole path), within the
100 ps limit. At SS the earliest pin is an operand SRAM's clock and the
latest flop is in tile 1,2; the earliest and latest at each corner are
named in ``build/scripts/clock_insertion.rpt``.

The hand-off Liberty carries the insertion on its interface arcs, and the
hand-off SDC files give each port delay as a number that includes the
clock's arrival at the registers at that corner.

``reg_clk`` is asynchronous to ``clk`` and may come from any 100 MHz source.
It reaches only the register port's own registers (35 flops, which form scan
chain 16), and crosses into ``clk`` through two-flop synchronisers.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous inputs, each sampled by a two-flop synchroniser in the domain
that it resets, so a reset takes effect and ends on the third rising edge of
that domain's clock. Each must be held low for at least 8 cycles of its own
clock with both clocks running.

- A core reset alone clears the registers, empties both operand buffers and
  discards the block in progress. The load link keeps running through it,
  so the macros east of a reset copy keep receiving their beats. After the
  reset the id's VALID bit is clear, and the host must write the id again
  before the copy loads operands.
- A register port reset alone returns the handshake to idle and leaves the
  core and its registers as they are. An access in flight may or may not
  have been applied, and is not acknowledged.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``). The host holds address, data and direction
until the acknowledge rises. The port's delays are budgeted at 4 ns of the
10 ns period on each side. The register map is in ``doc/interface.rst``.

Scan
----

``scan_en`` high selects the scan input of every flop and opens every clock
gate through its test enable. Shift runs at 10 ns on both clocks. The
chains are stitched in the layout, each ``clk`` chain starting in its tile
and continuing through the top's flops. Every chain ends on the
``scan_out`` gate, which holds the output low while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Stages (r24)
     - Output
   * - 0 to 15
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk``
     - 2,388 each (2,382 for chain 3), 2,074 of them in the tile
     - as shifted in
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 35
     - inverted

Every stage is an ASAP7 SDFH flop, whose output is inverted, and the
inverters on the chain make up for it except on chain 16. The lengths follow
the final netlist and change with each build, so the test program must take
them from ``make scan-shift``'s report of the released build. The scan
enable is timed at the shift period by the ``scan_enable`` sign-off mode.

Power
-----

The macro's supply straps are VDD and VSS pairs of 1.6 um on M8 and M9,
every 9.6 um, and they run to the macro's edges so that abutted copies join.
The LEF abstract gives them as pins for the chip's grid. The static IR-drop
limit of 3% per rail is shared as 0.75% in the tile and 2.25% in the top. The tile reads 0.098% when fed at the top's via stacks,
and the top 2.01% on VDD and 2.03% on VSS with the bumps below (r24,
sign-off ``ir``).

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

``make handoff`` writes into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``caloundra_gemm.gds``, ``gemm_tile.gds``
     - Layout of the top, streamed with the tiles, and of the tile
   * - ``caloundra_gemm.lef``, ``gemm_tile.lef``
     - Abstracts with pins at their drawn layers and offsets; the top's leaves M8 and M9 open between its straps
   * - ``caloundra_gemm_{ss,tt,ff}.lib``, ``gemm_tile_{ss,tt,ff}.lib``
     - Timing models, one session for each corner
   * - ``caloundra_gemm_{func,shift}_{ss,tt,ff}.sdc``
     - Constraints of each mode at each corner, port delays as numbers
   * - ``caloundra_gemm.pins``
     - Pin order, from the final database
   * - ``caloundra_gemm.v``, ``caloundra_gemm.spef``
     - Netlist and parasitics

``make release-views`` copies the top's LEF, Liberty, constraints and pin
order into ``handoff/`` in the repository, where sign-off checks that they
equal a rebuild. The tile's Liberty and the top's carry interface arcs
measured through the timer at the slew and load index points, with the
derates of the functional constraints inside the checks and an early and a
late clock-to-output arc. On r24 (release 1.0) they match flat timing within 10 ps on
every interface path at SS, TT and FF in the functional mode (``make
flat-timing``): the tile's pins within 5.5 ps, the top's ports within 9.8 ps
(setup at SS). On r32 (release 1.1's databases) they match in both the
functional and the scan shift mode at every corner: the tile's pins within
3.6 ps and the top's ports within 5.9 ps, with every tile and top
``scan_in`` and ``scan_out`` timed in each view. On r16 the top's
``scan_in[13]`` had differed by 13.5 ps at SS.

The top's abstract leaves M8 and M9 open between its straps: OpenROAD's
``write_abstract_lef`` blocks every layer that holds a shape over the whole
macro, and ``flow/lef_open_layers.py`` takes the blockages of M8 and M9 out
after checking in the routed DEF that no signal net has a wire or a via on
either, so that the straps stand there only as the VDD and VSS pins' shapes.
The chip's router may use the tracks between them. M1 to M7 stay blocked
whole. The tile's abstract blocks M1 to M5 and leaves M6 and above to the
top. Every view under ``handoff/`` equals r24's clean rebuild of release
1.0 byte for byte (sign-off ``rebuilt``, 11 of 11). The Liberty was first
written on r22's build, the constraints on r23's by the generator of
``405ff19`` (``adbca93``); the LEF and pin order are unchanged since r16.

Estimates
---------

The SRAM views are characterised at the typical corner only, and the
constraints give them a 10% derate in place of the cells' 5%. Every timing
and power figure at the top that includes an SRAM is an estimate for that
reason, and so are the power figures, which come from zero-delay activity.
