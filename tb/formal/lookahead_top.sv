// Formal harness of the west end: four ingress ports and the steering on one core clock.
module lookahead_top (
  input  logic            rst,
  input  logic [3:0]      link_valid,
  input  logic [3:0][191:0] link_flit,
  input  logic [7:0]      slice_credit
);

  // CLOCK
  // The solver's own step is the global clock, and the core clock toggles on
  // it. Inputs change only with the falling edge, as a register outside would
  // drive them.
  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic            rst_q = 1'b1;
  logic [3:0]      link_valid_q = '0;
  logic [3:0][191:0] link_flit_q;
  logic [7:0]      slice_credit_q = '0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    if (clk) begin
      rst_q          <= rst;
      link_valid_q   <= link_valid;
      link_flit_q    <= link_flit;
      slice_credit_q <= slice_credit;
    end
  end

  // WEST END
  logic [3:0]      head_valid;
  logic [3:0][191:0] head_flit;
  logic [3:0][7:0] head_scale;
  logic [3:0][7:0] head_target;
  logic [3:0]      head_opens;
  logic [3:0]      next_head_valid;
  logic [3:0][7:0] next_head_target;
  logic [3:0]      head_pop;
  logic [3:0]      link_credit;
  logic [3:0]      flit_received;
  logic [7:0]      slice_valid;
  logic [7:0][3:0][1:0] slice_link;

  for (genvar n = 0; n < 4; n++) begin : ingress
    ingress_port u_port (
      .clk             (clk),
      .rst             (rst_q),
      .scan_en         (1'b0),
      .scan_mode       (1'b0),
      .link_valid      (link_valid_q[n]),
      .link_flit       (link_flit_q[n]),
      .link_credit     (link_credit[n]),
      .pop             (head_pop[n]),
      .head_valid      (head_valid[n]),
      .head_flit       (head_flit[n]),
      .head_scale      (head_scale[n]),
      .head_target     (head_target[n]),
      .head_opens      (head_opens[n]),
      .next_head_valid (next_head_valid[n]),
      .next_head_target(next_head_target[n]),
      .flit_received   (flit_received[n])
    );
  end

  ingress_steering u_steering (
    .clk             (clk),
    .rst             (rst_q),
    .scan_mode       (1'b0),
    .head_valid      (head_valid),
    .head_target     (head_target),
    .head_opens      (head_opens),
    .next_head_valid (next_head_valid),
    .next_head_target(next_head_target),
    .pop             (head_pop),
    .slice_credit    (slice_credit_q),
    .slice_valid     (slice_valid),
    .slice_link      (slice_link)
  );

endmodule
