`timescale 1ns/1ps

module xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [8:0]   in_policy;
  logic [511:0] in_data;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_empty;
  logic [511:0] out_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tucuman_hme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_empty    (in_empty),
    .in_policy   (in_policy),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_empty   (out_empty),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    clk = 0;
    forever begin
      #0.444ns;
      clk = 1;
      #0.445ns;
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #1.37ns;
    forever begin
      #2.5ns;
      pclk = 1;
      #2.5ns;
      pclk = 0;
    end
  end

  int core_edges;
  int apb_edges;
  int core_checked;
  int apb_checked;
  int violations;
  int egress_beats;
  bit unknown_before_reset;

  always @(posedge clk) core_edges++;
  always @(posedge pclk) apb_edges++;

  // each reset acts at the second edge after it is sampled low, so checks start at edge 4 of each clock
  always @(negedge clk) begin
    if (core_edges == 0 && $isunknown(out_valid)) unknown_before_reset = 1;
    if (out_valid === 1'b1) egress_beats++;
    if (core_edges >= 4 && apb_edges >= 4) begin
      core_checked++;
      if ($isunknown({out_valid, out_sop, out_eop})) begin
        violations++;
        $error("control output unknown at %0t: out_valid %b out_sop %b out_eop %b", $realtime, out_valid, out_sop, out_eop);
      end
      else if (out_valid === 1'b0 && (out_sop !== 1'b0 || out_eop !== 1'b0 || out_empty !== 6'd0 || out_data !== '0)) begin
        violations++;
        $error("egress not zero while out_valid is low at %0t: sop %b eop %b empty %b data %s", $realtime, out_sop, out_eop,
               out_empty, $isunknown(out_data) ? "unknown" : "nonzero");
      end
    end
  end

  always @(negedge pclk) begin
    if (core_edges >= 4 && apb_edges >= 4) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        violations++;
        $error("apb control output unknown at %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    #1ns;
    while (apb_pready !== 1'b1 && waits < 400) begin
      @(negedge pclk);
      #1ns;
      waits++;
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic table_write(input int table_id, input int index, input logic [255:0] entry);
    logic [31:0] read_data;
    for (int w = 0; w < 8; w++) apb_access(1, 12'h020 + 12'(4 * w), entry[32*w +: 32], read_data);
    apb_access(1, 12'h008, {14'b0, 10'(index), 5'b0, 1'b1, 2'(table_id)}, read_data);
  endtask

  // ingress
  task automatic send_frame(input int beats, input int empty, input bit gap);
    for (int k = 0; k < beats; k++) begin
      @(negedge clk);
      if (gap && k == 1) begin
        in_valid = 0;
        @(negedge clk);
      end
      in_valid = 1;
      in_sop = k == 0;
      in_eop = k == beats - 1;
      in_empty = k == beats - 1 ? 6'(empty) : 6'd0;
      in_policy = 0;
      for (int i = 0; i < 16; i++) in_data[32*i +: 32] = $urandom;
    end
    @(negedge clk);
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_empty = 0;
  endtask

  initial begin
    logic [31:0] value;
    logic [255:0] leaf;
    core_edges = 0;
    apb_edges = 0;
    core_checked = 0;
    apb_checked = 0;
    violations = 0;
    egress_beats = 0;
    unknown_before_reset = 0;
    rst_n = 0;
    presetn = 0;
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_empty = 0;
    in_policy = 0;
    in_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets held, then released
    repeat (8) @(negedge pclk);
    presetn = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    value = 0;
    for (int i = 0; i < 50 && value !== 32'h1; i++) apb_access(0, 12'h004, 0, value);

    // state 0 a leaf of 14 bytes, policy 0 and profile 0 empty
    leaf = '0;
    leaf[30:23] = 8'd14;
    leaf[231] = 1'b1;
    table_write(0, 0, leaf);
    table_write(1, 0, '0);
    table_write(2, 0, '0);

    // frames, one of them cut by a gap, then a core reset in mid-traffic
    for (int i = 0; i < 24; i++) send_frame(1 + i % 3, i % 7, i == 5);
    fork
      for (int i = 0; i < 12; i++) send_frame(2, 0, 0);
      begin
        repeat (10) @(negedge clk);
        rst_n = 0;
        repeat (12) @(negedge clk);
        rst_n = 1;
      end
    join
    repeat (20) @(negedge clk);
    for (int i = 0; i < 12; i++) send_frame(1 + i % 2, 3, 0);
    apb_access(0, 12'h040, 0, value);
    repeat (120) @(negedge clk);

    // a run in which no beat left, or in which nothing started unknown, proves nothing
    if (egress_beats == 0) $error("no beat left the egress port");
    if (violations == 0 && core_checked > 0 && apb_checked > 0 && egress_beats > 0)
      $display("XCHECK PASS: %0d core and %0d apb cycles checked, %0d egress beats, out_valid unknown before reset: %0b",
               core_checked, apb_checked, egress_beats, unknown_before_reset);
    else
      $display("XCHECK FAIL: %0d violations in %0d core and %0d apb cycles, %0d egress beats", violations, core_checked,
               apb_checked, egress_beats);
    $finish;
  end

  initial begin
    #50us;
    $error("xcheck watchdog");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
