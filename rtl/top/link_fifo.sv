// Small first-in first-out buffer with clock-gated entries.
module link_fifo #(
  parameter int WIDTH = 192,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  // The head after this cycle's push and pop, for a consumer that registers
  // its decision one cycle ahead
  output logic             next_head_valid,
  output logic [WIDTH-1:0] next_head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0] next_write_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic [COUNT_BITS-1:0]   next_count;

  // POINTERS
  always_comb begin
    next_write_pointer = write_pointer;
    next_read_pointer  = read_pointer;
    next_count         = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    if (push) begin
      next_write_pointer = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
    if (pop) begin
      next_read_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
    if (rst) begin
      next_write_pointer = '0;
      next_read_pointer  = '0;
      next_count         = '0;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= next_write_pointer;
    read_pointer  <= next_read_pointer;
    count         <= next_count;
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_data  = entry[read_pointer];

  // LOOK-AHEAD
  // The entry written in this cycle is already the head of the next one when
  // the next read pointer points at it
  assign next_head_valid = (next_count != '0);
  assign next_head_data  = (push && (write_pointer == next_read_pointer)) ? push_data : entry[next_read_pointer];

endmodule
