// ============================================================================
// psptx_ingress.sv
// Ingress port, IV counter and dispatch order
// ============================================================================

module psptx_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iv_rst_n,
  input  logic         lane_rst_n,
  input  logic         key_rst_n,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic [2:0]   ing_lane,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [4:0]   ing_bytes,
  input  logic [127:0] ing_data,
  input  logic [31:0]  ing_spi,
  input  logic [5:0]   ing_crypt_off,
  input  logic [7:0]   ing_ins_off,
  input  logic [7:0]   ing_next_hdr,
  input  logic         ing_vc_valid,
  input  logic [63:0]  ing_vc,
  input  logic [7:0]   ing_ready,

  output logic         beat_valid,
  output logic [2:0]   beat_lane,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [4:0]   beat_bytes,
  output logic [127:0] beat_data,

  input  logic [63:0]  iv_stage,
  input  logic         iv_load_toggle,
  output logic [63:0]  iv_live,
  output logic         iv_exhausted,

  output logic         lookup_valid,
  output logic [31:0]  lookup_spi,
  output logic [2:0]   lookup_lane,
  output logic [2:0]   lookup_ticket,
  output logic         lookup_drop,

  output logic         fields_valid,
  output logic [2:0]   fields_lane,
  output logic         fields_seq,
  output logic [182:0] fields_data,
  input  logic         fields_pop,

  output logic         dispatch_valid,
  output logic         dispatch_pop_ok,
  output logic [2:0]   dispatch_lane,
  output logic [2:0]   dispatch_ticket,
  input  logic         dispatch_pop,
  input  logic         drop_mark_valid,
  input  logic [2:0]   drop_mark_lane,
  input  logic [2:0]   drop_mark_ticket,
  input  logic [15:0]  slot_complete,
  output logic [23:0]  issue_ticket,
  output logic         cleanup_busy
);

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic        port_valid;
  logic [31:0] port_spi;
  logic [5:0]  port_crypt_off;
  logic [7:0]  port_ins_off;
  logic [7:0]  port_next_hdr;
  logic        port_vc_valid;
  logic [63:0] port_vc;
  logic        sideband_enable;
  logic        sideband_gclk;

  // Beats for a lane whose ready is low are dropped at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      beat_lane  <= '0;
      beat_sop   <= 1'b0;
      beat_eop   <= 1'b0;
      beat_bytes <= '0;
    end else begin
      port_valid <= ing_valid & ing_ready[ing_lane];
      beat_lane  <= ing_lane;
      beat_sop   <= ing_sop;
      beat_eop   <= ing_eop;
      beat_bytes <= ing_bytes;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ing_data;
  end

  assign beat_valid = port_valid;

  assign sideband_enable = ing_valid & ing_sop;

  psptx_icg u_sideband_icg (
    .clk         (clk),
    .enable      (sideband_enable),
    .test_enable (scan_en),
    .gclk        (sideband_gclk)
  );

  always_ff @(posedge sideband_gclk) begin
    port_spi       <= ing_spi;
    port_crypt_off <= ing_crypt_off;
    port_ins_off   <= ing_ins_off;
    port_next_hdr  <= ing_next_hdr;
    port_vc_valid  <= ing_vc_valid;
    port_vc        <= ing_vc;
  end

  // ===========================================================================
  // Packet start
  // ===========================================================================

  logic       start;
  logic [2:0] start_ticket;
  logic [2:0] ticket_count [8];

  assign start = port_valid & beat_sop & lane_rst_n;

  assign start_ticket = ticket_count[beat_lane];

  // Tickets restart on an even value after a lane reset, because the lanes
  // restart their descriptor sequence at 0.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        ticket_count[lane] <= '0;
      end else if (!lane_rst_n) begin
        ticket_count[lane] <= {ticket_count[lane][2:1] + {1'b0, ticket_count[lane][0]}, 1'b0};
      end else if (start && beat_lane == 3'(lane)) begin
        ticket_count[lane] <= ticket_count[lane] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      issue_ticket[3*lane +: 3] = ticket_count[lane];
    end
  end

  // ===========================================================================
  // IV counter
  // ===========================================================================

  logic [63:0] iv_counter;
  logic        load_seen;
  logic        load_now;
  logic [63:0] start_iv;
  logic        start_exhausted;
  logic [63:0] counter_plus_one;
  logic [63:0] stage_plus_one;

  // The load toggle follows the register block while its reset is asserted,
  // so a reset of the register block alone never loads the counter.
  assign load_now = (iv_load_toggle != load_seen) & key_rst_n;

  always_ff @(posedge clk) begin
    if (!iv_rst_n) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= iv_load_toggle;
    end
  end

  assign start_iv        = load_now ? iv_stage : iv_counter;
  assign start_exhausted = load_now ? (&iv_stage) : (&iv_counter);

  // Both sums are formed ahead of the load select to keep the carry chain
  // off the select path.
  assign counter_plus_one = iv_counter + 64'd1;
  assign stage_plus_one   = iv_stage + 64'd1;

  always_ff @(posedge clk) begin
    if (!iv_rst_n) begin
      iv_counter <= '0;
    end else if (start && !start_exhausted) begin
      iv_counter <= load_now ? stage_plus_one : counter_plus_one;
    end else if (load_now) begin
      iv_counter <= iv_stage;
    end
  end

  assign iv_live      = iv_counter;
  assign iv_exhausted = &iv_counter;

  // ===========================================================================
  // Lookup request
  // ===========================================================================

  assign lookup_valid  = start;
  assign lookup_spi    = port_spi;
  assign lookup_lane   = beat_lane;
  assign lookup_ticket = start_ticket;
  assign lookup_drop   = start_exhausted;

  // ===========================================================================
  // Fields queue
  // ===========================================================================

  localparam int FIELDS_DEPTH = 16;
  localparam int FIELDS_WIDTH = 187;

  logic [FIELDS_WIDTH-1:0] fields_write_data;
  logic [FIELDS_WIDTH-1:0] fields_entry [FIELDS_DEPTH];
  logic [4:0]              fields_write_ptr;
  logic [4:0]              fields_read_ptr;
  logic                    fields_full;
  logic [FIELDS_WIDTH-1:0] fields_head;

  assign fields_write_data = {beat_lane, start_ticket[0], port_spi, start_iv, port_vc, port_next_hdr,
                              port_ins_off, port_crypt_off, port_vc_valid};

  assign fields_full  = (fields_write_ptr[3:0] == fields_read_ptr[3:0]) &
                        (fields_write_ptr[4] != fields_read_ptr[4]);
  assign fields_valid = (fields_write_ptr != fields_read_ptr);

  for (genvar entry = 0; entry < FIELDS_DEPTH; entry++) begin : gen_fields_entry
    logic                    entry_enable;
    logic                    entry_gclk;
    logic [FIELDS_WIDTH-1:0] entry_q;

    assign entry_enable = start & (fields_write_ptr[3:0] == 4'(entry));

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= fields_write_data;
    end

    assign fields_entry[entry] = entry_q;
  end

  // Lane reset empties the queue, since the lanes lose every descriptor.
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      fields_write_ptr <= '0;
      fields_read_ptr  <= '0;
    end else begin
      if (start) begin
        fields_write_ptr <= fields_write_ptr + 5'd1;
      end
      if (fields_pop && fields_valid) begin
        fields_read_ptr <= fields_read_ptr + 5'd1;
      end
    end
  end

  assign fields_head = fields_entry[fields_read_ptr[3:0]];
  assign fields_lane = fields_head[186:184];
  assign fields_seq  = fields_head[183];
  assign fields_data = fields_head[182:0];

  // ===========================================================================
  // Dispatch-order queue
  // ===========================================================================

  localparam int QUEUE_DEPTH = 32;

  logic [2:0]             queue_lane   [QUEUE_DEPTH];
  logic [2:0]             queue_ticket [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_marked;
  logic [5:0]             queue_count;
  logic [QUEUE_DEPTH-1:0] mark_now;
  logic [QUEUE_DEPTH-1:0] marked_next;
  logic                   any_marked;
  logic [QUEUE_DEPTH-1:0] shift_from;
  logic                   remove;
  logic [5:0]             count_after_remove;

  logic [QUEUE_DEPTH-1:0] mark_match;
  logic [QUEUE_DEPTH-1:0] mark_younger;

  logic                   walk_active;
  logic [4:0]             walk_index;
  logic                   cleanup_tail;
  logic [2:0]             walk_lane;
  logic [1:0]             walk_frames;
  logic [1:0]             walk_kept [8];
  logic                   walk_open;
  logic                   walk_keep;

  assign any_marked = |queue_marked;

  // Marked entries are removed one per cycle ahead of the drain, but not
  // while the cleanup walk still needs stable positions.
  always_comb begin
    shift_from = '0;
    remove     = 1'b0;
    if (any_marked && !walk_active) begin
      remove = 1'b1;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        shift_from[index] = |(queue_marked & ((QUEUE_DEPTH)'((64'd1 << (index + 1)) - 64'd1)));
      end
    end else if (dispatch_pop && dispatch_pop_ok) begin
      remove     = 1'b1;
      shift_from = '1;
    end
  end

  assign count_after_remove = queue_count - {5'd0, remove};

  // After a lane reset a lane's complete frames are its oldest open entries,
  // so the cleanup walk keeps that many entries of each lane and marks the
  // rest. Tickets are not compared here, because they wrap.
  assign walk_lane   = queue_lane[walk_index];
  assign walk_frames = 2'(slot_complete[2*walk_lane]) + 2'(slot_complete[2*walk_lane + 1]);
  assign walk_open   = walk_active & lane_rst_n & (6'(walk_index) < queue_count) & !queue_marked[walk_index];
  assign walk_keep   = (walk_kept[walk_lane] < walk_frames);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n || !lane_rst_n) begin
        walk_kept[lane] <= '0;
      end else if (walk_open && walk_keep && walk_lane == 3'(lane)) begin
        walk_kept[lane] <= walk_kept[lane] + 2'd1;
      end
    end
  end

  // A drop mark takes only the youngest open entry of its lane and ticket.
  // A lane's ticket wraps after 8 starts and an older frame of the lane may
  // still wait with the same ticket, but at most 2 packets of a lane lie
  // between their start and their frame end or drop record, so the packet
  // being dropped is the youngest match.
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      mark_match[index] = drop_mark_valid & (6'(index) < queue_count) & !queue_marked[index] &
                          (queue_lane[index] == drop_mark_lane) & (queue_ticket[index] == drop_mark_ticket);
    end
    mark_younger[QUEUE_DEPTH-1] = 1'b0;
    for (int index = QUEUE_DEPTH - 2; index >= 0; index--) begin
      mark_younger[index] = mark_younger[index + 1] | mark_match[index + 1];
    end
    mark_now = mark_match & ~mark_younger;
    if (walk_open && !walk_keep) begin
      mark_now[walk_index] = 1'b1;
    end
  end

  assign marked_next = queue_marked | mark_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      queue_marked <= '0;
    end else begin
      queue_count <= count_after_remove + {5'd0, start};
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (shift_from[index]) begin
          queue_marked[index] <= (index < QUEUE_DEPTH - 1) ? marked_next[(index + 1) % QUEUE_DEPTH] : 1'b0;
        end else begin
          queue_marked[index] <= marked_next[index];
        end
        if (start && 6'(index) == count_after_remove) begin
          queue_marked[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (!rst_n) begin
        queue_lane[index]   <= '0;
        queue_ticket[index] <= '0;
      end else if (start && 6'(index) == count_after_remove) begin
        queue_lane[index]   <= beat_lane;
        queue_ticket[index] <= start_ticket;
      end else if (shift_from[index] && index < QUEUE_DEPTH - 1) begin
        queue_lane[index]   <= queue_lane[(index + 1) % QUEUE_DEPTH];
        queue_ticket[index] <= queue_ticket[(index + 1) % QUEUE_DEPTH];
      end
    end
  end

  assign dispatch_valid  = (queue_count != 6'd0) & !queue_marked[0];
  assign dispatch_pop_ok = !any_marked & !cleanup_busy;
  assign dispatch_lane   = queue_lane[0];
  assign dispatch_ticket = queue_ticket[0];

  // ---------------------------------------------------------------------------
  // Cleanup after a lane reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      walk_index   <= '0;
      cleanup_tail <= 1'b0;
    end else if (!lane_rst_n) begin
      walk_active  <= 1'b1;
      walk_index   <= '0;
      cleanup_tail <= 1'b1;
    end else begin
      if (walk_active) begin
        walk_index <= walk_index + 5'd1;
        if (6'(walk_index) + 6'd1 >= queue_count) begin
          walk_active <= 1'b0;
        end
      end
      if (!walk_active && !any_marked) begin
        cleanup_tail <= 1'b0;
      end
    end
  end

  assign cleanup_busy = !lane_rst_n | walk_active | cleanup_tail;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Checks start one cycle after their domain leaves reset, because the
  // past values they compare against are power-up contents until then.
  logic [7:0] ready_seen;
  logic       checks_on;
  logic       iv_checks_on;
  // A bit, so that a reset still unknown before its flops have seen two
  // edges reads as checks off in four-state simulation
  bit         checks_active;
  bit         iv_checks_active;

  always_ff @(posedge clk) begin
    ready_seen   <= ing_ready;
    checks_on    <= rst_n;
    iv_checks_on <= iv_rst_n;
  end

  assign checks_active    = rst_n & checks_on;
  assign iv_checks_active = iv_rst_n & iv_checks_on & checks_active;

  a_beat_needs_ready: assert property (@(posedge clk)
    !checks_active || !port_valid || ready_seen[beat_lane]);

  a_iv_advance: assert property (@(posedge clk)
    !iv_checks_active || !$past(start && !start_exhausted) || (iv_counter == $past(start_iv) + 64'd1));

  a_iv_never_all_ones_used: assert property (@(posedge clk)
    !iv_checks_active || !(start && !lookup_drop) || (start_iv != '1));

  a_iv_monotonic: assert property (@(posedge clk)
    !iv_checks_active || $past(load_now) || (iv_counter >= $past(iv_counter)));

  a_fields_no_overflow: assert property (@(posedge clk)
    !checks_active || !lane_rst_n || !(start && fields_full && !(fields_pop && fields_valid)));

  a_drop_mark_found: assert property (@(posedge clk)
    !checks_active || !drop_mark_valid || (|mark_match));

  a_dispatch_no_overflow: assert property (@(posedge clk)
    !checks_active || !(start && count_after_remove == 6'(QUEUE_DEPTH)));

endmodule
