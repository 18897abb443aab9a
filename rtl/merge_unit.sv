// Column merge unit that adds each group sum into the block result held in the column's result memory.
module merge_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [1:0]  sum_hops,
  input  logic [3:0]  sum_index,
  input  logic [31:0] sum_value,
  input  logic [1:0]  sum_flags,
  input  logic        read_request,
  input  logic [5:0]  read_address,
  input  logic        block_sent,     // last result beat of a block accepted on the result port
  output logic        read_grant,
  output logic [63:0] read_data,
  output logic        flag_nan,
  output logic        flag_inf,
  output logic        flag_overflow,
  output logic        flag_underflow,
  output logic        block_written
);

  logic merge_clk;

  // GROUP AND BLOCK COUNT

  logic [5:0] word_count;
  logic [1:0] group_count;
  logic       block_half;  // result memory half of the block being merged

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      word_count <= 6'd0;
      group_count <= 2'd0;
      block_half <= 1'b0;
    end else if (sum_valid) begin
      word_count <= word_count + 6'd1;
      if (word_count == 6'd63) begin
        group_count <= group_count + 2'd1;
      end
      if ((word_count == 6'd63) && (group_count == 2'd3)) begin
        block_half <= ~block_half;
      end
    end
  end

  // CHAIN INPUT REGISTER

  logic        input_valid;
  logic [5:0]  input_result;  // result number, word in bits 5:1 and half of the word in bit 0
  logic [31:0] input_value;
  logic [1:0]  input_flags;
  logic        input_first;
  logic        input_last;
  logic        input_half;

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_result <= 6'd0;
      input_value <= 32'd0;
      input_flags <= 2'd0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_half <= 1'b0;
    end else begin
      input_valid <= sum_valid;
      input_result <= {~sum_hops, sum_index};
      input_value <= sum_value;
      input_flags <= sum_flags;
      input_first <= group_count == 2'd0;
      input_last <= (group_count == 2'd3) && (word_count == 6'd63);
      input_half <= block_half;
    end
  end

  // RESULT MEMORY READ

  // Word m is read once, when result 2m arrives, and its upper half is kept for result 2m + 1.
  logic       merge_read;
  logic       memory_read_enable;
  logic [5:0] memory_read_address;

  assign merge_read = input_valid && !input_first && !input_result[0];
  assign read_grant = read_request && !merge_read;
  assign memory_read_enable = merge_read || read_request;
  assign memory_read_address = merge_read ? {input_half, input_result[5:1]} : read_address;

  logic        memory_write_enable;
  logic [5:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;

  sram_64x64_2p result_memory (
    .clk           (clk),
    .read_enable   (memory_read_enable),
    .read_address  (memory_read_address),
    .read_data     (read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

  // READ STAGE
  // The word's fields wait here for the result memory's read data.
  logic        read_stage_valid;
  logic [5:0]  read_stage_result;
  logic [31:0] read_stage_value;
  logic [1:0]  read_stage_flags;
  logic        read_stage_first;
  logic        read_stage_last;
  logic        read_stage_half;

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
      read_stage_result <= 6'd0;
      read_stage_value <= 32'd0;
      read_stage_flags <= 2'd0;
      read_stage_first <= 1'b0;
      read_stage_last <= 1'b0;
      read_stage_half <= 1'b0;
    end else begin
      read_stage_valid <= input_valid;
      read_stage_result <= input_result;
      read_stage_value <= input_value;
      read_stage_flags <= input_flags;
      read_stage_first <= input_first;
      read_stage_last <= input_last;
      read_stage_half <= input_half;
    end
  end

  // ADDER OPERANDS
  // The read data are registered before the adder, because the typical-only macro under its 10%
  // derate leaves too little of the cycle for the alignment shift.
  logic        operand_valid;
  logic [5:0]  operand_result;
  logic [31:0] operand_value;
  logic [1:0]  operand_flags;
  logic        operand_first;
  logic        operand_last;
  logic        operand_half;
  logic [63:0] memory_data;

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_result <= 6'd0;
      operand_value <= 32'd0;
      operand_flags <= 2'd0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_half <= 1'b0;
    end else begin
      operand_valid <= read_stage_valid;
      operand_result <= read_stage_result;
      operand_value <= read_stage_value;
      operand_flags <= read_stage_flags;
      operand_first <= read_stage_first;
      operand_last <= read_stage_last;
      operand_half <= read_stage_half;
    end
  end

  always_ff @(posedge merge_clk) begin
    memory_data <= read_data;
  end

  logic        keep_upper;
  logic [31:0] upper_result;

  assign keep_upper = operand_valid && !operand_first && !operand_result[0];

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      upper_result <= 32'd0;
    end else if (keep_upper) begin
      upper_result <= memory_data[63:32];
    end
  end

  // Group 0 is added to -0, which returns every value that the tile conversion can produce
  // unchanged and keeps all groups on one path and one latency.
  logic [31:0] stored_result;

  always_comb begin
    if (operand_first) begin
      stored_result = 32'h8000_0000;
    end else if (operand_result[0]) begin
      stored_result = upper_result;
    end else begin
      stored_result = memory_data[31:0];
    end
  end

  // ADDER

  logic [31:0] merged;
  logic        merged_overflow;
  logic        merged_underflow;

  fp32_adder adder (
    .clk       (merge_clk),
    .rst       (rst),
    .a         (stored_result),
    .b         (operand_value),
    .sum       (merged),
    .overflow  (merged_overflow),
    .underflow (merged_underflow)
  );

  // Result number, half, conversion flags and the last-word mark follow the adder stages.
  logic [2:0] stage_valid;
  logic [2:0] stage_last;
  logic [2:0] stage_half;
  logic [5:0] stage_result [3];
  logic [1:0] stage_flags [3];

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
      stage_last <= 3'd0;
      stage_half <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        stage_result[i] <= 6'd0;
        stage_flags[i] <= 2'd0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], operand_valid};
      stage_last <= {stage_last[1:0], operand_last};
      stage_half <= {stage_half[1:0], operand_half};
      stage_result[0] <= operand_result;
      stage_flags[0] <= operand_flags;
      for (int i = 1; i < 3; i++) begin
        stage_result[i] <= stage_result[i - 1];
        stage_flags[i] <= stage_flags[i - 1];
      end
    end
  end

  // RESULT MEMORY WRITE

  logic       write_valid;
  logic       write_last;
  logic       write_half;
  logic [5:0] write_result;

  assign write_valid = stage_valid[2];
  assign write_last = stage_last[2];
  assign write_half = stage_half[2];
  assign write_result = stage_result[2];

  assign memory_write_enable = write_valid;
  assign memory_write_address = {write_half, write_result[5:1]};
  assign memory_write_data = {merged, merged};
  assign memory_write_mask = write_result[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // FLAGS AND COMPLETION

  logic merged_nan;
  logic merged_inf;

  assign merged_nan = (merged[30:23] == 8'hff) && (merged[22:0] != 23'd0);
  assign merged_inf = (merged[30:23] == 8'hff) && (merged[22:0] == 23'd0);

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      flag_nan <= 1'b0;
      flag_inf <= 1'b0;
      flag_overflow <= 1'b0;
      flag_underflow <= 1'b0;
      block_written <= 1'b0;
    end else begin
      flag_nan <= write_valid && merged_nan;
      flag_inf <= write_valid && merged_inf;
      flag_overflow <= write_valid && (merged_overflow || stage_flags[2][0]);
      flag_underflow <= write_valid && (merged_underflow || stage_flags[2][1]);
      block_written <= write_valid && write_last;
    end
  end

  // CHECKS
  // The assertions below start once the reset has acted (check_start).
  logic checking;

  check_start u_check_start (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

  // CLOCK GATE
  // Open from the first group sum until the last flag and block_written have cleared.
  logic merge_busy;

  assign merge_busy = rst | sum_valid | input_valid | read_stage_valid | operand_valid | (|stage_valid)
                      | flag_nan | flag_inf | flag_overflow | flag_underflow | block_written;

  clock_gate merge_gate (
    .clk         (clk),
    .enable      (merge_busy),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // UNSENT RESULT CHECK
  // A write may go only to a result half whose results have all been sent. Unsent blocks are counted
  // from the result port handshake rather than from the read-out, so that a half released too early
  // is caught as well.
  logic [1:0] unsent_written;  // blocks merged here whose last beat is not yet accepted
  logic       sent_half;       // result half of the oldest unsent block

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent_written <= 2'd0;
      sent_half <= 1'b0;
    end else begin
      unsent_written <= unsent_written + 2'(block_written) - 2'(block_sent);
      sent_half <= sent_half ^ block_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst && write_valid) begin
      assert ((unsent_written == 2'd0) || ((unsent_written == 2'd1) && (write_half != sent_half)))
        else $error("%m: a result half that holds unsent results was written");
    end
  end

  // PAIRING CHECK
  // Result 2m + 1 must follow result 2m, whose read gave its upper half.
  logic [4:0] upper_word;

  always_ff @(posedge clk) begin
    if (keep_upper) begin
      upper_word <= operand_result[5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst && operand_valid && !operand_first && operand_result[0]) begin
      assert (upper_word == operand_result[5:1])
        else $error("merge_unit: result %0d arrived without result %0d before it", operand_result, operand_result - 6'd1);
    end
  end

endmodule
