// Credit pulse generator that returns a buffer's full depth after reset.
module link_credit_return #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic release_slot,   // one entry freed this cycle
  output logic credit
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] owed;
  logic                  issue;

  // Owed credits
  // A slot freed while the reset credits are still going out is added to the count,
  // so no credit is lost when the sender starts before the last reset pulse.
  assign issue = release_slot || (owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed   <= COUNT_BITS'(CREDITS);
      credit <= 1'b0;
    end else begin
      owed   <= owed + COUNT_BITS'(release_slot) - COUNT_BITS'(issue);
      credit <= issue;
    end
  end

endmodule
