// Slice port register and four-flit queue with credit return.
module ingress_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SLICE PORT
  input  logic         in_valid,
  input  logic [191:0] in_flit,
  output logic         in_credit,

  // ISSUE
  input  logic         issue_pop,
  input  logic         issue_pop2,
  output logic         head_valid,
  output logic [191:0] head_flit,
  output logic         second_valid,
  output logic [191:0] second_flit
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic         port_valid;
  logic [191:0] port_flit;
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
    port_flit <= in_flit;
  end

  // QUEUE STATE
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   count;
  logic [191:0] entry [DEPTH];

  // HEAD AND SECOND
  // With an empty queue the port register is the head, and with one entry it is the second.
  // The second flit's data is taken from the queue alone, because the tail of an MXFP8 pair is read
  // only by beats 2 and 3, and by then it has moved from the port register into the queue.
  assign head_valid   = count != 3'd0 || port_valid;
  assign head_flit    = (count == 3'd0) ? port_flit : entry[read_pointer];
  assign second_valid = count >= 3'd2 || (count == 3'd1 && port_valid);
  assign second_flit  = entry[read_pointer + 2'd1];

  // POP AND PUSH
  logic [1:0] removed;
  logic       port_taken;
  logic       push;
  logic [1:0] queue_removed;

  assign removed       = issue_pop2 ? 2'd2 : {1'b0, issue_pop};
  assign port_taken    = (count == 3'd0 && removed != 2'd0) || (count == 3'd1 && removed == 2'd2);
  assign push          = port_valid && !port_taken;
  assign queue_removed = removed - 2'(port_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 3'd0;
    end else begin
      read_pointer  <= read_pointer + queue_removed;
      write_pointer <= write_pointer + 2'(push);
      count         <= count + 3'(push) - 3'(queue_removed);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic entry_clk;

    clock_gate entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    logic [191:0] flit;

    always_ff @(posedge entry_clk) begin
      flit <= port_flit;
    end

    assign entry[i] = flit;
  end

  // CREDIT RETURN
  // The pending count starts at the queue depth, so the sender is granted its credits after reset
  logic [2:0] credit_pending;
  logic       credit_send;

  assign credit_send = credit_pending != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= 3'(DEPTH);
      in_credit      <= 1'b0;
    end else begin
      credit_pending <= credit_pending + 3'(removed) - 3'(credit_send);
      in_credit      <= credit_send;
    end
  end

endmodule
