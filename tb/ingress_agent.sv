`timescale 1ns/1ps

module ingress_agent #(
  parameter int ENTRIES = 8192
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [7:0]        released_phase,
  input  logic              random_mode,
  input  logic              checks_on,
  input  logic              measure,
  output logic [3:0]        valid,
  output logic [3:0][191:0] flit,
  input  logic [3:0]        credit,
  input  logic [3:0]        close_valid,   // a result packet arrived on egress link n
  input  logic [3:0][2:0]   close_slice,
  input  logic [3:0][6:0]   close_block,
  output logic              idle,
  output int                errors
);

  // ENTRY LAYOUT
  // [191:0] flit, [199:192] gap, [207:200] phase, [208] may open its block,
  // [209] first flit of a contribution, [212:210] slice, [217:213] group, [255] end
  logic [255:0] entries [4*ENTRIES];

  int        index [4];
  int        gap_count [4];
  int        credits [4];
  int        since_reset;
  int        in_reset;
  int        open_count [8][32];
  int        open_limit [32];
  logic      block_open [8][128];
  int        block_group [8][128];
  int        sent [4];
  int        contributions [8];
  longint    first_cycle [8];
  longint    last_cycle [8];
  longint    cycle;
  logic      reset_seen;

  // LOADING
  task automatic load(input string name);
    string file;
    for (int n = 0; n < 4*ENTRIES; n++)
      entries[n] = '0;
    for (int link = 0; link < 4; link++) begin
      entries[link*ENTRIES][255] = 1'b1;
      file = $sformatf("tests/cases/%s_link%0d.hex", name, link);
      $readmemh(file, entries, link*ENTRIES, link*ENTRIES + ENTRIES - 1);
    end
    for (int g = 0; g < 32; g++)
      open_limit[g] = 0;
  endtask

  task automatic clear_measure();
    for (int s = 0; s < 8; s++)
      contributions[s] = 0;
  endtask

  task automatic set_open_limit(input int group, input int limit);
    open_limit[group] = limit;
  endtask

  function automatic logic [255:0] head_entry(input int link);
    return entries[link*ENTRIES + index[link]];
  endfunction

  function automatic logic released(input int link);
    logic [255:0] entry;
    entry = head_entry(link);
    return !entry[255] && entry[207:200] <= released_phase;
  endfunction

  always_comb begin
    idle = 1'b1;
    for (int link = 0; link < 4; link++)
      if (released(link))
        idle = 1'b0;
  end

  // CREDITS AND SENDING
  initial begin
    errors = 0;
    cycle = 0;
    valid = '0;
    flit = '0;
    reset_seen = 1'b0;
    since_reset = 0;
    in_reset = 0;
    for (int link = 0; link < 4; link++) begin
      index[link] = 0;
      gap_count[link] = 0;
      credits[link] = 0;
      sent[link] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      contributions[s] = 0;
      for (int g = 0; g < 32; g++)
        open_count[s][g] = 0;
      for (int b = 0; b < 128; b++)
        block_open[s][b] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    logic [255:0] entry;
    int slice_index;
    int group;
    int block;
    logic opening;

    cycle <= cycle + 1;

    if (random_mode) begin
      for (int link = 0; link < 4; link++) begin
        valid[link] <= 1'($urandom);
        flit[link] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end else if (!core_rst_n) begin
      valid <= '0;
      reset_seen = 1'b1;
      since_reset = 0;
      in_reset++;
      for (int link = 0; link < 4; link++) begin
        if (checks_on && in_reset > 1 && credit[link]) begin
          $display("ERROR: cycle %0d link %0d returns a credit during core reset", cycle, link);
          errors++;
        end
        credits[link] = 0;
        gap_count[link] = 0;
        while (released(link))
          index[link]++;
      end
      for (int s = 0; s < 8; s++) begin
        for (int g = 0; g < 32; g++)
          open_count[s][g] = 0;
        for (int b = 0; b < 128; b++)
          block_open[s][b] = 1'b0;
      end
    end else begin
      since_reset++;
      in_reset = 0;

      // Results close blocks
      for (int link = 0; link < 4; link++) begin
        if (close_valid[link] && block_open[close_slice[link]][close_block[link]]) begin
          block_open[close_slice[link]][close_block[link]] = 1'b0;
          open_count[close_slice[link]][block_group[close_slice[link]][close_block[link]]]--;
        end
      end

      for (int link = 0; link < 4; link++) begin
        valid[link] <= 1'b0;
        if (credit[link]) begin
          if (checks_on && since_reset <= 2) begin
            $display("ERROR: cycle %0d link %0d returns a credit %0d cycles after core reset, inside the synchroniser", cycle, link, since_reset);
            errors++;
          end
          credits[link]++;
          if (checks_on && credits[link] > 4) begin
            $display("ERROR: cycle %0d link %0d holds %0d credits, more than the ingress FIFO depth", cycle, link, credits[link]);
            errors++;
          end
        end

        if (released(link)) begin
          entry = head_entry(link);
          slice_index = int'(entry[212:210]);
          group = int'(entry[217:213]);
          block = int'(entry[16:10]);
          opening = entry[208] && !block_open[slice_index][block];
          if (gap_count[link] < int'(entry[199:192])) begin
            gap_count[link]++;
          end else if (credits[link] > 0 &&
                       (!opening || open_limit[group] == 0 || open_count[slice_index][group] < open_limit[group])) begin
            valid[link] <= 1'b1;
            flit[link] <= entry[191:0];
            credits[link]--;
            index[link]++;
            sent[link]++;
            gap_count[link] = 0;
            if (opening) begin
              block_open[slice_index][block] = 1'b1;
              block_group[slice_index][block] = group;
              open_count[slice_index][group]++;
            end
            if (entry[209] && measure) begin
              if (contributions[slice_index] == 0)
                first_cycle[slice_index] = cycle;
              last_cycle[slice_index] = cycle;
              contributions[slice_index]++;
            end
          end
        end
      end
    end
  end

endmodule
