module hme_apb_bridge (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_psel,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // A transfer is taken from apb_psel alone, because its registered answer can only
  // land in the access phase. The two low address bits and apb_pprot have no function.
  input  logic         apb_penable,
  input  logic [11:0]  apb_paddr,
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         core_request,
  output logic         request_counter,
  output logic [17:0]  request_command,
  output logic [255:0] request_data,
  input  logic         core_acknowledge,
  input  logic         response_error,
  input  logic [255:0] response_data,
  input  logic         core_ready
);

  localparam logic [31:0] IDENTIFIER = 32'h484D_4501;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_QUEUED,
    TRANSFER_REQUESTED
  } transfer_state_t;

  transfer_state_t transfer_state;

  logic [7:0][31:0] data_words;
  logic [1:0]       command_table;
  logic             command_write;
  logic [9:0]       command_index;
  logic [2:0]       counter_number;

  // crossing from the core
  logic acknowledge_sync;
  logic ready_sync;

  hme_sync_bit u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  hme_sync_bit u_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_command;
  logic       is_data;
  logic       is_counter;

  assign word = apb_paddr[11:2];
  assign is_id = word == 10'd0;
  assign is_status = word == 10'd1;
  assign is_command = word == 10'd2;
  assign is_data = word[9:3] == 7'd1;
  assign is_counter = word[9:3] == 7'd2 && word[2:0] < 3'd6;

  logic local_read;
  logic local_write;
  logic core_access;

  assign local_read = !apb_pwrite && (is_id || is_status || is_command || is_data);
  assign local_write = apb_pwrite && is_data;
  assign core_access = apb_pwrite ? is_command : is_counter;

  // transfer control
  // a transfer that an APB reset held waiting is taken in its access phase
  logic take;
  logic waiting;
  logic handshake_idle;
  logic raise;
  logic fail;
  logic answer;
  logic complete;
  logic error;

  assign take = apb_psel && transfer_state == TRANSFER_IDLE && !apb_pready && !apb_reset;
  assign waiting = (take && core_access) || transfer_state == TRANSFER_QUEUED;
  assign handshake_idle = !core_request && !acknowledge_sync;
  assign raise = waiting && ready_sync && handshake_idle && !apb_reset;
  assign fail = ((take && core_access) || transfer_state != TRANSFER_IDLE) && !ready_sync;
  assign answer = transfer_state == TRANSFER_REQUESTED && ready_sync && acknowledge_sync;
  assign complete = (take && !core_access) || fail || answer;
  assign error = (take && !core_access && !local_read && !local_write) || fail || (answer && response_error);

  always_ff @(posedge pclk) begin
    if (apb_reset || fail || answer) begin
      transfer_state <= TRANSFER_IDLE;
    end else if (raise) begin
      transfer_state <= TRANSFER_REQUESTED;
    end else if (take && core_access) begin
      transfer_state <= TRANSFER_QUEUED;
    end
  end

  // four-phase handshake
  // The request is kept through an APB reset, so a command that the core has taken
  // finishes its handshake and the next one waits for it. It is dropped only while the
  // core is not ready, which also clears it after power-up.
  always_ff @(posedge pclk) begin
    if (!ready_sync) begin
      core_request <= 1'b0;
    end else if (raise) begin
      core_request <= 1'b1;
    end else if (acknowledge_sync) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (raise) begin
      request_counter <= !apb_pwrite;
      counter_number <= word[2:0];
    end
  end

  assign request_command = request_counter ? {15'd0, counter_number}
                                           : {command_index, 5'd0, command_write, command_table};
  assign request_data = data_words;

  // local registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      command_table <= 2'd0;
      command_write <= 1'b0;
      command_index <= 10'd0;
    end else if (take && apb_pwrite && is_command) begin
      command_table <= apb_pwdata[1:0];
      command_write <= apb_pwdata[2];
      command_index <= apb_pwdata[17:8];
    end
  end

  // a failed or rejected read answers with the staging words it was given, so loading
  // them back changes nothing
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      data_words <= '0;
    end else if (answer && !request_counter && !command_write) begin
      data_words <= response_data;
    end else if (take && local_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (apb_pstrb[lane]) begin
          data_words[word[2:0]][8*lane +: 8] <= apb_pwdata[8*lane +: 8];
        end
      end
    end
  end

  // read data
  logic [31:0] local_value;

  always_comb begin
    local_value = 32'd0;
    if (is_id) begin
      local_value = IDENTIFIER;
    end
    if (is_status) begin
      local_value = {31'd0, ready_sync};
    end
    if (is_command) begin
      local_value = {14'd0, command_index, 5'd0, command_write, command_table};
    end
    if (is_data) begin
      local_value = data_words[word[2:0]];
    end
  end

  // response
  always_ff @(posedge pclk) begin
    apb_pready <= complete && !apb_reset;
    apb_pslverr <= error && !apb_reset;
    if (take && local_read) begin
      apb_prdata <= local_value;
    end else if (answer && request_counter && !response_error) begin
      apb_prdata <= response_data[31:0];
    end else begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
