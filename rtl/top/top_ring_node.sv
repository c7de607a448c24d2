// Hop-0 ring node with the top registers and the ring exit register.
module top_ring_node (
  input  logic             clk,
  input  logic             rst,

  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             node_out_valid,    // to the first slice
  output logic [15:0]      node_out_data,

  input  logic             exit_in_valid,     // from the last slice
  input  logic [15:0]      exit_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,

  output logic             command_request,
  output logic             command_snapshot,
  input  logic             command_acknowledge,   // core domain
  input  logic             snapshot_valid,        // core domain
  input  logic [7:0][15:0] snapshot_count         // core domain, stable while valid
);

  localparam logic [1:0] OP_WRITE     = 2'b00;
  localparam logic [1:0] OP_READ      = 2'b01;
  localparam logic [1:0] OP_RESPONSE  = 2'b11;

  localparam logic [8:0] ADDR_ID      = 9'h000;
  localparam logic [8:0] ADDR_SCRATCH = 9'h001;
  localparam logic [8:0] ADDR_COMMAND = 9'h050;
  localparam logic [8:0] ADDR_STATUS  = 9'h051;
  localparam logic [15:0] ID_VALUE    = 16'hA7E0;

  // CROSSINGS FROM CORE
  logic acknowledge_synced;
  logic snapshot_valid_synced;
  logic busy;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d  (command_acknowledge),
    .q  (acknowledge_synced)
  );

  sync_2ff u_snapshot_valid_sync (
    .clk(clk),
    .rst(rst),
    .d  (snapshot_valid),
    .q  (snapshot_valid_synced)
  );

  assign busy = command_request || acknowledge_synced;

  // INPUT REGISTER
  logic        input_valid;
  logic [15:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= ring_in_data;
  end

  // HEADER DECODE
  logic       data_expected;
  logic [3:0] hop;
  logic [1:0] op;
  logic       error_in;
  logic [8:0] address;
  logic       addressed;
  logic       is_write;
  logic       is_read;

  assign hop       = input_data[15:12];
  assign op        = input_data[11:10];
  assign error_in  = input_data[9];
  assign address   = input_data[8:0];
  assign addressed = (op == OP_WRITE || op == OP_READ) && (hop == 4'd0);
  assign is_write  = addressed && (op == OP_WRITE);
  assign is_read   = addressed && (op == OP_READ);

  // ADDRESS MAP
  logic is_counter;
  logic read_known;
  logic read_error;
  logic write_error;

  assign is_counter  = (address[8:3] == 6'b000010);
  assign read_known  = is_counter || address == ADDR_ID || address == ADDR_SCRATCH
                       || address == ADDR_COMMAND || address == ADDR_STATUS;
  assign read_error  = !read_known
                       || ((is_counter || address == ADDR_STATUS) && !snapshot_valid_synced);
  assign write_error = !(address == ADDR_SCRATCH || address == ADDR_COMMAND)
                       || (address == ADDR_COMMAND && busy);

  // HEADER REWRITE
  logic [15:0] header_out;

  always_comb begin
    if (addressed) begin
      header_out = {4'd0, OP_RESPONSE, error_in || (is_write ? write_error : read_error), address};
    end else if (op == OP_WRITE || op == OP_READ) begin
      header_out = {hop - 4'd1, input_data[11:0]};
    end else begin
      header_out = input_data;
    end
  end

  // PENDING DATA WORD
  logic       pending_read;
  logic       pending_scratch;
  logic       pending_command;
  logic       pending_valid;      // the synchronised valid as the header passed
  logic [8:0] pending_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_expected   <= 1'b0;
      pending_read    <= 1'b0;
      pending_scratch <= 1'b0;
      pending_command <= 1'b0;
      pending_valid   <= 1'b0;
      pending_address <= '0;
    end else if (input_valid) begin
      data_expected <= !data_expected;
      if (!data_expected) begin
        pending_read    <= is_read;
        pending_scratch <= is_write && address == ADDR_SCRATCH;
        pending_command <= is_write && address == ADDR_COMMAND && !busy;
        pending_valid   <= snapshot_valid_synced;
        pending_address <= address;
      end
    end
  end

  // READ DATA
  // A snapshot read gives data only where its header found the valid high and
  // so set no E. The snapshot holds through a core reset, and the data word
  // does not sample the valid again.
  logic [15:0] scratch;
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (pending_address == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (pending_address == ADDR_SCRATCH) begin
      read_value = scratch;
    end else if (pending_valid) begin
      if (pending_address[8:3] == 6'b000010) begin
        read_value = snapshot_count[pending_address[2:0]];
      end else if (pending_address == ADDR_STATUS) begin
        read_value = 16'h0100;
      end
    end
  end

  // NODE REGISTER
  logic [15:0] data_out;

  assign data_out = pending_read ? read_value : input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_out_data <= data_expected ? data_out : header_out;
  end

  // WRITES
  logic write_data;

  assign write_data = input_valid && data_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch         <= '0;
      command_request <= 1'b0;
    end else begin
      if (write_data && pending_scratch) begin
        scratch <= input_data;
      end
      if (write_data && pending_command) begin
        command_request <= 1'b1;
      end else if (acknowledge_synced) begin
        command_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_data && pending_command) begin
      command_snapshot <= input_data[10];
    end
  end

  // EXIT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= exit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= exit_in_data;
  end

endmodule
