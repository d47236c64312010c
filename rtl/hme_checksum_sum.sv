module hme_checksum_sum (
  input  logic [255:0] data,
  input  logic [31:0]  lanes,
  output logic [19:0]  sum
);

  // Lane 2w is the high byte of word w. A header at an odd position is summed with its
  // bytes swapped, which the final fold undoes.
  logic [15:0][15:0] words;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      words[word][15:8] = lanes[2 * word] ? data[16 * word +: 8] : 8'd0;
      words[word][7:0] = lanes[2 * word + 1] ? data[16 * word + 8 +: 8] : 8'd0;
    end
  end

  always_comb begin
    sum = '0;
    for (int word = 0; word < 16; word++) begin
      sum = sum + 20'(words[word]);
    end
  end

endmodule
