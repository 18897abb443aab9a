Caloundra-GEMM interface
========================

Caloundra-GEMM multiplies a 16 x 256 block of A by a 256 x 16 block of B and
returns the 16 x 16 FP32 result. Operands arrive on a load link that runs
through every macro of a row, results leave on a valid/ready port, and a
request/acknowledge register port on its own clock controls the macro. This
note gives everything that is seen at the ports of ``caloundra_gemm`` and of
the hardened tile ``gemm_tile``. Arithmetic is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz) in the functional mode, where any period up to 10 ns also works, and 10 ns in scan shift.
   * - ``reg_clk``
     - in
     - Register port clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous input.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous input.

Every flop is a plain D flop with a synchronous reset. Each reset input is
sampled by a two-flop synchroniser in the domain it resets, followed by one
distribution register, so a reset takes effect and ends on the third rising
edge of the domain's clock after the input changes. Registered outputs take
their reset values one edge later, at the fourth. Both resets must be held
low for at least 8 cycles of their own clock, and both clocks must run
during that time.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n`` low) clears the ID register and its VALID bit,
CONTROL, FORMAT and FLAGS, empties both operand buffers, stops the
sequencer, discards the block in progress and its results, and drops
``res_valid``. The tiles are clocked during the reset, so every accumulator
returns to its restart state.

The load link repeat path has no reset. Every beat on ``link_in_*`` appears on
``link_out_*`` one cycle later during a core reset as at any other time. Only
the id match and the buffer writes are held off.

After a core reset VALID is clear, so no beat is kept until the host writes
the ID again. Because all 512 ids belong to some macro, this keeps a macro
that was reset alone from loading another macro's operands.

The core side of the register port handshake is reset by ``reg_rst_n``, not
by ``rst_n``. An access that was acknowledged before a core reset keeps its
result. The core starts no new access while it is in reset, so a request
raised during a core reset waits, and is served after the reset ends with
the reset values of the registers. An access in flight when a core reset
takes effect is acknowledged, and is applied either before the reset, which
then clears a write, or after the reset ends.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register port reset (``reg_rst_n`` low) drops ``reg_ack`` and returns both
sides of the handshake to idle. The core and its registers are not affected.
A request that is held high during or right after the reset is served once
the reset has ended on both sides. An access in flight when the reset
asserts may or may not have been applied, and is not acknowledged.

Load link
---------

The link carries one beat per ``clk`` cycle. It is valid-only: there is no
ready, and a macro never stalls the link.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``link_in_valid``
     - in
     - 1
     - A beat is on the link in this cycle.
   * - ``link_in_id``
     - in
     - 9
     - Macro id that the beat is addressed to.
   * - ``link_in_operand``
     - in
     - 1
     - 0 for A, 1 for B.
   * - ``link_in_buffer``
     - in
     - 1
     - Operand buffer 0 or 1.
   * - ``link_in_index``
     - in
     - 8
     - K-step of the beat, 0 to 255.
   * - ``link_in_data``
     - in
     - 256
     - Sixteen 16-bit lanes.
   * - ``link_out_*``
     - out
     - as above
     - The same fields, repeated one cycle later.

Lane ``i`` is ``link_in_data[16*i+15:16*i]``. An A beat at index ``k`` holds
``A[i][k]`` for rows ``i`` = 0 to 15, and a B beat at index ``k`` holds
``B[k][j]`` for columns ``j`` = 0 to 15. A BF16 element fills its lane. An
FP8 element sits in bits 7:0 of its lane, and bits 15:8 are ignored.

A beat is kept when ``link_in_valid`` is high, VALID is set, ``link_in_id``
equals the ID register and the core is not in reset. The match is made in
the cycle after the beat is on ``link_in``, from the repeat register, and the
ID, VALID and reset state of that cycle apply. The host must not rewrite the
ID while beats for this macro are in flight.

A kept beat is written into its buffer at its index. Each buffer has four
states.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Kept beat
     - Leaves the state when
   * - empty
     - 0
     - written, buffer becomes loading
     - the first beat is kept
   * - loading
     - 1
     - written; a beat whose operand and index were already written in this load overwrites the data and is not counted again
     - the 512th distinct beat is written: full
   * - full
     - 2
     - dropped, FLAGS.OVERRUN set
     - the sequencer starts the block: computing
   * - computing
     - 3
     - dropped, FLAGS.OVERRUN set
     - K-step 255 has been read: empty

A block needs all 256 A indices and all 256 B indices. The beats of a load
may come in any order, interleaved with beats for the other buffer and for
other macros.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - A result beat is offered.
   * - ``res_ready``
     - in
     - 1
     - The receiver takes the beat in this cycle.
   * - ``res_last``
     - out
     - 1
     - Marks the last beat of a block.
   * - ``res_data``
     - out
     - 128
     - Four FP32 results.

A beat is transferred in a cycle in which ``res_valid`` and ``res_ready`` are
both high. While ``res_valid`` is high and ``res_ready`` is low, ``res_data``
and ``res_last`` hold. ``res_valid`` may rise without ``res_ready``, and
``res_ready`` may be high at any time.

A block is returned as 64 beats in row-major order. Beat ``q`` (0 to 63)
holds row ``i = q / 4`` and columns ``4g`` to ``4g+3`` with ``g = q % 4``.
Result ``C[i][4g+w]`` is ``res_data[32*w+31:32*w]``. ``res_last`` is high on
beat 63 only. The first beat of a block is offered only when every result of
the block has been merged, and the beats of a block follow the last beat of
the block before it.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, a level of the four-phase handshake.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.

All register port signals are synchronous to ``reg_clk``. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and
holds all four until ``reg_ack`` rises. It then drops ``reg_req``, and may
raise it again only after ``reg_ack`` has fallen. ``reg_ack`` stays high
until ``reg_req`` has been seen low.

The registers live in the core domain. The request crosses into it through
a two-flop synchroniser that also qualifies the address and data, and the
acknowledge and read data cross back the same way. An access takes about
five ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.

Register map
~~~~~~~~~~~~

Addresses not listed, and bits outside the listed fields, read as zero and
ignore writes. All registers reset to zero on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RW
     - [8:0] ID, [31] VALID (read only). Any write to ID sets VALID.
   * - 0x01
     - CONTROL
     - RW
     - [0] RUN: blocks may start.
   * - 0x02
     - FORMAT
     - RW
     - [1:0] buffer 0 A format, [3:2] buffer 0 B format, [5:4] buffer 1 A format, [7:6] buffer 1 B format.
   * - 0x03
     - STATUS
     - RO
     - [1:0] buffer 0 state, [3:2] buffer 1 state, [4] buffer whose block starts next.
   * - 0x04
     - FLAGS
     - RW1C
     - [0] NAN, [1] INF, [2] OVERFLOW, [3] UNDERFLOW, [4] OVERRUN. Writing 1 clears a flag.

Format codes are 0 for BF16, 1 for E4M3 and 2 for E5M2. Code 3 is decoded as
BF16.

The arithmetic flags are sticky and are set by the results written into the
result memory, group sums included:

- NAN when a written value is a NaN;
- INF when a written value is an infinity;
- OVERFLOW when a finite group sum or a merge exceeds the FP32 range and
  becomes an infinity;
- UNDERFLOW when a non-zero group sum or merge result is flushed to zero.

Block sequencing
----------------

Blocks are computed, and their results sent, in the order in which their
buffers became full. Beats arrive one per cycle, so two buffers never become
full in the same cycle and the order is always defined. A block starts when
all of these hold:

- its buffer is full, and the other buffer is not a full buffer that became
  full earlier;
- CONTROL.RUN is set;
- the previous block has read its last K-step;
- the results of the block two before it have all been transferred on the
  result port, so the result half that the block will write is free.

STATUS[4] shows the buffer whose block starts next. It is the full buffer
that became full first, or, while no buffer waits full, the buffer that did
not start last (buffer 0 after a core reset).

Each buffer has its own A and B formats in FORMAT. They are taken when the
buffer's block starts and hold for the whole block. A write to FORMAT
changes only blocks that have not yet started.

A block reads one K-step per cycle in four groups of 64, with one idle cycle
after each group, so a block occupies the operand memories for exactly 260
cycles and the next block can start in the cycle after.

Figures at the ports
~~~~~~~~~~~~~~~~~~~~

When a buffer becomes full while RUN is set and the array is idle, the first
K-step read of its block is issued in the third cycle after the cycle in
which the beat that filled it was on ``link_in``. The block latency is
counted from that read to the cycle in which the block's first result beat is
offered (``res_valid`` rising), and must be at most 350 cycles.

When the last condition met is a free result half, the first read is issued
in the third cycle after the cycle in which the last beat of the block two
before is transferred. A CONTROL write that sets RUN lets a waiting block
start before its acknowledge rises.

Throughput is measured with both buffers loaded before RUN is set, as the
65,536 multiply-accumulates of one block divided by the number of cycles
between the first beats of two back-to-back blocks. With 260 cycles a block,
this is 252.06 MACs per cycle, or 63.02 per PE column.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A link index written twice in one load
     - The later beat's data stand, and the index counts once.
   * - A beat for a full or computing buffer
     - The beat is dropped and FLAGS.OVERRUN is set. The buffer is unchanged.
   * - A beat for a buffer at the end of its block
     - A beat on ``link_in`` in the cycle in which the buffer's last K-step is read: dropped with OVERRUN. A beat on ``link_in`` in the next cycle is kept.
   * - FORMAT written while a block runs
     - The running block keeps its formats. Blocks that start later take the new value of their own buffer's fields.
   * - Both buffers full while a block runs
     - The buffer that became full first is computed next.
   * - Result port stalled with two blocks unsent
     - No block starts until the last beat of the older unsent block has been accepted.
   * - CONTROL.RUN cleared while a block runs
     - The block completes and its results are returned. No further block starts.
   * - ID written while beats for the macro are on the link
     - Each beat is matched against the ID of the cycle after it is on ``link_in``. The order against the write is not defined at the ports.
   * - FLAGS cleared in the cycle in which a flag is set
     - The flag stays set.
   * - A result memory word read and written in one cycle
     - Reads return the value before the write. The merge never reads a word that a pending merge will write, and the readout reads only the finished block's half.
   * - A register access across a core reset
     - See "Core reset alone".
   * - A register access across a register port reset
     - See "Register port reset alone".
   * - ``res_ready`` low for a long time
     - The port holds the beat. The next block runs, and the one after it waits until the held block has been read out.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, and test enable of every clock gate.
   * - ``scan_in``
     - in
     - 17
     - Chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on ``reg_clk``.
   * - ``scan_out``
     - out
     - 17
     - Chain outputs.

In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. The chains are
stitched in the layout, and ``scan_en`` must be low in the functional mode.

Tile ports
----------

``gemm_tile`` has one parameter, ``PE_COLS`` (4), the number of PE columns.
It holds 4 x ``PE_COLS`` PEs. All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, gated inside the tile by its root clock gate.
   * - ``clk_en``
     - in
     - 1
     - Clock enable. The gate is open when ``clk_en`` or ``rst`` is high.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan enable and the tile's one chain.
   * - ``a_in_valid``, ``a_in_last``
     - in
     - 1
     - A K-step is on the A stream; the idle swap cycle of a group.
   * - ``a_in_format``
     - in
     - 2
     - Format of A.
   * - ``a_in_data``
     - in
     - 64
     - A rows 0 to 3 of the tile, 16 bits each.
   * - ``a_out_*``
     - out
     - as ``a_in_*``
     - The A stream, one cycle later.
   * - ``b_in_valid``, ``b_in_last``
     - in
     - 1
     - As for A.
   * - ``b_in_format``
     - in
     - 2
     - Format of B.
   * - ``b_in_data``
     - in
     - 16 x ``PE_COLS``
     - B columns 0 to ``PE_COLS``-1 of the tile, 16 bits each.
   * - ``b_out_*``
     - out
     - as ``b_in_*``
     - The B stream, one cycle later.
   * - ``sum_in_valid``
     - in
     - 1
     - A chain word is in this slot.
   * - ``sum_in_hops``
     - in
     - 2
     - Number of tiles the word has passed below the one that made it.
   * - ``sum_in_index``
     - in
     - log2(4 x ``PE_COLS``)
     - PE index in the tile that made the word, ``row * PE_COLS + column``.
   * - ``sum_in_value``
     - in
     - 32
     - FP32 group sum.
   * - ``sum_in_flags``
     - in
     - 2
     - [0] overflow, [1] underflow of the conversion.
   * - ``sum_out_*``
     - out
     - as ``sum_in_*``
     - The chain slot towards the south.

The streams carry a K-step with ``valid`` high and ``last`` low, and the idle
swap cycle with ``valid`` low and ``last`` high. The A and B streams of one
tile are always in step, and the tile uses the A stream's ``valid`` and
``last``. ``a_out_*`` and ``b_out_*`` come straight from the tile's input
registers.

The chain has exactly one register per tile. A word on ``sum_in_*`` passes
through the insert multiplexer into the ``sum_out`` register with
``hops`` raised by one. When ``sum_in_valid`` is low the tile may insert one
of its own words there with ``hops`` = 0. Tile row ``r`` of a column therefore
delivers its words to the bottom with ``hops = 3 - r``. The top ties the
``sum_in_*`` ports of tile row 0 low.
