// Top level of the Caloundra-GEMM matrix macro.
module caloundra_gemm (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         link_in_valid,
  input  logic [8:0]   link_in_id,
  input  logic         link_in_operand,
  input  logic         link_in_buffer,
  input  logic [7:0]   link_in_index,
  input  logic [255:0] link_in_data,

  output logic         link_out_valid,
  output logic [8:0]   link_out_id,
  output logic         link_out_operand,
  output logic         link_out_buffer,
  output logic [7:0]   link_out_index,
  output logic [255:0] link_out_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [127:0] res_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic register_reset;
  logic handshake_reset;

  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  reset_sync u_register_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (register_reset)
  );

  reset_sync u_handshake_reset (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .reset (handshake_reset)
  );

  // REGISTER PORT
  logic [8:0] id;
  logic       id_valid;
  logic       run;
  logic [7:0] format;
  logic [3:0] buffer_state;
  logic       next_buffer;
  logic       overrun;
  logic [3:0] merge_nan;
  logic [3:0] merge_inf;
  logic [3:0] merge_overflow;
  logic [3:0] merge_underflow;

  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_reset       (register_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .handshake_reset (handshake_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .id              (id),
    .id_valid        (id_valid),
    .run             (run),
    .format          (format),
    .buffer_state    (buffer_state),
    .next_buffer     (next_buffer),
    .flag_nan        (|merge_nan),
    .flag_inf        (|merge_inf),
    .flag_overflow   (|merge_overflow),
    .flag_underflow  (|merge_underflow),
    .flag_overrun    (overrun)
  );

  // LOAD LINK
  logic         write_valid;
  logic         write_operand;
  logic         write_buffer;
  logic [7:0]   write_index;
  logic [255:0] write_data;

  link_port u_link_port (
    .clk              (clk),
    .rst              (core_reset),
    .link_in_valid    (link_in_valid),
    .link_in_id       (link_in_id),
    .link_in_operand  (link_in_operand),
    .link_in_buffer   (link_in_buffer),
    .link_in_index    (link_in_index),
    .link_in_data     (link_in_data),
    .link_out_valid   (link_out_valid),
    .link_out_id      (link_out_id),
    .link_out_operand (link_out_operand),
    .link_out_buffer  (link_out_buffer),
    .link_out_index   (link_out_index),
    .link_out_data    (link_out_data),
    .id               (id),
    .id_valid         (id_valid),
    .write_valid      (write_valid),
    .write_operand    (write_operand),
    .write_buffer     (write_buffer),
    .write_index      (write_index),
    .write_data       (write_data)
  );

  // OPERAND BUFFERS
  logic [1:0]   read_enable;
  logic [7:0]   read_address;
  logic [255:0] a_read_data;
  logic [255:0] b_read_data;
  logic         start;
  logic         done;
  logic         read_buffer;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_fill;

  operand_buffer u_operand_buffer (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_operand (write_operand),
    .write_buffer  (write_buffer),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .a_read_data   (a_read_data),
    .b_read_data   (b_read_data),
    .start         (start),
    .start_buffer  (next_buffer),
    .done          (done),
    .done_buffer   (read_buffer),
    .buffer_state  (buffer_state),
    .buffer_full   (buffer_full),
    .buffer_fill   (buffer_fill),
    .overrun       (overrun)
  );

  // SEQUENCER
  logic        data_valid;
  logic        data_last;
  logic [1:0]  data_a_format;
  logic [1:0]  data_b_format;
  logic [15:0] clk_en;
  logic [3:0]  block_written;
  logic        block_read_out;

  sequencer u_sequencer (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .run            (run),
    .format         (format),
    .buffer_full    (buffer_full),
    .buffer_fill    (buffer_fill),
    .write_valid    (write_valid),
    .block_written  (block_written),
    .block_read_out (block_read_out),
    .start          (start),
    .next_buffer    (next_buffer),
    .done           (done),
    .read_buffer    (read_buffer),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .data_valid     (data_valid),
    .data_last      (data_last),
    .data_a_format  (data_a_format),
    .data_b_format  (data_b_format),
    .clk_en         (clk_en)
  );

  // FEEDS
  logic [255:0] row_data;
  logic [3:0]   row_valid;
  logic [3:0]   row_last;
  logic [7:0]   row_format;
  logic [255:0] column_data;
  logic [3:0]   column_valid;
  logic [3:0]   column_last;
  logic [7:0]   column_format;

  operand_feed u_a_feed (
    .clk         (clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .read_data   (a_read_data),
    .read_valid  (data_valid),
    .read_last   (data_last),
    .read_format (data_a_format),
    .lane_data   (row_data),
    .lane_valid  (row_valid),
    .lane_last   (row_last),
    .lane_format (row_format)
  );

  operand_feed u_b_feed (
    .clk         (clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .read_data   (b_read_data),
    .read_valid  (data_valid),
    .read_last   (data_last),
    .read_format (data_b_format),
    .lane_data   (column_data),
    .lane_valid  (column_valid),
    .lane_last   (column_last),
    .lane_format (column_format)
  );

  // TILE ARRAY
  // A moves east along [row][col], B and the sum chain move south along [row][col].
  logic        a_valid [4][5];
  logic        a_last [4][5];
  logic [1:0]  a_format_chain [4][5];
  logic [63:0] a_data [4][5];
  logic        b_valid [5][4];
  logic        b_last [5][4];
  logic [1:0]  b_format_chain [5][4];
  logic [63:0] b_data [5][4];
  logic        sum_valid [5][4];
  logic [1:0]  sum_hops [5][4];
  logic [3:0]  sum_index [5][4];
  logic [31:0] sum_value [5][4];
  logic [1:0]  sum_flags [5][4];

  for (genvar r = 0; r < 4; r++) begin : g_row_edge
    assign a_valid[r][0] = row_valid[r];
    assign a_last[r][0] = row_last[r];
    assign a_format_chain[r][0] = row_format[2*r+1:2*r];
    assign a_data[r][0] = row_data[64*r+63:64*r];
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_edge
    assign b_valid[0][c] = column_valid[c];
    assign b_last[0][c] = column_last[c];
    assign b_format_chain[0][c] = column_format[2*c+1:2*c];
    assign b_data[0][c] = column_data[64*c+63:64*c];
    assign sum_valid[0][c] = 1'b0;
    assign sum_hops[0][c] = 2'd0;
    assign sum_index[0][c] = 4'd0;
    assign sum_value[0][c] = 32'd0;
    assign sum_flags[0][c] = 2'd0;
  end

  for (genvar r = 0; r < 4; r++) begin : g_tile_row
    for (genvar c = 0; c < 4; c++) begin : g_tile_col
      gemm_tile u_tile (
        .clk           (clk),
        .clk_en        (clk_en[4*r+c]),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*r+c]),
        .scan_out      (),
        .a_in_valid    (a_valid[r][c]),
        .a_in_last     (a_last[r][c]),
        .a_in_format   (a_format_chain[r][c]),
        .a_in_data     (a_data[r][c]),
        .a_out_valid   (a_valid[r][c+1]),
        .a_out_last    (a_last[r][c+1]),
        .a_out_format  (a_format_chain[r][c+1]),
        .a_out_data    (a_data[r][c+1]),
        .b_in_valid    (b_valid[r][c]),
        .b_in_last     (b_last[r][c]),
        .b_in_format   (b_format_chain[r][c]),
        .b_in_data     (b_data[r][c]),
        .b_out_valid   (b_valid[r+1][c]),
        .b_out_last    (b_last[r+1][c]),
        .b_out_format  (b_format_chain[r+1][c]),
        .b_out_data    (b_data[r+1][c]),
        .sum_in_valid  (sum_valid[r][c]),
        .sum_in_hops   (sum_hops[r][c]),
        .sum_in_index  (sum_index[r][c]),
        .sum_in_value  (sum_value[r][c]),
        .sum_in_flags  (sum_flags[r][c]),
        .sum_out_valid (sum_valid[r+1][c]),
        .sum_out_hops  (sum_hops[r+1][c]),
        .sum_out_index (sum_index[r+1][c]),
        .sum_out_value (sum_value[r+1][c]),
        .sum_out_flags (sum_flags[r+1][c])
      );
    end
  end

  // MERGE UNITS
  // last_accepted marks the last result beat of a block accepted on the result port.
  logic         last_accepted;
  logic [3:0]   read_request;
  logic [23:0]  result_read_address;
  logic [3:0]   read_grant;
  logic [255:0] result_read_data;

  assign last_accepted = res_valid & res_ready & res_last;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    merge_unit u_merge (
      .clk            (clk),
      .rst            (core_reset),
      .scan_en        (scan_en),
      .sum_valid      (sum_valid[4][c]),
      .sum_hops       (sum_hops[4][c]),
      .sum_index      (sum_index[4][c]),
      .sum_value      (sum_value[4][c]),
      .sum_flags      (sum_flags[4][c]),
      .read_request   (read_request[c]),
      .read_address   (result_read_address[6*c+5:6*c]),
      .block_sent     (last_accepted),
      .read_grant     (read_grant[c]),
      .read_data      (result_read_data[64*c+63:64*c]),
      .flag_nan       (merge_nan[c]),
      .flag_inf       (merge_inf[c]),
      .flag_overflow  (merge_overflow[c]),
      .flag_underflow (merge_underflow[c]),
      .block_written  (block_written[c])
    );
  end

  // RESULT PORT
  result_port u_result_port (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .block_written  (block_written),
    .read_request   (read_request),
    .read_address   (result_read_address),
    .read_grant     (read_grant),
    .read_data      (result_read_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .block_read_out (block_read_out)
  );

  // ASSERTIONS
  // Unsent blocks are counted from the result port handshake. Each merge unit checks its own writes
  // against the same handshake. The checks start once the reset has acted (check_start).
  logic checking;

  check_start u_check_start (
    .clk      (clk),
    .reset    (core_reset),
    .checking (checking)
  );

  logic [1:0] unsent_blocks;             // started, last beat not yet accepted

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unsent_blocks <= 2'd0;
    end
    else begin
      unsent_blocks <= unsent_blocks + 2'(start) - 2'(last_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !core_reset && start) begin
      assert (unsent_blocks < 2'd2)
        else $error("caloundra_gemm: block started with two blocks unsent");
    end
  end

  // SCAN
  // Chain c (0 to 15) enters tile c (4r + c) at its scan_in here; the layout stitches the tile's scan_out
  // through a share of the top's flops to scan_out[c], and chain 16 through the register port's flops.
  assign scan_out = 17'd0;

endmodule
