// Group bench run that ends with the load window whose activity is written
module ccu_power_dump;

  ccu_tb bench ();

  real from_ns;
  real to_ns;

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

endmodule
