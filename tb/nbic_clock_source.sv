// Bench clock with a start offset, held low while running is clear

module nbic_clock_source #(
  parameter real OFFSET_NS = 0.0
) (
  input  real  period_ns,
  input  bit   running,
  output logic clock
);

  // The high time is kept to whole picoseconds, so that the period is exact
  function automatic real high_time(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    clock = 1'b0;
    #(OFFSET_NS);
    forever begin
      clock = running;
      #(high_time(period_ns));
      clock = 1'b0;
      #(period_ns - high_time(period_ns));
    end
  end

endmodule
