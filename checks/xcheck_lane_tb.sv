// =============================================================================
// xcheck_lane_tb.sv
// Unknown control outputs of psptx_lane after reset
// =============================================================================

`timescale 1ps/1ps

module xcheck_lane_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES    = 1500;
  localparam logic [2:0] LANE  = 3'd2;

  logic         cclk = 1'b0;
  logic         pclk = 1'b0;
  logic         crst_n = 1'b1;
  logic         prst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic [2:0]   lane_id = LANE;

  logic         west_beat_valid = 1'b0;
  logic [2:0]   west_beat_lane = '0;
  logic         west_beat_sop = 1'b0;
  logic         west_beat_eop = 1'b0;
  logic [4:0]   west_beat_bytes = '0;
  logic [127:0] west_beat_data = '0;
  logic         east_beat_valid;
  logic [2:0]   east_beat_lane;
  logic         east_beat_sop;
  logic         east_beat_eop;
  logic [4:0]   east_beat_bytes;
  logic [127:0] east_beat_data;

  logic         west_desc_valid = 1'b0;
  logic [2:0]   west_desc_lane = '0;
  logic         west_desc_key = 1'b0;
  logic         west_desc_seq = 1'b0;
  logic         west_desc_drop = 1'b0;
  logic [182:0] west_desc_data = '0;
  logic         east_desc_valid;
  logic [2:0]   east_desc_lane;
  logic         east_desc_key;
  logic         east_desc_seq;
  logic         east_desc_drop;
  logic [182:0] east_desc_data;

  logic [7:0]   west_link_stop = '0;
  logic [7:0]   east_link_stop;

  // The lanes to the east are idle and ready.
  logic [6:0]   east_ret_valid = '0;
  logic [6:0]   east_ret_last = '0;
  logic [6:0]   east_ret_drop = '0;
  logic [6:0]   east_ret_user = '0;
  logic [6:0]   east_ret_credit = '0;
  logic [6:0]   east_ret_ready = '1;
  logic [13:0]  east_ret_bytes = '0;
  logic [223:0] east_ret_data = '0;
  logic [7:0]   west_ret_valid;
  logic [7:0]   west_ret_last;
  logic [7:0]   west_ret_drop;
  logic [7:0]   west_ret_user;
  logic [7:0]   west_ret_credit;
  logic [7:0]   west_ret_ready;
  logic [15:0]  west_ret_bytes;
  logic [255:0] west_ret_data;

  psptx_lane dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #500 cclk = ~cclk;
  always #625 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  localparam int SIGNALS = 15;
  string names [SIGNALS] = '{
    "west_ret_valid", "west_ret_last", "west_ret_credit", "west_ret_ready",
    "east_beat_valid", "east_beat_lane", "east_beat_sop", "east_beat_eop",
    "east_beat_bytes", "east_desc_valid", "east_desc_lane", "east_desc_key",
    "east_desc_seq", "east_desc_drop", "east_link_stop"
  };
  int unknown [SIGNALS];
  int checked_cycles = 0;
  int traffic = 0;
  bit checking = 1'b0;

  function automatic logic [SIGNALS-1:0] unknown_now();
    unknown_now = {
      $isunknown(east_link_stop), $isunknown(east_desc_drop), $isunknown(east_desc_seq),
      $isunknown(east_desc_key), $isunknown(east_desc_lane), $isunknown(east_desc_valid),
      $isunknown(east_beat_bytes), $isunknown(east_beat_eop), $isunknown(east_beat_sop),
      $isunknown(east_beat_lane), $isunknown(east_beat_valid), $isunknown(west_ret_ready),
      $isunknown(west_ret_credit), $isunknown(west_ret_last), $isunknown(west_ret_valid)
    };
  endfunction

  always @(negedge pclk) begin
    if (checking) begin
      logic [SIGNALS-1:0] now;
      now = unknown_now();
      checked_cycles++;
      if (west_ret_valid[0] === 1'b1) traffic++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (now[index]) begin
          if (unknown[index] == 0) $display("first unknown %s at %0t ps", names[index], $time);
          unknown[index]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  int beat_credits = 0;

  always @(posedge pclk) begin
    if (west_ret_credit[0] === 1'b1) beat_credits++;
  end

  // Fields and key of one packet (sequence 0), then its two beats.
  task automatic send_packet();
    wait (west_ret_ready[0] === 1'b1 && beat_credits >= 2);
    @(posedge pclk);
    west_desc_valid <= 1'b1;
    west_desc_lane  <= LANE;
    west_desc_key   <= 1'b0;
    west_desc_seq   <= 1'b0;
    west_desc_drop  <= 1'b0;
    west_desc_data  <= {32'h0000_0011, 64'd7, 64'd0, 8'd17, 8'd0, 6'd0, 1'b0};
    @(posedge pclk);
    west_desc_key   <= 1'b1;
    west_desc_data  <= {55'd0, 128'h000102030405060708090A0B0C0D0E0F};
    @(posedge pclk);
    west_desc_valid <= 1'b0;
    west_desc_key   <= 1'b0;
    west_desc_data  <= '0;
    west_beat_valid <= 1'b1;
    west_beat_lane  <= LANE;
    west_beat_sop   <= 1'b1;
    west_beat_eop   <= 1'b0;
    west_beat_bytes <= 5'd16;
    west_beat_data  <= {16{8'h5A}};
    @(posedge pclk);
    west_beat_sop   <= 1'b0;
    west_beat_eop   <= 1'b1;
    west_beat_data  <= {16{8'hA5}};
    @(posedge pclk);
    west_beat_valid <= 1'b0;
    west_beat_eop   <= 1'b0;
    west_beat_data  <= '0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The resets start high and fall at 100 ps, before the first clock edge,
  // because the kit's flop models clear on the falling edge of their reset
  // pin and not on its level.
  initial begin
    #100;
    crst_n = 1'b0;
    prst_n = 1'b0;
    #50000;
    @(negedge pclk);
    crst_n = 1'b1;
    prst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    send_packet();
    repeat (RUN_CYCLES) @(posedge pclk);
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%-56s %0d of %0d cycles unknown     %s", {"xcheck/psptx_lane/", names[index]},
               unknown[index], checked_cycles, unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0) failed++;
    end
    $display("%-56s %0d link words     INFO", "xcheck/psptx_lane/traffic", traffic);
    if (checked_cycles == 0) begin
      $display("%-56s no cycle checked     FAIL", "xcheck/psptx_lane/cycles");
      failed++;
    end
    if (failed != 0) $error("xcheck: %0d outputs unknown after reset", failed);
  endtask

  // A stalled sequence still reports what it checked.
  initial begin
    #20000000;
    report();
    $display("%-56s time limit reached     FAIL", "xcheck/psptx_lane/run");
    $fatal(1, "xcheck: time limit");
  end

endmodule
