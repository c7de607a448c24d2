// Per-slice link arbitration and credit counting at the west end of the spine.
module ingress_steering (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_mode,         // read only by the look-ahead check in simulation

  input  logic [3:0]      head_valid,        // read only by the look-ahead check in simulation
  input  logic [3:0][7:0] head_target,       // read only by the look-ahead check in simulation
  input  logic [3:0]      head_opens,
  input  logic [3:0]      next_head_valid,   // the heads after this cycle's pops
  input  logic [3:0][7:0] next_head_target,
  output logic [3:0]      pop,

  input  logic [7:0]      slice_credit,
  output logic [7:0]      slice_valid,
  output logic [7:0][3:0][1:0] slice_link   // one copy of the link select per quarter of the multiplexer
);

  logic [7:0][3:0] slice_grant;
  logic [7:0]      slice_send;

  for (genvar s = 0; s < 8; s++) begin : slice
    logic [3:0] grant;
    logic [3:0] next_request;
    logic [3:0] next_grant;
    logic       locked;
    logic [3:0] locked_link;
    logic       next_locked;
    logic [3:0] next_locked_link;
    logic [3:1] after_last;         // requesters behind the last arbitrated grant
    logic [3:1] after_grant;
    logic [3:1] next_after_last;
    logic       credit_returned;
    logic [2:0] credit_count;
    logic       send;

    assign send = (credit_count != 3'd0) && (grant != 4'b0);

    // NEXT ARBITRATION STATE
    // The round-robin pointer moves behind a grant that was taken without the lock
    for (genvar i = 1; i < 4; i++) begin : position
      assign after_grant[i] = (grant[i-1:0] != '0);
    end

    // An open MXFP8 packet holds the slice for its own link until the tail has gone
    always_comb begin
      next_after_last  = (send && !locked) ? after_grant : after_last;
      next_locked      = send ? (!locked && ((grant & head_opens) != 4'b0)) : locked;
      next_locked_link = send ? grant : locked_link;
      if (rst) begin
        next_after_last  = '0;
        next_locked      = 1'b0;
        next_locked_link = '0;
      end
    end

    // NEXT GRANT
    // The grant register is loaded from the heads, pointer and lock of the next
    // cycle, so it holds what arbitration on that cycle's own state would give,
    // and the arbitration stays off the path from the link buffers to the slices.
    for (genvar n = 0; n < 4; n++) begin : link
      assign next_request[n] = next_head_valid[n] && next_head_target[n][s];
    end

    round_robin_pick #(
      .WIDTH(4)
    ) u_pick (
      .request   (next_request),
      .after_last(next_after_last),
      .locked    (next_locked),
      .lock_mask (next_locked_link),
      .grant     (next_grant)
    );

    always_ff @(posedge clk) begin
      after_last  <= next_after_last;
      locked      <= next_locked;
      locked_link <= next_locked_link;
      grant       <= rst ? 4'b0 : next_grant;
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
    // The slice's multiplexer has 200 select loads, so each quarter of them
    // gets a register of its own, kept apart through synthesis.
    logic [3:0][1:0] select;

    (* keep *) always_ff @(posedge clk) begin
      for (int copy = 0; copy < 4; copy++) begin
        select[copy] <= rst ? 2'd0 : {next_grant[2] || next_grant[3], next_grant[1] || next_grant[3]};
      end
    end

    assign slice_grant[s] = grant;
    assign slice_send[s]  = send;
    assign slice_valid[s] = send;
    assign slice_link[s]  = select;

    // LOOK-AHEAD CHECK
    // The registered grant equals the arbitration of this cycle's own heads,
    // pointer and lock in func, from a core reset on. Scan overwrites every
    // register, so scan_mode disarms the check until the next core reset.
    // Only the assertion reads this logic, so synthesis removes it.
    logic [3:0] request;
    logic [3:0] current_grant;
    logic [1:0] grant_link;
    logic       copies_agree;
    logic       check_armed = 1'b0;

    assign grant_link   = {grant[2] || grant[3], grant[1] || grant[3]};
    assign copies_agree = (select == {4{grant_link}});

    for (genvar n = 0; n < 4; n++) begin : current_link
      assign request[n] = head_valid[n] && head_target[n][s];
    end

    round_robin_pick #(
      .WIDTH(4)
    ) u_current_pick (
      .request   (request),
      .after_last(after_last),
      .locked    (locked),
      .lock_mask (locked_link),
      .grant     (current_grant)
    );

    always_ff @(posedge clk) begin
      check_armed <= !scan_mode && (check_armed || rst);
    end

    // The proof checks it at every step of its own clock, since the clocked
    // form needs more than twice the induction depth
`ifdef FORMAL
    always_comb begin
      if (check_armed) assert (grant == current_grant && copies_agree);
    end
`else
    always_ff @(posedge clk) begin
      if (check_armed && !rst && !scan_mode) begin
        assert (grant == current_grant && copies_agree)
          else $error("ingress_steering: slice %0d registered grant %b and selects %b, arbitration of the current heads %b",
                      s, grant, select, current_grant);
      end
    end
`endif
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
