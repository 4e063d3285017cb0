// Two-flop reset synchronizer, bypassed in scan test
module ccu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  // Plain flops, because ASAP7 scan flops have no asynchronous clear.
  // The clocks run during reset, so a low port reaches both stages.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    stable <= meta;
  end

  // Scan test drives the resets straight from the port
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
