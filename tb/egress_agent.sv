`timescale 1ns/1ps

module egress_agent (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              random_mode,
  input  logic              checks_on,
  input  logic              start,          // first credit after reset may be returned
  input  logic [3:0]        valid,
  input  logic [3:0][95:0]  flit,
  output logic [3:0]        credit,
  output logic [3:0]        packet_valid,
  output logic [3:0][287:0] packet,
  output int                errors
);

  int          depth;          // credits the downstream returns after reset
  int          period;         // at most one credit every period cycles, 0 for every cycle
  logic        hold;           // withhold every credit after the first depth
  logic        random_return;
  int          start_delay;    // cycles from reset release to the first credit, 0 to wait for an ingress credit
  int          since_reset;

  int          pending [4];
  int          available [4];
  int          received [4];
  int          wait_count [4];
  int          part [4];
  logic [287:0] assembly [4];
  logic        started;
  int          initial_left [4];
  longint      cycle;
  int          in_reset;
  int          sources [4][$];   // slice of each packet since reset, in arrival order

  task automatic set_credits(input int new_depth, input int new_period, input logic new_hold, input logic new_random,
                             input int new_start_delay);
    start_delay = new_start_delay;
    depth = new_depth;
    period = new_period;
    hold = new_hold;
    random_return = new_random;
  endtask

  task automatic grant(input logic [3:0] links, input int count);
    for (int link = 0; link < 4; link++)
      if (links[link])
        initial_left[link] += count;
  endtask

  // Packets on the link alternate between its two slices, slice n first
  function automatic int merge_errors(input int link, input int count);
    int wrong = 0;
    if (sources[link].size() != count) begin
      $display("ERROR: cycle %0d egress link %0d carried %0d packets since reset, expected %0d", cycle, link,
               sources[link].size(), count);
      wrong++;
    end
    for (int n = 0; n < sources[link].size(); n++) begin
      if (sources[link][n] != link + 4 * (n % 2)) begin
        $display("ERROR: cycle %0d egress link %0d packet %0d came from slice %0d, expected slice %0d", cycle, link, n,
                 sources[link][n], link + 4 * (n % 2));
        wrong++;
      end
    end
    return wrong;
  endfunction

  initial begin
    depth = 12;
    period = 0;
    hold = 1'b0;
    random_return = 1'b0;
    start_delay = 0;
    since_reset = 0;
    errors = 0;
    cycle = 0;
    credit = '0;
    packet_valid = '0;
    started = 1'b0;
    in_reset = 0;
    for (int link = 0; link < 4; link++) begin
      pending[link] = 0;
      available[link] = 0;
      received[link] = 0;
      wait_count[link] = 0;
      part[link] = 0;
      initial_left[link] = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    packet_valid <= '0;

    if (random_mode) begin
      credit <= 4'($urandom);
    end else if (!core_rst_n) begin
      credit <= '0;
      started = 1'b0;
      since_reset = 0;
      in_reset++;
      for (int link = 0; link < 4; link++) begin
        if (checks_on && in_reset > 1 && valid[link]) begin
          $display("ERROR: cycle %0d egress link %0d valid during core reset", cycle, link);
          errors++;
        end
        pending[link] = 0;
        available[link] = 0;
        received[link] = 0;
        part[link] = 0;
        wait_count[link] = 0;
        initial_left[link] = depth;
        sources[link].delete();
      end
    end else begin
      in_reset = 0;
      since_reset++;
      if (start_delay == 0 ? start : since_reset >= start_delay)
        started = 1'b1;

      for (int link = 0; link < 4; link++) begin

        // Receive
        if (valid[link]) begin
          if (checks_on && available[link] <= 0) begin
            $display("ERROR: cycle %0d egress link %0d sends a flit without a credit", cycle, link);
            errors++;
          end
          available[link]--;
          received[link]++;
          pending[link]++;
          assembly[link][96*part[link] +: 96] = flit[link];
          if (part[link] == 0 && checks_on && flit[link][1:0] != 2'b01) begin
            $display("ERROR: cycle %0d egress link %0d packet starts with kind %0d", cycle, link, flit[link][1:0]);
            errors++;
          end
          if (part[link] == 2) begin
            part[link] = 0;
            packet_valid[link] <= 1'b1;
            packet[link] <= assembly[link];
            sources[link].push_back(int'(assembly[link][9:7] ^ assembly[link][12:10] ^ assembly[link][15:13]));
          end else begin
            part[link]++;
          end
        end

        // Return credits
        credit[link] <= 1'b0;
        if (wait_count[link] > 0)
          wait_count[link]--;
        if (started && initial_left[link] > 0) begin
          credit[link] <= 1'b1;
          initial_left[link]--;
          available[link]++;
        end else if (started && pending[link] > 0) begin
          if (!hold && wait_count[link] == 0 && (!random_return || $urandom_range(1, 0) == 1)) begin
            credit[link] <= 1'b1;
            pending[link]--;
            available[link]++;
            wait_count[link] = period;
          end
        end
      end
    end
  end

endmodule
