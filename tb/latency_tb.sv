`timescale 1ns/1ps

module latency_tb;

  localparam int ROUNDS = 6;

  // CLOCKS AND RESETS
  real  period_ns;
  int   limit;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("limit=%d", limit))
      limit = 8;
  end

  always #(period_ns / 2.0) core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // DUT
  logic [3:0]        ingress_valid = '0;
  logic [3:0][191:0] ingress_flit = '0;
  logic [3:0]        ingress_credit;
  logic [3:0]        egress_valid;
  logic [3:0][95:0]  egress_flit;
  logic              ring_in_valid;
  logic [15:0]       ring_in_data;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic [254:0]      scan_out;
  int                ring_errors;

  allreduce_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_clk         (1'b0),
    .ingress_0_valid  (ingress_valid[0]),
    .ingress_0_flit   (ingress_flit[0]),
    .ingress_0_credit (ingress_credit[0]),
    .ingress_1_valid  (ingress_valid[1]),
    .ingress_1_flit   (ingress_flit[1]),
    .ingress_1_credit (ingress_credit[1]),
    .ingress_2_valid  (ingress_valid[2]),
    .ingress_2_flit   (ingress_flit[2]),
    .ingress_2_credit (ingress_credit[2]),
    .ingress_3_valid  (ingress_valid[3]),
    .ingress_3_flit   (ingress_flit[3]),
    .ingress_3_credit (ingress_credit[3]),
    .egress_0_valid   (egress_valid[0]),
    .egress_0_flit    (egress_flit[0]),
    .egress_0_credit  (1'b1),
    .egress_1_valid   (egress_valid[1]),
    .egress_1_flit    (egress_flit[1]),
    .egress_1_credit  (1'b1),
    .egress_2_valid   (egress_valid[2]),
    .egress_2_flit    (egress_flit[2]),
    .egress_2_credit  (1'b1),
    .egress_3_valid   (egress_valid[3]),
    .egress_3_flit    (egress_flit[3]),
    .egress_3_credit  (1'b1),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_in          (255'b0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0)
  );

  ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .random_mode    (1'b0),
    .checks_on      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors)
  );

  // PARTIAL-SUM WRITE PROBES
  // Every beat writes all four regfiles of its row, so regfile 0 stands for the row.
  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_row;

  assign write_enable[0] = dut.u_slice_0.regfile[0].memory.wr_en;
  assign write_enable[1] = dut.u_slice_1.regfile[0].memory.wr_en;
  assign write_enable[2] = dut.u_slice_2.regfile[0].memory.wr_en;
  assign write_enable[3] = dut.u_slice_3.regfile[0].memory.wr_en;
  assign write_enable[4] = dut.u_slice_4.regfile[0].memory.wr_en;
  assign write_enable[5] = dut.u_slice_5.regfile[0].memory.wr_en;
  assign write_enable[6] = dut.u_slice_6.regfile[0].memory.wr_en;
  assign write_enable[7] = dut.u_slice_7.regfile[0].memory.wr_en;
  assign write_row[0] = dut.u_slice_0.regfile[0].memory.wr_addr;
  assign write_row[1] = dut.u_slice_1.regfile[0].memory.wr_addr;
  assign write_row[2] = dut.u_slice_2.regfile[0].memory.wr_addr;
  assign write_row[3] = dut.u_slice_3.regfile[0].memory.wr_addr;
  assign write_row[4] = dut.u_slice_4.regfile[0].memory.wr_addr;
  assign write_row[5] = dut.u_slice_5.regfile[0].memory.wr_addr;
  assign write_row[6] = dut.u_slice_6.regfile[0].memory.wr_addr;
  assign write_row[7] = dut.u_slice_7.regfile[0].memory.wr_addr;

  // Edge of the last write of each beat, per slice
  longint cycle = 0;
  longint beat_written [8][4];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 8; s++)
      if (write_enable[s])
        beat_written[s][write_row[s][1:0]] = cycle + 1;
  end

  // STIMULUS
  int passed = 0;
  int failed = 0;
  int worst = 0;
  int credits [4];

  always @(posedge core_clk)
    for (int link = 0; link < 4; link++)
      if (ingress_credit[link])
        credits[link]++;

  function automatic logic [9:0] address_of(input int slice_index, input int local_block);
    logic [6:0] block;
    block = 7'(local_block);
    return {block, 3'(slice_index) ^ block[2:0] ^ block[5:3]};
  endfunction

  task automatic check(input string what, input int slice_index, input int beat, input longint presented);
    longint latency;
    latency = beat_written[slice_index][beat] - presented;
    if (beat_written[slice_index][beat] < presented || latency > limit) begin
      $display("late: %s slice %0d beat %0d presented at cycle %0d, last write %0d cycles later (limit %0d)",
               what, slice_index, beat, presented, latency, limit);
      failed++;
    end else begin
      passed++;
    end
    if (latency > worst && beat_written[slice_index][beat] >= presented)
      worst = int'(latency);
  endtask

  // A flit presented in cycle c is driven after edge c and sampled at edge c + 1
  task automatic present(input int link, input logic [191:0] flit, output longint presented);
    while (credits[link] == 0)
      @(negedge core_clk);
    credits[link]--;
    ingress_valid[link] = 1'b1;
    ingress_flit[link] = flit;
    presented = cycle;
    @(negedge core_clk);
    ingress_valid[link] = 1'b0;
  endtask

  task automatic clear_beats(input int slice_index);
    for (int beat = 0; beat < 4; beat++)
      beat_written[slice_index][beat] = -1;
  endtask

  initial begin
    logic [191:0] flit;
    logic [9:0]   address;
    longint       head_cycle;
    longint       tail_cycle;
    int           link;
    int           last_beat;
    logic [3:0]   beats;

    for (int n = 0; n < 4; n++)
      credits[n] = 0;
    #20;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // Group 0 expects 64 contributions, so no flit below is a last contribution
    u_ring.send({4'h0, 2'b10, 1'b0, 9'h000}, 16'h00C0, {4'h0, 2'b10, 1'b0, 9'h000}, 16'h00C0, 8'h00, 6);
    u_ring.send({4'h0, 2'b10, 1'b0, 9'h020}, 16'h2000, {4'h0, 2'b10, 1'b0, 9'h020}, 16'h2000, 8'h00, 6);
    repeat (40) @(posedge ring_clk);

    for (int round = 0; round < ROUNDS; round++) begin
      for (int s = 0; s < 8; s++) begin
        link = (s + round) % 4;
        address = address_of(s, round % 3);

        // Top-k flit with pairs in a random set of beats
        beats = 4'($urandom_range(15, 1));
        flit = '0;
        flit[1:0] = 2'b11;
        flit[16:7] = address;
        flit[20:17] = 4'd8;
        last_beat = 0;
        for (int j = 0; j < 8; j++) begin
          int beat;
          beat = j % 4;
          while (!beats[beat])
            beat = (beat + 1) % 4;
          if (beat > last_beat)
            last_beat = beat;
          flit[24 + 21*j +: 21] = {5'(beat * 8 + $urandom_range(7, 0)), 1'b0, 8'd120, 7'($urandom)};
        end
        clear_beats(s);
        present(link, flit, head_cycle);
        repeat (20) @(negedge core_clk);
        check("top-k flit", s, last_beat, head_cycle);

        // MXFP8 head and tail on consecutive cycles
        flit = '0;
        flit[1:0] = 2'b01;
        flit[16:7] = address;
        flit[31:24] = 8'd127;
        for (int i = 0; i < 20; i++)
          flit[32 + 8*i +: 8] = 8'($urandom_range(126, 1));
        clear_beats(s);
        present(link, flit, head_cycle);
        flit[1:0] = 2'b10;
        for (int i = 0; i < 12; i++)
          flit[32 + 8*i +: 8] = 8'($urandom_range(126, 1));
        flit[191:128] = '0;
        present(link, flit, tail_cycle);
        repeat (20) @(negedge core_clk);
        check("MXFP8 head", s, 2, head_cycle);
        check("MXFP8 tail", s, 3, tail_cycle);
      end
    end

    if (ring_errors != 0) begin
      $display("ring configuration failed");
      failed++;
    end
    $display("worst latency %0d cycles, limit %0d", worst, limit);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
