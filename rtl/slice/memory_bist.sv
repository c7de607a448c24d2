// March C- self test of the four partial-sum regfiles and two residual SRAMs.
module memory_bist (
  input  logic           clk,
  input  logic           rst,

  input  logic           start,
  input  logic           pipe_idle,
  input  logic           requant_idle,
  input  logic           packer_idle,
  output logic           bist_hold,
  output logic           bist_clear,

  // MACRO ACCESS
  output logic           bist_sel,
  output logic           rf_rd_en,
  output logic [6:0]     rf_rd_addr,
  output logic           rf_wr_en,
  output logic [6:0]     rf_wr_addr,
  output logic [63:0]    rf_wr_data,
  input  logic [4*64-1:0] rf_rd_data,
  output logic           rs_en,
  output logic           rs_we,
  output logic [7:0]     rs_addr,
  output logic [127:0]   rs_wdata,
  input  logic [255:0]   rs_rdata,

  output logic           done,
  output logic           running,
  output logic [5:0]     fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH
  } state_t;

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic [1:0] idle_count;

  // ELEMENT DECODE
  logic has_read;
  logic has_write;
  logic descending;
  logic read_value;
  logic write_value;
  logic do_read;
  logic do_write;
  logic last_address;
  logic element_step;

  assign has_read     = element != 3'd0;
  assign has_write    = element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign write_value  = element == 3'd1 || element == 3'd3;
  assign do_read      = state == MARCH && has_read && !write_phase;
  assign do_write     = state == MARCH && has_write && (write_phase || !has_read);
  assign last_address = descending ? address == 8'h00 : address == 8'hFF;
  assign element_step = !has_read || !has_write || write_phase;

  // MACRO DRIVE
  // The regfiles hold 128 rows, so they take part only in the lower half of the address sweep.
  assign bist_sel   = state == MARCH || state == FINISH;
  assign rf_rd_en   = do_read && !address[7];
  assign rf_rd_addr = address[6:0];
  assign rf_wr_en   = do_write && !address[7];
  assign rf_wr_addr = address[6:0];
  assign rf_wr_data = {64{write_value}};
  assign rs_en      = do_read || do_write;
  assign rs_we      = do_write;
  assign rs_addr    = address;
  assign rs_wdata   = {128{write_value}};

  // COMPARE
  logic compare_rf;
  logic compare_rs;
  logic expect_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_rf   <= 1'b0;
      compare_rs   <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      compare_rf   <= rf_rd_en;
      compare_rs   <= do_read;
      expect_value <= read_value;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= 8'h00;
      write_phase <= 1'b0;
      idle_count  <= 2'd0;
      done        <= 1'b0;
      fail        <= 6'd0;
      bist_clear  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      for (int j = 0; j < 4; j++) begin
        if (compare_rf && rf_rd_data[j*64 +: 64] != {64{expect_value}}) begin
          fail[j] <= 1'b1;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (compare_rs && rs_rdata[j*128 +: 128] != {128{expect_value}}) begin
          fail[4+j] <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            done       <= 1'b0;
            fail       <= 6'd0;
            idle_count <= 2'd0;
          end
        end

        // Idle must hold for four cycles so that a beat issued as the hold rose has shown up.
        DRAIN: begin
          if (!(pipe_idle && requant_idle && packer_idle)) begin
            idle_count <= 2'd0;
          end else if (idle_count != 2'd3) begin
            idle_count <= idle_count + 2'd1;
          end else begin
            state       <= MARCH;
            element     <= 3'd0;
            address     <= 8'h00;
            write_phase <= 1'b0;
          end
        end

        MARCH: begin
          if (!element_step) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= FINISH;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end

        default: begin
          state      <= IDLE;
          done       <= 1'b1;
          bist_clear <= 1'b1;
        end
      endcase
    end
  end

  assign running   = state != IDLE;
  assign bist_hold = state != IDLE || bist_clear;

endmodule
