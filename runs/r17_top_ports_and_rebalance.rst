R17: the top with real port buffers, split long wires and a second clock balance
================================================================================

r17 rebuilds the top on r16's tile (routed at ``c8ae004``, unchanged) with
three changes to the top's flow, each aimed at a cause that r16 left open:

- **Port buffers.** ``buffer_ports`` takes the smallest buffer that repair
  may use, and since the hold cells HB1xp67 to HB4xp67 are freed for the
  SRAMs' hold (``flow/common.tcl``), that was a delay cell: r16's top had
  291 HB3xp67 input and 434 output port buffers, and on the worst output
  path one of them (resized to HB2xp67) took 199 ps of the 640 ps. The top
  now names ``BUFx4f`` (``caloundra_gemm_PORT_BUFFER``). The tile keeps
  ``buffer_ports``' own choice for now; its 356 port buffers are HB3xp67
  (see the tile trial below).
- **Long wires.** Every one of r16's eleven pins over the slew limit at SS
  sat on a wire of 120 to 255 um driven by one buffer, and repair on the
  global routes' estimate had found no slew miss there. The top's
  ``repair_design`` now splits wires at 100 um at placement
  (``caloundra_gemm_MAX_WIRE_LENGTH_UM``; the same limit after global
  routing was dropped at the third start, below).
- **Second clock balance.** The tree stage balances on placement estimates,
  which count every clock wire at M5's resistance. In r16 the SRAM tap of
  ``g_buffer[0].g_operand[0].g_half[1]``, balanced to 425 ps there, arrived
  at 339 ps at SS in sign-off, because a repair buffer had split its long
  feed and the router put it on M6 and M7. The route stage now measures
  every group again on the global routes' estimate and brings it back to
  the latest flop group with delay cells, or takes a late SRAM tap's own
  delay cells out (``flow/top_clock_rebalance.tcl``, procedures shared with
  the tree stage in ``flow/top_clock_balance.tcl``).

The build of record ran in the release clone at ``813feac`` with ``make
top-gds NUM_THREADS=8``, from the databases that earlier starts had saved.
The tile's stamps for placement, routing and the scan swap were rewritten
by hand, because the changed scripts leave the tile's flow as
it was (the new settings are empty for the tile); a clean checkout rebuilds
the same tile.

Starts that were stopped or failed
----------------------------------

Each was started with ``make top-gds NUM_THREADS=8`` in the release clone;
the stage databases before the one that changed were kept each time.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Why it ended
   * - 1
     - ``493c06f``
     - the route stage
     - stopped to add the link_out registers' region (``f07a796``)
   * - 2
     - ``f07a796``
     - the tree stage
     - stopped: the scan swap recreates every flop and had dropped the
       registers from the region (``784179c`` keeps them)
   * - 3
     - ``784179c``
     - the route stage's first repair
     - ``repair_design -max_wire_length`` on the global routes' estimate
       stopped with EST-0104 (inconsistent parasitics state)
   * - 4
     - ``1b4801b`` (``ae90ee9`` for the floorplan)
     - the same repair, after a fresh global route
     - EST-0104 again, so the wire limit was the cause, not stale routes
   * - 5
     - ``df9f606``
     - the same repair, with no wire limit there
     - EST-0104 again: the balance's edits leave nets marked for new
       parasitics, and the global routes' estimate does not clear the marks
   * - 6
     - ``813feac``
     - see below
     - the build of record

Starts 1 and 3 gave the same placement and tree, to the digit: the region
of ``f07a796`` and ``784179c`` took its 276 registers without a group, and
both placers ignore such a region, so r17's registers sit in the west strip
as in r16 (x from 22.9 to 137.1 um). That is r17's placement:

::

   caloundra_gemm after placement, slow corner, estimated parasitics
   cells 28279, LVT 11920, RVT 15208, SLVT 1151 (4.1%)
   cell area 115535 um2, utilisation 60.1%
   WNS 5.1 ps, TNS 0.0 ps
         5.1  link_out_data[75]$_DFF_P_/QN  link_out_data[75]

The port buffers are now 291 BUFx4f input and 434 BUFx4f output buffers,
and the wire limit split 1,920 wires with 2,317 buffers at placement
(repair warns that below 173 um a limit adds delay: RSZ-0065). The worst
output path at placement runs through six buffers of 61 to 91 ps each from
the west strip to the east edge. After the tree (5,102 hold buffers, r16
4,901):

::

   setup ss  WNS    -4.5 ps  TNS     -11.0 ps  failing endpoints 3
   hold  ff  WNS    14.5 ps  TNS       0.0 ps  failing endpoints 0

(r16 after the tree: setup -48.8 ps at SS on 2 endpoints, hold +14.7 ps at
FF.)

Trial: a fence for the link registers
-------------------------------------

Placement only, in a clone of its own on 4 threads beside r17, with r16's
tile views. The registers were put in a group in an exclusive region of the
north band (``47cb4fa``), 30 x 10 um at the middle of the die, and in a
second start 60 um wide over the band's whole height (a local change to
``flow/top_floorplan.py``: ``link_half_width`` 30 um, the box from the
array's top to the core's). Both starts stopped in global placement:

::

   [INFO GPL-0033] ---- Initialize Nesterov Region: link_out_registers
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region holds 36 rows and 39 tap cells, and the registers fill about a
third of the smaller box, so the placer's free-area figure for the region,
not the box, is wrong. A fence through the global placer is therefore not a
way to move these registers here; placing them by script before global
placement, on legal sites in the north band, is the next attempt. The fence
code is taken out of ``flow/top_floorplan.py`` again (``b28af9f``); the
scan swap keeps a flop's group all the same.

EST-0104 on the tile
--------------------

The cause of the fourth and fifth starts' stop was checked on the tile's
tree database (``gemm_tile/4_cts.odb``), on 2 threads, by a script that
routes globally, estimates on the routes, puts one BUFx2 in front of a leaf
clock buffer as the balance does, legalises, routes again and estimates on
the new routes before ``repair_design``. Without a placement estimate in
between, repair stops; with one, it runs:

::

   [ERROR EST-0104] inconsistent parasitics state
   RESULT plain: repair_design failed: EST-0104
   RESULT placement: repair_design ran

OpenROAD's incremental parasitics guard stops when any net is still marked
invalid, and the global routes' estimate leaves those marks in place. The
route stage now estimates every net on placement first after the balance
(``813feac``). The script is not kept; it ran in a scratch folder.

The build of record at global route
-----------------------------------

Start 6 reused the tree database of starts 3 to 5. Its route stage routed
globally (about 11 minutes, overflow cleared by extra iterations), measured
every clock group on the routes' estimate and balanced them again in two
rounds, routed globally again, repaired, legalised and routed globally a
third time. The second balance found what r16's sign-off had shown, now
before detailed routing: the two operand SRAM taps of ``g_buffer[0]``
(memory 5 and 6) at 365.8 ps against the flops' 415.0 ps, on the routes'
estimate, nominal SS. After it:

::

   [INFO FLW-0085] clock tree: target 415.0 ps at the flops, tiles' internal 147.1 ps
   [INFO FLW-0084] clock tree: tap_memory_6 mean 365.8 ps, 3 delay cells
   [INFO FLW-0085] clock tree: target 427.5 ps at the flops, tiles' internal 147.1 ps
   [INFO FLW-0086] clock tree: tap_memory_6 balanced at 430.7 ps after global routing

Every flop group, tile branch and SRAM tap then stood at 420.6 to 435.5 ps.
Repair on the new routes mended 10 slew misses with 12 buffers, brought
setup from -35.0 ps on 48 endpoints to +5.1 ps, and repaired hold on 104
endpoints. After the third global route (``reports/5_1_global_route_timing.rpt``,
functional mode):

::

   caloundra_gemm after global routing and repair, functional mode, global routes' estimate
   setup ss  WNS   -16.5 ps  TNS    -237.0 ps  failing endpoints 31
   setup tt  WNS   104.1 ps  TNS       0.0 ps  failing endpoints 0
   setup ff  WNS   176.7 ps  TNS       0.0 ps  failing endpoints 0
   hold  ss  WNS    37.5 ps  TNS       0.0 ps  failing endpoints 0
   hold  tt  WNS    28.0 ps  TNS       0.0 ps  failing endpoints 0
   hold  ff  WNS    18.3 ps  TNS       0.0 ps  failing endpoints 0

   output12444/A                         320.00  354.38  -34.38 (VIOLATED)
   _20644_/Y                             320.00  349.60  -29.60 (VIOLATED)

The 31 setup misses are ``link_out_data`` ports. The worst path leaves its
register at 450.7 ps (the reference is 442.8 ps), and its 509 ps from the
register's output to the port run through an inverter and seven buffers of
51 to 82 ps. The port buffer is now a BUFx4f (76 ps) where r16 had a
199 ps delay cell, but the path gained four buffers: the 100 um wire limit
splits the crossing from the west strip into short stages, and repair
warns that a limit below 173 um adds delay (RSZ-0065). Six pins are over
the slew limit on the routes' estimate, against sixteen in r16's flow
report after detailed routing.

Detailed routing started at 08:20 UTC and was stopped after about half an
hour of its first iteration, to give the machine to the trial below, whose
registers are where r17's should have been. r17 therefore has no figure
after detailed routing and no sign-off.

What r17 decides
----------------

- Real buffers at the ports are right, but not enough: the output crossing
  itself does not fit 581 ps at SS once split at 100 um.
- The wire limit of 100 um trades setup on long crossings for slew. The
  next build keeps long wires whole where they are on a timing path, by a
  limit near repair's own 173 um, and meets slew with the registers closer
  to their ports.
- The cause that remains is the registers' place. Two ways of moving them
  failed in placement (the fence trial); the third, a script that sets
  them on legal sites half-way across the north band before global
  placement, clears the output side at placement and after the tree
  (trial below), and is in the flow from ``c37dad7`` for the next build.
- The second balance on the global routes works and is kept.

Trial: the tile with real port buffers
--------------------------------------

The tile from placement to GDS in a clone of its own, on 4 threads, with
``gemm_tile_PORT_BUFFER=BUFx4f`` on make's command line (commit
``493c06f``), from r16's synthesis and floorplan. Its 356 port buffers are
BUFx4f where r16's tile has HB3xp67. The flow's figures after detailed
routing (extracted parasitics, functional mode; the ECO stage found no hold
miss):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16's tile (HB3xp67 at the ports)
     - trial (BUFx4f)
   * - Cell area at placement
     - 3,516 um2
     - 3,527 um2
   * - Setup at SS, TT, FF
     - +15.8, +104.1, +146.1 ps
     - +12.1, +123.7, +168.6 ps
   * - Hold at SS, TT, FF
     - +40.8, +28.3, +14.1 ps
     - +42.8, +28.2, +18.8 ps

The worst setup paths at SS are inside the tile in both, so the 3.7 ps
there is the placement's spread, not the ports. Setup at TT and FF gains
about 20 ps. No view, sign-off or top was run on the trial tile; the change
waits for the next tile build, after which the top must be rebuilt on the
new views.

Trial: the link registers placed by script
------------------------------------------

``flow/place_link_registers.py`` (committed at ``c37dad7``, byte-for-byte
the trial's script but for its messages and checks; its output on r17's
scan database is identical) sets the 276 ``link_out`` registers on legal
sites of the north band between x = 221.4 and 261.4 um, y = 376.65 to
379.89 um, each with the room of an SDFHx4 (a first try without that room
failed legalisation: repair sized one register up where it stood and it
overlapped its neighbour, DPL-0033), and marks them FIRM. The trial ran
r17's placement and tree stages on that database by hand, with r17's
settings (100 um wire limit, BUFx4f port buffers), on 6 threads, in a
folder of its own.

.. image:: caloundra_gemm_place_link_trial.png
   :alt: The trial's placed top: the link registers in a short band at the top edge, half-way across the die

The picture (``flow/layout_picture.py`` on the trial's placed database)
shows the registers in the short blue band at the top edge, half-way
across; in r16 and r17 they sat in the west strip beside the capture
registers, which are the blue cloud at the top left here.

At placement (ideal clocks, SS): WNS +6.8 ps, and no link path among the
worst; read on the placed database, the worst ``link_out`` port has
+134.3 ps (r17: +5.1 ps after repair, with the registers in the west strip)
and the worst ``link_out`` register input +246.1 ps. The output path now
runs through five buffers.

After the tree (propagated clocks, placement estimate):

::

   setup ss  WNS   -12.1 ps  TNS     -14.9 ps  failing endpoints 2
   setup tt  WNS   172.5 ps  TNS       0.0 ps  failing endpoints 0
   setup ff  WNS   257.9 ps  TNS       0.0 ps  failing endpoints 0
   hold  ss  WNS    39.7 ps  TNS       0.0 ps  failing endpoints 0
   hold  tt  WNS    25.7 ps  TNS       0.0 ps  failing endpoints 0
   hold  ff  WNS    16.0 ps  TNS       0.0 ps  failing endpoints 0

(r17 after the tree: -4.5 ps at SS on 3 endpoints, +31.5 ps at TT, +54.2
ps at FF.) The two misses are now ``link_in_data`` into the capture
registers in the west strip: the input ports' buffers feed the far
``link_out`` registers as well, and repair after global routing has not yet
run on them. The north band's taps now clock 280 and 81 pins (r17: 15 and
2), and the tree balanced every group to 426.4 to 438.7 ps. The tree
stage's hold repair reports 43 hold buffers against r17's 5,102, with the
same area growth (+0.4%) and the same final hold margin (20.0 ps); why the
counts differ so much was not looked into, and the next build must read it
from the database.

The trial's route stage then ran with r17's route script (``813feac``, the
same as the head's) on 6 threads, to global routing and repair; it was
left in detailed routing when this record was written. Its report after
the third global route (``5_1_global_route_timing.rpt``):

::

   setup ss  WNS   -10.6 ps  TNS     -58.1 ps  failing endpoints 7
   setup tt  WNS   138.6 ps  TNS       0.0 ps  failing endpoints 0
   setup ff  WNS   215.6 ps  TNS       0.0 ps  failing endpoints 0
   hold  ss  WNS    36.8 ps  TNS       0.0 ps  failing endpoints 0
   hold  tt  WNS    22.2 ps  TNS       0.0 ps  failing endpoints 0
   hold  ff  WNS    10.8 ps  TNS       0.0 ps  failing endpoints 0

   output12787/A                         320.00  413.94  -93.94 (VIOLATED)
   _20623_/Y                             320.00  395.55  -75.55 (VIOLATED)
   g_tile_row[0].g_tile_col[0].u_tile/b_in_data[51]  320.00  345.46  -25.46 (VIOLATED)
   _21199_/Y                             320.00  333.95  -13.95 (VIOLATED)

(r17 at the same point: -16.5 ps at SS on 31 ``link_out_data`` ports,
+104.1 ps at TT, +176.7 ps at FF, 6 pins over the slew limit.) No
``link_out`` port misses any more. The seven misses at SS run from the
capture register ``u_link_port.capture_index[1]`` to the operand buffer's
counters, inside the west strip, and four pins are over the slew limit,
the worst an output port buffer's input at 413.9 ps. Both are for the next
build to read and mend; the hold margin at FF (+10.8 ps) is half of r17's.
