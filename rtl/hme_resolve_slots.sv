module hme_resolve_slots (
  input  logic [7:0]      record_valid,
  input  logic [7:0][6:0] record_offset,
  input  logic [7:0][1:0] record_kind,
  output logic [3:0]      slot_valid,
  output logic [3:0][1:0] slot_kind,
  output logic [3:0][6:0] slot_offset,
  output logic [3:0]      slot_clear,
  output logic [1:0]      checksum_valid,
  output logic [1:0][1:0] checksum_slot,
  output logic            network_found,
  output logic [6:0]      network_offset
);

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_IPV4 = 2'd1;
  localparam logic [1:0] KIND_UDP = 2'd3;

  logic [2:0] slots;
  logic [1:0] ipv4_records;
  logic       behind_ipv4;

  // records in order
  always_comb begin
    slot_valid = '0;
    slot_kind = '0;
    slot_offset = '0;
    slot_clear = '0;
    checksum_valid = '0;
    checksum_slot = '0;
    network_found = 1'b0;
    network_offset = '0;
    slots = '0;
    ipv4_records = '0;
    behind_ipv4 = 1'b0;
    for (int record = 0; record < 8; record++) begin
      if (record_valid[record] && record_kind[record] != KIND_OTHER) begin
        if (!network_found) begin
          network_found = 1'b1;
          network_offset = record_offset[record];
        end
        if (slots < 3'd4 && !(record_kind[record] == KIND_IPV4 && ipv4_records == 2'd2)) begin
          slot_valid[slots[1:0]] = 1'b1;
          slot_kind[slots[1:0]] = record_kind[record];
          slot_offset[slots[1:0]] = record_offset[record];
          slot_clear[slots[1:0]] = record_kind[record] == KIND_UDP && behind_ipv4;
          if (record_kind[record] == KIND_IPV4) begin
            checksum_valid[ipv4_records[0]] = 1'b1;
            checksum_slot[ipv4_records[0]] = slots[1:0];
          end
          slots = slots + 3'd1;
        end
        if (record_kind[record] == KIND_IPV4 && ipv4_records != 2'd2) begin
          ipv4_records = ipv4_records + 2'd1;
        end
        if (record_kind[record] != KIND_UDP) begin
          behind_ipv4 = record_kind[record] == KIND_IPV4;
        end
      end
    end
  end

endmodule
