// Register port: four-phase handshake on reg_clk, crossing and the core register file.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,         // reg_rst_n synchronised to reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        handshake_reset,   // reg_rst_n synchronised to clk
  input  logic        core_reset,
  input  logic        scan_en,

  output logic [8:0]  id,
  output logic        id_valid,
  output logic        run,
  output logic [7:0]  format,            // A and B codes of buffer 0 in [3:0], of buffer 1 in [7:4]

  input  logic [3:0]  buffer_state,
  input  logic        next_buffer,
  input  logic        flag_nan,
  input  logic        flag_inf,
  input  logic        flag_overflow,
  input  logic        flag_underflow,
  input  logic        flag_overrun
);

  // ADDRESSES
  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FORMAT  = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h03;
  localparam logic [7:0] ADDRESS_FLAGS   = 8'h04;

  // PORT REGISTERS
  // The port is an ordinary synchronous input on reg_clk; only these registers cross into the core.
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [8:0]  port_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_request <= 1'b0;
    end
    else begin
      port_request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    port_write <= reg_write;
    port_address <= reg_addr;
    port_wdata <= reg_wdata[8:0];
  end

  // REQUEST CROSSING
  logic request;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (port_request),
    .data_out (request)
  );

  // CORE HANDSHAKE
  // Reset by the register port reset, so an acknowledged access survives a core reset.
  // An access neither starts nor completes during a core reset.
  logic        access_pending;
  logic        access_start;
  logic        access_do;
  logic        core_ack;
  logic        access_write;
  logic [7:0]  access_address;
  logic [8:0]  access_wdata;
  logic [31:0] core_rdata;
  logic [31:0] read_value;

  assign access_start = request & ~core_ack & ~access_pending & ~core_reset;
  assign access_do = access_pending & ~core_reset;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      access_pending <= 1'b0;
      core_ack <= 1'b0;
    end
    else begin
      access_pending <= access_start | (access_pending & core_reset);
      core_ack <= access_do | (core_ack & request);
    end
  end

  // CONTROL CLOCK GATE
  // The access fields, the read data and the ID, CONTROL and FORMAT registers change only in a
  // core reset, an access start or the access cycle.
  logic control_clk;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (core_reset | access_start | access_do),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The request has been stable for two cycles here, which qualifies the held fields.
  always_ff @(posedge control_clk) begin
    if (access_start) begin
      access_write <= port_write;
      access_address <= port_address;
      access_wdata <= port_wdata;
    end
  end

  always_ff @(posedge control_clk) begin
    if (access_do) begin
      core_rdata <= read_value;
    end
  end

  // REGISTER FILE
  logic       write_strobe;
  logic [4:0] flags;
  logic [4:0] flags_set;
  logic [4:0] flags_clear;

  assign write_strobe = access_do & access_write;

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      id <= 9'd0;
      id_valid <= 1'b0;
      run <= 1'b0;
      format <= 8'd0;
    end
    else if (write_strobe) begin
      if (access_address == ADDRESS_ID) begin
        id <= access_wdata[8:0];
        id_valid <= 1'b1;
      end
      if (access_address == ADDRESS_CONTROL) begin
        run <= access_wdata[0];
      end
      if (access_address == ADDRESS_FORMAT) begin
        format <= access_wdata[7:0];
      end
    end
  end

  // FLAGS
  // A flag set in the cycle of its clear stays set.
  assign flags_set = {flag_overrun, flag_underflow, flag_overflow, flag_inf, flag_nan};
  assign flags_clear = (write_strobe & (access_address == ADDRESS_FLAGS)) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flags <= 5'd0;
    end
    else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // READ SELECT
  always_comb begin
    case (access_address)
      ADDRESS_ID:      read_value = {id_valid, 22'd0, id};
      ADDRESS_CONTROL: read_value = {31'd0, run};
      ADDRESS_FORMAT:  read_value = {24'd0, format};
      ADDRESS_STATUS:  read_value = {27'd0, next_buffer, buffer_state};
      ADDRESS_FLAGS:   read_value = {27'd0, flags};
      default:         read_value = 32'd0;
    endcase
  end

  // ACKNOWLEDGE CROSSING
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= ack_sync;
    end
  end

  // The core holds core_rdata from before its acknowledge rises until the next request.
  always_ff @(posedge reg_clk) begin
    if (ack_sync & ~reg_ack) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
