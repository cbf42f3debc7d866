// =============================================================================
// xcheck_psptx_tb.sv
// Unknown control outputs of psptx after reset
// =============================================================================

`timescale 1ps/1ps

module xcheck_psptx_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES    = 1500;

  logic         cclk = 1'b0;
  logic         pclk = 1'b0;
  logic         sclk = 1'b0;
  logic         crst_n = 1'b1;
  logic         prst_n = 1'b1;
  logic         arst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic         aclk_out;

  logic         ing_valid = 1'b0;
  logic [2:0]   ing_lane = '0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [4:0]   ing_bytes = '0;
  logic [127:0] ing_data = '0;
  logic [31:0]  ing_spi = '0;
  logic [5:0]   ing_crypt_off = '0;
  logic [7:0]   ing_ins_off = '0;
  logic [7:0]   ing_next_hdr = '0;
  logic         ing_vc_valid = 1'b0;
  logic [63:0]  ing_vc = '0;
  logic [7:0]   ing_credit;
  logic [7:0]   ing_start_credit;
  logic [7:0]   ing_ready;

  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic         eg_tlast;
  logic         eg_tuser;
  logic         eg_tvalid;
  logic         eg_tready = 1'b1;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  psptx dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #500  cclk = ~cclk;
  always #625  pclk = ~pclk;
  always #5000 sclk = ~sclk;

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  localparam int SIGNALS = 15;
  string names [SIGNALS] = '{
    "ing_credit", "ing_start_credit", "ing_ready", "eg_tvalid", "eg_tlast",
    "eg_tuser", "eg_tkeep", "axil_awready", "axil_wready", "axil_bvalid",
    "axil_bresp", "axil_arready", "axil_rvalid", "axil_rresp", "aclk_out"
  };
  int unknown [SIGNALS];
  int checked_cycles = 0;
  int traffic = 0;
  bit checking = 1'b0;

  function automatic logic [SIGNALS-1:0] unknown_now();
    unknown_now = {
      $isunknown(aclk_out), $isunknown(axil_rresp),
      $isunknown(axil_rvalid), $isunknown(axil_arready), $isunknown(axil_bresp),
      $isunknown(axil_bvalid), $isunknown(axil_wready), $isunknown(axil_awready),
      $isunknown(eg_tkeep), $isunknown(eg_tuser), $isunknown(eg_tlast),
      $isunknown(eg_tvalid), $isunknown(ing_ready), $isunknown(ing_start_credit),
      $isunknown(ing_credit)
    };
  endfunction

  // Outputs are sampled at the falling edge of pclk, half a cycle away from
  // every pclk and aclk edge.
  always @(negedge pclk) begin
    if (checking) begin
      logic [SIGNALS-1:0] now;
      now = unknown_now();
      checked_cycles++;
      if (eg_tvalid === 1'b1 && eg_tready === 1'b1) traffic++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (now[index]) begin
          if (unknown[index] == 0) $display("first unknown %s at %0t ps", names[index], $time);
          unknown[index]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite traffic
  // ---------------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge aclk_out);
    axil_awvalid <= 1'b1;
    axil_awaddr  <= address;
    axil_wvalid  <= 1'b1;
    axil_wdata   <= data;
    axil_wstrb   <= 4'hF;
    fork
      begin
        do @(posedge aclk_out); while (!axil_awready);
        axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge aclk_out); while (!axil_wready);
        axil_wvalid <= 1'b0;
      end
    join
    do @(posedge aclk_out); while (!axil_bvalid);
  endtask

  task automatic axil_read(input logic [7:0] address);
    @(posedge aclk_out);
    axil_arvalid <= 1'b1;
    axil_araddr  <= address;
    do @(posedge aclk_out); while (!axil_arready);
    axil_arvalid <= 1'b0;
    do @(posedge aclk_out); while (!axil_rvalid);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress traffic
  // ---------------------------------------------------------------------------

  int beat_credits = 0;
  int start_credits = 0;

  always @(posedge pclk) begin
    if (ing_credit[0] === 1'b1) beat_credits++;
    if (ing_start_credit[0] === 1'b1) start_credits++;
  end

  // One 32-byte packet on lane 0, master-key slot 0.
  task automatic send_packet();
    wait (ing_ready[0] === 1'b1 && beat_credits >= 2 && start_credits >= 1);
    @(posedge pclk);
    ing_valid     <= 1'b1;
    ing_lane      <= 3'd0;
    ing_sop       <= 1'b1;
    ing_eop       <= 1'b0;
    ing_bytes     <= 5'd16;
    ing_data      <= {16{8'h5A}};
    ing_spi       <= 32'h0000_0011;
    ing_crypt_off <= '0;
    ing_ins_off   <= 8'd0;
    ing_next_hdr  <= 8'd17;
    @(posedge pclk);
    ing_sop       <= 1'b0;
    ing_eop       <= 1'b1;
    ing_data      <= {16{8'hA5}};
    @(posedge pclk);
    ing_valid     <= 1'b0;
    ing_eop       <= 1'b0;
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
    arst_n = 1'b0;
    #50000;
    @(negedge pclk);
    crst_n = 1'b1;
    prst_n = 1'b1;
    arst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;

    axil_write(8'h00, 32'h0011_2233);
    axil_write(8'h04, 32'h4455_6677);
    axil_write(8'h08, 32'h8899_AABB);
    axil_write(8'h0C, 32'hCCDD_EEFF);
    axil_write(8'h20, 32'h0000_0001);
    axil_read(8'h34);
    axil_read(8'h3C);
    send_packet();

    repeat (RUN_CYCLES) @(posedge pclk);
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%-56s %0d of %0d cycles unknown     %s", {"xcheck/psptx/", names[index]},
               unknown[index], checked_cycles, unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0) failed++;
    end
    $display("%-56s %0d egress beats     INFO", "xcheck/psptx/traffic", traffic);
    if (checked_cycles == 0) begin
      $display("%-56s no cycle checked     FAIL", "xcheck/psptx/cycles");
      failed++;
    end
    if (failed != 0) $error("xcheck: %0d outputs unknown after reset", failed);
  endtask

  // A stalled sequence still reports what it checked.
  initial begin
    #20000000;
    report();
    $display("%-56s time limit reached     FAIL", "xcheck/psptx/run");
    $fatal(1, "xcheck: time limit");
  end

endmodule
