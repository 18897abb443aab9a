R28: the top's clock gates, from the RTL to the tree stage
==========================================================

Release 1.0 clocks every register of the top on every cycle. r26's power
breakdown on its tree-stage top (``make power-breakdown``, without the
top's parasitics) puts 94% of the idle standard-cell power in the top's
clock tree (4.11 mW) and the top's registers (5.67 mW), against 0.59 mW in
the 16 tiles behind their root gates. The reviewed plan (specification,
top clock gates; review G1 to G20) puts the top's register groups behind
14 gates.

RTL
---

On the RTL with the gates, in a clone on a branch:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (r24)
     - With the gates
   * - Bench (``signoff run --only bench``)
     - 15 of 15
     - 15 of 15, the same throughput (252.06 MACs per cycle) and latency
       (344 cycles)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7% (306 of 307: the implicit else of the bitmaps'
       load, which a closed gate now never reaches)
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``make xprop-rtl``
     - pass
     - pass
   * - Top synthesis: cells, flops, clock gates
     - 22,559, 5,053, 0
     - 22,050, 5,061, 14

The new survivors are a result gate held open (``enable_latched`` stuck at
1), a feed enable term inverted (a superset), the held access write field
loaded on every open edge (the same value, since the host holds it), and a
drain counter bit of the sequencer. The first three change only power, so
no port-level test can see them; the testbench is held fixed, so they stay
listed. The cells fall by 509 because the enable multiplexers in front of
the gated registers are gone.

Placement of the gates
----------------------

Four attempts at the tree stage, each in its own build folder, 3 or 4
threads. Attempts 1 and 2 ran on r26's tile views, attempts 3 and 4 (r30
and r30b) on r27's tile with its BUFx4f ports, with the two-pass hold
repair, the leaf-by-leaf chains and every top port buffered, as the default
flow now has them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flops' target arrival at SS
     - Setup at SS after the tree stage's repair
   * - r26 (no gates)
     - 426.1 ps
     - +8.2 ps
   * - 1: 14 gates beside the trunk, each on its own tap
     - 512.3 ps
     - -82.8 ps at ``u_sequencer.sequencer_gate/ENA``, 4 endpoints, all
       gate enables
   * - 2: gates at the middle of their registers, tap beside the trunk,
       unbuffered wire between
     - 623.9 ps (stopped there)
     - not reached
   * - 3 (r30): as 1, the sequencer's enable from ``write_valid``
     - 515.8 ps
     - -91.1 ps at ``u_link_port.capture_gate/ENA``, 3 endpoints (-106.1
       ps on the stage's database, below)
   * - 4 (r30b): as 3, the link capture register left ungated
     - 497.3 ps
     - -42.8 ps at ``scan_in[0]`` to tile (0, 0)'s ``scan_in`` (-37.9 ps
       on the stage's database), 2 endpoints; every gate enable met

Attempt 1 put the enables through the gate's early clock pin: the
sequencer's enable took ``buffer_fill``, whose path runs from the link
capture register through the written bitmaps' 512-to-1 select and the fill
count, and then across to the trunk. Attempt 2 took the enables' wires
away, but the tap's unbuffered wire to each gate added about 110 ps to
every gated group and so to every other group through the balance, which
the 595 ps insertion limit does not leave. Attempt 3 gave the sequencer
``write_valid``, a beat for the buffers, in place of ``buffer_fill``: a
superset that passes no bitmap. Its gate enables then met at SS with
+9.2 ps (B feed) to +244.0 ps, but for the link capture gate, whose enable
comes from the port (r30, flow estimate)::

    Startpoint: link_in_valid (input port clocked by clk)
    Endpoint: u_link_port.capture_gate (rising clock gating-check end-point clocked by clk)
                          556.1  556.1   clock network delay (propagated)
                          500.0 1056.1 v input external delay
       1   21.1   15.6   24.3 1094.2 v port_buffer_212752/Y (BUFx12f_ASAP7_75t_SL)
       2   29.7   20.3   67.2 1161.4 v wire15528/Y (BUFx12f_ASAP7_75t_SL)
       1   25.4   26.5  107.7 1269.1 v wire15527/Y (BUFx12f_ASAP7_75t_SL)
                 142.1   46.4 1315.5 v u_link_port.capture_gate/ENA (ICGx2_ASAP7_75t_L)
                          188.8 1299.8   clock network delay (propagated)
                          -60.4 1209.4   library setup time
                                -106.1   slack (VIOLATED)

The gate's clock pin sits 367 ps before the reference that the port budget
counts from, and the wire from the west pins to the trunk takes 221 ps.
Attempt 4 leaves the link capture register on the ungated clock with its
load enable, as the review's G2 offered, so every gate's enable comes from
a register of the top.

Power
-----

``make power-breakdown`` on each tree-stage top, with the routed tile's
parasitics and no parasitics for the top (``POWER_TOP_SPEF=none``), so the
figures are estimates for comparison, TT, the bench's windows.

.. list-table::
   :header-rows: 1

   * - Row (mW)
     - r26 full load
     - r26 idle
     - r30 full load
     - r30 idle
   * - top clock tree (with the gates)
     - 4.111
     - 4.111
     - 2.558
     - 1.452
   * - top registers
     - 6.455
     - 5.665
     - 3.036
     - 0.375
   * - top logic, of which flow-inserted buffers
     - 4.890, 3.872
     - 0.031, 0.000
     - 4.752, 3.889
     - 0.053, 0.044
   * - tiles: clock network, registers, logic
     - 10.018, 19.297, 38.084
     - 0.024, 0.114, 0.456
     - 10.022, 19.213, 37.686
     - 0.024, 0.117, 0.486
   * - standard cells
     - 82.855
     - 10.402 (12.56%)
     - 77.267
     - 2.507 (3.24%)
   * - SRAMs (left out)
     - 40.335
     - 40.287
     - 40.335
     - 40.287

In r30 the top's registers that still clock while idle are the link's
repeat register (0.314 mW), the register port's and the resets'; the link
capture register was gated there and is not in r30b.

r30b's remaining misses at the tree stage are the scan inputs of tiles
(0, 0) and (0, 1): from the port buffer to the tile pin takes 364 ps of wire and repeaters
within the 334 ps input budget, counted from a reference that the gates'
later target arrival moved out by about 70 ps. The route stage's repair
has not run on them; the release build will show whether it mends them.
Whether every gate enable still meets after routing, the insertion, skew
and flat hold with the gates, and the idle power on the routed top are
for the release build.

r30b at global route and in power
---------------------------------

r30b's route stage (4 threads) was stopped once its global-route database
was written. With the second balance and two rounds of repair: setup
+0.3 ps at SS, +158.7 ps at TT, +247.2 ps at FF; hold +15.0, +13.5 and
+7.4 ps (global routes' estimate, functional mode); the scan_in misses of
the tree stage were mended. Overflow was not read.

``make power-breakdown`` on r30b's tree-stage top, as for r30: idle
3.027 mW against 77.387 mW at full load (3.91%), the top's clock tree
1.673 mW and its registers 0.686 mW idle (the link's repeat and capture
registers among them).
