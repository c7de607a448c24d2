// Per-slice link arbitration and credit counting at the west end of the spine.
module ingress_steering (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_target,
  input  logic [3:0]      head_opens,
  output logic [3:0]      pop,

  input  logic [7:0]      slice_credit,
  output logic [7:0]      slice_valid,
  output logic [7:0][1:0] slice_link
);

  logic [7:0][3:0] slice_grant;
  logic [7:0]      slice_send;

  for (genvar s = 0; s < 8; s++) begin : slice
    logic [3:0] request;
    logic [3:0] arbiter_grant;
    logic [3:0] grant;
    logic       locked;
    logic [3:0] locked_link;
    logic       credit_returned;
    logic [2:0] credit_count;
    logic       send;

    // REQUESTS
    for (genvar n = 0; n < 4; n++) begin : link
      assign request[n] = head_valid[n] && head_target[n][s];
    end

    // ARBITRATION
    round_robin_arbiter #(
      .WIDTH(4)
    ) u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(request),
      .advance(send && !locked),
      .grant  (arbiter_grant)
    );

    // An open MXFP8 packet holds the slice for its own link until the tail has gone
    assign grant = locked ? (request & locked_link) : arbiter_grant;
    assign send  = (credit_count != 3'd0) && (grant != 4'b0);

    // PACKET LOCK
    always_ff @(posedge clk) begin
      if (rst) begin
        locked      <= 1'b0;
        locked_link <= '0;
      end else if (send) begin
        locked      <= !locked && ((grant & head_opens) != 4'b0);
        locked_link <= grant;
      end
    end

    // SLICE CREDITS
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_returned <= 1'b0;
        credit_count    <= 3'd0;
      end else begin
        credit_returned <= slice_credit[s];
        credit_count    <= credit_count + 3'(credit_returned) - 3'(send);
      end
    end

    // SELECT TO SLICE
    assign slice_grant[s]   = grant;
    assign slice_send[s]    = send;
    assign slice_valid[s]   = send;
    assign slice_link[s][0] = grant[1] || grant[3];
    assign slice_link[s][1] = grant[2] || grant[3];
  end

  // LINK POP
  for (genvar n = 0; n < 4; n++) begin : link_pop
    logic [7:0] taken;

    for (genvar s = 0; s < 8; s++) begin : slice_taken
      assign taken[s] = slice_send[s] && slice_grant[s][n];
    end

    assign pop[n] = (taken != 8'b0);
  end

endmodule
