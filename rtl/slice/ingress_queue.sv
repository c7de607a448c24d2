// Slice port register and four-flit queue with credit return.
module ingress_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SLICE PORT
  input  logic         in_valid,
  input  logic [191:0] in_flit,
  input  logic [7:0]   in_scale,
  output logic         in_credit,

  // ISSUE
  input  logic         issue_pop,
  input  logic         issue_pop2,
  output logic         head_valid,
  output logic [191:0] head_flit,
  output logic [7:0]   head_scale,
  output logic         second_valid,
  output logic [191:0] second_flit
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic         port_valid;
  logic [199:0] port_word;        // {scale, flit}
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  clock_gate port_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= {in_scale, in_flit};
  end

  // QUEUE STATE
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic [DEPTH-1:0] write_onehot;
  logic [DEPTH:0]   head_select;     // entries, then the port register
  logic [DEPTH-1:0] second_select;
  logic [199:0]     entry [DEPTH];

  // HEAD AND SECOND
  // With an empty queue the port register is the head, and with one entry it is the second.
  // The second flit's data is taken from the queue alone, because the tail of an MXFP8 pair is read
  // only by beats 2 and 3, and by then it has moved from the port register into the queue.
  // The selects are registered one-hot so that the head costs one AND-OR level.
  logic [199:0] head_word;
  logic [199:0] second_word;

  always_comb begin
    head_word   = port_word & {200{head_select[DEPTH]}};
    second_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word   = head_word | (entry[i] & {200{head_select[i]}});
      second_word = second_word | (entry[i] & {200{second_select[i]}});
    end
  end

  assign head_valid   = count != 3'd0 || port_valid;
  assign head_flit    = head_word[191:0];
  assign head_scale   = head_word[199:192];
  assign second_valid = count >= 3'd2 || (count == 3'd1 && port_valid);
  assign second_flit  = second_word[191:0];

  // NEXT STATE PER POP COUNT
  // Each outcome of issue is prepared from registered state, and the late pop only selects one.
  logic [1:0]       next_read_pointer  [3];
  logic [1:0]       next_write_pointer [3];
  logic [2:0]       next_count         [3];
  logic [DEPTH-1:0] next_write_onehot  [3];
  logic [DEPTH:0]   next_head_select   [3];
  logic [DEPTH-1:0] next_second_select [3];
  logic [2:0]       next_credit        [3];
  logic [2:0]       credit_pending;
  logic             credit_send;

  assign credit_send = credit_pending != 3'd0;

  for (genvar r = 0; r < 3; r++) begin : outcome
    logic       port_taken;
    logic       push;
    logic [1:0] queue_removed;

    assign port_taken    = (count == 3'd0 && r != 0) || (count == 3'd1 && r == 2);
    assign push          = port_valid && !port_taken;
    assign queue_removed = 2'(r) - 2'(port_taken);

    assign next_read_pointer[r]  = read_pointer + queue_removed;
    assign next_write_pointer[r] = write_pointer + 2'(push);
    assign next_count[r]         = count + 3'(push) - 3'(queue_removed);
    assign next_credit[r]        = credit_pending + 3'(r) - 3'(credit_send);

    for (genvar i = 0; i < DEPTH; i++) begin : select
      assign next_write_onehot[r][i]  = next_write_pointer[r] == 2'(i);
      assign next_head_select[r][i]   = next_count[r] != 3'd0 && next_read_pointer[r] == 2'(i);
      assign next_second_select[r][i] = next_read_pointer[r] + 2'd1 == 2'(i);
    end

    assign next_head_select[r][DEPTH] = next_count[r] == 3'd0;
  end

  // POP AND PUSH
  logic [2:0] removed_onehot;

  assign removed_onehot = {issue_pop2, issue_pop && !issue_pop2, !issue_pop && !issue_pop2};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer   <= 2'd0;
      write_pointer  <= 2'd0;
      count          <= 3'd0;
      write_onehot   <= 4'b0001;
      head_select    <= 5'b10000;
      second_select  <= 4'b0010;
      credit_pending <= 3'(DEPTH);
    end else begin
      read_pointer   <= '0;
      write_pointer  <= '0;
      count          <= '0;
      write_onehot   <= '0;
      head_select    <= '0;
      second_select  <= '0;
      credit_pending <= '0;
      for (int r = 0; r < 3; r++) begin
        if (removed_onehot[r]) begin
          read_pointer   <= next_read_pointer[r];
          write_pointer  <= next_write_pointer[r];
          count          <= next_count[r];
          write_onehot   <= next_write_onehot[r];
          head_select    <= next_head_select[r];
          second_select  <= next_second_select[r];
          credit_pending <= next_credit[r];
        end
      end
    end
  end

  // ENTRIES
  // The port flit is written at the write pointer even when issue takes it straight from the port.
  // That entry is free then, because the port register is only valid while the queue has room.
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic         entry_clk;
    logic [199:0] word;

    clock_gate entry_gate (
      .clk        (clk),
      .enable     (port_valid && write_onehot[i]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_word;
    end

    assign entry[i] = word;
  end

  // CREDIT RETURN
  // The pending count starts at the queue depth, so the sender is granted its credits after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= credit_send;
    end
  end

endmodule
