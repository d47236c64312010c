// the design's ports with out_valid left undriven, which the four-state check must reject
module tucuman_hme (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [8:0]   in_policy,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,
  output logic [511:0] out_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [1:0] apb_reset_sync;

  always_ff @(posedge pclk) begin
    apb_reset_sync <= {apb_reset_sync[0], presetn};
  end

  assign out_sop = 1'b0;
  assign out_eop = 1'b0;
  assign out_empty = '0;
  assign out_data = '0;
  assign apb_pready = apb_reset_sync[1] & apb_psel & apb_penable;
  assign apb_pslverr = 1'b0;
  assign apb_prdata = (apb_paddr[11:2] == 10'h001) ? 32'h1 : 32'h0;
  assign scan_out = '0;

endmodule
