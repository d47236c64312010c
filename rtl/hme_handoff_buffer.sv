module hme_handoff_buffer #(
  parameter int DEPTH = 20
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic [4:0]           handoff_valid,
  input  logic [4:0][4:0]      handoff_tag,
  input  logic [4:0][1:0]      handoff_status,
  input  logic [4:0][3:0]      handoff_count,
  // verilator lint_off UNUSEDSIGNAL
  // the ingress port writes one record at most, so its records 1 to 7 are not stored
  input  logic [4:0][7:0][5:0] handoff_state,
  input  logic [4:0][7:0][6:0] handoff_offset,
  input  logic [4:0][7:0][1:0] handoff_kind,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0][11:0]     handoff_leaf_end,
  input  logic                 read_enable,
  input  logic [4:0]           read_tag,
  output logic                 read_written,
  output logic [1:0]           read_status,
  output logic [7:0]           read_valid,
  output logic [7:0][5:0]      read_state,
  output logic [7:0][6:0]      read_offset,
  output logic [7:0][1:0]      read_kind,
  output logic [11:0]          read_leaf_end
);

  localparam int PORTS = 5;
  localparam int UNIT_PORTS = 4;

  logic [DEPTH-1:0] written;

  logic [1:0]      entry_status [DEPTH];
  logic [3:0]      entry_count [DEPTH];
  logic [7:0][5:0] entry_state [DEPTH];
  logic [7:0][6:0] entry_offset [DEPTH];
  logic [7:0][1:0] entry_kind [DEPTH];
  logic [11:0]     entry_leaf_end [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [PORTS-1:0] port_select;
    logic             write;
    logic             entry_clock;
    logic [1:0]       status;
    logic [3:0]       count;
    logic [7:0][5:0]  state;
    logic [7:0][6:0]  offset;
    logic [7:0][1:0]  kind;
    logic [11:0]      leaf_end;

    always_comb begin
      for (int port = 0; port < PORTS; port++) begin
        port_select[port] = handoff_valid[port] && handoff_tag[port] == 5'(entry);
      end
    end

    assign write = |port_select;

    // Ports always carry different tags, so the selects are one-hot.
    hme_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    // port 4 writes record 0 only
    always_ff @(posedge entry_clock) begin
      status <= '0;
      count <= '0;
      leaf_end <= '0;
      state <= '0;
      offset <= '0;
      kind <= '0;
      for (int port = 0; port < PORTS; port++) begin
        if (port_select[port]) begin
          status <= handoff_status[port];
          count <= handoff_count[port];
          leaf_end <= handoff_leaf_end[port];
          state[0] <= handoff_state[port][0];
          offset[0] <= handoff_offset[port][0];
          kind[0] <= handoff_kind[port][0];
        end
      end
      for (int port = 0; port < UNIT_PORTS; port++) begin
        if (port_select[port]) begin
          state[7:1] <= handoff_state[port][7:1];
          offset[7:1] <= handoff_offset[port][7:1];
          kind[7:1] <= handoff_kind[port][7:1];
        end
      end
    end

    assign entry_status[entry] = status;
    assign entry_count[entry] = count;
    assign entry_state[entry] = state;
    assign entry_offset[entry] = offset;
    assign entry_kind[entry] = kind;
    assign entry_leaf_end[entry] = leaf_end;

    // An entry reads as written only between its write and its read, so a frame whose
    // parse missed edge 32 finds the flag clear.
    always_ff @(posedge clk) begin
      if (reset) begin
        written[entry] <= 1'b0;
      end else if (write) begin
        written[entry] <= 1'b1;
      end else if (read_enable && read_tag == 5'(entry)) begin
        written[entry] <= 1'b0;
      end
    end
  end

  // read at edge 33
  logic            selected_written;
  logic [1:0]      selected_status;
  logic [3:0]      selected_count;
  logic [7:0][5:0] selected_state;
  logic [7:0][6:0] selected_offset;
  logic [7:0][1:0] selected_kind;
  logic [11:0]     selected_leaf_end;

  always_comb begin
    selected_written = 1'b0;
    selected_status = '0;
    selected_count = '0;
    selected_state = '0;
    selected_offset = '0;
    selected_kind = '0;
    selected_leaf_end = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_tag == 5'(entry)) begin
        selected_written = written[entry];
        selected_status = entry_status[entry];
        selected_count = entry_count[entry];
        selected_state = entry_state[entry];
        selected_offset = entry_offset[entry];
        selected_kind = entry_kind[entry];
        selected_leaf_end = entry_leaf_end[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_written <= 1'b0;
    end else begin
      read_written <= read_enable && selected_written;
    end
  end

  always_ff @(posedge clk) begin
    read_status <= selected_status;
    for (int record = 0; record < 8; record++) begin
      read_valid[record] <= 4'(record) < selected_count;
    end
    read_state <= selected_state;
    read_offset <= selected_offset;
    read_kind <= selected_kind;
    read_leaf_end <= selected_leaf_end;
  end

endmodule
