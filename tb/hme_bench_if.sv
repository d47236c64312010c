`timescale 1ns/1ps

interface hme_bench_if;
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
  int           clock_high_ps;
  int           clock_low_ps;
  bit           clocks_running;
endinterface
