`timescale 1ns/1ps

module ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        random_mode,
  input  logic        checks_on,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data,
  output int          errors
);

  // EXPECTED RESPONSES
  // flags: [0] data not checked, [1] E flag not checked, [2] may be lost on a ring reset,
  // [5] snapshot read across a core reset, [6] from the top node
  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
    logic [7:0]  flags;
  } response_t;

  response_t   expected [$];
  realtime     sampled [$];      // when the addressed node takes the data word
  realtime     reset_mark;
  realtime     reset_band;
  logic        second_word;
  logic [15:0] held_header;
  logic [15:0] last_header;
  logic [15:0] last_data;
  int          responses;
  longint      ring_cycle;
  int          in_reset;

  // Snapshot reads across a core reset, slice [0] and top [1]
  localparam real RESET_WINDOW_NS = 16.0;   // 4 ring cycles, in which the synchronised valid falls
  int          snapshot_kept [2];      // E clear with the snapshot value
  int          snapshot_window [2];    // of those, data word taken reset_band to RESET_WINDOW_NS after reset_mark
  int          snapshot_cleared [2];   // E set with 0
  int          snapshot_wrong [2];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    second_word = 1'b0;
    errors = 0;
    responses = 0;
    ring_cycle = 0;
    in_reset = 0;
    reset_mark = 1.0e12;
    reset_band = 1.0;
    for (int n = 0; n < 2; n++) begin
      snapshot_kept[n] = 0;
      snapshot_window[n] = 0;
      snapshot_cleared[n] = 0;
      snapshot_wrong[n] = 0;
    end
  end

  function automatic int pending();
    return expected.size();
  endfunction

  // SEND ONE FRAME
  // Words are driven on the falling edge so that the node samples them at the next rising edge.
  task automatic send(input logic [15:0] header, input logic [15:0] data,
                      input logic [15:0] expect_header, input logic [15:0] expect_data,
                      input logic [7:0] flags, input int gap);
    response_t response;
    response.header = expect_header;
    response.data = expect_data;
    response.flags = flags;
    @(negedge ring_clk);
    expected.push_back(response);
    sampled.push_back(sample_time(header));
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (gap) @(negedge ring_clk);
  endtask

  // Called as the header is driven. The data word follows one cycle later, and the top's input and node
  // registers come before hop 1, so the node at hop h takes it h + 1 cycles after the input register.
  function automatic realtime sample_time(input logic [15:0] header);
    return $realtime + 4.0 + 2.0 + 4.0 * (real'(header[15:12]) + 1.0);
  endfunction

  // BACK-TO-BACK FRAMES
  task automatic burst(input logic [15:0] header, input logic [15:0] data,
                       input logic [15:0] expect_header, input logic [15:0] expect_data,
                       input logic [7:0] flags, input int count);
    response_t response;
    response.header = expect_header;
    response.data = expect_data;
    response.flags = flags;
    repeat (count) begin
      @(negedge ring_clk);
      expected.push_back(response);
      sampled.push_back(sample_time(header));
      ring_in_valid = 1'b1;
      ring_in_data = header;
      @(negedge ring_clk);
      ring_in_data = data;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic random_words(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'($urandom);
      ring_in_data = 16'($urandom);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // SNAPSHOT READ ACROSS A CORE RESET
  // E clear must come with the snapshot taken before the reset, and E set with 0
  task automatic check_snapshot(input response_t front, input realtime taken);
    int   node;
    logic header_matches;
    logic flagged;
    node = int'(front.flags[6]);
    header_matches = ((held_header ^ front.header) & 16'hFDFF) == 0;
    flagged = held_header[9];
    if (header_matches && !flagged && ring_out_data == front.data) begin
      snapshot_kept[node]++;
      if (taken > reset_mark + reset_band && taken <= reset_mark + RESET_WINDOW_NS)
        snapshot_window[node]++;
    end else if (header_matches && flagged && ring_out_data == 16'h0000) begin
      snapshot_cleared[node]++;
    end else begin
      snapshot_wrong[node]++;
      if (checks_on) begin
        $display("ERROR: ring cycle %0d response %04h %04h, data word taken %0.3f ns after the core reset fell, expected %04h %04h or E set with 0",
                 ring_cycle, held_header, ring_out_data, taken - reset_mark, front.header, front.data);
        errors++;
      end
    end
  endtask

  // RESPONSE CHECK
  always @(posedge ring_clk) begin
    response_t front;
    realtime taken;
    logic [15:0] header_mask;
    logic data_checked;
    logic [15:0] data_expected;
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      second_word = 1'b0;
      in_reset++;
      if (checks_on && in_reset > 1 && ring_out_valid) begin
        $display("ERROR: ring cycle %0d ring_out_valid during ring reset", ring_cycle);
        errors++;
      end
      while (expected.size() > 0) begin
        front = expected.pop_front();
        taken = sampled.pop_front();
        if (checks_on && !front.flags[2]) begin
          $display("ERROR: ring reset with the response to header %04h still due", front.header);
          errors++;
        end
      end
    end else begin
      in_reset = 0;
    end
    if (ring_rst_n && ring_out_valid && !random_mode) begin
      if (!second_word) begin
        held_header = ring_out_data;
        second_word = 1'b1;
      end else begin
        second_word = 1'b0;
        last_header = held_header;
        last_data = ring_out_data;
        responses++;
        if (expected.size() == 0) begin
          if (checks_on) begin
            $display("ERROR: ring cycle %0d unexpected frame %04h %04h", ring_cycle, held_header, ring_out_data);
            errors++;
          end
        end else begin
          front = expected.pop_front();
          taken = sampled.pop_front();
          header_mask = front.flags[1] ? 16'hFDFF : 16'hFFFF;
          data_checked = !front.flags[0];
          data_expected = front.data;

          if (front.flags[5]) begin
            check_snapshot(front, taken);
          end else if (checks_on && (((held_header ^ front.header) & header_mask) != 0 ||
                                     (data_checked && ring_out_data != data_expected))) begin
            $display("ERROR: ring cycle %0d response %04h %04h, expected %04h %04h%s", ring_cycle,
                     held_header, ring_out_data, front.header, data_expected, data_checked ? "" : " (data not checked)");
            errors++;
          end
        end
      end
    end
  end

endmodule
