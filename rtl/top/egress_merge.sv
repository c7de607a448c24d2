// Packet merge of one column's two slices onto its egress link.
module egress_merge (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic [1:0]       slice_valid,   // index 0 is slice c, 1 is slice c+4
  input  logic [1:0][95:0] slice_flit,
  output logic [1:0]       slice_credit,

  input  logic           link_credit,     // registered at the east edge
  output logic           merge_valid,
  output logic [95:0]    merge_flit,
  output logic           packet_sent
);

  localparam int LINK_CREDIT_BITS = 4;   // up to 15 downstream credits

  // INPUT BUFFERS
  logic [1:0]       buffer_valid;
  logic [1:0][95:0] buffer_head;
  logic [1:0]       buffer_pop;

  for (genvar i = 0; i < 2; i++) begin : source
    link_fifo #(
      .WIDTH(96),
      .DEPTH(3)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (slice_valid[i]),
      .push_data (slice_flit[i]),
      .pop       (buffer_pop[i]),
      .head_valid(buffer_valid[i]),
      .head_data (buffer_head[i])
    );

    link_credit_return #(
      .CREDITS(3)
    ) u_credit (
      .clk         (clk),
      .rst         (rst),
      .release_slot(buffer_pop[i]),
      .credit      (slice_credit[i])
    );
  end

  // PACKET ARBITRATION
  logic       packet_active;
  logic       packet_source;
  logic [1:0] flit_index;
  logic [1:0] start_grant;
  logic       selected;
  logic       selected_valid;
  logic       send;
  logic [LINK_CREDIT_BITS-1:0] link_credit_count;

  round_robin_arbiter #(
    .WIDTH(2)
  ) u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .request(buffer_valid),
    .advance(send && !packet_active),
    .grant  (start_grant)
  );

  assign selected       = packet_active ? packet_source : start_grant[1];
  assign selected_valid = packet_active ? buffer_valid[packet_source] : (start_grant != 2'b0);
  assign send           = selected_valid && (link_credit_count != '0);
  assign buffer_pop[0]  = send && !selected;
  assign buffer_pop[1]  = send && selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_source <= 1'b0;
      flit_index    <= 2'd0;
    end else if (send) begin
      packet_active <= (flit_index != 2'd2);
      packet_source <= selected;
      flit_index    <= (flit_index == 2'd2) ? 2'd0 : flit_index + 2'd1;
    end
  end

  // LINK CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      link_credit_count <= '0;
    end else begin
      link_credit_count <= link_credit_count + LINK_CREDIT_BITS'(link_credit) - LINK_CREDIT_BITS'(send);
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    merge_flit <= buffer_head[selected];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      merge_valid <= send;
      packet_sent <= send && (flit_index == 2'd2);
    end
  end

endmodule
