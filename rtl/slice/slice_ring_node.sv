// Slice node of the configuration ring, one register stage.
module slice_ring_node (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [8:0]  reg_addr,
  output logic        reg_wr_valid,
  output logic [15:0] reg_wr_data,
  input  logic        reg_wr_error,
  input  logic [15:0] reg_rd_data,
  input  logic        reg_rd_error
);

  localparam logic [1:0] OP_WRITE     = 2'b00;
  localparam logic [1:0] OP_READ      = 2'b01;
  localparam logic [1:0] OP_BROADCAST = 2'b10;
  localparam logic [1:0] OP_RESPONSE  = 2'b11;

  // FRAME STATE
  logic       expect_data;        // word parity since ring reset
  logic       pending_write;
  logic       pending_read;
  logic       pending_error;
  logic [8:0] pending_addr;

  // HEADER FIELDS
  logic [3:0] hop;
  logic [1:0] op;
  logic       error_flag;
  logic       header;
  logic       local_access;
  logic       write_here;
  logic       read_here;

  assign hop          = ring_in_data[15:12];
  assign op           = ring_in_data[11:10];
  assign error_flag   = ring_in_data[9];
  assign header       = ring_in_valid && !expect_data;
  assign local_access = hop == 4'd0 && (op == OP_WRITE || op == OP_READ);
  assign write_here   = header && ((local_access && op == OP_WRITE) || op == OP_BROADCAST);
  assign read_here    = header && local_access && op == OP_READ;

  // The register port sees the header address while the header passes and the held address after.
  assign reg_addr     = header ? ring_in_data[8:0] : pending_addr;
  assign reg_wr_valid = ring_in_valid && expect_data && pending_write && !pending_error;
  assign reg_wr_data  = ring_in_data;

  // FORWARDED WORD
  logic [15:0] header_out;
  logic [15:0] word_out;

  always_comb begin
    header_out = ring_in_data;
    if (op == OP_BROADCAST) begin
      header_out[9] = error_flag || reg_wr_error;
    end else if (local_access) begin
      header_out = {4'd0, OP_RESPONSE, error_flag || (op == OP_WRITE ? reg_wr_error : reg_rd_error), ring_in_data[8:0]};
    end else if (op != OP_RESPONSE) begin
      header_out[15:12] = hop - 4'd1;
    end
  end

  always_comb begin
    if (!expect_data) begin
      word_out = header_out;
    end else if (pending_read) begin
      word_out = pending_error ? 16'h0000 : reg_rd_data;
    end else begin
      word_out = ring_in_data;
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data    <= 1'b0;
      pending_write  <= 1'b0;
      pending_read   <= 1'b0;
      pending_error  <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'h0000;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= word_out;
      end
      if (ring_in_valid) begin
        expect_data <= !expect_data;
      end
      if (header) begin
        pending_write <= write_here;
        pending_read  <= read_here;
        pending_error <= write_here ? reg_wr_error : reg_rd_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      pending_addr <= ring_in_data[8:0];
    end
  end

endmodule
