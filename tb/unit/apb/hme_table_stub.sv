module hme_table_stub (
  input  logic         clk,
  input  logic         active,
  input  logic [15:0]  answer_delay,
  input  logic         table_request,
  input  logic [1:0]   table_select,
  input  logic         table_write,
  input  logic [8:0]   table_index,
  input  logic [255:0] table_write_data,
  output logic         state_table_done,
  output logic [255:0] state_table_read_data,
  output logic         resolver_table_done,
  output logic [255:0] resolver_table_read_data,
  output int           served_count
);

  logic [255:0] state_table [64];
  logic [63:0]  policy_table [512];
  logic [255:0] profile_table [64];

  logic         served;
  logic [15:0]  wait_cycles;
  logic         request_seen;
  logic [1:0]   held_select;
  logic         held_write;
  logic [8:0]   held_index;
  logic [255:0] held_data;

  initial begin
    for (int entry = 0; entry < 64; entry++) begin
      state_table[entry] = '0;
      profile_table[entry] = '0;
    end
    for (int entry = 0; entry < 512; entry++) begin
      policy_table[entry] = '0;
    end
    served = 1'b0;
    wait_cycles = '0;
    request_seen = 1'b0;
    served_count = 0;
    state_table_done = 1'b0;
    resolver_table_done = 1'b0;
  end

  always @(posedge clk) begin
    state_table_done <= 1'b0;
    resolver_table_done <= 1'b0;

    // protocol checks, once the resets have acted
    if (active && table_request) begin
      if (table_select == 2'd3 || (table_select != 2'd1 && table_index > 9'd63)) begin
        $error("table request with select %0d index %0d", table_select, table_index);
      end
      if (request_seen && {held_select, held_write, held_index, held_data}
          != {table_select, table_write, table_index, table_write_data}) begin
        $error("table request fields changed while the request was high");
      end
      if (served && !(state_table_done || resolver_table_done)) begin
        $error("table request still high a cycle after its done pulse");
      end
    end
    request_seen <= table_request;
    held_select <= table_select;
    held_write <= table_write;
    held_index <= table_index;
    held_data <= table_write_data;

    // answer
    if (!active || !table_request) begin
      served <= 1'b0;
      wait_cycles <= '0;
    end else if (!served) begin
      if (wait_cycles < answer_delay) begin
        wait_cycles <= wait_cycles + 16'd1;
      end else begin
        served <= 1'b1;
        served_count <= served_count + 1;
        case (table_select)
          2'd0: begin
            if (table_write) begin
              state_table[table_index[5:0]] <= table_write_data;
            end
            state_table_read_data <= state_table[table_index[5:0]];
            state_table_done <= 1'b1;
          end
          2'd1: begin
            if (table_write) begin
              policy_table[table_index] <= table_write_data[63:0];
            end
            resolver_table_read_data <= {192'd0, policy_table[table_index]};
            resolver_table_done <= 1'b1;
          end
          default: begin
            if (table_write) begin
              profile_table[table_index[5:0]] <= table_write_data;
            end
            resolver_table_read_data <= profile_table[table_index[5:0]];
            resolver_table_done <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
