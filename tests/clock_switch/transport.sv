module clock_switch_transport #(
  parameter real RISE = 0.0,
  parameter real FALL = 0.0
) (
  input  logic a,
  output logic y
);

  realtime arrival = 0.0;

  // Every input change is scheduled on its own, so a pulse shorter than the delay still reaches the output.
  // Arrivals are kept in order, so with unequal rise and fall delays a very short pulse is narrowed, not lost.
  initial begin
    y = 1'b0;
    forever begin
      fork
        begin
          automatic logic value = a;
          automatic realtime delay = value ? RISE : FALL;
          if ($realtime + delay < arrival)
            delay = arrival - $realtime;
          arrival = $realtime + delay;
          #(delay) y = value;
        end
      join_none
      @(a);
    end
  end

endmodule
