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
  ``repair_design`` now splits wires at 100 um, at placement and after
  global routing (``caloundra_gemm_MAX_WIRE_LENGTH_UM``).
- **Second clock balance.** The tree stage balances on placement estimates,
  which count every clock wire at M5's resistance. In r16 the SRAM tap of
  ``g_buffer[0].g_operand[0].g_half[1]``, balanced to 425 ps there, arrived
  at 339 ps at SS in sign-off, because a repair buffer had split its long
  feed and the router put it on M6 and M7. The route stage now measures
  every group again on the global routes' estimate and brings it back to
  the latest flop group with delay cells, or takes a late SRAM tap's own
  delay cells out (``flow/top_clock_rebalance.tcl``, procedures shared with
  the tree stage in ``flow/top_clock_balance.tcl``).

The build ran in the release clone at ``784179c`` with ``make top-gds
NUM_THREADS=8``. The tile's stamps for placement, routing and the scan swap
were rewritten by hand, because the changed scripts leave the tile's flow as
it was (the new settings are empty for the tile); a clean checkout rebuilds
the same tile.
