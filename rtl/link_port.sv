// Load link port: repeats every beat east and passes the beats addressed to this macro to the buffers.
module link_port (
  input  logic         clk,
  input  logic         rst,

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

  input  logic [8:0]   id,
  input  logic         id_valid,

  output logic         write_valid,
  output logic         write_operand,
  output logic         write_buffer,
  output logic [7:0]   write_index,
  output logic [255:0] write_data
);

  // REPEAT REGISTER
  // No reset here: a core reset of this macro must not cut the link for the macros east of it.
  always_ff @(posedge clk) begin
    link_out_valid <= link_in_valid;
    link_out_id <= link_in_id;
    link_out_operand <= link_in_operand;
    link_out_buffer <= link_in_buffer;
    link_out_index <= link_in_index;
    link_out_data <= link_in_data;
  end

  // CAPTURE REGISTER
  // A second register takes every valid beat beside the repeat register, so that the repeat register
  // can sit at the east pins and this one at the operand memories. Neither has logic in front of it,
  // and neither has a reset.
  logic         capture_valid;
  logic [8:0]   capture_id;
  logic         capture_operand;
  logic         capture_buffer;
  logic [7:0]   capture_index;
  logic [255:0] capture_data;

  always_ff @(posedge clk) begin
    capture_valid <= link_in_valid;
  end

  always_ff @(posedge clk) begin
    if (link_in_valid) begin
      capture_id <= link_in_id;
      capture_operand <= link_in_operand;
      capture_buffer <= link_in_buffer;
      capture_index <= link_in_index;
      capture_data <= link_in_data;
    end
  end

  // ID MATCH
  // The match is made one cycle after the port, so the 500 ps input budget leaves the rest of the
  // cycle for the wire.
  assign write_valid = capture_valid & id_valid & (capture_id == id) & ~rst;
  assign write_operand = capture_operand;
  assign write_buffer = capture_buffer;
  assign write_index = capture_index;
  assign write_data = capture_data;

endmodule
