`timescale 1ns / 100fs

module hme_apb_unit_tb;

  localparam logic [31:0] IDENTIFIER = 32'h484D_4501;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] DATA_ADDRESS = 12'h020;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h040;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.44445 clk = !clk;
  always #2.5 pclk = !pclk;

  logic core_reset;
  logic apb_reset;

  hme_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  hme_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  // apb
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // crossing
  logic         core_request;
  logic         request_counter;
  logic [17:0]  request_command;
  logic [255:0] request_data;
  logic         core_acknowledge;
  logic         response_error;
  logic [255:0] response_data;
  logic         core_ready;

  // table port and counters
  logic         table_request;
  logic [1:0]   table_select;
  logic         table_write;
  logic [8:0]   table_index;
  logic [255:0] table_write_data;
  logic         state_table_done;
  logic [255:0] state_table_read_data;
  logic         resolver_table_done;
  logic [255:0] resolver_table_read_data;
  logic [6:0]   count_pulse = '0;
  logic [15:0]  answer_delay = 16'd3;
  int           served_count;
  logic         reset_checks = 1'b0;

  hme_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_request     (core_request),
    .request_counter  (request_counter),
    .request_command  (request_command),
    .request_data     (request_data),
    .core_acknowledge (core_acknowledge),
    .response_error   (response_error),
    .response_data    (response_data),
    .core_ready       (core_ready)
  );

  hme_core_registers u_core_registers (
    .clk                      (clk),
    .core_reset               (core_reset),
    .core_request             (core_request),
    .request_counter          (request_counter),
    .request_command          (request_command),
    .request_data             (request_data),
    .core_acknowledge         (core_acknowledge),
    .response_error           (response_error),
    .response_data            (response_data),
    .core_ready               (core_ready),
    .table_request            (table_request),
    .table_select             (table_select),
    .table_write              (table_write),
    .table_index              (table_index),
    .table_write_data         (table_write_data),
    .state_table_done         (state_table_done),
    .state_table_read_data    (state_table_read_data),
    .resolver_table_done      (resolver_table_done),
    .resolver_table_read_data (resolver_table_read_data),
    .count_rx_frame           (count_pulse[0]),
    .count_tx_frame           (count_pulse[1]),
    .count_drop_no_context    (count_pulse[2]),
    .count_drop_parse         (count_pulse[3]),
    .count_interface_error    (count_pulse[4]),
    .count_strip_error        (count_pulse[5]),
    .count_drop_rate          (count_pulse[6])
  );

  hme_table_stub u_table_stub (
    .clk                      (clk),
    .active                   (reset_checks),
    .answer_delay             (answer_delay),
    .table_request            (table_request),
    .table_select             (table_select),
    .table_write              (table_write),
    .table_index              (table_index),
    .table_write_data         (table_write_data),
    .state_table_done         (state_table_done),
    .state_table_read_data    (state_table_read_data),
    .resolver_table_done      (resolver_table_done),
    .resolver_table_read_data (resolver_table_read_data),
    .served_count             (served_count)
  );

  // watchdog
  initial begin
    #400us;
    $fatal(1, "BENCH FAIL watchdog");
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s at %0t", message, $realtime);
  endtask

  // counter events and their reference counts
  logic       counting = 1'b0;
  logic [31:0] expected_count [6];

  initial begin
    for (int number = 0; number < 6; number++) begin
      expected_count[number] = '0;
    end
  end

  always @(posedge clk) begin
    for (int number = 0; number < 6; number++) begin
      if (core_reset) begin
        expected_count[number] <= '0;
      end else begin
        expected_count[number] <= expected_count[number] + 32'(count_pulse[number])
                                   + ((number == 2) ? 32'(count_pulse[6]) : 32'd0);
      end
    end
    count_pulse <= counting ? 7'($urandom) : 7'd0;
  end

  // reset synchronizer timing
  // Each reset must act from the second edge that samples the raw level, so the logic
  // behind it sees it at the third.
  logic [2:0] core_reset_level = 3'b111;
  logic [2:0] apb_reset_level = 3'b111;

  logic core_reset_before = 1'b1;

  always @(posedge clk) begin
    core_reset_before <= core_reset;
    if (reset_checks && core_reset_before && core_ready) begin
      fail("core_ready high during the core reset");
    end
    core_reset_level <= {core_reset_level[1:0], !rst_n};
    if (reset_checks && core_reset_level[1] != core_reset) begin
      fail("core reset not exactly two edges behind rst_n");
    end
  end

  always @(posedge pclk) begin
    apb_reset_level <= {apb_reset_level[1:0], !presetn};
    if (reset_checks && apb_reset_level[1] != apb_reset) begin
      fail("APB reset not exactly two edges behind presetn");
    end
  end

  // apb output rules
  logic apb_reset_before = 1'b1;
  logic request_disturbed = 1'b0;
  logic request_was_high = 1'b0;
  logic [274:0] request_fields;

  always @(posedge pclk) begin
    apb_reset_before <= apb_reset;
    if (reset_checks && apb_reset_before && apb_pready) begin
      fail("apb_pready high during the APB reset");
    end
    if (apb_psel && apb_penable && apb_pready && (apb_pslverr || apb_pwrite) && apb_prdata != 32'd0) begin
      fail("apb_prdata not zero on an error or a write");
    end

    // An APB reset may clear the staging registers under a request that the core has
    // already taken, so stability is checked only for undisturbed requests.
    request_fields <= {request_counter, request_command, request_data};
    request_was_high <= core_request;
    if (core_request && apb_reset) begin
      request_disturbed <= 1'b1;
    end else if (!core_request) begin
      request_disturbed <= 1'b0;
    end
    if (core_request && request_was_high && !request_disturbed
        && request_fields != {request_counter, request_command, request_data}) begin
      fail("request fields changed while the request was high");
    end
  end

  // apb master
  // Inputs change and outputs are sampled at the falling edge of pclk, half a cycle
  // away from the edge at which the bridge acts, so no ordering between processes
  // matters. A transfer that completes at a rising edge leaves the master free at the
  // falling edge after it, where the next one can start without an idle cycle.
  realtime master_free = -1.0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output int wait_states);
    if ($realtime != master_free) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_pstrb = strobe;
    apb_pprot = 3'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_states = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      wait_states++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = 32'($urandom);
    master_free = $realtime;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic local_access);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    apb_access(1'b0, address, 32'($urandom), 4'($urandom), read_data, error, wait_states);
    if (error || read_data != expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h error %0d, expected 0x%08h", address, read_data, error, expected));
    end
    if (local_access && wait_states != 0) begin
      fail($sformatf("local read 0x%03h took %0d wait states", address, wait_states));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] write_data, input logic [3:0] strobe,
                             input logic expected_error, input logic local_access);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    apb_access(1'b1, address, write_data, strobe, read_data, error, wait_states);
    if (error != expected_error) begin
      fail($sformatf("write 0x%03h gave error %0d, expected %0d", address, error, expected_error));
    end
    if (local_access && wait_states != 0) begin
      fail($sformatf("local write 0x%03h took %0d wait states", address, wait_states));
    end
  endtask

  task automatic check_read_error(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    apb_access(1'b0, address, 32'($urandom), 4'hf, read_data, error, wait_states);
    if (!error || wait_states != 0) begin
      fail($sformatf("read 0x%03h gave error %0d after %0d wait states", address, error, wait_states));
    end
  endtask

  // staging registers
  logic [7:0][31:0] staging;

  task automatic write_staging(input logic [7:0][31:0] words);
    for (int word = 0; word < 8; word++) begin
      check_write(DATA_ADDRESS + 12'(4 * word), words[word], 4'hf, 1'b0, 1'b1);
    end
    staging = words;
  endtask

  task automatic check_staging(input logic [7:0][31:0] words);
    for (int word = 0; word < 8; word++) begin
      check_read(DATA_ADDRESS + 12'(4 * word), words[word], 1'b1);
    end
  endtask

  function automatic logic [7:0][31:0] random_words();
    logic [7:0][31:0] words;
    for (int word = 0; word < 8; word++) begin
      words[word] = $urandom;
    end
    return words;
  endfunction

  function automatic logic [31:0] command_word(input int table_number, input logic write, input int index);
    return (32'(index) << 8) | (32'(write) << 2) | 32'(table_number);
  endfunction

  // table commands
  task automatic run_command(input int table_number, input logic write, input int index, input logic expected_error);
    int served_before;
    served_before = served_count;
    check_write(COMMAND_ADDRESS, command_word(table_number, write, index), 4'($urandom), expected_error, 1'b0);
    if (expected_error && served_count != served_before) begin
      fail("a rejected command reached the table");
    end
    if (!expected_error && served_count != served_before + 1) begin
      fail("a command did not reach the table exactly once");
    end
  endtask

  task automatic table_round_trip(input int table_number, input int index);
    logic [7:0][31:0] written;
    logic [7:0][31:0] expected;
    written = random_words();
    write_staging(written);
    run_command(table_number, 1'b1, index, 1'b0);
    write_staging(random_words());
    run_command(table_number, 1'b0, index, 1'b0);
    expected = written;
    if (table_number == 1) begin
      expected[7:2] = '0;
    end
    check_staging(expected);
    check_read(COMMAND_ADDRESS, command_word(table_number, 1'b0, index), 1'b1);
  endtask

  task automatic check_counters();
    for (int number = 0; number < 6; number++) begin
      check_read(COUNTER_ADDRESS + 12'(4 * number), expected_count[number], 1'b0);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] read_data;
    logic error;
    int wait_states;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, STATUS_ADDRESS, '0, '0, read_data, error, wait_states);
      if (read_data == 32'd1) begin
        return;
      end
    end
    fail("CORE_READY never rose");
  endtask

  logic [31:0] read_data;
  logic        error;
  int          wait_states;
  logic [7:0][31:0] pattern;
  int          seed;
  int          served_before;
  logic [11:0] error_addresses [13] = '{12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h058, 12'h05C, 12'h060,
                                        12'h07C, 12'h080, 12'h100, 12'h400, 12'hFFC};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up with both resets
    repeat (4) @(posedge pclk);
    reset_checks = 1'b1;
    #1.3 rst_n = 1'b1;
    #0.7 presetn = 1'b1;
    wait_core_ready();

    // reset values
    check_read(ID_ADDRESS, IDENTIFIER, 1'b1);
    check_read(12'h003, IDENTIFIER, 1'b1);
    check_read(STATUS_ADDRESS, 32'd1, 1'b1);
    check_read(COMMAND_ADDRESS, 32'd0, 1'b1);
    check_staging('0);
    check_counters();

    // staging registers and byte strobes
    pattern = random_words();
    write_staging(pattern);
    check_staging(pattern);
    for (int trial = 0; trial < 40; trial++) begin
      logic [31:0] value;
      logic [3:0] strobe;
      int word;
      word = $urandom_range(7);
      value = $urandom;
      strobe = 4'($urandom);
      check_write(DATA_ADDRESS + 12'(4 * word), value, strobe, 1'b0, 1'b1);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          pattern[word][8*lane +: 8] = value[8*lane +: 8];
        end
      end
      // back to back, no idle cycle
      check_read(DATA_ADDRESS + 12'(4 * word), pattern[word], 1'b1);
    end
    check_staging(pattern);

    // error addresses and read-only registers
    foreach (error_addresses[position]) begin
      check_read_error(error_addresses[position]);
      check_write(error_addresses[position], $urandom, 4'hf, 1'b1, 1'b1);
    end
    for (int word = 0; word < 8; word++) begin
      check_write(12'(4 * word) + ((word < 2) ? 12'h000 : 12'h038), $urandom, 4'hf, 1'b1, 1'b1);
    end
    check_read(ID_ADDRESS, IDENTIFIER, 1'b1);
    check_staging(pattern);
    check_counters();

    // command register fields, and a rejected table number
    run_command(3, 1'b1, 1023, 1'b1);
    check_read(COMMAND_ADDRESS, 32'h0003_FF07, 1'b1);
    check_write(COMMAND_ADDRESS, 32'hFFFF_FFFF, 4'hf, 1'b1, 1'b0);
    check_read(COMMAND_ADDRESS, 32'h0003_FF07, 1'b1);
    check_staging(pattern);

    // table writes and reads
    for (int table_number = 0; table_number < 3; table_number++) begin
      int limit;
      limit = table_number == 1 ? 512 : 64;
      table_round_trip(table_number, 0);
      table_round_trip(table_number, limit - 1);
      table_round_trip(table_number, $urandom_range(limit - 1));
      answer_delay = 16'($urandom_range(40));
    end
    answer_delay = 16'd3;
    if (u_table_stub.policy_table[511] == '0 || u_table_stub.state_table[63] == '0) begin
      fail("table writes did not reach the stub");
    end

    // rejected indices leave the staging registers alone
    pattern = random_words();
    write_staging(pattern);
    run_command(0, 1'b0, 64, 1'b1);
    run_command(1, 1'b0, 512, 1'b1);
    run_command(2, 1'b1, 64, 1'b1);
    run_command(0, 1'b1, 1023, 1'b1);
    run_command(3, 1'b0, 0, 1'b1);
    check_staging(pattern);

    // counters
    counting = 1'b1;
    repeat (3000) @(posedge clk);
    counting = 1'b0;
    repeat (70) @(posedge clk);
    check_counters();
    if (expected_count[0] < 32'd1000) begin
      fail("too few counter events");
    end

    // core reset during a table write
    answer_delay = 16'd300;
    write_staging(random_words());
    fork
      run_command(0, 1'b1, 9, 1'b1);
      begin
        repeat (60) @(posedge clk);
        #0.1 rst_n = 1'b0;
      end
    join
    check_read(STATUS_ADDRESS, 32'd0, 1'b1);
    apb_access(1'b0, COUNTER_ADDRESS + 12'h008, '0, '0, read_data, error, wait_states);
    if (!error || read_data != 32'd0) begin
      fail("a counter read during the core reset did not fail");
    end
    run_command(1, 1'b1, 3, 1'b1);
    check_staging(staging);
    answer_delay = 16'd3;

    // an access in the first APB cycle after the core release
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    do begin
      @(negedge clk);
    end while (core_reset);
    @(negedge pclk);
    master_free = $realtime;
    apb_access(1'b0, COUNTER_ADDRESS, '0, '0, read_data, error, wait_states);
    if (read_data != 32'd0) begin
      fail("a counter read just after the core release gave data");
    end
    wait_core_ready();
    check_counters();
    table_round_trip(0, 9);

    // a core reset of one cycle still ends a command with an error
    answer_delay = 16'd200;
    fork
      run_command(2, 1'b1, 7, 1'b1);
      begin
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    answer_delay = 16'd3;
    wait_core_ready();
    table_round_trip(2, 7);

    // APB reset during a table write: the answer is dropped and the next command waits
    answer_delay = 16'd150;
    pattern = random_words();
    write_staging(pattern);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = COMMAND_ADDRESS;
    apb_pwdata = command_word(2, 1'b1, 5);
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) @(negedge pclk);
    // the master is reset too and drops the transfer
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(negedge pclk);
    served_before = served_count;
    presetn = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_reset);
    master_free = $realtime;
    // first cycle after the release, a read of another entry
    apb_access(1'b1, COMMAND_ADDRESS, command_word(2, 1'b0, 6), 4'hf, read_data, error, wait_states);
    answer_delay = 16'd3;
    if (error) begin
      fail("the first command after the APB reset failed");
    end
    if (served_count != served_before + 2) begin
      fail("the first command after the APB reset did not wait for the one in the core");
    end
    check_staging(u_table_stub.profile_table[6]);
    if (u_table_stub.profile_table[5] != pattern) begin
      fail("the command cut by the APB reset did not complete in the core");
    end
    check_read(COMMAND_ADDRESS, command_word(2, 1'b0, 6), 1'b1);

    // staging and command registers are cleared by the APB reset, and a waiting
    // transfer completes after the release
    answer_delay = 16'd120;
    fork
      apb_access(1'b1, COMMAND_ADDRESS, command_word(1, 1'b0, 77), 4'hf, read_data, error, wait_states);
      begin
        repeat (6) @(negedge pclk);
        #0.3 presetn = 1'b0;
        repeat (2) @(negedge pclk);
        #0.3 presetn = 1'b1;
      end
    join
    if (error) begin
      fail("a transfer held through the APB reset failed");
    end
    answer_delay = 16'd3;
    check_staging('0);
    check_read(COMMAND_ADDRESS, command_word(1, 1'b0, 77), 1'b1);

    // an access in the first cycle after a short APB reset
    write_staging(random_words());
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_reset);
    master_free = $realtime;
    check_read(COMMAND_ADDRESS, 32'd0, 1'b1);
    check_staging('0);
    check_read(ID_ADDRESS, IDENTIFIER, 1'b1);

    // APB resets at every phase of a counter read, dropping the transfer each time
    for (int delay = 1; delay <= 14; delay++) begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = COUNTER_ADDRESS + 12'h00C;
      @(negedge pclk);
      apb_penable = 1'b1;
      repeat (delay) @(negedge pclk);
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (2) @(negedge pclk);
      presetn = 1'b1;
      do begin
        @(negedge pclk);
      end while (apb_reset);
      master_free = $realtime;
      check_read(COUNTER_ADDRESS + 12'h00C, expected_count[3], 1'b0);
    end

    // counters survive an APB reset
    counting = 1'b1;
    repeat (500) @(posedge clk);
    counting = 1'b0;
    repeat (70) @(posedge clk);
    check_counters();

    repeat (4) @(posedge pclk);
    $display("table commands served %0d, rx frames counted %0d, time %0t", served_count, expected_count[0],
             $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
