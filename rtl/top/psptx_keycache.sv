// ============================================================================
// psptx_keycache.sv
// Key cache lookup, miss queue, sweeps and descriptor bus
// ============================================================================

module psptx_keycache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic [31:0]  lookup_spi,
  input  logic [2:0]   lookup_lane,
  input  logic [2:0]   lookup_ticket,
  input  logic         lookup_drop,

  input  logic [8:0]   epoch0,
  input  logic [8:0]   epoch1,
  input  logic [1:0]   committed,

  input  logic         fields_valid,
  input  logic [2:0]   fields_lane,
  input  logic         fields_seq,
  input  logic [182:0] fields_data,
  output logic         fields_pop,

  output logic         cmac_start,
  output logic [31:0]  cmac_spi,
  output logic [8:0]   cmac_epoch,
  output logic         cmac_flagged,
  input  logic         cmac_done,
  input  logic [127:0] cmac_key,
  input  logic         cmac_drop,
  output logic         cmac_release,

  output logic         desc_valid,
  output logic [2:0]   desc_lane,
  output logic         desc_key,
  output logic         desc_seq,
  output logic         desc_drop,
  output logic [182:0] desc_data,

  output logic         drop_mark_valid,
  output logic [2:0]   drop_mark_lane,
  output logic [2:0]   drop_mark_ticket,

  output logic [1:0]   sweep_busy,
  output logic         full_sweep_busy,
  output logic [15:0]  drop_count
);

  // ===========================================================================
  // SRAM port arbitration
  // ===========================================================================

  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [33:0]  tag_wdata;
  logic [33:0]  tag_rdata;
  logic         key_ce;
  logic         key_we;
  logic [127:0] key_rdata;

  logic         skid_valid;
  logic [31:0]  skid_spi;
  logic [2:0]   skid_lane;
  logic [2:0]   skid_ticket;
  logic         skid_drop;

  logic         fill_want;
  logic         fill_grant;
  logic         read_valid;
  logic [31:0]  read_spi;
  logic [2:0]   read_lane;
  logic [2:0]   read_ticket;
  logic         read_drop;
  logic         sweep_read;
  logic         sweep_write;

  logic         job_valid;
  logic [31:0]  job_spi;
  logic [2:0]   job_lane;
  logic [2:0]   job_ticket;
  logic [8:0]   job_epoch;
  logic         job_suppress;
  logic         job_filled;
  logic         job_sent;

  logic         full_busy;
  logic         sweep_port_free;

  // A fill takes the port ahead of a new lookup only while the skid register
  // is empty, so no lookup is ever delayed by more than one cycle.
  assign fill_grant = fill_want & ~skid_valid;

  assign read_valid  = (skid_valid | lookup_valid) & ~fill_grant & lane_rst_n;
  assign read_spi    = skid_valid ? skid_spi    : lookup_spi;
  assign read_lane   = skid_valid ? skid_lane   : lookup_lane;
  assign read_ticket = skid_valid ? skid_ticket : lookup_ticket;
  assign read_drop   = skid_valid ? skid_drop   : lookup_drop;

  assign sweep_port_free = ~read_valid & ~fill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= lookup_valid & (skid_valid | fill_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_spi    <= '0;
      skid_lane   <= '0;
      skid_ticket <= '0;
      skid_drop   <= 1'b0;
    end else if (lookup_valid) begin
      skid_spi    <= lookup_spi;
      skid_lane   <= lookup_lane;
      skid_ticket <= lookup_ticket;
      skid_drop   <= lookup_drop;
    end
  end

  logic [7:0] sweep_ptr;

  always_comb begin
    tag_ce    = 1'b0;
    tag_we    = 1'b0;
    tag_addr  = read_spi[7:0];
    tag_wdata = '0;
    key_ce    = 1'b0;
    key_we    = 1'b0;
    if (fill_grant) begin
      tag_ce    = 1'b1;
      tag_we    = 1'b1;
      tag_addr  = job_spi[7:0];
      tag_wdata = {1'b1, job_epoch, job_spi[31:8]};
      key_ce    = 1'b1;
      key_we    = 1'b1;
    end else if (read_valid) begin
      tag_ce = 1'b1;
      key_ce = 1'b1;
    end else if (sweep_read || sweep_write) begin
      tag_ce   = 1'b1;
      tag_we   = sweep_write;
      tag_addr = sweep_ptr;
    end
  end

  psptx_sram_256x34 u_tag_sram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  psptx_sram_256x128 u_key_sram (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (tag_addr),
    .wdata (cmac_key),
    .rdata (key_rdata)
  );

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  logic        cmp_valid;
  logic        cmp_take;
  logic [31:0] cmp_spi;
  logic [2:0]  cmp_lane;
  logic [2:0]  cmp_ticket;
  logic        cmp_drop_iv;
  logic [1:0]  cmp_age;
  logic [8:0]  cmp_epoch;
  logic        cmp_committed;
  logic        cmp_tag_hit;
  logic        cmp_drop;
  logic        cmp_send;
  logic        cmp_miss;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_spi     <= '0;
      cmp_lane    <= '0;
      cmp_ticket  <= '0;
      cmp_drop_iv <= 1'b0;
      cmp_age       <= '0;
      cmp_epoch     <= '0;
      cmp_committed <= 1'b0;
    end else if (read_valid) begin
      cmp_spi       <= read_spi;
      cmp_lane      <= read_lane;
      cmp_ticket    <= read_ticket;
      cmp_drop_iv   <= read_drop;
      cmp_age       <= skid_valid ? 2'd2 : 2'd1;
      cmp_epoch     <= read_spi[31] ? epoch1 : epoch0;
      cmp_committed <= read_spi[31] ? committed[1] : committed[0];
    end
  end

  assign cmp_tag_hit = tag_rdata[33] & (tag_rdata[23:0] == cmp_spi[31:8]) &
                       (tag_rdata[32:24] == cmp_epoch) & ~full_busy;

  // Every lookup takes the bus slot of its compare cycle, hit or not, so the
  // late hit decision reaches only the valid bit of the descriptor register.
  // The slot's committed flag is taken in the read cycle with its epoch, so a
  // commit that takes effect between the read and the compare cycle never
  // parks a lookup of the uncommitted state as a miss.
  assign cmp_take = cmp_valid & lane_rst_n;
  assign cmp_drop = cmp_drop_iv | ~cmp_committed | ~key_rst_n;
  assign cmp_send = cmp_take & (cmp_drop | cmp_tag_hit);
  assign cmp_miss = cmp_take & ~cmp_drop & ~cmp_tag_hit;

  // ===========================================================================
  // Miss queue
  // ===========================================================================

  localparam int MISS_DEPTH = 16;
  localparam int MISS_WIDTH = 47;

  logic [MISS_WIDTH-1:0] miss_entry [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] miss_flagged;
  logic [4:0]            miss_write_ptr;
  logic [4:0]            miss_read_ptr;
  logic                  miss_empty;
  logic                  miss_full;
  logic                  miss_pop;
  logic [MISS_WIDTH-1:0] miss_head;

  assign miss_empty = (miss_write_ptr == miss_read_ptr);
  assign miss_full  = (miss_write_ptr[3:0] == miss_read_ptr[3:0]) & (miss_write_ptr[4] != miss_read_ptr[4]);

  for (genvar entry = 0; entry < MISS_DEPTH; entry++) begin : gen_miss_entry
    logic                  entry_enable;
    logic                  entry_gclk;
    logic [MISS_WIDTH-1:0] entry_q;

    assign entry_enable = cmp_miss & (miss_write_ptr[3:0] == 4'(entry));

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {cmp_spi, cmp_lane, cmp_ticket, cmp_epoch};
    end

    assign miss_entry[entry] = entry_q;
  end

  // An aclk-domain reset flags every parked miss, which is then dropped when
  // it is served.
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      miss_write_ptr <= '0;
      miss_read_ptr  <= '0;
      miss_flagged   <= '0;
    end else begin
      if (cmp_miss) begin
        miss_write_ptr <= miss_write_ptr + 5'd1;
      end
      if (miss_pop) begin
        miss_read_ptr <= miss_read_ptr + 5'd1;
      end
      for (int entry = 0; entry < MISS_DEPTH; entry++) begin
        if (!key_rst_n) begin
          miss_flagged[entry] <= 1'b1;
        end else if (cmp_miss && miss_write_ptr[3:0] == 4'(entry)) begin
          miss_flagged[entry] <= 1'b0;
        end
      end
    end
  end

  assign miss_head = miss_entry[miss_read_ptr[3:0]];

  // ===========================================================================
  // Derivation job
  // ===========================================================================

  logic job_slot;
  logic job_current;
  logic job_fill_needed;
  logic job_send_needed;
  logic job_send;
  logic job_finish;

  assign miss_pop   = ~job_valid & ~miss_empty & key_rst_n & lane_rst_n;
  assign cmac_start = miss_pop;
  assign cmac_spi     = miss_head[46:15];
  assign cmac_epoch   = miss_head[8:0];
  assign cmac_flagged = miss_flagged[miss_read_ptr[3:0]];

  assign job_slot    = job_spi[31];
  assign job_current = (job_epoch == (job_slot ? epoch1 : epoch0)) & committed[job_slot];

  // A fill whose epoch is no longer current writes no entry, but its key is
  // still delivered.
  assign job_fill_needed = job_valid & cmac_done & ~cmac_drop & ~job_filled & job_current &
                           ~full_busy;
  assign job_send_needed = job_valid & cmac_done & ~job_sent & ~job_suppress & lane_rst_n;

  assign fill_want  = job_fill_needed;
  assign job_finish = job_valid & cmac_done & (job_filled | fill_grant | ~job_fill_needed) &
                      (job_sent | job_send | ~job_send_needed);

  assign cmac_release = job_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid    <= 1'b0;
      job_suppress <= 1'b0;
      job_filled   <= 1'b0;
      job_sent     <= 1'b0;
    end else if (miss_pop) begin
      job_valid    <= 1'b1;
      job_suppress <= 1'b0;
      job_filled   <= 1'b0;
      job_sent     <= 1'b0;
    end else if (job_finish) begin
      job_valid <= 1'b0;
    end else begin
      if (!lane_rst_n) begin
        job_suppress <= 1'b1;
      end
      if (fill_grant) begin
        job_filled <= 1'b1;
      end
      if (job_send) begin
        job_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_spi    <= '0;
      job_lane   <= '0;
      job_ticket <= '0;
      job_epoch  <= '0;
    end else if (miss_pop) begin
      job_spi    <= miss_head[46:15];
      job_lane   <= miss_head[14:12];
      job_ticket <= miss_head[11:9];
      job_epoch  <= miss_head[8:0];
    end
  end

  // ===========================================================================
  // Descriptor bus
  // ===========================================================================

  logic        send_drop;
  logic [2:0]  send_lane;
  logic [2:0]  send_ticket;
  logic        send_key_drop;

  // Keys from the compare stage first, then derived keys, then fields.
  assign job_send   = job_send_needed & ~cmp_take;
  assign fields_pop = fields_valid & ~cmp_take & ~job_send & lane_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= cmp_send | job_send | fields_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_lane <= '0;
      desc_key  <= 1'b0;
      desc_seq  <= 1'b0;
      desc_drop <= 1'b0;
      desc_data <= '0;
    end else if (cmp_take) begin
      desc_lane <= cmp_lane;
      desc_key  <= 1'b1;
      desc_seq  <= cmp_ticket[0];
      desc_drop <= cmp_drop;
      desc_data <= {55'd0, key_rdata};
    end else if (job_send) begin
      desc_lane <= job_lane;
      desc_key  <= 1'b1;
      desc_seq  <= job_ticket[0];
      desc_drop <= cmac_drop;
      desc_data <= {55'd0, cmac_key};
    end else if (fields_pop) begin
      desc_lane <= fields_lane;
      desc_key  <= 1'b0;
      desc_seq  <= fields_seq;
      desc_drop <= 1'b0;
      desc_data <= fields_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop marks and count
  // ---------------------------------------------------------------------------

  assign send_key_drop = cmp_take ? cmp_drop : cmac_drop;
  assign send_drop     = (cmp_take | job_send) & send_key_drop;
  assign send_lane     = cmp_take ? cmp_lane : job_lane;
  assign send_ticket   = cmp_take ? cmp_ticket : job_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mark_valid  <= 1'b0;
      drop_mark_lane   <= '0;
      drop_mark_ticket <= '0;
    end else begin
      drop_mark_valid  <= send_drop;
      drop_mark_lane   <= send_lane;
      drop_mark_ticket <= send_ticket;
    end
  end

  // The drop count belongs to the register block and is cleared only by the
  // aclk-domain reset.
  always_ff @(posedge clk) begin
    if (!key_rst_n) begin
      drop_count <= '0;
    end else if (send_drop && rst_n && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ===========================================================================
  // Invalidation sweeps
  // ===========================================================================

  localparam logic [1:0] SWEEP_READ  = 2'd0;
  localparam logic [1:0] SWEEP_CHECK = 2'd1;
  localparam logic [1:0] SWEEP_WRITE = 2'd2;

  logic [8:0] remaining0;
  logic [8:0] remaining1;
  logic [8:0] remaining_full;
  logic [8:0] epoch_seen0;
  logic [8:0] epoch_seen1;
  logic       restart0;
  logic       restart1;
  logic       restart_full;
  logic       sweep_active;
  logic [1:0] sweep_phase;
  logic       sweep_step_done;
  logic       sweep_step_counted;
  logic       sweep_cancel;
  logic       sweep_stale;
  logic [8:0] tag_slot_epoch;
  logic       old_pending0;
  logic       old_pending1;

  assign restart0     = (epoch0 != epoch_seen0);
  assign restart1     = (epoch1 != epoch_seen1);
  assign restart_full = ~key_rst_n;

  assign full_busy    = (remaining_full != 9'd0) | ~key_rst_n;
  assign sweep_active = (remaining0 != 9'd0) | (remaining1 != 9'd0) | (remaining_full != 9'd0);

  assign sweep_read  = sweep_active & (sweep_phase == SWEEP_READ) & sweep_port_free & key_rst_n;
  assign sweep_write = (sweep_phase == SWEEP_WRITE) & sweep_port_free & ~sweep_cancel;

  assign sweep_cancel   = fill_grant & (job_spi[7:0] == sweep_ptr);
  assign tag_slot_epoch = tag_rdata[23] ? epoch1 : epoch0;

  // The full sweep writes every word without looking at it, so power-up
  // contents never reach the decision.
  assign sweep_stale = (remaining_full != 9'd0) |
                       (tag_rdata[33] & (tag_rdata[32:24] != tag_slot_epoch));

  always_comb begin
    sweep_step_done = 1'b0;
    case (sweep_phase)
      SWEEP_CHECK: sweep_step_done = ~sweep_stale | sweep_cancel;
      SWEEP_WRITE: sweep_step_done = sweep_write | sweep_cancel;
      default:     sweep_step_done = 1'b0;
    endcase
  end

  assign sweep_step_counted = sweep_step_done & ~restart0 & ~restart1 & ~restart_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_phase <= SWEEP_READ;
      sweep_ptr   <= '0;
    end else if (restart0 || restart1 || restart_full) begin
      sweep_phase <= SWEEP_READ;
    end else begin
      case (sweep_phase)
        SWEEP_READ: begin
          if (sweep_read) begin
            sweep_phase <= SWEEP_CHECK;
          end
        end
        SWEEP_CHECK: begin
          if (sweep_step_done) begin
            sweep_phase <= SWEEP_READ;
          end else begin
            sweep_phase <= SWEEP_WRITE;
          end
        end
        default: begin
          if (sweep_step_done) begin
            sweep_phase <= SWEEP_READ;
          end
        end
      endcase
      if (sweep_step_done) begin
        sweep_ptr <= sweep_ptr + 8'd1;
      end
    end
  end

  // After a pclk reset both slots are swept for stale epochs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining0  <= 9'd256;
      remaining1  <= 9'd256;
      epoch_seen0 <= epoch0;
      epoch_seen1 <= epoch1;
    end else begin
      epoch_seen0 <= epoch0;
      epoch_seen1 <= epoch1;
      if (restart0) begin
        remaining0 <= 9'd256;
      end else if (sweep_step_counted && remaining0 != 9'd0) begin
        remaining0 <= remaining0 - 9'd1;
      end
      if (restart1) begin
        remaining1 <= 9'd256;
      end else if (sweep_step_counted && remaining1 != 9'd0) begin
        remaining1 <= remaining1 - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_full <= '0;
    end else if (restart_full) begin
      remaining_full <= 9'd256;
    end else if (sweep_step_counted && remaining_full != 9'd0) begin
      remaining_full <= remaining_full - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit gating
  // ---------------------------------------------------------------------------

  // A slot also counts as busy while a parked miss or the running derivation
  // still carries its previous epoch, because only one previous master key is
  // kept for them.
  logic [4:0] miss_count;

  assign miss_count = miss_write_ptr - miss_read_ptr;

  always_ff @(posedge clk) begin
    logic pending0;
    logic pending1;
    pending0 = job_valid & ~job_slot & (job_epoch != epoch0);
    pending1 = job_valid & job_slot & (job_epoch != epoch1);
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      logic [3:0] offset;
      logic       live;
      offset = 4'(entry) - miss_read_ptr[3:0];
      live   = ({1'b0, offset} < miss_count);
      if (live && !miss_entry[entry][46] && miss_entry[entry][8:0] != epoch0) begin
        pending0 = 1'b1;
      end
      if (live && miss_entry[entry][46] && miss_entry[entry][8:0] != epoch1) begin
        pending1 = 1'b1;
      end
    end
    if (!rst_n) begin
      old_pending0 <= 1'b0;
      old_pending1 <= 1'b0;
    end else begin
      old_pending0 <= pending0;
      old_pending1 <= pending1;
    end
  end

  assign sweep_busy[0]   = (remaining0 != 9'd0) | restart0 | old_pending0;
  assign sweep_busy[1]   = (remaining1 != 9'd0) | restart1 | old_pending1;
  assign full_sweep_busy = (remaining_full != 9'd0);

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Checks start one cycle after the pclk domain leaves reset
  logic checks_on;
  // A bit, so that a reset still unknown before its flops have seen two
  // edges reads as checks off in four-state simulation
  bit   checks_active;

  always_ff @(posedge clk) begin
    checks_on <= rst_n;
  end

  assign checks_active = rst_n & checks_on;

  a_hit_latency: assert property (@(posedge clk)
    !checks_active || !cmp_send || (cmp_age <= 2'd2));

  a_hit_never_waits: assert property (@(posedge clk)
    !checks_active || !lane_rst_n || !$past(cmp_send) ||
    (desc_valid && desc_key && desc_lane == $past(cmp_lane)));

  a_lookup_served: assert property (@(posedge clk)
    !checks_active || !lane_rst_n || !skid_valid || read_valid);

  a_miss_no_overflow: assert property (@(posedge clk)
    !checks_active || !lane_rst_n || !(cmp_miss && miss_full && !miss_pop));

endmodule
