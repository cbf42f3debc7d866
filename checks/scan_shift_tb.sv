// =============================================================================
// scan_shift_tb.sv
// Shift of a pattern through every scan chain
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS is 2 for psptx_lane (SCAN_LANE defined) and 18 for psptx.
  // Chain lengths come from +length<N>=FLOPS where the layout reports them.
  parameter int CHAINS     = 2;
  parameter int MAX_LENGTH = 8192;
  localparam int EXTRA     = 256;
  localparam int CYCLES    = MAX_LENGTH + EXTRA;

  logic              sclk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  // scan_in starts unknown, so that the shift edge before the first driven
  // bit loads nothing known.
  always #5 sclk = ~sclk;

`ifdef SCAN_LANE
  psptx_lane dut (
    .cclk      (sclk),
    .pclk      (sclk),
    .crst_n    (1'b1),
    .prst_n    (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  psptx dut (
    .cclk      (1'b0),
    .pclk      (1'b0),
    .sclk      (sclk),
    .crst_n    (1'b1),
    .prst_n    (1'b1),
    .arst_n    (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Pattern and capture
  // ---------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR sequence. Inputs change and outputs
  // are sampled at the falling edge of sclk, away from the shift edge.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] <= lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // Every flop starts unknown, so scan_out turns known exactly after as
  // many shifts as the chain has flops. Each SDFH stage inverts (QN feeds
  // the next SI), lockup latches and the port buffer do not, so the pattern
  // arrives inverted behind an odd number of flops.
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int expected = -1;
      int mismatches = 0;
      logic inverted;
      string item;
      string figure;
      item = $sformatf("scan_shift/chain%0d", chain);
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) length = cycle;
      end
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected));
      if (length == 0) begin
        $display("%-56s %-28s %-20s FAIL", item, "known before any shift", "tied or broken chain");
        failed++;
        continue;
      end
      if (length < 0 || length > MAX_LENGTH) begin
        $display("%-56s %-28s %-20s FAIL", item, "scan_out never known", $sformatf("<= %0d flops", MAX_LENGTH));
        failed++;
        continue;
      end
      inverted = length[0];
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) mismatches++;
      end
      figure = $sformatf("%0d flops, %0d of %0d bits", length, CYCLES - length - mismatches, CYCLES - length);
      if (mismatches != 0 || (expected >= 0 && expected != length)) begin
        $display("%-56s %-28s %-20s FAIL", item, figure,
                 expected >= 0 ? $sformatf("%0d flops expected", expected) : "all bits");
        failed++;
      end else begin
        $display("%-56s %-28s %-20s PASS", item, figure,
                 expected >= 0 ? $sformatf("%0d flops expected", expected) : "all bits");
      end
    end
    if (failed != 0) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
  endtask

endmodule
