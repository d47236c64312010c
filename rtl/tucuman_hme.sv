module tucuman_hme #(
  parameter int NUM_PARSE_UNITS = 4
) (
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
  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched after placement
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int HANDOFF_PORTS = 5;

  logic core_reset;
  logic apb_reset;

  logic         core_request;
  logic         request_counter;
  logic [17:0]  request_command;
  logic [255:0] request_data;
  logic         core_acknowledge;
  logic         response_error;
  logic [255:0] response_data;
  logic         core_ready;

  logic         table_request;
  logic [1:0]   table_select;
  logic         table_write;
  logic [8:0]   table_index;
  logic [255:0] table_write_data;
  logic         state_table_done;
  logic [255:0] state_table_read_data;
  logic         resolver_table_done;
  logic [255:0] resolver_table_read_data;

  logic         count_rx_frame;
  logic         count_tx_frame;
  logic         count_drop_no_context;
  logic         count_drop_rate;
  logic         count_drop_parse;
  logic         count_interface_error;
  logic         count_strip_error;

  logic         stream_valid;
  logic         stream_sop;
  logic         stream_eop;
  logic [5:0]   stream_empty;
  logic [4:0]   stream_tag;
  logic [8:0]   stream_policy;
  logic [511:0] stream_data;

  logic [HANDOFF_PORTS-1:0]            handoff_valid;
  logic [HANDOFF_PORTS-1:0][4:0]       handoff_tag;
  logic [HANDOFF_PORTS-1:0][1:0]       handoff_status;
  logic [HANDOFF_PORTS-1:0][3:0]       handoff_count;
  logic [HANDOFF_PORTS-1:0][7:0][5:0]  handoff_state;
  logic [HANDOFF_PORTS-1:0][7:0][6:0]  handoff_offset;
  logic [HANDOFF_PORTS-1:0][7:0][1:0]  handoff_kind;
  logic [HANDOFF_PORTS-1:0][11:0]      handoff_leaf_end;

  logic [NUM_PARSE_UNITS-1:0]          window_write;
  logic                                window_beat;
  logic [1:0]                          window_context;
  logic [511:0]                        window_data;
  logic [4:0]                          claim_tag;
  logic [NUM_PARSE_UNITS-1:0]          root_valid;
  logic [1:0]                          root_context;
  logic                                root_continue;
  logic [5:0]                          root_state;
  logic [6:0]                          root_offset;
  logic [1:0]                          root_kind;
  logic [7:0]                          root_limit;
  logic [NUM_PARSE_UNITS-1:0][3:0]     context_busy;
  logic [NUM_PARSE_UNITS-1:0]          unit_table_request;
  logic                                unit_table_write;
  logic [5:0]                          unit_table_index;
  logic [255:0]                        unit_table_write_data;
  logic [NUM_PARSE_UNITS-1:0]          unit_table_done;
  logic [NUM_PARSE_UNITS-1:0][255:0]   unit_table_read_data;

  logic                 control_valid;
  logic                 control_drop;
  logic [6:0]           control_strip_start;
  logic [5:0]           control_strip_length;
  logic                 control_truncate;
  logic [12:0]          control_truncate_point;
  logic                 control_truncated;
  logic [7:0][9:0]      control_mask_start;
  logic [7:0][9:0]      control_mask_end;
  logic [3:0]           control_slot_valid;
  logic [3:0][1:0]      control_slot_kind;
  logic [3:0][6:0]      control_slot_position;
  logic [3:0]           control_slot_clear;
  logic [1:0]           control_checksum_valid;
  logic [1:0][1:0]      control_checksum_slot;
  logic [1:0][6:0]      control_checksum_position;

  assign scan_out = '0;

  // resets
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

  // apb side
  hme_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_penable      (apb_penable),
    .apb_paddr        (apb_paddr),
    .apb_pprot        (apb_pprot),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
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
    .count_rx_frame           (count_rx_frame),
    .count_tx_frame           (count_tx_frame),
    .count_drop_no_context    (count_drop_no_context),
    .count_drop_rate          (count_drop_rate),
    .count_drop_parse         (count_drop_parse),
    .count_interface_error    (count_interface_error),
    .count_strip_error        (count_strip_error)
  );

  // ingress, root step and dispatch
  hme_ingress #(
    .NUM_PARSE_UNITS (NUM_PARSE_UNITS)
  ) u_ingress (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .in_valid              (in_valid),
    .in_sop                (in_sop),
    .in_eop                (in_eop),
    .in_empty              (in_empty),
    .in_policy             (in_policy),
    .in_data               (in_data),
    .stream_valid          (stream_valid),
    .stream_sop            (stream_sop),
    .stream_eop            (stream_eop),
    .stream_empty          (stream_empty),
    .stream_tag            (stream_tag),
    .stream_policy         (stream_policy),
    .stream_data           (stream_data),
    .handoff_valid         (handoff_valid[HANDOFF_PORTS-1]),
    .handoff_tag           (handoff_tag[HANDOFF_PORTS-1]),
    .handoff_status        (handoff_status[HANDOFF_PORTS-1]),
    .handoff_count         (handoff_count[HANDOFF_PORTS-1]),
    .handoff_state         (handoff_state[HANDOFF_PORTS-1]),
    .handoff_offset        (handoff_offset[HANDOFF_PORTS-1]),
    .handoff_kind          (handoff_kind[HANDOFF_PORTS-1]),
    .handoff_leaf_end      (handoff_leaf_end[HANDOFF_PORTS-1]),
    .count_rx_frame        (count_rx_frame),
    .count_interface_error (count_interface_error),
    .count_drop_rate       (count_drop_rate),
    .table_request         (table_request),
    .table_select          (table_select),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .state_table_done      (state_table_done),
    .state_table_read_data (state_table_read_data),
    .window_write          (window_write),
    .window_beat           (window_beat),
    .window_context        (window_context),
    .window_data           (window_data),
    .claim_tag             (claim_tag),
    .root_valid            (root_valid),
    .root_context          (root_context),
    .root_continue         (root_continue),
    .root_state            (root_state),
    .root_offset           (root_offset),
    .root_kind             (root_kind),
    .root_limit            (root_limit),
    .context_busy          (context_busy),
    .unit_table_request    (unit_table_request),
    .unit_table_write      (unit_table_write),
    .unit_table_index      (unit_table_index),
    .unit_table_write_data (unit_table_write_data),
    .unit_table_done       (unit_table_done),
    .unit_table_read_data  (unit_table_read_data)
  );

  // parse units
  for (genvar unit = 0; unit < NUM_PARSE_UNITS; unit++) begin : gen_unit
    hme_parse_unit u_parse_unit (
      .clk                   (clk),
      .reset                 (core_reset),
      .test_enable           (scan_en),
      .window_write          (window_write[unit]),
      .window_beat           (window_beat),
      .window_context        (window_context),
      .window_data           (window_data),
      .claim_tag             (claim_tag),
      .root_valid            (root_valid[unit]),
      .root_context          (root_context),
      .root_continue         (root_continue),
      .root_state            (root_state),
      .root_offset           (root_offset),
      .root_kind             (root_kind),
      .root_limit            (root_limit),
      .context_busy          (context_busy[unit]),
      .unit_table_request    (unit_table_request[unit]),
      .unit_table_write      (unit_table_write),
      .unit_table_index      (unit_table_index),
      .unit_table_write_data (unit_table_write_data),
      .unit_table_done       (unit_table_done[unit]),
      .unit_table_read_data  (unit_table_read_data[unit]),
      .handoff_valid         (handoff_valid[unit]),
      .handoff_tag           (handoff_tag[unit]),
      .handoff_status        (handoff_status[unit]),
      .handoff_count         (handoff_count[unit]),
      .handoff_state         (handoff_state[unit]),
      .handoff_offset        (handoff_offset[unit]),
      .handoff_kind          (handoff_kind[unit]),
      .handoff_leaf_end      (handoff_leaf_end[unit])
    );
  end

  // unused hand-off ports when fewer units are built
  for (genvar port = NUM_PARSE_UNITS; port < HANDOFF_PORTS - 1; port++) begin : gen_unused_port
    assign handoff_valid[port]    = 1'b0;
    assign handoff_tag[port]      = '0;
    assign handoff_status[port]   = '0;
    assign handoff_count[port]    = '0;
    assign handoff_state[port]    = '0;
    assign handoff_offset[port]   = '0;
    assign handoff_kind[port]     = '0;
    assign handoff_leaf_end[port] = '0;
  end

  // resolver
  hme_resolver u_resolver (
    .clk                       (clk),
    .reset                     (core_reset),
    .test_enable               (scan_en),
    .stream_valid              (stream_valid),
    .stream_sop                (stream_sop),
    .stream_eop                (stream_eop),
    .stream_empty              (stream_empty),
    .stream_tag                (stream_tag),
    .stream_policy             (stream_policy),
    .handoff_valid             (handoff_valid),
    .handoff_tag               (handoff_tag),
    .handoff_status            (handoff_status),
    .handoff_count             (handoff_count),
    .handoff_state             (handoff_state),
    .handoff_offset            (handoff_offset),
    .handoff_kind              (handoff_kind),
    .handoff_leaf_end          (handoff_leaf_end),
    .table_request             (table_request),
    .table_select              (table_select),
    .table_write               (table_write),
    .table_index               (table_index),
    .table_write_data          (table_write_data),
    .resolver_table_done       (resolver_table_done),
    .resolver_table_read_data  (resolver_table_read_data),
    .control_valid             (control_valid),
    .control_drop              (control_drop),
    .control_strip_start       (control_strip_start),
    .control_strip_length      (control_strip_length),
    .control_truncate          (control_truncate),
    .control_truncate_point    (control_truncate_point),
    .control_truncated         (control_truncated),
    .control_mask_start        (control_mask_start),
    .control_mask_end          (control_mask_end),
    .control_slot_valid        (control_slot_valid),
    .control_slot_kind         (control_slot_kind),
    .control_slot_position     (control_slot_position),
    .control_slot_clear        (control_slot_clear),
    .control_checksum_valid    (control_checksum_valid),
    .control_checksum_slot     (control_checksum_slot),
    .control_checksum_position (control_checksum_position),
    .count_drop_no_context     (count_drop_no_context),
    .count_drop_parse          (count_drop_parse),
    .count_strip_error         (count_strip_error)
  );

  // data path
  hme_datapath u_datapath (
    .clk                       (clk),
    .reset                     (core_reset),
    .test_enable               (scan_en),
    .stream_valid              (stream_valid),
    .stream_sop                (stream_sop),
    .stream_eop                (stream_eop),
    .stream_empty              (stream_empty),
    .stream_tag                (stream_tag),
    .stream_data               (stream_data),
    .control_valid             (control_valid),
    .control_drop              (control_drop),
    .control_strip_start       (control_strip_start),
    .control_strip_length      (control_strip_length),
    .control_truncate          (control_truncate),
    .control_truncate_point    (control_truncate_point),
    .control_truncated         (control_truncated),
    .control_mask_start        (control_mask_start),
    .control_mask_end          (control_mask_end),
    .control_slot_valid        (control_slot_valid),
    .control_slot_kind         (control_slot_kind),
    .control_slot_position     (control_slot_position),
    .control_slot_clear        (control_slot_clear),
    .control_checksum_valid    (control_checksum_valid),
    .control_checksum_slot     (control_checksum_slot),
    .control_checksum_position (control_checksum_position),
    .out_valid                 (out_valid),
    .out_sop                   (out_sop),
    .out_eop                   (out_eop),
    .out_empty                 (out_empty),
    .out_data                  (out_data),
    .count_tx_frame            (count_tx_frame)
  );

endmodule
