// Runs the testbench on a netlist whose modules count the toggles and high time of every net.
`timescale 1ns/1ps
module power_trace;

  caloundra_gemm_tb bench ();

endmodule

// Counts the toggles and the time high of every net of one module instance. Nets are sampled at each
// edge of the module's clocks. The zero-delay netlist changes only at those edges, so every change is
// seen once and steps within one instant make no transition. The counts are written at the first sample
// at or after each time given as +power_at0 to +power_at7, and when the run ends.
module power_activity_counter #(
  parameter int WIDTH = 1,
  parameter int CLOCKS = 1,
  parameter string MODULE = ""
) (
  input logic [CLOCKS-1:0] clocks,
  input logic [WIDTH-1:0]  nets
);

  longint unsigned toggles [WIDTH];
  real high_ns [WIDTH];                 // up to the net's last change
  real changed_ns [WIDTH];
  logic [WIDTH-1:0] settled = '0;
  int handle = 0;
  real snapshot_ns [8];
  int snapshots = 0;
  int next_snapshot = 0;

  function automatic void snapshot(input string label);
    $fwrite(handle, "snapshot %s %0.3f\n", label, $realtime);
    for (int index = 0; index < WIDTH; index++)
      $fwrite(handle, "%0d %0.3f\n", toggles[index],
              high_ns[index] + (settled[index] ? $realtime - changed_ns[index] : 0.0));
  endfunction

  always @(clocks) begin
    logic [WIDTH-1:0] moved;
    moved = nets ^ settled;
    for (int index = 0; index < WIDTH; index++)
      if (moved[index]) begin
        toggles[index]++;
        if (settled[index])
          high_ns[index] += $realtime - changed_ns[index];
        changed_ns[index] = $realtime;
      end
    settled = nets;
    while (handle != 0 && next_snapshot < snapshots && $realtime >= snapshot_ns[next_snapshot]) begin
      snapshot($sformatf("at%0d", next_snapshot));
      next_snapshot++;
    end
  end

  // FILES
  initial begin
    string folder;
    string name;
    real at;
    name = $sformatf("%m");
    for (int index = 0; index < name.len(); index++)
      if (!(name[index] inside {["a":"z"], ["A":"Z"], ["0":"9"], "_"}))
        name[index] = "_";
    if ($value$plusargs("power_counts=%s", folder)) begin
      handle = $fopen({folder, "/", name, ".txt"}, "w");
      $fwrite(handle, "instance %m\nmodule %s\nnets %0d\n", MODULE, WIDTH);
    end
    for (int index = 0; index < 8; index++)
      if ($value$plusargs($sformatf("power_at%0d=%%f", index), at)) begin
        snapshot_ns[index] = at;
        snapshots = index + 1;
      end
  end

  final
    if (handle != 0) begin
      snapshot("end");
      $fclose(handle);
    end

endmodule
