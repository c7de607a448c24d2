`timescale 1ns/1ps

module result_scoreboard #(
  parameter int ENTRIES = 16384
) (
  input  logic              core_clk,
  input  logic [3:0]        packet_valid,
  input  logic [3:0][287:0] packet,
  input  logic [7:0]        epoch,
  input  logic [7:0]        released_phase,
  input  logic              ordered,
  input  logic              checks_on,
  input  logic              measure,
  output int                errors
);

  // ENTRY LAYOUT
  // [287:0] packet (flit 0 in the low bits), [290:288] slice, [303:296] epoch, [311:304] phase, [319] end
  logic [319:0] entries [ENTRIES];
  logic         matched [ENTRIES];
  int           count;
  int           results [8];
  longint       first_cycle [8];
  longint       last_cycle [8];
  longint       previous [8];   // cycle of the slice's latest result
  longint       widest [8];     // longest wait between two results since clear_gap
  longint       cycle;

  task automatic load(input string name);
    for (int n = 0; n < ENTRIES; n++) begin
      entries[n] = '0;
      matched[n] = 1'b0;
    end
    entries[0][319] = 1'b1;
    $readmemh($sformatf("tests/cases/%s_expect.hex", name), entries);
    count = 0;
    while (count < ENTRIES && !entries[count][319])
      count++;
  endtask

  function automatic int pending();
    int total = 0;
    for (int n = 0; n < count; n++)
      if (!matched[n] && entries[n][303:296] == epoch && entries[n][311:304] <= released_phase)
        total++;
    return total;
  endfunction

  task automatic report_pending();
    int shown = 0;
    for (int n = 0; n < count && shown < 8; n++) begin
      if (!matched[n] && entries[n][303:296] == epoch && entries[n][311:304] <= released_phase) begin
        $display("  result %0d due: slice %0d block %03h group %0d", n, entries[n][290:288], entries[n][16:7],
                 entries[n][6:2]);
        shown++;
      end
    end
  endtask

  task automatic clear_measure();
    for (int s = 0; s < 8; s++)
      results[s] = 0;
  endtask

  task automatic clear_gap(input int slice_index);
    previous[slice_index] = cycle;
    widest[slice_index] = 0;
  endtask

  function automatic int slice_of(input logic [9:0] address);
    logic [2:0] slice_bits;
    slice_bits = address[2:0] ^ address[5:3] ^ address[8:6];
    return int'(slice_bits);
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      results[s] = 0;
      previous[s] = 0;
      widest[s] = 0;
    end
  end

  always @(posedge core_clk) begin
    int slice_index;
    int found;
    int earlier;
    logic [9:0] address;
    cycle <= cycle + 1;
    for (int link = 0; link < 4; link++) begin
      if (packet_valid[link] && checks_on) begin
        address = packet[link][16:7];
        slice_index = slice_of(address);
        if (slice_index % 4 != link) begin
          $display("ERROR: cycle %0d result of block %03h (slice %0d) on egress link %0d", cycle, address, slice_index, link);
          errors++;
        end
        found = -1;
        earlier = -1;
        for (int n = 0; n < count && found < 0; n++) begin
          if (!matched[n] && entries[n][303:296] == epoch && int'(entries[n][290:288]) == slice_index) begin
            if (entries[n][16:7] == address)
              found = n;
            else if (earlier < 0)
              earlier = n;
          end
        end
        if (found < 0) begin
          $display("ERROR: cycle %0d unexpected result of block %03h on egress link %0d: %072h", cycle, address, link, packet[link]);
          errors++;
        end else begin
          matched[found] = 1'b1;
          if (ordered && earlier >= 0) begin
            $display("ERROR: cycle %0d slice %0d result of block %03h arrives before that of block %03h", cycle,
                     slice_index, address, entries[earlier][16:7]);
            errors++;
          end
          if (packet[link] != entries[found][287:0]) begin
            $display("ERROR: cycle %0d slice %0d block %03h result %0d differs", cycle, slice_index, address, found);
            $display("  observed scale %02h elements %064h group %0d", packet[link][31:24],
                     {packet[link][287:192], packet[link][191:96], packet[link][95:32]}, packet[link][6:2]);
            $display("  expected scale %02h elements %064h group %0d", entries[found][31:24],
                     {entries[found][287:192], entries[found][191:96], entries[found][95:32]}, entries[found][6:2]);
            errors++;
          end
        end
        if (cycle - previous[slice_index] > widest[slice_index])
          widest[slice_index] = cycle - previous[slice_index];
        previous[slice_index] = cycle;
        if (measure) begin
          if (results[slice_index] == 0)
            first_cycle[slice_index] = cycle;
          last_cycle[slice_index] = cycle;
          results[slice_index]++;
        end
      end
    end
  end

endmodule
