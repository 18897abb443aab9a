// Readout of finished blocks from the four result memories onto the valid/ready result port.
module result_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   block_written,
  output logic [3:0]   read_request,
  output logic [23:0]  read_address,
  input  logic [3:0]   read_grant,
  input  logic [255:0] read_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [127:0] res_data,
  output logic         block_read_out
);

  // FINISHED BLOCKS PER COLUMN

  // At most two blocks are held, the one being read out and the one merged after it.
  logic [1:0] finished [4];
  logic       block_ready;
  logic       transfer;
  logic       block_done;
  logic [5:0] head_beat;
  logic       head_half;

  logic       result_clk;

  assign block_ready = (finished[0] != 2'd0) && (finished[1] != 2'd0) && (finished[2] != 2'd0) && (finished[3] != 2'd0);
  assign transfer = res_valid && res_ready;
  assign block_done = transfer && (head_beat == 6'd63);

  always_ff @(posedge result_clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        finished[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        finished[c] <= finished[c] + 2'(block_written[c]) - 2'(block_done);
      end
    end
  end

  // BEAT SLOTS

  // Slot s assembles the beats q with q % 2 = s, so it reads only columns s and s + 2. A beat is
  // two words of one column, read in consecutive free cycles of that column's read port.
  logic [5:0]   slot_beat [2];
  logic [1:0]   slot_half;
  logic [1:0]   slot_low_issued;
  logic [1:0]   slot_high_issued;
  logic [1:0]   slot_low_valid;
  logic [1:0]   slot_high_valid;
  logic [1:0]   slot_capture;
  logic [1:0]   slot_capture_high;
  logic [127:0] slot_data [2];

  logic [1:0]   slot_column [2];
  logic [1:0]   slot_available;
  logic [1:0]   slot_request;
  logic [1:0]   slot_granted;
  logic [5:0]   slot_address [2];
  logic [63:0]  slot_read_data [2];
  logic [1:0]   slot_full;
  logic         head_slot;

  assign head_slot = head_beat[0];

  always_comb begin
    read_request = 4'd0;
    read_address = 24'd0;
    for (int s = 0; s < 2; s++) begin
      slot_column[s] = {slot_beat[s][1], 1'(s)};
      // A slot that has moved on to the next block waits until that block is finished as well.
      if (slot_half[s] != head_half) begin
        slot_available[s] = finished[slot_column[s]] == 2'd2;
      end else begin
        slot_available[s] = finished[slot_column[s]] != 2'd0;
      end
      slot_request[s] = slot_available[s] && !(slot_low_issued[s] && slot_high_issued[s]);
      slot_address[s] = {slot_half[s], slot_beat[s][5:2], slot_low_issued[s]};
      slot_granted[s] = slot_request[s] && read_grant[slot_column[s]];
      slot_read_data[s] = read_data[64 * slot_column[s] +: 64];
      slot_full[s] = slot_low_valid[s] && slot_high_valid[s];
    end
    // Each slot serves its own two columns, so at most one slot drives a column.
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_column[s] == 2'(c)) begin
          read_request[c] = slot_request[s];
          read_address[6 * c +: 6] = slot_address[s];
        end
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      slot_beat[0] <= 6'd0;
      slot_beat[1] <= 6'd1;
      slot_half <= 2'd0;
      slot_low_issued <= 2'd0;
      slot_high_issued <= 2'd0;
      slot_low_valid <= 2'd0;
      slot_high_valid <= 2'd0;
      slot_capture <= 2'd0;
      slot_capture_high <= 2'd0;
      slot_data[0] <= 128'd0;
      slot_data[1] <= 128'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_capture[s] <= slot_granted[s];
        slot_capture_high[s] <= slot_low_issued[s];

        // issue
        if (slot_granted[s] && !slot_low_issued[s]) begin
          slot_low_issued[s] <= 1'b1;
        end
        if (slot_granted[s] && slot_low_issued[s]) begin
          slot_high_issued[s] <= 1'b1;
        end

        // capture
        if (slot_capture[s] && !slot_capture_high[s]) begin
          slot_data[s][63:0] <= slot_read_data[s];
          slot_low_valid[s] <= 1'b1;
        end
        if (slot_capture[s] && slot_capture_high[s]) begin
          slot_data[s][127:64] <= slot_read_data[s];
          slot_high_valid[s] <= 1'b1;
        end

        // move on by two beats once sent
        if (transfer && (head_slot == 1'(s))) begin
          slot_beat[s] <= slot_beat[s] + 6'd2;
          slot_low_issued[s] <= 1'b0;
          slot_high_issued[s] <= 1'b0;
          slot_low_valid[s] <= 1'b0;
          slot_high_valid[s] <= 1'b0;
          if (slot_beat[s][5:1] == 5'd31) begin
            slot_half[s] <= ~slot_half[s];
          end
        end
      end
    end
  end

  // CLOCK GATE
  // Open while any column holds a finished block, and for the edges that clear a capture or
  // block_read_out.
  logic result_busy;

  assign result_busy = rst | (|block_written) | (finished[0] != 2'd0) | (finished[1] != 2'd0)
                       | (finished[2] != 2'd0) | (finished[3] != 2'd0) | (|slot_capture) | block_read_out;

  clock_gate result_gate (
    .clk         (clk),
    .enable      (result_busy),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // PORT
  assign res_valid = block_ready && slot_full[head_slot];
  assign res_last = head_beat == 6'd63;
  assign res_data = slot_data[head_slot];

  always_ff @(posedge result_clk) begin
    if (rst) begin
      head_beat <= 6'd0;
      head_half <= 1'b0;
      block_read_out <= 1'b0;
    end else begin
      if (transfer) begin
        head_beat <= head_beat + 6'd1;
      end
      if (block_done) begin
        head_half <= ~head_half;
      end
      block_read_out <= block_done;
    end
  end

endmodule
