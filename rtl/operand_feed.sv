// Launch register and injection skew of one operand stream, per tile row for A or per tile column for B.
module operand_feed (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] read_data,
  input  logic         read_valid,
  input  logic         read_last,
  input  logic [1:0]   read_format,

  output logic [255:0] lane_data,      // tile row or column n at [64n+63:64n]
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_last,
  output logic [7:0]   lane_format
);

  // CLOCK GATE
  // Open while a valid or last is at the read side or in any stage, so the stream drains.
  logic [255:0] launch_data;
  logic         launch_valid;
  logic         launch_last;
  logic [1:0]   launch_format;
  logic [3:1]   stage_busy;
  logic         feed_clk;

  clock_gate feed_gate (
    .clk         (clk),
    .enable      (rst | read_valid | read_last | launch_valid | launch_last | (|stage_busy)),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  // LAUNCH REGISTER
  always_ff @(posedge feed_clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
      launch_last <= 1'b0;
    end
    else begin
      launch_valid <= read_valid;
      launch_last <= read_last;
    end
  end

  always_ff @(posedge feed_clk) begin
    launch_data <= read_data;
    launch_format <= read_format;
  end

  // INJECTION SKEW
  // Lane n gets n more registers. Used for the rows of A and the columns of B, this makes tile (r, c)
  // see each K-step r + c cycles after tile (0, 0).
  for (genvar n = 0; n < 4; n++) begin : g_lane
    if (n == 0) begin : g_direct
      assign lane_data[63:0] = launch_data[63:0];
      assign lane_valid[0] = launch_valid;
      assign lane_last[0] = launch_last;
      assign lane_format[1:0] = launch_format;
    end
    else begin : g_skew
      logic [63:0] skew_data [1:n];
      logic        skew_valid [1:n];
      logic        skew_last [1:n];
      logic [1:0]  skew_format [1:n];

      always_ff @(posedge feed_clk) begin
        if (rst) begin
          for (int stage = 1; stage <= n; stage++) begin
            skew_valid[stage] <= 1'b0;
            skew_last[stage] <= 1'b0;
          end
        end
        else begin
          skew_valid[1] <= launch_valid;
          skew_last[1] <= launch_last;
          for (int stage = 2; stage <= n; stage++) begin
            skew_valid[stage] <= skew_valid[stage-1];
            skew_last[stage] <= skew_last[stage-1];
          end
        end
      end

      always_ff @(posedge feed_clk) begin
        skew_data[1] <= launch_data[64*n+63:64*n];
        skew_format[1] <= launch_format;
        for (int stage = 2; stage <= n; stage++) begin
          skew_data[stage] <= skew_data[stage-1];
          skew_format[stage] <= skew_format[stage-1];
        end
      end

      always_comb begin
        stage_busy[n] = 1'b0;
        for (int stage = 1; stage <= n; stage++) begin
          stage_busy[n] = stage_busy[n] | skew_valid[stage] | skew_last[stage];
        end
      end

      assign lane_data[64*n+63:64*n] = skew_data[n];
      assign lane_valid[n] = skew_valid[n];
      assign lane_last[n] = skew_last[n];
      assign lane_format[2*n+1:2*n] = skew_format[n];
    end
  end

endmodule
