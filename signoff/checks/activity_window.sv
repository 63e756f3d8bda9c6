`timescale 1ns/1ps

module activity_window;

  real to_ns;

  // The workload ends at the close of the activity window.
  initial begin
    if ($value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("activity_window: closed at %0.1f ns", to_ns);
      $finish;
    end
  end

endmodule
