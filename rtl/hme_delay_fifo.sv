module hme_delay_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         stream_valid,
  input  logic         stream_sop,
  input  logic         stream_eop,
  input  logic [5:0]   stream_empty,
  input  logic [4:0]   stream_tag,
  input  logic [511:0] stream_data,
  output logic         read_valid,
  output logic         read_sop,
  output logic         read_eop,
  output logic [5:0]   read_empty,
  output logic [511:0] read_data
);

  // A beat written in cycle t is read in cycle t + 30, and its word leaves the macros
  // in cycle t + 31.
  localparam logic [5:0] READ_DISTANCE = 6'd30;

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] write_sideband;
  // verilator lint_off UNUSEDSIGNAL
  // the tag and spare bits are stored with the beat but not read back
  logic [63:0] read_sideband;
  // verilator lint_on UNUSEDSIGNAL

  // both addresses count from their own register, as they fan out to nine macros
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= -READ_DISTANCE;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  assign write_sideband = {50'd0, stream_tag, stream_empty, stream_eop, stream_sop, stream_valid};

  for (genvar slice = 0; slice < 9; slice++) begin : gen_slice
    logic [63:0] write_word;
    logic [63:0] read_word;

    assign write_word = slice == 8 ? write_sideband : stream_data[64 * (slice % 8) +: 64];

    hme_regfile_64x64 u_regfile (
      .write_clk     (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_word),
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_word)
    );

    if (slice == 8) begin : gen_sideband
      assign read_sideband = read_word;
    end else begin : gen_data
      assign read_data[64 * slice +: 64] = read_word;
    end
  end

  // Words written before the release are stale, or unknown after power-on, so the read
  // side stays invalid until every word that it reads was written since.
  logic [4:0] fill_count;
  logic       read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
      read_ready <= 1'b0;
    end else begin
      if (fill_count != 5'(READ_DISTANCE)) begin
        fill_count <= fill_count + 5'd1;
      end
      read_ready <= fill_count == 5'(READ_DISTANCE);
    end
  end

  assign read_valid = read_ready && read_sideband[0];
  assign read_sop = read_ready && read_sideband[1];
  assign read_eop = read_ready && read_sideband[2];
  assign read_empty = read_sideband[8:3];

endmodule
