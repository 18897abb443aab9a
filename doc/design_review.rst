Design review
=============

The architecture plan was reviewed once before design work, against the
requirements alone, by three independent reviews: ordinary operation, limits
and mode changes, and budgets. Each finding below came with a concrete
failing case, and the plan was corrected for all of them. No requirement was
eased. The last column names the test or run that covers the finding. Bench
runs are named by their ``+test=`` argument (``tb/caloundra_gemm_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a register at both ``sum_in`` and ``sum_out``, each tile adds two
       cycles to the chain. Tile row 3 then reads its last two shadows after its
       next swap has overwritten them, and 8 of the 256 results of every block
       are wrong.
     - serious
     - One chain register per tile: ``sum_in`` passes the insert multiplexer
       straight into the ``sum_out`` register. An RTL assertion in every tile
       fails if a swap overwrites a shadow that the normalizer has not copied.
     - ``workload`` (back-to-back K = 256 blocks, every word checked) with the
       assertion active in every run
   * - R2
     - If every beat for a non-empty buffer is dropped, all beats after the
       first of a load are lost with an overrun, and no block ever starts.
     - serious
     - Four buffer states (empty, loading, full, computing). Beats are kept in
       empty and loading and dropped with OVERRUN in full and computing. A
       buffer is empty again once its last K-step is read.
     - ``overrun`` (beats to a full and to a computing buffer), ``registers``
       (STATUS in every state)
   * - R3
     - With all tiles idle no tile input can open the root clock gate. K-step 0
       reaches tile (0, 0) while every flop that could see it is gated, and the
       block is lost. Tiles further down must also stay clocked while chain
       words from above pass through.
     - serious
     - A ``clk_en`` port per tile, driven by a top register. It rises at least
       two cycles before the first operand reaches the tile and falls after the
       column's chain has drained.
     - ``workload`` (blocks started from an idle array); ``make
       idle-power`` (r24: 13.08% of full load, an estimate)
   * - R4
     - If the top address bit selected the half word, both blocks would share
       each result word and the read port would have one free cycle per group
       instead of 33, so readout under back-pressure would stall the merge.
     - minor
     - Address bit 5 selects the block, and word ``m`` holds results ``2m`` and
       ``2m+1`` of one block.
     - ``backpressure`` (result port held through the next block's groups)
   * - R5
     - Latency and throughput were defined on internal events that the
       testbench cannot see. Measured at the ports with loading included, the
       throughput reads 128 MACs per cycle.
     - minor
     - Both figures are defined at the ports in ``doc/interface.rst``:
       throughput between two back-to-back resident blocks, latency from the
       specified first read to the first result beat.
     - ``workload`` (FIGURE lines) and the goals of the top's limits
   * - L1
     - A core reset of one macro holds ``link_out_valid`` low for several
       cycles, so the macros east of it lose beats without notice and their
       loads never complete.
     - serious
     - The repeat register has no reset. A core reset holds off only the id
       match and the buffer writes.
     - ``reset_core`` (another macro's beats pass during the reset and are
       checked one cycle later at ``link_out``)
   * - L2
     - An idle tile keeps its root gate shut during a synchronous reset, so its
       accumulators keep power-up or scan values. A PE left in NaN poisons the
       first block, and X-propagation in simulation hides it.
     - serious
     - The root gate enable is ``clk_en`` OR ``rst``. The top holds ``clk_en``
       high during a core reset, and the reset lasts longer than the tile's
       reset pipeline.
     - gate-level simulation from random start states: signoff gatesim of
       the tile's final netlist, three random starts and all ones, every
       bench run (r06, r08); of the top's final netlist with the tiles as
       RTL, 22 of 22 runs on the RTL of ``55fa7c5`` (r09)
   * - L3
     - The macro id resets to a code that belongs to another macro, because all
       512 codes are in use. A macro reset alone then loads another macro's
       operands until the host rewrites the id.
     - serious
     - An id VALID bit, cleared by the core reset and set by a write of the ID.
       No beat is kept while it is clear.
     - ``reset_core`` (beats for the old and the reset id after the reset)
   * - L4
     - A register access in flight when ``rst_n`` asserts is acknowledged with
       cleared data, or lost and repeated, depending on the phase of the two
       clocks.
     - minor
     - The core side of the handshake is reset by ``reg_rst_n`` synchronised
       into the core domain, and no access starts during a core reset.
     - ``reset_core`` (a read and a write across the reset), ``reset_reg``
       (an access in the first cycle after each reset)
   * - B1
     - A clock budget of 300 ps in the top and 250 ps in the tile, with the 5%
       derate and the port's driving cell, gives about 604 ps against the 595 ps
       limit, and the derate on unshared branches takes half the 100 ps skew.
     - serious
     - The budget is stated after derate: at most 566 ps nominal, 230 ps in the
       top and 280 ps in the tile with its gate. Strip branches leave the tree
       near the array.
     - ``make clock-insertion`` at every corner on the routed top. The
       skew missed in r09 and r12 (198.5 ps at SS in r12); the top's own
       trunk, a second balance on the global routes and a balance in the
       ECO stage on the routed extraction followed. Release 1.0 (r24):
       skew 86.1, 64.9 and 63.9 ps judged at SS, TT and FF, insertion at
       most 416.2 ps at SS
   * - B2
     - The IR split leaves out the drop along the tile's M5 straps between the
       top's via stacks. With one M8 strap per tile row that adds about 1.9%,
       for about 4.1% in total against 3%.
     - serious
     - M8 at a pitch of at most 37 um over the array, at least two VDD and
       two VSS straps per tile row (nine pairs at 9.6 um). The tile's IR run is
       fed at the via-stack points on M5.
     - signoff ``ir`` at both levels with those sources; the M8 and M9
       pitch over the array is held by ``make top-check``
       (``flow/check_floorplan.py``). Release 1.0 (r24): tile 0.098% on VDD
       and 0.090% on VSS, top 2.01% and 2.03%
   * - B3
     - A 12 um north band holds about 437 tracks against the 548 link and B
       feed wires that enter it.
     - minor
     - The band is 25 um and holds cells only. The wires run on M6 over tile
       row 0.
     - the top's global route has no overflow on any layer (r07, r09, r12, r24),
       and its detailed route ends with no violation (r09, r12, r24)

Second review
-------------

A second reading of the plan against the requirements gave four more
cases, each worked by hand. We added the test for each and ran it on the
design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``res_ready`` held low, a third block could start while the first
       block's results still wait in result half 0, and its group sums would
       overwrite them.
     - serious
     - Already handled: a block starts only when the results of the block two
       before it have all been accepted, so the half it writes is free. An
       assertion in the sequencer checks it in every run.
     - ``result_hold``
   * - S2
     - One pair of format fields served both operand buffers, so two buffers
       loaded with different formats could only be computed right if the host
       rewrote FORMAT in the 260 cycles between the two starts.
     - serious
     - FORMAT holds A and B formats for each buffer. The sequencer takes the
       started buffer's fields at block start, and a write changes only
       blocks that have not started.
     - ``buffer_formats``
   * - S3
     - The order in which two full buffers are computed was tied to buffer
       numbers (0, 1, 0, 1), so a host that filled buffer 1 first got buffer
       0's results first, and one that filled only buffer 1 waited forever.
     - serious
     - Blocks are computed, and their results sent, in the order in which
       their buffers became full. STATUS[4] shows the buffer that starts next.
     - ``fill_order``
   * - S4
     - Port delays counted from the ``clk`` pin could not be met once the
       tree is built. The registers at the link ports are clocked about
       400 ps after the pin (r12), and a budget counted from the pin charges
       that insertion to the output path of one macro and again to the
       input path of the next, although both macros' registers see the
       same delay.
     - serious
     - Every port budget at both levels is referenced to the mean clock
       arrival at the registers of its domain (``at_mean_arrival`` in each
       SDC). Sign-off holds the registers on port paths close to that mean,
       and the hand-off Liberty carries the insertion on its arcs.
     - signoff ``clocks`` (port registers against the mean) and ``slack`` at
       both levels, and ``make abutment``, which times two abutted macros by
       their hand-off views across the link at SS, TT and FF and again
       flat with the pair's own link wires (r24: views setup +96.9 ps at
       SS and hold +161.0 ps at FF; flat +95.3 ps and +158.1 ps)

Review of the top's clock gates
-------------------------------

The plan for the top's clock gates (specification, top clock gates) was
read against the specification and the RTL before the gates' RTL was
written, by a reviewer who had no part in the plan. Each case was worked
cycle by cycle from the RTL's registers. The reviewer also ran the eleven
bench runs of the ungated RTL with a monitor of its own that reports every
edge at which a group's registers change while the planned enable is low.
Before the RTL, the plan was corrected for each finding, or the run that
measures it was named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Case worked
     - Severity
     - Fix
     - Covered by
   * - G1
     - First beat after idle: ``link_in_valid`` is the capture register's
       exact load condition, and the register has no reset.
     - none
     - none needed (the gate was later left out, G2)
     - every bench run; the monitor found no missed edge
   * - G2
     - ``link_in_valid`` comes straight from a port with a 500 ps input
       budget, and the gate's clock pin is early by the gate and its tree,
       so this enable has about half a period, less that lead and the wire
       from the west pins to the trunk.
     - serious
     - The gate was built beside the trunk with the others, and its
       enable missed by 91.1 ps at the tree stage (r30). The capture
       register stays on the ungated clock with its load enable, as the
       review's second fix proposed.
     - top setup at SS at the tree stage (r30)
   * - G3
     - The bitmap loads in the cycle after the beat (with ``write_valid``),
       not in the beat's cycle. An enable built from the link's valid would
       lose the bit, and a repeated index, which the bench sends, would then
       count twice.
     - minor
     - The table's opening cycle corrected; the enable is ``write_enable``.
     - ``workload``, ``fill_order``, ``formats``
   * - G4
     - First read data after a start: ``read_valid`` opens the feed in the
       cycle of the first data, and the stream drains while any stage holds
       a valid or last.
     - none
     - none needed
     - ``workload``
   * - G5
     - The merge pipeline, the adder stages and the flags drain on the
       stage valids and the flags' own terms.
     - none
     - none needed
     - ``workload``, ``numerics``
   * - G6
     - The unsent-result counters count ``block_sent`` long after the merge
       pipeline has emptied. Behind the merge gate they would miss a
       decrement and the assertion would fire in ``workload``.
     - minor
     - Named as ungated, with ``upper_word`` and ``check_start``.
     - ``workload``, ``backpressure``, ``result_hold`` with the assertions
       active
   * - G7
     - The result gate's enable covers every slot, head and counter change.
     - none
     - none needed
     - ``backpressure``, ``result_hold``
   * - G8
     - The sequencer's enable covers fills, starts, reads, the delay line,
       the column drain and every ``clk_en``.
     - none
     - none needed
     - ``workload``, ``fill_order``, ``reset_core``
   * - G9
     - The sequencer's longest enable term, ``buffer_fill``, runs through
       the 512-to-1 bitmap select.
     - minor
     - The enable took ``buffer_fill`` at first and missed by 82.8 ps at
       the tree stage (r28). It now takes the link's ``write_valid``, a
       superset that passes no bitmap.
     - top setup at SS at the tree stage (r28)
   * - G10
     - The held access fields load in the first cycle of the synchronised
       request, not the cycle after.
     - minor
     - The table's opening cycle corrected.
     - ``registers``, ``reset_reg``
   * - G11
     - A core reset in the middle of a block: every gate takes the core
       reset into its enable, so every group is reset.
     - none
     - none needed
     - ``reset_core``
   * - G12
     - Power-up before any reset, four-state: the enables are unknown until
       the reset synchronisers flush, then the reset term opens every gate.
     - none
     - none needed
     - ``make xprop`` on the RTL and the final netlist
   * - G13
     - Scan shift opens every gate through its test enable. Capture uses
       the functional enables of the shifted-in state.
     - none
     - none needed
     - ``make scan-shift``
   * - G14
     - The clock scripts walked up the tree only through a pin ``A``, so
       the balance would skip gated registers and the ECO would stop.
     - serious
     - Every walk steps through a gate's ``CLK``; each gate has a tap of its
       own and the tree builder grows a tree under its output.
     - the tree stage's balance report (one group per gate) and ``make
       clock-insertion``
   * - G15
     - Beside the trunk, every enable loses the gate's lead and travels
       from its group to the trunk, in channels already full of clock
       cells.
     - serious
     - Kept beside the trunk. Gates at the middle of their registers, fed
       by an unbuffered wire from their taps, set the flops' target arrival
       to 623.9 ps at the tree stage (r28), beyond the insertion limit; the
       one enable that missed beside the trunk was mended at its source
       (G9).
     - top setup at SS and the utilisation check
   * - G16
     - A gate adds its delay to the unshared clock of every pair with a
       gated register on one side, against 86.1 ps of judged skew (r24).
     - minor
     - none in the plan; measured
     - ``make clock-insertion`` and ``make flat-timing`` at every corner
   * - G17
     - ``read_buffer`` in the operand buffer was in no group and not named
       as ungated.
     - minor
     - Named as ungated.
     - ``workload``
   * - G18
     - The link repeat register stays ungated because it has no reset and
       its path already uses the link budget, not because every cycle must
       load.
     - none
     - Reasons corrected.
     - ``make xprop``, ``make abutment``
   * - G19
     - No gate changes a port value, and the bench needs no change. A gate
       held open changes only power, so such mutants survive.
     - minor
     - Listed as survivors that no port-level test can reach.
     - sign-off ``mutants`` and ``make idle-power``
   * - G20
     - Data fields that loaded on every cycle (feed data, merge stage
       fields) change with the planned enable low. Nothing reads them
       without a valid.
     - minor
     - The specification says they are don't-care while their valid is low
       and names the qualifiers.
     - every bench run
