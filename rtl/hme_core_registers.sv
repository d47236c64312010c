module hme_core_registers (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_request,
  input  logic         request_counter,
  // verilator lint_off UNUSEDSIGNAL
  // bits 7:3 of COMMAND are always zero
  input  logic [17:0]  request_command,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0] request_data,
  output logic         core_acknowledge,
  output logic         response_error,
  output logic [255:0] response_data,
  output logic         core_ready,
  output logic         table_request,
  output logic [1:0]   table_select,
  output logic         table_write,
  output logic [8:0]   table_index,
  output logic [255:0] table_write_data,
  input  logic         state_table_done,
  input  logic [255:0] state_table_read_data,
  input  logic         resolver_table_done,
  input  logic [255:0] resolver_table_read_data,
  input  logic         count_rx_frame,
  input  logic         count_tx_frame,
  input  logic         count_drop_no_context,
  input  logic         count_drop_rate,
  input  logic         count_drop_parse,
  input  logic         count_interface_error,
  input  logic         count_strip_error
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DECODE,
    COMMAND_TABLE,
    COMMAND_ACKNOWLEDGE
  } command_state_t;

  command_state_t command_state;

  logic         counter_read;
  logic [2:0]   command_code;
  logic [9:0]   command_index;
  logic [255:0] entry_data;

  // crossing from the APB side
  logic request_sync;

  hme_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (core_request),
    .data_out (request_sync)
  );

  // After a reset the core waits for the request to be seen low, so a request cut by
  // the reset is never run twice and the bridge always sees core_ready fall.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  logic start;

  assign start = command_state == COMMAND_IDLE && core_ready && request_sync;

  // request capture
  always_ff @(posedge clk) begin
    if (start) begin
      counter_read <= request_counter;
      command_code <= request_command[2:0];
      command_index <= request_command[17:8];
    end
  end

  assign table_select = command_code[1:0];
  assign table_write = command_code[2];
  assign table_index = command_index[8:0];

  // command checks
  logic command_valid;

  always_comb begin
    case (table_select)
      2'd0: command_valid = command_index[9:6] == 4'd0;
      2'd1: command_valid = !command_index[9];
      2'd2: command_valid = command_index[9:6] == 4'd0;
      default: command_valid = 1'b0;
    endcase
  end

  logic         table_done;
  logic [255:0] table_read_data;

  assign table_done = state_table_done || resolver_table_done;
  assign table_read_data = table_select == 2'd0 ? state_table_read_data : resolver_table_read_data;

  // command sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_state <= COMMAND_IDLE;
      table_request <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (start) begin
            command_state <= COMMAND_DECODE;
          end
        end
        COMMAND_DECODE: begin
          if (counter_read || !command_valid) begin
            command_state <= COMMAND_ACKNOWLEDGE;
            core_acknowledge <= 1'b1;
          end else begin
            command_state <= COMMAND_TABLE;
            table_request <= 1'b1;
          end
        end
        COMMAND_TABLE: begin
          if (table_done) begin
            command_state <= COMMAND_ACKNOWLEDGE;
            table_request <= 1'b0;
            core_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            command_state <= COMMAND_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // counters
  // DROP_NO_CONTEXT takes the ingress rate drops too, and both can come in one cycle
  logic [5:0][1:0]  count_step;
  logic [5:0][31:0] counters;

  assign count_step[0] = {1'b0, count_rx_frame};
  assign count_step[1] = {1'b0, count_tx_frame};
  assign count_step[2] = {count_drop_no_context && count_drop_rate, count_drop_no_context != count_drop_rate};
  assign count_step[3] = {1'b0, count_drop_parse};
  assign count_step[4] = {1'b0, count_interface_error};
  assign count_step[5] = {1'b0, count_strip_error};

  always_ff @(posedge clk) begin
    for (int number = 0; number < 6; number++) begin
      if (core_reset) begin
        counters[number] <= 32'd0;
      end else if (count_step[number] != 2'd0) begin
        counters[number] <= counters[number] + 32'(count_step[number]);
      end
    end
  end

  logic [31:0] counter_value;

  always_comb begin
    counter_value = 32'd0;
    for (int number = 0; number < 6; number++) begin
      if (command_code == 3'(number)) begin
        counter_value = counters[number];
      end
    end
  end

  // response
  // The entry register carries the staging words to the table and the answer back. A
  // rejected command returns them unchanged.
  always_ff @(posedge clk) begin
    if (start) begin
      entry_data <= request_data;
    end else if (command_state == COMMAND_DECODE && counter_read) begin
      entry_data[31:0] <= counter_value;
    end else if (command_state == COMMAND_TABLE && table_done && !table_write) begin
      entry_data <= table_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_DECODE) begin
      response_error <= !counter_read && !command_valid;
    end
  end

  assign table_write_data = entry_data;
  assign response_data = entry_data;

endmodule
