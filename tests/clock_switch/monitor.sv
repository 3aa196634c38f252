module clock_switch_monitor (
  input logic       on,
  input logic [2:0] lane,
  input logic       lclk_f,
  input logic       lclk_s,
  input logic       select,
  input logic       out,
  input logic       gate_f,
  input logic       gate_s
);

  localparam real LCLK_F_PERIOD = 1.0;
  localparam real LCLK_S_PERIOD = 1.551515;

  real min_phase_ps = 480.0;
  real switch_limit_ps = 9309.09;

  int errors = 0;
  int switches = 0;
  int completed = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real slowest = 0.0;

  logic pending = 1'b0;
  logic target = 1'b0;
  logic selected = 1'b0;
  logic seen_edge = 1'b0;
  realtime started = 0.0;
  realtime last_edge = 0.0;
  realtime last_f = 0.0;
  realtime last_s = 0.0;
  real phase_f = 0.0;
  real phase_s = 0.0;

  initial begin
    void'($value$plusargs("min_phase_ps=%f", min_phase_ps));
    void'($value$plusargs("switch_limit_ps=%f", switch_limit_ps));
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL lane=%0d %0.3f ns: %s", lane, $realtime, message);
  endtask

  always @(posedge lclk_f)
    last_f = $realtime;

  always @(posedge lclk_s)
    last_s = $realtime;

  always @(posedge on) begin
    selected = select;
    pending = 1'b0;
    seen_edge = 1'b0;
  end

  // every high and low phase at the mux output
  always @(out) begin
    if (on) begin
      if (seen_edge) begin
        real width;
        width = ($realtime - last_edge) * 1000.0;
        if (out) begin
          if (width < shortest_low)
            shortest_low = width;
          if (width < min_phase_ps)
            fail($sformatf("low phase of %0.1f ps at the mux output", width));
        end else begin
          if (width < shortest_high)
            shortest_high = width;
          if (width < min_phase_ps)
            fail($sformatf("high phase of %0.1f ps at the mux output", width));
        end
      end
      seen_edge = 1'b1;
      last_edge = $realtime;
    end
  end

  // a switch runs from the select's change at the register to the new clock's first edge at the output
  always @(select) begin
    if (on) begin
      if (pending)
        fail("select changed before the last switch completed");
      switches++;
      pending = 1'b1;
      target = select;
      started = $realtime;
      phase_f = ($realtime - last_f) / LCLK_F_PERIOD;
      phase_s = ($realtime - last_s) / LCLK_S_PERIOD;
    end
  end

  always @(posedge out) begin
    if (on && pending) begin
      logic fresh;
      logic stale;
      fresh = target ? gate_s : gate_f;
      stale = target ? gate_f : gate_s;
      if (fresh && !stale) begin
        real took;
        took = ($realtime - started) * 1000.0;
        completed++;
        if (took > slowest)
          slowest = took;
        if (took > switch_limit_ps)
          fail($sformatf("switch %0d took %0.1f ps", switches, took));
        $display("SWITCH %0d lane=%0d to=%s select_ns=%0.3f took_ps=%0.1f phase_f=%0.3f phase_s=%0.3f", switches,
                 lane, target ? "S" : "F", started, took, phase_f, phase_s);
        pending = 1'b0;
        selected = target;
      end
    end
  end

  // the gates never overlap, and a deselected source stays out
  always @(posedge gate_f) begin
    if (on) begin
      if (gate_s)
        fail("LCLK_F gate opens while the LCLK_S gate is open");
      if (selected && !pending)
        fail("LCLK_F passes the mux with LCLK_S selected");
    end
  end

  always @(posedge gate_s) begin
    if (on) begin
      if (gate_f)
        fail("LCLK_S gate opens while the LCLK_F gate is open");
      if (!selected && !pending)
        fail("LCLK_S passes the mux with LCLK_F selected");
    end
  end

endmodule
