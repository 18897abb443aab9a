// Block sequencer: starts blocks, reads the operand memories and enables the tile clocks.
module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        run,
  input  logic [7:0]  format,            // A and B codes of buffer 0 in [3:0], of buffer 1 in [7:4]
  input  logic [1:0]  buffer_full,
  input  logic [1:0]  buffer_fill,
  input  logic        write_valid,       // a beat for the operand buffers, which may fill one
  input  logic [3:0]  block_written,     // one per tile column
  input  logic        block_read_out,

  output logic        start,
  output logic        next_buffer,
  output logic        done,
  output logic        read_buffer,
  output logic [1:0]  read_enable,
  output logic [7:0]  read_address,

  output logic        data_valid,        // side band of the read data
  output logic        data_last,
  output logic [1:0]  data_a_format,
  output logic [1:0]  data_b_format,

  output logic [15:0] clk_en             // tile (r, c) at 4r + c
);

  logic       read_active;
  logic       read_idle;                 // swap cycle after each group of 64
  logic [1:0] unread_blocks;             // started and not yet read out
  logic [1:0] block_a_format;
  logic [1:0] block_b_format;
  logic       free;
  logic       sequencer_clk;

  // BLOCK START
  // The buffer is released in the swap cycle after K-step 255, one cycle after its last read,
  // because the link write path checks the state one cycle after the beat is on link_in.
  assign done = read_active & read_idle & (read_address == 8'd255);
  assign free = ~read_active | done;
  assign start = buffer_full[next_buffer] & run & free & ~unread_blocks[1];

  // BLOCK ORDER
  // Blocks run in the order in which their buffers became full. Only one beat is written a
  // cycle, so the two buffers never fill together, and a buffer that fills while the other
  // waits full queues behind it.
  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
    end
    else if (start) begin
      next_buffer <= ~next_buffer;
    end
    else if (buffer_fill[0] & ~buffer_full[1]) begin
      next_buffer <= 1'b0;
    end
    else if (buffer_fill[1] & ~buffer_full[0]) begin
      next_buffer <= 1'b1;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      unread_blocks <= 2'd0;
    end
    else if (start & ~block_read_out) begin
      unread_blocks <= unread_blocks + 2'd1;
    end
    else if (~start & block_read_out) begin
      unread_blocks <= unread_blocks - 2'd1;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (start) begin
      block_a_format <= next_buffer ? format[5:4] : format[1:0];
      block_b_format <= next_buffer ? format[7:6] : format[3:2];
    end
  end

  // READ ADDRESSING
  logic       active_next;
  logic       idle_next;
  logic [7:0] address_next;
  logic       buffer_next;

  always_comb begin
    active_next = read_active;
    idle_next = read_idle;
    address_next = read_address;
    buffer_next = read_buffer;
    if (read_active & ~read_idle) begin
      if (read_address[5:0] == 6'd63) begin
        idle_next = 1'b1;
      end
      else begin
        address_next = read_address + 8'd1;
      end
    end
    if (read_active & read_idle) begin
      idle_next = 1'b0;
      address_next = read_address + 8'd1;
      active_next = ~done;
    end
    if (start) begin
      active_next = 1'b1;
      idle_next = 1'b0;
      address_next = 8'd0;
      buffer_next = next_buffer;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_idle <= 1'b0;
      read_enable <= 2'b00;
    end
    else begin
      read_active <= active_next;
      read_idle <= idle_next;
      read_enable[0] <= active_next & ~idle_next & ~buffer_next;
      read_enable[1] <= active_next & ~idle_next & buffer_next;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    read_address <= address_next;
    read_buffer <= buffer_next;
  end

  // SIDE BAND
  // Delayed by one cycle to line up with the memory read data.
  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end
    else begin
      data_valid <= read_active & ~read_idle;
      data_last <= read_active & read_idle;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    data_a_format <= block_a_format;
    data_b_format <= block_b_format;
  end

  // TILE CLOCK ENABLES
  // Each enable rises r + c cycles after the first read, two cycles before K-step 0 reaches
  // the tile ports, and falls a few cycles after the column has written its last block.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic [5:0] start_delay;
  logic [1:0] column_blocks [4];         // blocks started and not yet written in the column
  logic [2:0] column_hold [4];
  logic [3:0] column_busy;

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      start_delay <= 6'd0;
    end
    else begin
      start_delay <= {start_delay[4:0], start};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge sequencer_clk) begin
      if (rst) begin
        column_blocks[c] <= 2'd0;
      end
      else if (start & ~block_written[c]) begin
        column_blocks[c] <= column_blocks[c] + 2'd1;
      end
      else if (~start & block_written[c]) begin
        column_blocks[c] <= column_blocks[c] - 2'd1;
      end
    end

    always_ff @(posedge sequencer_clk) begin
      if (rst) begin
        column_hold[c] <= DRAIN_CYCLES;
      end
      else if (column_blocks[c] != 2'd0) begin
        column_hold[c] <= DRAIN_CYCLES;
      end
      else if (column_hold[c] != 3'd0) begin
        column_hold[c] <= column_hold[c] - 3'd1;
      end
    end

    assign column_busy[c] = (column_blocks[c] != 2'd0) | (column_hold[c] != 3'd0);
  end

  for (genvar r = 0; r < 4; r++) begin : g_tile_row
    for (genvar c = 0; c < 4; c++) begin : g_tile_col
      logic rise;

      if (r + c == 0) begin : g_first
        assign rise = start;
      end
      else begin : g_later
        assign rise = start_delay[r+c-1];
      end

      always_ff @(posedge sequencer_clk) begin
        if (rst) begin
          clk_en[4*r+c] <= 1'b1;
        end
        else begin
          clk_en[4*r+c] <= rise | (clk_en[4*r+c] & column_busy[c]);
        end
      end
    end
  end

  // CLOCK GATE
  // Open from a beat or a block start until the reads, the delay line, the columns and the tile enables
  // have all gone idle. The beat stands for buffer_fill, whose path through the written bitmaps was too
  // long for the gate's enable.
  logic sequencer_busy;

  assign sequencer_busy = rst | start | write_valid | read_active | data_valid | data_last | (|start_delay)
                          | (|column_busy) | (|clk_en) | block_read_out | (|block_written);

  clock_gate sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_busy),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // ASSERTIONS
  // The beat that fills a buffer of an idle array, with no other buffer waiting full, is on
  // link_in one cycle before buffer_fill, so K-step 0 must be read two cycles after buffer_fill.
  logic fill_buffer;
  logic idle_fill;
  logic idle_fill_first;
  logic idle_fill_last;
  logic fill_buffer_first;
  logic fill_buffer_last;

  assign fill_buffer = buffer_fill[1];
  assign idle_fill = (|buffer_fill) & ~buffer_full[~fill_buffer] & run & ~read_active & ~unread_blocks[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_fill_first <= 1'b0;
      idle_fill_last <= 1'b0;
    end
    else begin
      idle_fill_first <= idle_fill;
      idle_fill_last <= idle_fill_first & run;
    end
  end

  always_ff @(posedge clk) begin
    fill_buffer_first <= fill_buffer;
    fill_buffer_last <= fill_buffer_first;
  end

  // CHECKS
  // The assertions below start once the reset has acted (check_start).
  logic checking;

  check_start u_check_start (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && !rst && idle_fill_last) begin
      assert (read_enable[read_buffer] && (read_buffer == fill_buffer_last) && (read_address == 8'd0) && !read_idle);
    end
  end

endmodule
