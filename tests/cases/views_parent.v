module hme_parent (
    clk,
    rst_n,
    in_valid,
    in_sop,
    in_eop,
    in_empty,
    in_policy,
    in_data,
    out_valid,
    out_sop,
    out_eop,
    out_empty,
    out_data,
    pclk,
    presetn,
    apb_psel,
    apb_penable,
    apb_pwrite,
    apb_paddr,
    apb_pwdata,
    apb_pstrb,
    apb_pprot,
    apb_prdata,
    apb_pready,
    apb_pslverr,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input rst_n;
  input in_valid;
  input in_sop;
  input in_eop;
  input [5:0] in_empty;
  input [8:0] in_policy;
  input [511:0] in_data;
  output out_valid;
  output out_sop;
  output out_eop;
  output [5:0] out_empty;
  output [511:0] out_data;
  input pclk;
  input presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [3:0] apb_pstrb;
  input [2:0] apb_pprot;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  tucuman_hme u_hme (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_empty(in_empty),
    .in_policy(in_policy),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_empty(out_empty),
    .out_data(out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
