`timescale 1ns / 1ps

module hme_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  always #0.5 clk = !clk;

  hme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // a register on each clock, to see that the gated one takes the old value
  logic [15:0] count = '0;
  logic [15:0] captured = '0;
  int          gated_edges = 0;
  int          expected_edges = 0;
  logic [15:0] expected_capture = '0;
  realtime     last_rise = 0.0;
  int          errors = 0;

  always @(posedge clk) begin
    count <= count + 16'd1;
    last_rise = $realtime;
    if (enable || test_enable) begin
      expected_edges++;
      expected_capture = count;
    end
    enable <= 1'($urandom);
  end

  always @(posedge gated_clk) begin
    captured <= count;
    gated_edges++;
    if ($realtime != last_rise) begin
      errors++;
      $error("gated clock rose away from a clock edge");
    end
  end

  // enable and test enable also move in the high phase, which must not reach the output
  initial begin
    repeat (400) begin
      @(posedge clk);
      #0.2;
      if ($urandom_range(3) == 0) begin
        enable = !enable;
      end
      if ($urandom_range(7) == 0) begin
        test_enable = !test_enable;
      end
      #0.05;
      if (gated_clk && !(enable || test_enable) && $urandom_range(1) == 0) begin
        enable = 1'b1;
      end
      #0.5;
      if (gated_edges != expected_edges || captured != expected_capture) begin
        errors++;
        $error("edge %0d of %0d, captured %0d, expected %0d", gated_edges, expected_edges, captured,
               expected_capture);
      end
      if (gated_clk && !clk) begin
        errors++;
        $error("gated clock high in the low phase");
      end
    end
    if (errors == 0 && expected_edges > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
