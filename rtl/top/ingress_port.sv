// West-edge ingress link: input register, slice hash, flit buffer and credit return.
module ingress_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [191:0] link_flit,
  output logic         link_credit,

  input  logic         pop,           // head taken by the steering
  output logic         head_valid,
  output logic [191:0] head_flit,
  output logic [7:0]   head_target,   // one-hot slice
  output logic         head_opens,    // MXFP8 head, its tail follows on this link

  output logic         flit_received
);

  localparam logic [1:0] KIND_MXFP8_HEAD = 2'b01;

  // SLICE HASH
  logic [8:0] block_address;
  logic [2:0] hashed_slice;
  logic [7:0] hashed_target;
  logic       is_mxfp8_head;
  logic       tail_expected;

  assign block_address = link_flit[15:7];   // bit 9 of the address does not enter the hash
  assign hashed_slice  = block_address[2:0] ^ block_address[5:3] ^ block_address[8:6];
  assign hashed_target = 8'b1 << hashed_slice;

  // The flit after an MXFP8 head is its tail whatever its header says
  assign is_mxfp8_head = !tail_expected && (link_flit[1:0] == KIND_MXFP8_HEAD);

  // INPUT REGISTER
  logic         input_valid;
  logic [191:0] input_flit;
  logic [7:0]   input_target;
  logic         input_opens;

  // The target register holds between flits, so a tail simply keeps its head's slice
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      input_target  <= '0;
      input_opens   <= 1'b0;
      tail_expected <= 1'b0;
    end else begin
      input_valid <= link_valid;
      if (link_valid) begin
        input_opens   <= is_mxfp8_head;
        tail_expected <= is_mxfp8_head;
        if (!tail_expected) begin
          input_target <= hashed_target;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    input_flit <= link_flit;
  end

  assign flit_received = input_valid;

  // FLIT BUFFER
  logic         buffer_valid;
  logic [200:0] buffer_head;
  logic         bypass;

  assign bypass = !buffer_valid;

  link_fifo #(
    .WIDTH(201),
    .DEPTH(4)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (input_valid && !(bypass && pop)),
    .push_data ({input_opens, input_target, input_flit}),
    .pop       (pop && !bypass),
    .head_valid(buffer_valid),
    .head_data (buffer_head)
  );

  // HEAD SELECT
  assign head_valid  = bypass ? input_valid : 1'b1;
  assign head_flit   = bypass ? input_flit : buffer_head[191:0];
  assign head_target = bypass ? input_target : buffer_head[199:192];
  assign head_opens  = bypass ? input_opens : buffer_head[200];

  // CREDIT RETURN
  link_credit_return #(
    .CREDITS(4)
  ) u_credit (
    .clk         (clk),
    .rst         (rst),
    .release_slot(pop),
    .credit      (link_credit)
  );

endmodule
