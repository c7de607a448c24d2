// West-edge ingress link: input register, slice hash, flit buffer and credit return.
module ingress_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,     // read only by the head check in simulation

  input  logic         link_valid,
  input  logic [191:0] link_flit,
  output logic         link_credit,

  input  logic         pop,           // head taken by the steering
  output logic         head_valid,
  output logic [191:0] head_flit,
  output logic [7:0]   head_scale,    // contribution scale
  output logic [7:0]   head_target,   // one-hot slice
  output logic         head_opens,    // MXFP8 head, its tail follows on this link
  output logic         next_head_valid,   // the head of the next cycle, after this cycle's pop
  output logic [7:0]   next_head_target,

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

  // CONTRIBUTION SCALE
  // The top-k maximum is formed here from the pins, because the slice's issue stage has no time for it.
  // Clamping and the offset of 8 are monotonic, so each pair's exponent is scaled alongside the
  // comparators and the largest pair then selects its own scale.
  logic [7:0] pair_scale [8];
  logic [7:0] pair_largest;
  logic [7:0] topk_scale;
  logic [7:0] mxfp8_scale;
  logic [7:0] link_scale;

  // Pairs past the count never win. Read as exponent zero they could only select a zero scale, so
  // leaving them out of the comparators keeps the result and takes the count off the compare path.
  logic [7:0] pair_valid;

  for (genvar j = 0; j < 8; j++) begin : pair_max
    logic [7:0] exponent;
    logic [7:0] wins;

    assign pair_valid[j]    = 4'(j) < link_flit[20:17];
    assign exponent         = link_flit[24 + 21*j + 7 +: 8];
    assign pair_scale[j]    = (exponent == 8'd255) ? 8'd246 :
                              (exponent > 8'd8) ? exponent - 8'd8 : 8'd0;

    // One comparator per pair of pairs, with ties going to the lower position
    for (genvar k = 0; k < 8; k++) begin : against
      if (k < j) begin : lower
        assign wins[k] = !pair_valid[k] || exponent > link_flit[24 + 21*k + 7 +: 8];
      end else if (k > j) begin : upper
        assign wins[k] = !pair_valid[k] || exponent >= link_flit[24 + 21*k + 7 +: 8];
      end else begin : self
        assign wins[k] = pair_valid[j];
      end
    end

    assign pair_largest[j] = &wins;
  end

  always_comb begin
    topk_scale = 8'd0;
    for (int j = 0; j < 8; j++)
      topk_scale = topk_scale | (pair_scale[j] & {8{pair_largest[j]}});
  end

  assign mxfp8_scale     = (link_flit[31:24] == 8'd255) ? 8'd254 : link_flit[31:24];
  assign link_scale      = (link_flit[1:0] == KIND_MXFP8_HEAD) ? mxfp8_scale : topk_scale;

  // INPUT REGISTER
  logic         input_valid;
  logic [191:0] input_flit;
  logic [7:0]   input_scale;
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
    input_flit  <= link_flit;
    input_scale <= link_scale;
  end

  assign flit_received = input_valid;

  // FLIT BUFFER
  logic         buffer_valid;
  logic [208:0] buffer_head;
  logic         bypass;
  logic         buffer_next_valid;
  logic [208:0] buffer_next_head;

  assign bypass = !buffer_valid;

  link_fifo #(
    .WIDTH(209),
    .DEPTH(4)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (input_valid && !(bypass && pop)),
    .push_data ({input_scale, input_opens, input_target, input_flit}),
    .pop       (pop && !bypass),
    .head_valid(buffer_valid),
    .head_data (buffer_head),
    .next_head_valid(buffer_next_valid),
    .next_head_data (buffer_next_head)
  );

  // HEAD LOOK-AHEAD
  // The next cycle's head from the register inputs, so that the steering can
  // register its grant one cycle ahead and keep arbitration off the spine
  logic       next_input_valid;
  logic [7:0] next_input_target;
  logic       next_input_opens;

  assign next_input_valid  = !rst && link_valid;
  assign next_input_target = rst ? '0 : (link_valid && !tail_expected) ? hashed_target : input_target;
  assign next_input_opens  = rst ? 1'b0 : link_valid ? is_mxfp8_head : input_opens;

  assign next_head_valid  = buffer_next_valid ? 1'b1 : next_input_valid;
  assign next_head_target = buffer_next_valid ? buffer_next_head[199:192] : next_input_target;

  // HEAD REGISTER
  // The head is loaded a cycle ahead as well, so that the spine is driven from
  // a register and not through the buffer's read and bypass multiplexers
  logic [208:0] next_head;
  logic [208:0] head;
  logic         head_present;

  assign next_head = buffer_next_valid ? buffer_next_head : {link_scale, next_input_opens, next_input_target, link_flit};

  always_ff @(posedge clk) begin
    head_present <= next_head_valid;
    head         <= next_head;
  end

  assign head_valid  = head_present;
  assign head_flit   = head[191:0];
  assign head_target = head[199:192];
  assign head_opens  = head[200];
  assign head_scale  = head[208:201];

  // HEAD CHECK
  // The head register equals the head that the input register and the buffer
  // give in func, from a core reset on. Scan overwrites every register, so
  // scan_mode disarms the check until the next core reset. Only the assertion
  // reads this logic.
  logic [208:0] current_head;
  logic         current_valid;
  logic         check_armed = 1'b0;

  assign current_head  = bypass ? {input_scale, input_opens, input_target, input_flit} : buffer_head;
  assign current_valid = bypass ? input_valid : 1'b1;

  always_ff @(posedge clk) begin
    check_armed <= !scan_mode && (check_armed || rst);
  end

`ifdef FORMAL
  always_comb begin
    if (check_armed) assert (head_present == current_valid && head == current_head);
  end
`else
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !scan_mode) begin
      assert (head_present == current_valid && head == current_head)
        else $error("ingress_port: head register %b %h, head of the input register and buffer %b %h",
                    head_present, head, current_valid, current_head);
    end
  end
`endif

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
