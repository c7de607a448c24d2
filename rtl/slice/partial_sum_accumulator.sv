// Read, add and forward over the partial-sum regfiles.
module partial_sum_accumulator #(
  parameter int LANES    = 8,
  parameter int ROW_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // BEAT FROM ISSUE
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic [4:0]            beat_slot,
  input  logic                  beat_last,
  input  logic                  beat_first_of_block,
  input  logic [7:0]            beat_be,
  input  logic [4:0]            beat_group,
  input  logic [9:0]            beat_block,

  // CONTRIBUTION FROM DECODER
  input  logic [LANES*32-1:0]   lane_c,
  input  logic [LANES-1:0]      lane_ovf,

  // REGFILES
  output logic                  rf_rd_en,
  output logic [ROW_BITS-1:0]   rf_rd_addr,
  input  logic [LANES*32-1:0]   rf_rd_data,
  output logic                  rf_wr_en,
  output logic [ROW_BITS-1:0]   rf_wr_addr,
  output logic [LANES*32-1:0]   rf_wr_data,

  // REQUANTIZER
  output logic                  rq_valid,
  output logic [1:0]            rq_beat,
  output logic [LANES*32-1:0]   rq_sum,
  output logic [7:0]            rq_be,
  output logic [4:0]            rq_group,
  output logic [9:0]            rq_block,

  output logic [3:0]            ev_overflow_lanes,
  input  logic                  bist_clear
);

  localparam int ROWS = 1 << ROW_BITS;

  // FRESH ROWS
  logic [ROWS-1:0] fresh_row;

  // STAGE R
  logic                r_valid;
  logic [ROW_BITS-1:0] r_row;
  logic                r_last;
  logic                r_first;
  logic [7:0]          r_be;
  logic [4:0]          r_group;
  logic [9:0]          r_block;
  logic                r_forward;
  logic                r_fresh;

  // STAGE A
  logic                a_valid;
  logic [ROW_BITS-1:0] a_row;
  logic                a_last;
  logic                a_forward;
  logic                a_read;
  logic [7:0]          a_be;
  logic [4:0]          a_group;
  logic [9:0]          a_block;
  logic                a_write;

  logic [LANES*32-1:0] copy_sum;
  logic [LANES-1:0]    overflow_flags;

  // R REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_row   <= {beat_slot, beat_index};
    r_last  <= beat_last;
    r_first <= beat_first_of_block;
    r_be    <= beat_be;
    r_group <= beat_group;
    r_block <= beat_block;
  end

  // The row written at this edge reads from the copy register, and a fresh row reads as zero.
  // A first beat sets its slot's fresh bits only at the end of stage R, so it counts as fresh itself.
  assign a_write   = a_valid && !a_last;
  assign r_forward = a_write && a_row == r_row;
  assign r_fresh   = (fresh_row[r_row] || r_first) && !r_forward;

  assign rf_rd_en   = r_valid && !r_forward && !r_fresh;
  assign rf_rd_addr = r_row;

  // A REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_row     <= r_row;
    a_last    <= r_last;
    a_forward <= r_forward;
    a_read    <= !r_forward && !r_fresh;
    a_be      <= r_be;
    a_group   <= r_group;
    a_block   <= r_block;
  end

  // ADD AND SATURATE
  // Only operands of equal sign can overflow, and then the sum's sign bit alone picks the limit.
  // The sign cases are known before the carries, so saturation adds one gate after the adder.
  logic [LANES*32-1:0] lane_sum;
  logic [LANES-1:0]    add_ovf;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [31:0] operand;
    logic [31:0] addend;
    logic [31:0] raw_sum;
    logic        both_positive;
    logic        both_negative;
    logic        high;
    logic        low;

    assign operand = ({32{a_forward}} & copy_sum[l*32 +: 32]) | ({32{a_read}} & rf_rd_data[l*32 +: 32]);
    assign addend  = lane_c[l*32 +: 32];

    prefix_adder #(.WIDTH(32)) adder (
      .a       (operand),
      .b       (addend),
      .sum     (raw_sum),
      .overflow(add_ovf[l])
    );

    assign both_positive = !operand[31] && !addend[31];
    assign both_negative = operand[31] && addend[31];
    assign high          = both_positive && raw_sum[31];
    assign low           = both_negative && !raw_sum[31];

    assign lane_sum[l*32 +: 31] = (raw_sum[30:0] | {31{high}}) & ~{31{low}};
    assign lane_sum[l*32 + 31]  = both_negative || (raw_sum[31] && !both_positive);
  end

  assign rf_wr_en   = a_write;
  assign rf_wr_addr = a_row;
  assign rf_wr_data = lane_sum;

  // COPY REGISTER
  // Beats of a last contribution load it too, which is harmless because only a write beat is ever forwarded.
  logic copy_clk;

  clock_gate copy_gate (
    .clk        (clk),
    .enable     (a_valid),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_sum <= lane_sum;
  end

  // FRESH BIT UPDATE
  // An allocation sets its rows after any write to them at the same edge, which is a beat of a slot freed by command.
  // The set comes from stage R, one edge after issue, and still follows every such write.
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fresh_row <= '1;
    end else begin
      // Constant selects per row, because Verilator misreads the Yosys form of a variable-base part-select write.
      for (int row = 0; row < ROWS; row++) begin
        if (a_write && a_row == ROW_BITS'(row))
          fresh_row[row] <= 1'b0;
      end
      for (int s = 0; s < ROWS / 4; s++) begin
        if (r_valid && r_first && r_row[ROW_BITS-1:2] == (ROW_BITS-2)'(s))
          fresh_row[s*4 +: 4] <= 4'b1111;
      end
    end
  end

  // REQUANTIZER OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid       <= 1'b0;
      overflow_flags <= '0;
    end else begin
      rq_valid       <= a_valid && a_last;
      overflow_flags <= {LANES{a_valid}} & (lane_ovf | add_ovf);
    end
  end

  always_ff @(posedge clk) begin
    rq_beat  <= a_row[1:0];
    rq_be    <= a_be;
    rq_group <= a_group;
    rq_block <= a_block;
  end

  assign rq_sum = copy_sum;

  // OVERFLOW COUNT
  always_comb begin
    ev_overflow_lanes = 4'd0;
    for (int l = 0; l < LANES; l++)
      ev_overflow_lanes = ev_overflow_lanes + 4'(overflow_flags[l]);
  end

endmodule
