`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;      // the interface's minimum, in cycles of each reset's own clock
  localparam int SETTLE_CYCLES = 3;     // two synchroniser edges and the distribution register
  localparam int IDLE_CYCLES = 200;     // core cycles watched after both resets have ended
  localparam int ACCESS_LIMIT = 40;     // reg_clk cycles allowed for one access
  localparam int LAST_ADDRESS = 8'h05;  // every register and the first unused address

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // INPUTS
  logic         link_in_valid = 1'b0;
  logic [8:0]   link_in_id = '0;
  logic         link_in_operand = 1'b0;
  logic         link_in_buffer = 1'b0;
  logic [7:0]   link_in_index = '0;
  logic [255:0] link_in_data = '0;
  logic         res_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

  // OUTPUTS
  logic         link_out_valid;
  logic [8:0]   link_out_id;
  logic         link_out_operand;
  logic         link_out_buffer;
  logic [7:0]   link_out_index;
  logic [255:0] link_out_data;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

  caloundra_gemm dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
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
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_last         (res_last),
    .res_data         (res_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
      #(period_ns - 0.555);
    end
  end

  initial begin
    #3.217;
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // ERRORS
  // Each output is reported at its first unknown sample and counted after that.
  localparam int WATCHED = 10;
  int error_count = 0;
  int unknown_samples [WATCHED];

  function automatic string output_name(input int index);
    case (index)
      0: return "res_valid";
      1: return "res_last";
      2: return "link_out_valid";
      3: return "link_out_id";
      4: return "link_out_operand";
      5: return "link_out_buffer";
      6: return "link_out_index";
      7: return "scan_out";
      8: return "reg_ack";
      default: return "reg_rdata";
    endcase
  endfunction

  task automatic fail(input string name, input string message);
    error_count++;
    for (int index = 0; index < WATCHED; index++) begin
      if (output_name(index) == name) begin
        if (unknown_samples[index] == 0)
          $display("[%0.3f ns] %s", $realtime, message);
        unknown_samples[index]++;
      end
    end
  endtask

  // WATCHED OUTPUTS
  // Every output that is not data is watched from the end of its domain's reset on. res_data and
  // link_out_data carry data and may stay unknown until a block has run. reg_rdata is defined only
  // while reg_ack is high, so it is judged there and merely counted elsewhere.
  logic core_watch = 1'b0;
  logic register_watch = 1'b0;
  int idle_rdata_unknown = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(res_valid))        fail("res_valid", "res_valid is unknown");
      if ($isunknown(res_last))         fail("res_last", "res_last is unknown");
      if ($isunknown(link_out_valid))   fail("link_out_valid", "link_out_valid is unknown");
      if ($isunknown(link_out_id))      fail("link_out_id", $sformatf("link_out_id is %b", link_out_id));
      if ($isunknown(link_out_operand)) fail("link_out_operand", "link_out_operand is unknown");
      if ($isunknown(link_out_buffer))  fail("link_out_buffer", "link_out_buffer is unknown");
      if ($isunknown(link_out_index))   fail("link_out_index", $sformatf("link_out_index is %b", link_out_index));
      if ($isunknown(scan_out))         fail("scan_out", $sformatf("scan_out is %b with scan_en low", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (register_watch) begin
      if ($isunknown(reg_ack))   fail("reg_ack", "reg_ack is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata", $sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      if (reg_ack === 1'b0 && $isunknown(reg_rdata))
        idle_rdata_unknown++;
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [7:0] address);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("reg_ack", $sformatf("no acknowledge for a read of 0x%02h, reg_ack is %b", address, reg_ack));
      reg_req = 1'b0;
      return;
    end
    $display("[%0.3f ns] read 0x%02h: %h", $realtime, address, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack", $sformatf("reg_ack stays %b after a read of 0x%02h", reg_ack, address));
  endtask

  // SEQUENCE
  // +omit_reset=core or +omit_reset=register leaves that reset high throughout, for the self-test.
  string omitted = "";
  initial begin
    void'($value$plusargs("omit_reset=%s", omitted));
    if (omitted == "core")
      rst_n = 1'b1;
    if (omitted == "register")
      reg_rst_n = 1'b1;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        @(negedge clk);
        core_watch = 1'b1;
        $display("[%0.3f ns] core reset ended", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        register_watch = 1'b1;
        $display("[%0.3f ns] register port reset ended", $realtime);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    for (int address = 0; address <= LAST_ADDRESS; address++)
      read_register(8'(address));
    repeat (4) @(posedge reg_clk);

    if (idle_rdata_unknown > 0)
      $display("note: reg_rdata was unknown in %0d reg_clk cycles outside an access", idle_rdata_unknown);
    for (int index = 0; index < WATCHED; index++)
      if (unknown_samples[index] > 0)
        $display("unknown: %s in %0d samples", output_name(index), unknown_samples[index]);
    if (error_count == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d unknown samples", error_count);
    $finish;
  end

endmodule
