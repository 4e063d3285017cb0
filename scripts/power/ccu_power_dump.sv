// Group bench run that ends with the load window whose activity is written
module ccu_power_dump;

  ccu_tb bench ();

  real from_ns;
  real to_ns;
  int cycles = 0;

  // The simulator writes activity from the window's start to the end of the run,
  // so the run is cut at the window's end.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $fatal(1, "the power run needs +window_from_ns and +window_to_ns");
    end
    #(to_ns * 1ns);
    $display("POWER WINDOW %0.1f to %0.1f ns, %0d errors so far", from_ns, to_ns, bench.errors);
    $finish;
  end

  always @(posedge bench.clk_core) begin
    if ($realtime >= from_ns * 1ns && $realtime < to_ns * 1ns) begin
      cycles++;
    end
  end

  final $display("POWER CYCLES %0d", cycles);

endmodule

// Clock edges in the load window, and those at which each of two enables was high
module ccu_window_count #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic first,
  input logic second
);

  real from_ns;
  real to_ns;
  int edges = 0;
  int first_edges = 0;
  int second_edges = 0;
  int either_edges = 0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $fatal(1, "the window count needs +window_from_ns and +window_to_ns");
    end
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns * 1ns && $realtime < to_ns * 1ns) begin
      edges++;
      first_edges += int'(first === 1'b1);
      second_edges += int'(second === 1'b1);
      either_edges += int'(first === 1'b1 || second === 1'b1);
    end
  end

  final $display("POWER COUNT %m %s edges %0d first %0d second %0d either %0d", KIND, edges, first_edges,
                 second_edges, either_edges);

endmodule

// Macros: reads and writes at the macro's own clock, as its model samples them
bind fakeram_256x128 ccu_window_count #(.KIND("fakeram_256x128")) u_power_count (
  .clk(clk), .first(ce_in & ~we_in), .second(ce_in & we_in));
bind fakeregfile_64x64 ccu_window_count #(.KIND("fakeregfile_64x64")) u_power_count (
  .clk(rclk), .first(ren_in), .second(wen_in));
bind fakeregfile_128x64 ccu_window_count #(.KIND("fakeregfile_128x64")) u_power_count (
  .clk(rclk), .first(ren_in), .second(wen_in));

// Cluster models: requests presented and accepted. They are sampled on the falling
// edge, when the model's request and the partition's ready have settled.
bind ccu_cluster ccu_window_count #(.KIND("cluster")) u_power_count (
  .clk(~clk), .first(cl_req_valid), .second(cl_req_valid & cl_req_ready));
