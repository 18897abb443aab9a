// Double-buffered A and B operand memories with their load bookkeeping.
module operand_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_operand,
  input  logic         write_buffer,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data,

  input  logic [1:0]   read_enable,      // one per buffer
  input  logic [7:0]   read_address,
  output logic [255:0] a_read_data,
  output logic [255:0] b_read_data,

  input  logic         start,
  input  logic         start_buffer,
  input  logic         done,
  input  logic         done_buffer,

  output logic [3:0]   buffer_state,     // [1:0] buffer 0, [3:2] buffer 1
  output logic [1:0]   buffer_full,
  output logic [1:0]   buffer_fill,      // this write makes the buffer full
  output logic         overrun
);

  // STATE CODES
  localparam logic [1:0] STATE_EMPTY     = 2'd0;
  localparam logic [1:0] STATE_LOADING   = 2'd1;
  localparam logic [1:0] STATE_FULL      = 2'd2;
  localparam logic [1:0] STATE_COMPUTING = 2'd3;

  logic [1:0]   state [2];
  logic [8:0]   count [2];               // distinct beats written in this load
  logic [255:0] written [2][2];          // [buffer][operand] indices written in this load
  logic [1:0]   accept;
  logic [1:0]   first_write;
  logic [1:0]   clear;
  logic [1:0]   write_enable [2];        // [buffer][operand]
  logic [127:0] read_data [2][2][2];     // [buffer][operand][half]

  // LOAD BOOKKEEPING
  for (genvar b = 0; b < 2; b++) begin : g_load
    // Empty and loading both have bit 1 clear, so that bit alone refuses a beat.
    assign accept[b] = write_valid & (write_buffer == b) & ~state[b][1];
    assign first_write[b] = accept[b] & ~written[b][write_operand][write_index];
    assign buffer_fill[b] = first_write[b] & (count[b] == 9'd511);
    assign clear[b] = done & (done_buffer == b) & (state[b] == STATE_COMPUTING);
    assign buffer_full[b] = (state[b] == STATE_FULL);
    assign buffer_state[2*b+1:2*b] = state[b];

    always_ff @(posedge clk) begin
      if (rst | clear[b]) begin
        count[b] <= 9'd0;
      end
      else if (first_write[b]) begin
        count[b] <= count[b] + 9'd1;
      end
    end

    for (genvar o = 0; o < 2; o++) begin : g_operand
      assign write_enable[b][o] = accept[b] & (write_operand == o);

      logic written_clk;

      clock_gate written_gate (
        .clk         (clk),
        .enable      (rst | clear[b] | write_enable[b][o]),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
      );

      logic [255:0] written_bits;

      always_ff @(posedge written_clk) begin
        if (rst | clear[b]) begin
          written_bits <= '0;
        end
        else if (write_enable[b][o]) begin
          written_bits[write_index] <= 1'b1;
        end
      end

      assign written[b][o] = written_bits;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[b] <= STATE_EMPTY;
      end
      else if (start & (start_buffer == b) & (state[b] == STATE_FULL)) begin
        state[b] <= STATE_COMPUTING;
      end
      else if (clear[b]) begin
        state[b] <= STATE_EMPTY;
      end
      else if (buffer_fill[b]) begin
        state[b] <= STATE_FULL;
      end
      else if (accept[b]) begin
        state[b] <= STATE_LOADING;
      end
    end
  end

  // OVERRUN
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end
    else begin
      overrun <= write_valid & (write_buffer ? state[1][1] : state[0][1]);
    end
  end

  // MEMORIES
  // A buffer is read only while computing and written only while empty or loading, so the port is never contended.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [7:0] address;

    assign address = read_enable[b] ? read_address : write_index;

    for (genvar o = 0; o < 2; o++) begin : g_operand
      for (genvar h = 0; h < 2; h++) begin : g_half
        sram_256x128 u_ram (
          .clk        (clk),
          .enable     (write_enable[b][o] | read_enable[b]),
          .write      (write_enable[b][o]),
          .address    (address),
          .write_data (write_data[128*h+127:128*h]),
          .read_data  (read_data[b][o][h])
        );
      end
    end
  end

  // READ DATA SELECT
  logic read_buffer;

  always_ff @(posedge clk) begin
    read_buffer <= read_enable[1];
  end

  assign a_read_data = read_buffer ? {read_data[1][0][1], read_data[1][0][0]} : {read_data[0][0][1], read_data[0][0][0]};
  assign b_read_data = read_buffer ? {read_data[1][1][1], read_data[1][1][0]} : {read_data[0][1][1], read_data[0][1][0]};

endmodule
