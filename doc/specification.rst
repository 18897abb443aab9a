Caloundra-GEMM specification
============================

Caloundra-GEMM is a BF16 and FP8 matrix macro for a training accelerator,
built on ASAP7 for 900 MHz at the slow corner. It computes a 16 x 16 FP32
block ``C = A x B`` over K = 256 from operands held in its own memories.
Sixteen hardened tiles of 4 x 4 processing elements (PEs) in a 4 x 4 grid do
the arithmetic. The top level holds the operand and result memories, the
load link, the merge adders, the register port and the sequencer. The die
arrays 512 copies of the macro in rows, abutted east to west, so pins, clock
latency and the power grid are designed for abutment.

The ports, the register map and the behaviour at the ports are in
``doc/interface.rst``.

Data flow
---------

- The load link enters on the west edge. A beat whose id matches the macro's
  programmed id is written into the operand buffer that its header names.
  Every beat leaves on the east edge one cycle later.
- The sequencer starts blocks in the order in which their buffers became
  full, with the formats of their own buffer, and reads one K-step a cycle
  of a loaded block. A rows enter tile column 0 from the west and move east
  one tile per cycle. B columns enter tile row 0 from the north and move
  south one tile per cycle. The rows of tile row ``r`` and the columns of
  tile column ``c`` are delayed by ``r`` and ``c`` cycles at injection, so
  tile (``r``, ``c``) sees K-step ``k`` ``r + c`` cycles after tile (0, 0)
  does.
- Each PE accumulates 64 K-steps into its active accumulator, moves the sum
  into its shadow register in one idle swap cycle, and restarts. This is the
  arrangement of the active-accumulator report ("Kann eine feste aktive Summe
  den Kontextwechsel beschleunigen?", section "Die Auswahl aus dem kritischen
  Rechenweg nehmen"): the active sum stays at its adder, and selection among
  sums happens only at group boundaries.
- Each tile converts its 16 shadow sums to FP32, one per cycle, and inserts
  them into its column's sum chain, which runs south through the tiles.
- Below each tile column a merge unit adds each arriving group sum into the
  block's result, held in that column's result memory.
- A finished block leaves on the south result port, four FP32 results a beat.

Arithmetic
----------

The arithmetic is defined on integers and is bit-exact. The reference model
in ``model/`` implements this section, and every result word and flag of the
RTL must equal the model's. The checking against an independent integer
model, flags included, follows the operator-contract report ("Der
Operatorvertrag als überprüfbare Schnittstelle", section "Numerische
Gleichheit auf mehreren Ebenen").

Operand decode
~~~~~~~~~~~~~~

Each operand is decoded into a sign, an unbiased exponent, an 8-bit
significand with its leading one at bit 7, and a class.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Bias
     - Significand
     - Zero
     - Infinity
     - NaN
   * - BF16
     - s, e[7:0], m[6:0]
     - 127
     - ``{1, m}``
     - e = 0
     - e = 255, m = 0
     - e = 255, m != 0
   * - E4M3
     - s, e[3:0], m[2:0]
     - 7
     - ``{1, m, 4'b0}``
     - e = 0
     - none
     - e = 15, m = 7
   * - E5M2
     - s, e[4:0], m[1:0]
     - 15
     - ``{1, m, 5'b0}``
     - e = 0
     - e = 31, m = 0
     - e = 31, m != 0

Every other encoding is normal, with exponent ``e - bias``. An operand with
e = 0 is zero whatever its mantissa, so subnormal inputs flush to zero. FP8
operands are taken from bits 7:0 of their lane.

Product
~~~~~~~

Stage 1 of the PE forms the product of one A and one B operand:

- sign ``ps = sa ^ sb``;
- exponent ``pe = ea + eb`` (signed, -252 to 254);
- magnitude ``pm = siga * sigb`` (16 bits, 2^14 <= pm < 2^16);
- aligned product ``P = ps ? -(pm << 6) : (pm << 6)``, a 24-bit two's
  complement value with ``|P| < 2^22``;
- class: NaN if either operand is NaN, or one is infinity and the other zero;
  otherwise infinity if either is infinity; otherwise zero if either is zero;
  otherwise normal.

The value of ``P`` is ``P * 2^(pe - 20)``.

Accumulate loop
~~~~~~~~~~~~~~~

Each PE holds an active accumulator:

- ``acc``, 24-bit two's complement;
- ``ae``, the running exponent, 10-bit signed;
- ``exc``, the exception state: none, NaN, +infinity or -infinity.

Its value is ``acc * 2^(ae - 20)``. The restart state is ``acc = 0``,
``ae = -512``, ``exc = none``. A core reset and every swap leave the
accumulator in this state.

For each valid K-step, stage 2 updates the exception state from the
product's class:

- a NaN product, or an infinity of the sign opposite to an infinite ``exc``,
  makes ``exc`` NaN;
- an infinite product makes a ``exc`` of none the infinity of the product's
  sign;
- NaN stays NaN, and zero and normal products leave ``exc`` unchanged.

A product that is not normal leaves ``acc`` and ``ae`` unchanged, so a zero
product never raises the exponent. A normal product is added as follows,
whatever ``exc`` is:

1. ``d = pe - ae``.
2. If ``d > 0``, the accumulator is shifted: ``A' = acc >>> d``,
   ``P' = P`` and ``e' = pe``. Otherwise the product is shifted:
   ``A' = acc``, ``P' = P >>> -d`` and ``e' = ae``.
3. ``S = A' + P'``, computed in 25 bits.
4. If ``-2^23 <= S < 2^23``, then ``acc = S`` and ``ae = e'``. Otherwise the
   accumulator rescales by one bit: ``acc = S >>> 1`` and ``ae = e' + 1``.

``>>>`` is the arithmetic right shift of the two's-complement value. Bits
shifted out are dropped, so truncation rounds towards minus infinity for
both signs. A shift by 24 or more leaves 0 for a non-negative value and -1
for a negative one. Note that a small negative addend can therefore leave -1
in the accumulator. The restart exponent of -512 lies below every product
exponent, so the first normal product of a group replaces the zero
accumulator without a special case.

Within 64 K-steps ``ae`` stays between -512 and 261, so 10 bits hold it
without wrapping.

Group swap
~~~~~~~~~~

A group is 64 K-steps. The cycle after the last K-step of a group is the
idle swap cycle, marked on the operand streams with ``valid`` low and
``last`` high. When it reaches stage 2, the accumulator (``acc``, ``ae``,
``exc``) is copied into the PE's shadow register and the accumulator returns
to the restart state. The next group's first K-step reaches stage 2 in the
following cycle.

FP32 conversion
~~~~~~~~~~~~~~~

The tile's normalizer converts each shadow to an FP32 value and two flags
(overflow, underflow):

- ``exc`` NaN gives 0x7FC00000; +infinity 0x7F800000; -infinity 0xFF800000.
  No flag is set.
- ``acc = 0`` gives +0 (0x00000000).
- Otherwise, with ``s`` the sign of ``acc``, ``m = |acc|`` (at most 2^23) and
  ``p`` the bit position of the leading one of ``m``, the biased exponent is
  ``be = ae - 20 + p + 127``.
- If ``be >= 255`` the result is the infinity of sign ``s`` with the
  overflow flag.
- If ``be <= 0`` the result is the zero of sign ``s`` with the underflow
  flag.
- Otherwise the result is ``{s, be[7:0], f}``, where ``f`` is the 23 bits of
  ``m`` below its leading one, left-aligned. The conversion is exact because
  ``m`` has at most 24 significant bits.

Merge
~~~~~

The four group sums ``g0`` to ``g3`` of a result are added in group order:
``C = ((g0 + g1) + g2) + g3``, with ``g0`` written as it is. Each addition is
an FP32 addition with these rules:

- A NaN operand gives 0x7FC00000. The sum of two infinities of opposite sign
  gives 0x7FC00000.
- An infinity plus a finite value gives that infinity, and two infinities of
  one sign give that infinity.
- Otherwise the exact sum is rounded to 24 significant bits with
  round-to-nearest-even, with an unbounded exponent. A rounded magnitude of
  2^128 or more gives the infinity of the sum's sign with the overflow flag.
  A non-zero rounded magnitude below 2^-126 gives the zero of the sum's sign
  with the underflow flag.
- An exact zero sum is +0, except that -0 plus -0 is -0.

Operands are never subnormal, because the conversion flushes them.

Flags
~~~~~

Every value written into a result memory, ``g0`` included, updates the
sticky FLAGS register: NAN for a NaN, INF for an infinity, OVERFLOW for an
overflow flag of the conversion or the addition that produced it, and
UNDERFLOW for an underflow flag of either.

Pipeline and timing
-------------------

Cycle numbers below count from the cycle in which the first K-step read of
a block is issued to the operand memories (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Read of K-step 0 issued to the four operand SRAMs of the buffer.
   * - 1
     - Read data out of the SRAMs.
   * - 2
     - Launch registers of the A and B feeds.
   * - 3 + r + c
     - K-step 0 in the input registers of tile (``r``, ``c``), after ``r`` and ``c`` cycles of injection skew.
   * - t + 1
     - PE stage 1 register (product) for a K-step in the tile's input register at cycle t.
   * - t + 2
     - Accumulator updated.
   * - t + 260
     - Group 3's swap cycle reaches stage 2 for a tile whose K-step 0 was in its input register at cycle t.
   * - 336
     - Last group sum of tile (3, 3) leaves its ``sum_out`` register.
   * - 342
     - Last merge written: the merge unit registers the word (337), reads the
       result memory, registers its read data, adds in three stages and writes
       in the sixth cycle.
   * - 344
     - First result beat offered. Column 0 finished three cycles earlier, so
       the readout has already fetched the first beat and waits only for the
       last column.

The chain of a column carries 64 words in each 65-cycle group, so it is 98%
busy, and tile row 3 sends its last word one cycle before its next swap. The
tile's normalizer copies each shadow out two cycles before its word is
inserted, so no swap overwrites a shadow that has not been read. An RTL
assertion checks this in every tile.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Throughput
     - 256 MACs a cycle for 256 of every 260 cycles (one swap cycle per group of 64)
     - 252.06 MACs per cycle, 63.02 per PE column against at least 63.0
   * - Block latency
     - the pipeline table above
     - 344 cycles against at most 350
   * - Chain load
     - 16 words from each of 4 tile rows in a 65-cycle group
     - 64 slots of 65, one cycle of margin at tile row 3
   * - Link load
     - 512 beats a block against 260 cycles of compute
     - a run that also loads is bound by the link at 512 cycles a block
   * - Result readout
     - 64 beats of two memory reads each, on the read cycles the merge leaves free (33 of 65)
     - about 160 cycles a block, within the 260 before the result half is needed again
   * - Operand buffers
     - 256 K-steps x 16 lanes x 16 bits per operand and buffer
     - two 256 x 128 SRAMs per operand and buffer, eight in all
   * - Result memory
     - 64 results of a column x 2 blocks x 32 bits
     - one 64 x 64 two-port SRAM per tile column, two results a word

Floorplan
---------

The die is a 1.2:1 rectangle with the 4 x 4 tile array in its south-east
corner. The tiles are not mirrored, so that ``a_out`` of tile (``r``,
``c``) faces ``a_in`` of tile (``r``, ``c`` + 1) and ``b_out`` faces the
``b_in`` of the tile below, at identical offsets. The channels between tiles
are under 10 um wide and hold rows with taps, used only by the top's clock
buffers, repeaters and hold buffers.

- West strip: the eight operand SRAMs in two columns of four, mirrored so
  that their pins (all on the macro's west edge, on M4) face east towards
  the link port, the buffer control and the feeds. The B SRAMs sit in the
  north half next to the north band, the A SRAMs beside the tile rows they
  feed.
- North band: the B feed's skew registers and the link repeat path. Only
  cells sit in the band, and its wires run on M6 over tile row 0, because
  the tiles use M1 to M5 only.
- South strip: a 64 x 64 result SRAM and its merge unit below each tile
  column, the result port, and the register port with the reset
  synchronisers in the south-west.
- Pins: the link on M6 in the north part of the west edge, repeated on the
  east edge at the same offsets and layer, so that two abutted macros
  connect pin for pin. Results, register port, clocks, resets and scan are on
  the south edge, with ``clk`` below the middle of the array.

Each tile is square, floorplanned at 58% starting utilisation, and routes on
M1 to M5. Its A pins are on M4 on the west and east edges, its B and chain
pins on M5 on the north and south edges, each pair at identical offsets, and
its control pins on the south edge.

Power grid
----------

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 0.75% inside the tile and 2.25% in the top. The
split was first 1.0% and 2.0%. It was moved at the outline freeze to the
measured figures: the tile drops 0.70% fed over all its straps (r12) and
0.10% fed at the top's via stacks (r15), and the top about 2.03% with the
bump model below (r15), so the top needs the larger share. The tile
has M1 and M2 rails and M5 strap pairs as its power pins, close enough that
the top's via stacks land on them wherever its M8 straps cross. The top runs
M8 and M9 strap pairs at a pitch of at most 37 um over the array (9.6 um, a
ninth of the tile pitch, one pair centred on each channel), so that every
tile sees the same via stacks, and drops to the tile straps and the SRAM
supply pins with via stacks. For analysis each 256 x 128
SRAM draws 2.5 mW and each 64 x 64 SRAM 1.2 mW.

The IR-drop runs feed each level where its supply really enters:

- the top at bumps on its M9 straps, each rail's bumps on a square grid of
  57.6 um (six M9 pair pitches), the VSS grid offset by half a pitch from the
  VDD grid;
- the tile at the via stacks that the top's M8 straps drop on its M5 straps,
  30 points a rail, the same in every tile.

``make ir-sources`` writes these points from both grids into
``signoff/caloundra_gemm.sources.toml`` and ``signoff/gemm_tile.sources.toml``.

Clocking
--------

``clk`` enters on the south edge and feeds a balanced tree whose buffers sit
in the channels, to the 16 tile clock pins, the SRAM clock pins and the
top's flops. Inside each tile every flop sits behind the tile's root clock
gate, whose enable is ``clk_en`` OR ``rst``. The sequencer raises a tile's
``clk_en`` before the first operand of a block reaches it and lowers it after
the column's chain has drained. The top's own registers sit behind gates
of their own (below), so an idle macro clocks only its link and a few
control registers.

The insertion delay from the ``clk`` pin to any flop must be at most 595 ps
after the 5% late derate at every corner, so the nominal insertion at SS may
be at most 566 ps. We plan 230 ps in the top tree to the tile pins and
280 ps inside the tile including its gate, 510 ps nominal and 536 ps
derated, and balance the top's flops and SRAM clock pins to the same
arrival. The strip branches leave the tree near the array, so that the
unshared length and its derate stay small against the 100 ps skew limit.

The top's tree spans the whole die, so its buffers are SLVT, and its wires
are estimated on M5 while it is built. It is the project's own
(``flow/top_clock_tree.tcl``): a trunk of BUFx12f buffers up the channel
between tile columns 1 and 2, a row buffer for each tile row, and in each
row a branch buffer in each side channel that drives the clock pins of the
two tiles beside it. The top's flops hang on register taps beside the row
buffers (one for each row on the west strip, two below and two above the
array), under which the tree builder grows a tree; each SRAM clock pin has
a tap of its own beside the pin, fed from a spine buffer in the middle of
its strip. Every tile branch and tap is then brought to one arrival with
delay cells in front of it, three times: on the placement estimate after
the tree is built, on the global routes' estimate, and in the ECO stage on
the routed database's extraction (``flow/top_clock_eco.tcl``). The last
balance judges what the flat check judges, the earliest early and the
latest late arrival under the sign-off derates, with each tile's flops
counted at its clock pin plus its view's shortest and longest internal
clock paths; it may remove delay cells from a branch or tap, make up to two
of them a slower threshold flavour as a trim, and put delay cells in front
of the earliest leaf drivers of the top's flops.

``reg_clk`` is a separate 100 MHz tree for the register port and its port
registers. It is asynchronous to ``clk``: the request crosses through a
two-flop synchroniser that qualifies the held address and data, and the
acknowledge and read data return the same way.

Top clock gates
~~~~~~~~~~~~~~~

The top's registers on ``clk`` sit behind clock gates of their own, one for
each group below, so that an idle macro clocks only the link and a few
control registers. Each gate is the ``clock_gate`` wrapper (an ICG cell)
with ``scan_en`` as its test enable, as in the tiles, so every gate is open
in shift. Each enable is the condition under which the group's control
state and valid-qualified fields load, taken in the same cycle, so a gate
opens for exactly the edge at which its group loads and needs no lead
cycle. A group with a reset takes the core reset into its enable, so every
cycle of a reset clocks it. A register that clears itself after a pulse (a
valid, a flag, a strobe) is in its own group's enable, so the edge that
clears it still arrives. Data fields that used to load on every cycle (the
feeds' launch and skew data, the merge stages' result, value and memory
data) are don't-care while their stage's valid is low, and hold their last
value under a closed gate. Every consumer qualifies them by a valid: the
tiles use stream data only with ``a_in_valid``, and the merge unit's
memory read, upper half, write and flags are all qualified by a stage
valid.

.. list-table::
   :header-rows: 1
   :widths: 16 30 40 14

   * - Gate
     - Registers
     - Enable
     - Opens
   * - ``u_operand_buffer.g_load[b].g_operand[o].written_gate``
     - the index bitmap of buffer ``b``, operand ``o`` (256 bits)
     - core reset, the buffer's clear, or a beat written to it
       (``write_enable``)
     - in the cycle after the beat, with ``write_valid``
   * - ``u_a_feed.feed_gate``, ``u_b_feed.feed_gate``
     - launch and injection skew registers of the stream
     - core reset, or a valid or last at the read side or in any stage
     - in the cycle of the first read data
   * - ``g_merge[c].u_merge.merge_gate``
     - the merge pipeline, its counters, the adder and the flag and
       ``block_written`` registers of column ``c``
     - core reset, ``sum_valid``, a valid in any stage, or a flag or
       ``block_written`` still high
     - in the cycle of the first group sum
   * - ``u_result_port.result_gate``
     - slots, head and block counters
     - core reset, a ``block_written`` of any column, a finished block not
       yet read out, a slot capture, or ``block_read_out`` high
     - in the cycle of the first ``block_written``
   * - ``u_sequencer.sequencer_gate``
     - block order, read addressing, side band and tile clock enables
     - core reset, a block start, a beat for the buffers (``write_valid``),
       an active read, the side band high, a start in the delay line, a busy
       column, a tile enable high, ``block_read_out`` or a ``block_written``
     - in the cycle of the start or the beat
   * - ``u_register_port.control_gate``
     - ID, CONTROL and FORMAT registers, the held access fields and the
       core read data
     - core reset, an access start, or the access cycle
     - in the first cycle of the synchronised request

The link's repeat register stays on the ungated clock. It has no reset,
so gated header fields would stay unknown until the first beat, and its
data already crosses the die under the 500 ps budget, which leaves no room
for an enable from ``link_in_valid``. The capture register beside it keeps
its load enable on the ungated clock for the same budget: with a gate of
its own beside the trunk, the enable from ``link_in_valid`` missed by
91.1 ps at the tree stage (r30). ``capture_valid``, the reset
synchronisers, the register port's synchronisers, handshake and flags, the
buffer states, counts and overrun and the read data select
(``read_buffer``) stay ungated too, because each can change in a cycle in
which the gates around it are shut. So do the SRAM clock pins and the
registers that serve only assertions (the merge units' unsent-result
counters, ``upper_word`` and every ``check_start``), which synthesis
removes.

The gates are placed beside the trunk, each with a tap of its own fed from
the row buffer nearest its group, and the tree builder grows each group's
tree from its gate's output. The balance treats a gate's tap as a group, so
the gated registers are brought to the same arrival as the rest, within the
insertion and skew limits above. The enable is timed at the gate's clock
pin, which is clocked earlier than its registers by the gate and its tree,
and it travels from its group to the trunk, so every enable comes from a
register of the top. The sequencer's enable takes
the link's ``write_valid`` rather than ``buffer_fill``, whose path through
the written bitmaps left the enable 82.8 ps short at the tree stage (r28).
Gates at the middle of their registers instead, with an unbuffered wire
from the tap, set the flops' target arrival to 623.9 ps (r28), which the
insertion limit does not allow.

Resets
------

Each domain's reset is sampled by a two-flop synchroniser in that domain and
distributed from one further register, and every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. A reset therefore
needs its clock running: both resets must be held for at least 8 cycles of
their own clock. The tiles receive ``rst`` from the top and register it
once, and their root gate stays open during a reset.

Scan
----

Every flop is an SDFH scan flop, and each tile's root clock gate and each
of the top's clock gates take ``scan_en`` as their test enable. The chains
are stitched by location after global placement, and after the clock tree
each chain is linked again leaf by leaf, keeping its flops and its last
flop, so that most hops join two flops on the same clock leaf. The tile has one chain from ``scan_in`` to ``scan_out``.
The top has chains 0 to 15 on ``clk``, chain c entering tile c (4r + c)
at its ``scan_in``, which the RTL connects to ``scan_in[c]``, and running
from the tile's ``scan_out`` through an even share of the top's flops, and
chain 16 on ``reg_clk`` through the register port's flops. No chain mixes clocks
or ends on a synchroniser's first stage. Each chain's last flop reaches its
``scan_out`` through an AND with the scan enable, so ``scan_out`` is low
outside shift. The SDFH has only a QN output, so each stage inverts the
shifted data.

RTL freeze
----------

The RTL is frozen at commit ``e18cc1c``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test.

Changes since the freeze:

- Assertions only, for the reasons in ``runs/r09_top_route_signoff.rst``:
  the top's sign-off could not read the RTL, because an assertion in
  ``caloundra_gemm.sv`` named a merge unit's internal signals, and the
  top's gate-level runs stopped on a tile's assertion that fired on random
  start values before any reset. The unsent-result check moved into
  ``merge_unit.sv``, which takes ``block_sent`` (the result port's accepted
  last beat) for it, and each assertion starts once its module's reset has
  been high for eight clock edges in a row (``rtl/check_start.sv``). No
  output of either level changes, and synthesis removes the added logic.
- The tiles' ``scan_in`` (r09's equivalence check at the tiles' pins): each
  tile's ``scan_in`` was tied low in the RTL and rewired by the stitcher,
  so the layout's tile pins differed from the RTL's. The top's RTL now
  connects ``scan_in[c]`` to tile c, and the stitcher starts chain c at its
  tile and continues from the tile's ``scan_out`` through the top's flops.
  No functional output changes.
- The top's clock gates (release 1.0's idle power, r24: 11.90 mW idle
  against 90.94 mW at full load, 13.08%, with every top register clocked
  on every cycle). Each register group of the top sits behind a clock
  gate whose enable is the group's load condition, as the section on the
  top's clock gates gives. The operand feeds' data registers and the merge
  stages' data fields now load only while their gate is open, so their
  contents between valid beats differ from before. The ports' function is
  unchanged, and the testbench passes as it stands.
