`timescale 1ns/1ps

module tucuman_hme_tb;
  import hme_bench_tests_pkg::*;

  hme_bench_if bus ();

  tucuman_hme dut (
    .clk         (bus.clk),
    .rst_n       (bus.rst_n),
    .in_valid    (bus.in_valid),
    .in_sop      (bus.in_sop),
    .in_eop      (bus.in_eop),
    .in_empty    (bus.in_empty),
    .in_policy   (bus.in_policy),
    .in_data     (bus.in_data),
    .out_valid   (bus.out_valid),
    .out_sop     (bus.out_sop),
    .out_eop     (bus.out_eop),
    .out_empty   (bus.out_empty),
    .out_data    (bus.out_data),
    .pclk        (bus.pclk),
    .presetn     (bus.presetn),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_pstrb   (bus.apb_pstrb),
    .apb_pprot   (bus.apb_pprot),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  hme_bench_tests bench;

  // clocks
  initial begin
    bus.clk = 0;
    bus.clocks_running = 0;
    wait (bus.clocks_running);
    forever begin
      #(bus.clock_high_ps * 1ps);
      bus.clk = 1;
      #(bus.clock_low_ps * 1ps);
      bus.clk = 0;
    end
  end

  // pclk starts off the clk grid, so the two domains keep drifting
  initial begin
    bus.pclk = 0;
    wait (bus.clocks_running);
    #1.37ns;
    forever begin
      #2.5ns;
      bus.pclk = 1;
      #2.5ns;
      bus.pclk = 0;
    end
  end

  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.cycle++;
      bench.edge_time = $realtime;
    end
  end

  // outputs reach the bench as sampled values: the bench reads no output through the interface
  // and the pins take the inputs that the bench step chose
  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.clock_fall(bus.out_valid, bus.out_sop, bus.out_eop, bus.out_empty, bus.out_data);
      bus.rst_n = bench.pin_rst_n;
      bus.in_valid = bench.pin_in_valid;
      bus.in_sop = bench.pin_in_sop;
      bus.in_eop = bench.pin_in_eop;
      bus.in_empty = bench.pin_in_empty;
      bus.in_policy = bench.pin_in_policy;
      bus.in_data = bench.pin_in_data;
    end
  end

  // apb inputs follow the bench 0.1 ns after the falling edge, and outputs are sampled 0.8 ns after it
  always @(negedge bus.pclk) begin
    if (bench != null) begin
      #0.1ns;
      bus.presetn = bench.pin_presetn;
      bus.apb_psel = bench.pin_apb_psel;
      bus.apb_penable = bench.pin_apb_penable;
      bus.apb_pwrite = bench.pin_apb_pwrite;
      bus.apb_paddr = bench.pin_apb_paddr;
      bus.apb_pwdata = bench.pin_apb_pwdata;
      bus.apb_pstrb = bench.pin_apb_pstrb;
      bus.apb_pprot = bench.pin_apb_pprot;
      #0.7ns;
      bench.apb_sample(bus.apb_pready, bus.apb_prdata, bus.apb_pslverr);
    end
  end

  initial begin
    bus.rst_n = 0;
    bus.presetn = 0;
    bus.in_valid = 0;
    bus.in_sop = 0;
    bus.in_eop = 0;
    bus.in_empty = 0;
    bus.in_policy = 0;
    bus.in_data = '0;
    bus.apb_psel = 0;
    bus.apb_penable = 0;
    bus.apb_pwrite = 0;
    bus.apb_paddr = 0;
    bus.apb_pwdata = 0;
    bus.apb_pstrb = 0;
    bus.apb_pprot = 0;
    bus.scan_en = 0;
    bus.scan_in = 0;
    bench = new(bus);
    bench.run();
  end

endmodule
