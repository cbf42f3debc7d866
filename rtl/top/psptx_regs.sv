// ============================================================================
// psptx_regs.sv
// AXI4-Lite register block for keys, epochs and IV
// ============================================================================

module psptx_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic [127:0] active_key0,
  output logic [127:0] active_key1,
  output logic [127:0] previous_key0,
  output logic [127:0] previous_key1,
  output logic [8:0]   epoch0,
  output logic [8:0]   epoch1,
  output logic [1:0]   committed,
  output logic [63:0]  iv_stage,
  output logic         iv_load_toggle,

  input  logic [63:0]  iv_live,
  input  logic         iv_exhausted,
  input  logic [1:0]   sweep_busy,
  input  logic         full_sweep_busy,
  input  logic [15:0]  drop_count
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] WORD_COMMIT  = 6'h08;
  localparam logic [5:0] WORD_EPOCH   = 6'h09;
  localparam logic [5:0] WORD_IV_LO   = 6'h0a;
  localparam logic [5:0] WORD_IV_HI   = 6'h0b;
  localparam logic [5:0] WORD_IV_LOAD = 6'h0c;
  localparam logic [5:0] WORD_STATUS  = 6'h0d;
  localparam logic [5:0] WORD_DROPS   = 6'h0e;

  // ===========================================================================
  // Write channel
  // ===========================================================================

  logic        aw_held;
  logic [5:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        port_open;

  // Port open one cycle after the reset, so every ready and valid output
  // comes from a flop cleared at the same edge as the rest of the block
  always_ff @(posedge clk) begin
    port_open <= rst_n;
  end

  assign axil_awready = port_open & ~aw_held;
  assign axil_wready  = port_open & ~w_held;
  assign axil_bvalid  = b_valid;
  assign axil_bresp   = b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_word <= '0;
      w_data  <= '0;
      w_strb  <= '0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_word <= axil_awaddr[7:2];
      end
      if (axil_wvalid && axil_wready) begin
        w_data <= axil_wdata;
        w_strb <= axil_wstrb;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic       write_ready;
  logic       write_full;
  logic       write_mapped;
  logic       commit_wait;
  logic       write_exec;
  logic [1:0] write_resp;
  logic       iv_load_refused;

  logic [1:0] slot_busy;

  assign write_ready  = aw_held & w_held & ~b_valid;
  assign write_full   = (w_strb == 4'hf);
  assign write_mapped = (aw_word <= WORD_DROPS);

  // The pclk busy flags are registered on aclk before they gate a commit.
  // Taken straight from pclk, a flag that falls at an aclk edge is seen at
  // that edge by the epoch flops but not by the clock gate of the key flops in
  // a zero-delay simulation, and the epoch advances while the active key keeps
  // its old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b11;
    end else begin
      slot_busy <= sweep_busy | {2{full_sweep_busy}};
    end
  end

  // A commit waits while a requested slot or the full sweep is still running,
  // and its write response is held until the commit has taken effect.
  assign commit_wait = write_full & (aw_word == WORD_COMMIT) & |(w_data[1:0] & slot_busy);

  assign write_exec = write_ready & ~commit_wait;

  assign iv_load_refused = write_full & (aw_word == WORD_IV_LOAD) & w_data[0] & |committed;

  always_comb begin
    write_resp = RESP_OKAY;
    if (!write_mapped || iv_load_refused) begin
      write_resp = RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      b_valid <= 1'b0;
      b_resp  <= RESP_OKAY;
    end else begin
      if (write_exec) begin
        aw_held <= 1'b0;
      end else if (axil_awvalid && axil_awready) begin
        aw_held <= 1'b1;
      end

      if (write_exec) begin
        w_held <= 1'b0;
      end else if (axil_wvalid && axil_wready) begin
        w_held <= 1'b1;
      end

      if (write_exec) begin
        b_valid <= 1'b1;
        b_resp  <= write_resp;
      end else if (axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Key slots, commit and epochs
  // ===========================================================================

  logic [255:0] staged_keys;
  logic [7:0]   staged_word_enable;
  logic [1:0]   commit_now;
  logic [1:0]   slot_enable;
  logic [1:0]   slot_gclk;

  assign commit_now = (write_exec & write_full & (aw_word == WORD_COMMIT)) ? w_data[1:0] : 2'b00;

  // Staged key words, gated per word
  for (genvar word = 0; word < 8; word++) begin : gen_staged_word
    logic        word_gclk;
    logic [31:0] word_q;

    assign staged_word_enable[word] = ~rst_n | (write_exec & write_full & (aw_word == 6'(word)));

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (staged_word_enable[word]),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= w_data;
      end
    end

    assign staged_keys[255 - 32*word -: 32] = word_q;
  end

  // Active and previous keys, gated per slot
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot_gate
    assign slot_enable[slot] = ~rst_n | commit_now[slot];

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gclk        (slot_gclk[slot])
    );
  end

  always_ff @(posedge slot_gclk[0]) begin
    if (!rst_n) begin
      active_key0   <= '0;
      previous_key0 <= '0;
    end else begin
      active_key0   <= staged_keys[255:128];
      previous_key0 <= active_key0;
    end
  end

  always_ff @(posedge slot_gclk[1]) begin
    if (!rst_n) begin
      active_key1   <= '0;
      previous_key1 <= '0;
    end else begin
      active_key1   <= staged_keys[127:0];
      previous_key1 <= active_key1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch0    <= '0;
      epoch1    <= '0;
      committed <= 2'b00;
    end else begin
      if (commit_now[0]) begin
        epoch0 <= epoch0 + 9'd1;
      end
      if (commit_now[1]) begin
        epoch1 <= epoch1 + 9'd1;
      end
      committed <= committed | commit_now;
    end
  end

  // ===========================================================================
  // IV staging and load
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iv_stage       <= '0;
      iv_load_toggle <= 1'b0;
    end else if (write_exec && write_full) begin
      if (aw_word == WORD_IV_LO) begin
        iv_stage[31:0] <= w_data;
      end
      if (aw_word == WORD_IV_HI) begin
        iv_stage[63:32] <= w_data;
      end
      if (aw_word == WORD_IV_LOAD && w_data[0] && !(|committed)) begin
        iv_load_toggle <= ~iv_load_toggle;
      end
    end
  end

  // ===========================================================================
  // Read channel
  // ===========================================================================

  logic        ar_held;
  logic [5:0]  ar_word;
  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic [31:0] iv_high_capture;
  logic        read_exec;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axil_arready = port_open & ~ar_held & ~r_valid;
  assign axil_rvalid  = r_valid;
  assign axil_rdata   = r_data;
  assign axil_rresp   = r_resp;

  // A read waits one cycle behind a write executed in the same cycle, so the
  // write is seen first, including an IV load that lands on pclk.
  assign read_exec   = ar_held & ~write_exec;
  assign read_mapped = (ar_word <= WORD_DROPS);

  always_comb begin
    read_value = '0;
    case (ar_word)
      WORD_EPOCH:  read_value = {7'd0, epoch1, 7'd0, epoch0};
      WORD_IV_LO:  read_value = iv_live[31:0];
      WORD_IV_HI:  read_value = iv_high_capture;
      WORD_STATUS: read_value = {26'd0, iv_exhausted, full_sweep_busy, sweep_busy, committed};
      WORD_DROPS:  read_value = {16'd0, drop_count};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held         <= 1'b0;
      ar_word         <= '0;
      r_valid         <= 1'b0;
      r_data          <= '0;
      r_resp          <= RESP_OKAY;
      iv_high_capture <= '0;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_held <= 1'b1;
        ar_word <= axil_araddr[7:2];
      end else if (read_exec) begin
        ar_held <= 1'b0;
      end

      if (read_exec) begin
        r_valid <= 1'b1;
        r_data  <= read_value;
        r_resp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        if (ar_word == WORD_IV_LO) begin
          iv_high_capture <= iv_live[63:32];
        end
      end else if (axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Checks start one cycle after the aclk domain leaves reset
  logic checks_on;
  // A bit, so that a reset still unknown before its flops have seen two
  // edges reads as checks off in four-state simulation
  bit   checks_active;

  always_ff @(posedge clk) begin
    checks_on <= rst_n;
  end

  assign checks_active = rst_n & checks_on;

  // A new epoch always comes with the staged key
  a_commit_loads_key0: assert property (@(posedge clk)
    !checks_active || (epoch0 == $past(epoch0)) || (active_key0 == $past(staged_keys[255:128])));

  a_commit_loads_key1: assert property (@(posedge clk)
    !checks_active || (epoch1 == $past(epoch1)) || (active_key1 == $past(staged_keys[127:0])));

endmodule
