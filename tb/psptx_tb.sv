`timescale 1ns/1ps

// ============================================================================
// psptx_tb.sv
// Self-checking testbench of the PSPTX top
// ============================================================================

module psptx_tb;

  import psptx_tb_packet_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_MK0        = 8'h00;
  localparam logic [7:0] ADDR_MK1        = 8'h10;
  localparam logic [7:0] ADDR_COMMIT     = 8'h20;
  localparam logic [7:0] ADDR_EPOCH      = 8'h24;
  localparam logic [7:0] ADDR_IV_LO      = 8'h28;
  localparam logic [7:0] ADDR_IV_HI      = 8'h2c;
  localparam logic [7:0] ADDR_IV_LOAD    = 8'h30;
  localparam logic [7:0] ADDR_STATUS     = 8'h34;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h38;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [63:0] IV_EXHAUSTED = 64'hffff_ffff_ffff_ffff;

  // Minimum reset lengths
  localparam realtime CRST_MIN = 16.0;
  localparam realtime PRST_MIN = 20.0;
  localparam realtime ARST_MIN = 40.0;

  // Edge of the port's clock after its reset falls from which the port is idle
  localparam int RESET_IDLE_EDGE = 4;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name;
  int unsigned     seed;
  longint unsigned random_state;
  int              error_count;
  bit              checks_on;
  longint          cycle;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0]);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Words are drawn one by one, because simulators differ in the order in
  // which they evaluate the operands of a concatenation
  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0]  = random32();
    return value;
  endfunction

  function automatic logic [127:0] random128();
    logic [127:0] value;
    value[127:64] = random64();
    value[63:0]   = random64();
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic cclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  wire  aclk_out;

  // cclk starts at a seed-dependent phase against pclk
  initial begin : cclk_source
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.001 * ((phase_seed * 373) % 1000));
    forever #0.5 cclk = ~cclk;
  end

  always #0.625 pclk = ~pclk;

  // sclk is left running in functional mode, where no clock may follow it
  always #5.0 sclk = ~sclk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         crst_n = 1'b1;
  logic         prst_n = 1'b1;
  logic         arst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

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
  wire  [7:0]   ing_credit;
  wire  [7:0]   ing_start_credit;
  wire  [7:0]   ing_ready;

  wire  [127:0] eg_tdata;
  wire  [15:0]  eg_tkeep;
  wire          eg_tlast;
  wire          eg_tuser;
  wire          eg_tvalid;
  logic         eg_tready = 1'b0;

  wire          axil_awvalid;
  wire          axil_awready;
  wire  [7:0]   axil_awaddr;
  wire          axil_wvalid;
  wire          axil_wready;
  wire  [31:0]  axil_wdata;
  wire  [3:0]   axil_wstrb;
  wire          axil_bvalid;
  wire          axil_bready;
  wire  [1:0]   axil_bresp;
  wire          axil_arvalid;
  wire          axil_arready;
  wire  [7:0]   axil_araddr;
  wire          axil_rvalid;
  wire          axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  psptx dut (
    .cclk             (cclk),
    .pclk             (pclk),
    .sclk             (sclk),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .arst_n           (arst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .aclk_out         (aclk_out),
    .ing_valid        (ing_valid),
    .ing_lane         (ing_lane),
    .ing_sop          (ing_sop),
    .ing_eop          (ing_eop),
    .ing_bytes        (ing_bytes),
    .ing_data         (ing_data),
    .ing_spi          (ing_spi),
    .ing_crypt_off    (ing_crypt_off),
    .ing_ins_off      (ing_ins_off),
    .ing_next_hdr     (ing_next_hdr),
    .ing_vc_valid     (ing_vc_valid),
    .ing_vc           (ing_vc),
    .ing_credit       (ing_credit),
    .ing_start_credit (ing_start_credit),
    .ing_ready        (ing_ready),
    .eg_tdata         (eg_tdata),
    .eg_tkeep         (eg_tkeep),
    .eg_tlast         (eg_tlast),
    .eg_tuser         (eg_tuser),
    .eg_tvalid        (eg_tvalid),
    .eg_tready        (eg_tready),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp)
  );

  psptx_tb_axil_master axil (
    .aclk          (aclk_out),
    .enable_checks (checks_on && arst_n),
    .awvalid       (axil_awvalid),
    .awready       (axil_awready),
    .awaddr        (axil_awaddr),
    .wvalid        (axil_wvalid),
    .wready        (axil_wready),
    .wdata         (axil_wdata),
    .wstrb         (axil_wstrb),
    .bvalid        (axil_bvalid),
    .bready        (axil_bready),
    .bresp         (axil_bresp),
    .arvalid       (axil_arvalid),
    .arready       (axil_arready),
    .araddr        (axil_araddr),
    .rvalid        (axil_rvalid),
    .rready        (axil_rready),
    .rdata         (axil_rdata),
    .rresp         (axil_rresp)
  );

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Each window opens when the reset port falls and counts the rising edges
  // of the port's clock. It closes at the fourth edge after the port rises,
  // when the registered reset is released.
  int prst_edges;
  int prst_release_edges;
  bit prst_window;
  int arst_edges;
  int arst_release_edges;
  bit arst_window;

  always @(negedge prst_n) begin
    prst_window        = 1'b1;
    prst_edges         = 0;
    prst_release_edges = 0;
  end

  always @(posedge pclk)
    if (prst_window) begin
      prst_edges++;
      if (prst_n === 1'b1)
        prst_release_edges++;
      if (prst_release_edges >= 4)
        prst_window = 1'b0;
    end

  always @(negedge arst_n) begin
    arst_window        = 1'b1;
    arst_edges         = 0;
    arst_release_edges = 0;
  end

  always @(posedge aclk_out)
    if (arst_window) begin
      arst_edges++;
      if (arst_n === 1'b1)
        arst_release_edges++;
      if (arst_release_edges >= 4)
        arst_window = 1'b0;
    end

  // True when the next rising edge is one at which the port must be idle
  function automatic bit prst_idle();
    return prst_window && prst_edges + 1 >= RESET_IDLE_EDGE;
  endfunction

  function automatic bit arst_idle();
    return arst_window && arst_edges + 1 >= RESET_IDLE_EDGE;
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [127:0] master_key [2];
  bit           committed [2];
  logic [63:0]  iv_model;
  int           drops_expected;
  int           packet_count;
  int           key_pair_count;
  bit           key_iv_seen [string];
  logic [127:0] key_cache [string];
  logic [127:0] key_history [$];

  // Packets of a slot whose first COMMIT is in progress. Each may be dropped
  // or encrypted under the new master key, and is judged by its start cycle
  // once the write has been answered.
  bit             window_open;
  bit             window_slot;
  logic [127:0]   window_key;
  psptx_tb_packet window_packets [$];
  longint         window_start_cycle [int];
  bit             frame_left [int];

  function automatic logic [127:0] model_key(logic [31:0] spi);
    string name;
    name = $sformatf("%032h%08h", master_key[spi[31]], spi);
    if (!key_cache.exists(name))
      key_cache[name] = derived_key(master_key[spi[31]], spi);
    return key_cache[name];
  endfunction

  // ==========================================================================
  // Scheduler model
  // ==========================================================================

  psptx_tb_packet lane_queue [8][$];
  psptx_tb_packet lane_active [8];
  int             lane_beat [8];
  int             beat_credit [8];
  int             start_credit [8];
  bit             lane_ready [8];
  bit             lane_hold [8];
  bit             ready_low_seen [8];
  int             orphan_beats [8];
  int             orphans_after_reset [8];
  int             beats_while_down [8];
  bit             sop_hold;
  int             gap_percent;
  int             burst_mode;
  int             next_lane;
  int             last_lane = -1;
  int             beats_sent;

  psptx_tb_packet dispatch [$];
  psptx_tb_packet started [$];

  function automatic bit can_send(int lane);
    if (!lane_ready[lane] || beat_credit[lane] <= 0)
      return 1'b0;
    if (orphan_beats[lane] > 0 || lane_active[lane] != null)
      return 1'b1;
    return lane_queue[lane].size() > 0 && start_credit[lane] > 0 && !sop_hold && !lane_hold[lane];
  endfunction

  function automatic void idle_ingress();
    ing_valid     = 1'b0;
    ing_lane      = 3'(random32());
    ing_sop       = 1'(random32());
    ing_eop       = 1'(random32());
    ing_bytes     = 5'(random32());
    ing_data      = random128();
    ing_spi       = random32();
    ing_crypt_off = 6'(random32());
    ing_ins_off   = 8'(random32());
    ing_next_hdr  = 8'(random32());
    ing_vc_valid  = 1'(random32());
    ing_vc        = random64();
  endfunction

  // IV, key and expected outcome are fixed when the sop beat is driven
  function automatic void start_packet(psptx_tb_packet packet);
    packet.iv         = iv_model;
    packet.start_time = $realtime;
    packet.maybe      = 1'b0;
    packet.dropped    = 1'b0;
    if (iv_model == IV_EXHAUSTED)
      packet.dropped = 1'b1;
    else
      iv_model = iv_model + 64'd1;
    packet_count++;
    started.push_back(packet);
    if (!packet.dropped && !committed[packet.spi[31]] && window_open && packet.spi[31] == window_slot) begin
      packet.maybe = 1'b1;
      packet.key   = derived_key(window_key, packet.spi);
      packet.build_frame();
      window_packets.push_back(packet);
      window_start_cycle[packet.id] = cycle;
      dispatch.push_back(packet);
      return;
    end
    if (!committed[packet.spi[31]])
      packet.dropped = 1'b1;
    if (packet.dropped) begin
      drops_expected++;
      return;
    end
    packet.key = model_key(packet.spi);
    if (!packet.malformed())
      packet.build_frame();
    dispatch.push_back(packet);
  endfunction

  function automatic void send_beat(int lane);
    psptx_tb_packet packet;
    int             offset;
    int             count;

    if (!lane_ready[lane] || beat_credit[lane] <= 0)
      fail($sformatf("scheduler: beat for lane %0d without a beat credit", lane));
    beat_credit[lane]--;
    beats_sent++;
    last_lane = lane;

    if (orphan_beats[lane] > 0) begin
      idle_ingress();
      orphan_beats[lane]--;
      ing_valid = 1'b1;
      ing_lane  = 3'(lane);
      ing_sop   = 1'b0;
      ing_eop   = orphan_beats[lane] == 0;
      ing_bytes = 5'd16;
      return;
    end

    if (lane_active[lane] == null) begin
      if (start_credit[lane] <= 0)
        fail($sformatf("scheduler: packet start on lane %0d without a start credit", lane));
      start_credit[lane]--;
      packet = lane_queue[lane].pop_front();
      start_packet(packet);
      lane_active[lane] = packet;
      lane_beat[lane]   = 0;
    end

    packet = lane_active[lane];
    offset = lane_beat[lane] * 16;
    count  = packet.length() - offset;
    if (count > 16)
      count = 16;

    idle_ingress();
    ing_valid = 1'b1;
    ing_lane  = 3'(lane);
    ing_sop   = lane_beat[lane] == 0;
    ing_eop   = offset + count == packet.length();
    ing_bytes = 5'(count);
    for (int i = 0; i < count; i++)
      ing_data[8*i +: 8] = packet.data[offset + i];
    if (ing_sop) begin
      ing_spi       = packet.spi;
      ing_crypt_off = packet.crypt_off;
      ing_ins_off   = packet.ins_off;
      ing_next_hdr  = packet.next_hdr;
      ing_vc_valid  = packet.vc_valid;
      ing_vc        = packet.vc;
    end

    lane_beat[lane]++;
    if (ing_eop)
      lane_active[lane] = null;
  endfunction

  function automatic void drive_ingress();
    int chosen;
    int first;
    chosen = -1;

    // Beats to a lane whose ing_ready is low must be ignored, a sop included
    for (int lane = 0; lane < 8; lane++)
      if (!lane_ready[lane] && ready_low_seen[lane] && beats_while_down[lane] > 0 && checks_on) begin
        idle_ingress();
        ing_valid = 1'b1;
        ing_lane  = 3'(lane);
        ing_sop   = beats_while_down[lane] % 2 == 1;
        ing_eop   = 1'b1;
        ing_bytes = 5'd8;
        beats_while_down[lane]--;
        return;
      end

    if (!random_percent(gap_percent)) begin
      if (burst_mode == 1 && last_lane >= 0 && lane_active[last_lane] != null && can_send(last_lane))
        chosen = last_lane;
      first = burst_mode == 2 ? random_range(0, 7) : next_lane;
      for (int k = 0; k < 8 && chosen < 0; k++)
        if (can_send((first + k) % 8))
          chosen = (first + k) % 8;
    end
    if (chosen < 0) begin
      idle_ingress();
      return;
    end
    next_lane = (chosen + 1) % 8;
    send_beat(chosen);
  endfunction

  // A falling ing_ready abandons the packet in progress on that lane
  function automatic void lane_went_down(int lane);
    if (lane_active[lane] != null) begin
      lane_active[lane].maybe = 1'b1;
      lane_active[lane] = null;
    end
    orphan_beats[lane] = 0;
  endfunction

  function automatic void sample_ingress();
    for (int lane = 0; lane < 8; lane++) begin
      if (ing_ready[lane] !== 1'b1) begin
        if (lane_ready[lane])
          lane_went_down(lane);
        lane_ready[lane]     = 1'b0;
        beat_credit[lane]    = 0;
        start_credit[lane]   = 0;
        ready_low_seen[lane] = 1'b1;
      end else begin
        if (!lane_ready[lane]) begin
          lane_ready[lane]          = 1'b1;
          orphan_beats[lane]        = orphans_after_reset[lane];
          orphans_after_reset[lane] = 0;
        end
        if (ing_credit[lane] === 1'b1) begin
          beat_credit[lane]++;
          if (beat_credit[lane] > 16)
            fail($sformatf("lane %0d: more than 16 beat credits returned", lane));
        end
        if (ing_start_credit[lane] === 1'b1) begin
          start_credit[lane]++;
          if (start_credit[lane] > 2)
            fail($sformatf("lane %0d: more than 2 start credits returned", lane));
        end
      end
    end
    if (checks_on && prst_idle() &&
        (ing_ready !== 8'h00 || ing_credit !== 8'h00 || ing_start_credit !== 8'h00))
      fail($sformatf("ingress not idle at pclk edge %0d after prst_n fell: ing_ready %b, ing_credit %b, ing_start_credit %b",
                     prst_edges + 1, ing_ready, ing_credit, ing_start_credit));
    if (checks_on && prst_n === 1'b1 && crst_n === 1'b1 &&
        ($isunknown(ing_ready) || $isunknown(ing_credit) || $isunknown(ing_start_credit)))
      fail($sformatf("unknown value on ing_ready %b, ing_credit %b or ing_start_credit %b",
                     ing_ready, ing_credit, ing_start_credit));
  endfunction

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  byte_queue_t    egress_frame;
  psptx_tb_packet egress_packet;
  psptx_tb_packet cut_dispatch [$];
  bit             egress_beat_failed;
  int             egress_beat_serial;
  int             egress_beat_index;
  bit             egress_beat_last;
  int             frames_cut_whole;
  bit             egress_held;
  logic [127:0]   held_tdata;
  logic [15:0]    held_tkeep;
  logic           held_tlast;
  logic           held_tuser;
  int             egress_ready_percent = 100;
  int             egress_stall;
  int             frames_checked;
  int             frames_lost;
  int             malformed_checked;
  realtime        frame_end_time [$];
  int             frame_end_bytes [$];

  function automatic void report_mismatch(psptx_tb_packet packet, byte_queue_t frame, bit user);
    int first;
    first = -1;
    for (int i = 0; i < frame.size() && i < packet.frame.size(); i++)
      if (frame[i] !== packet.frame[i]) begin
        first = i;
        break;
      end
    if (first < 0 && frame.size() != packet.frame.size())
      first = frame.size() < packet.frame.size() ? frame.size() : packet.frame.size();
    if (!user && !packet.malformed() && first >= 0 && frame.size() == packet.frame.size())
      diagnose_key(packet, frame);
    if (packet.malformed())
      fail($sformatf("frame of %0d bytes without eg_tuser where malformed %s is next", frame.size(), packet.describe()));
    else if (user)
      fail($sformatf("frame with eg_tuser set where %s expects a good frame", packet.describe()));
    else if (first < 0)
      fail($sformatf("frame mismatch for %s", packet.describe()));
    else
      fail($sformatf("frame of %0d bytes against %0d expected for %s: first difference at byte %0d (%s), got %02h expected %02h",
                     frame.size(), packet.frame.size(), packet.describe(), first, packet.region(first),
                     first < frame.size() ? frame[first] : 8'hxx,
                     first < packet.frame.size() ? packet.frame[first] : 8'hxx));
  endfunction

  // Names the master key that reproduces a frame encrypted under a wrong key
  function automatic void diagnose_key(psptx_tb_packet packet, byte_queue_t frame);
    byte_queue_t trial;
    foreach (key_history[i]) begin
      packet.build_frame_with(derived_key(key_history[i], packet.spi), trial);
      if (trial == frame) begin
        note($sformatf("  the frame matches the key derived from master key %0d of %0d committed in this run (%032h)",
                       i + 1, key_history.size(), key_history[i]));
        return;
      end
    end
    packet.build_frame_with(derived_key('0, packet.spi), trial);
    if (trial == frame) begin
      note("  the frame matches the key derived from an all-zero master key");
      return;
    end
    foreach (key_history[i]) begin
      packet.build_frame_with(key_history[i], trial);
      if (trial == frame) begin
        note($sformatf("  the frame matches master key %0d used directly as the AES key", i + 1));
        return;
      end
    end
    note("  the frame matches no key derived from a master key committed in this run");
  endfunction

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  // A malformed packet's frame is matched by position alone
  function automatic bit beat_matches(psptx_tb_packet packet, int offset);
    int count;
    if (packet.malformed())
      return 1'b1;
    if (offset >= packet.frame.size())
      return 1'b0;
    count = packet.frame.size() - offset;
    if (count > 16)
      count = 16;
    if (eg_tkeep !== 16'((32'd1 << count) - 1) || eg_tlast !== (offset + count == packet.frame.size()) ||
        eg_tuser !== 1'b0)
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (eg_tdata[8*i +: 8] !== packet.frame[offset + i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit prefix_matches(psptx_tb_packet packet);
    if (packet.malformed())
      return 1'b1;
    if (egress_frame.size() > packet.frame.size())
      return 1'b0;
    foreach (egress_frame[i])
      if (egress_frame[i] !== packet.frame[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every beat must be the next beat of a frame that may stand at this place
  // in the dispatch order. While prst_n is asserted the candidates are the
  // packets that were in flight when it fell.
  function automatic void check_beat();
    int offset;
    offset = egress_frame.size();
    if (egress_beat_failed)
      return;
    if (egress_packet != null && beat_matches(egress_packet, offset))
      return;
    egress_packet = null;
    if (prst_window) begin
      foreach (cut_dispatch[i])
        if (prefix_matches(cut_dispatch[i]) && beat_matches(cut_dispatch[i], offset)) begin
          egress_packet = cut_dispatch[i];
          return;
        end
    end else begin
      foreach (dispatch[i]) begin
        if (prefix_matches(dispatch[i]) && beat_matches(dispatch[i], offset)) begin
          egress_packet = dispatch[i];
          return;
        end
        if (!dispatch[i].maybe)
          break;
      end
    end
    egress_beat_failed = 1'b1;
    fail($sformatf("egress beat at frame byte %0d (eg_tkeep %04h, eg_tlast %b, eg_tuser %b%s) is not the next beat of any packet expected there",
                   offset, eg_tkeep, eg_tlast, eg_tuser,
                   prst_window ? $sformatf(", pclk edge %0d after prst_n fell", prst_edges + 1) : ""));
  endfunction

  // A frame that ends at one of the edges at which prst_n still lets beats
  // through is whole, but its packet has left the dispatch order
  function automatic void cut_frame_done();
    string pair;
    if (egress_packet == null || egress_packet.malformed())
      return;
    pair = $sformatf("%032h%016h", egress_packet.key, egress_packet.iv);
    if (key_iv_seen.exists(pair))
      fail($sformatf("key and IV %016h used twice (%s)", egress_packet.iv, egress_packet.describe()));
    key_iv_seen[pair] = 1'b1;
    frames_cut_whole++;
  endfunction

  function automatic void frame_done(byte_queue_t frame, bit user);
    int             index;
    int             blocking;
    psptx_tb_packet packet;
    string          pair;

    index    = -1;
    blocking = -1;
    if (frame.size() > 2048)
      fail($sformatf("frame of %0d bytes is longer than 2048", frame.size()));
    for (int i = 0; i < dispatch.size(); i++) begin
      packet = dispatch[i];
      if (packet.malformed() ? user : (!user && frame == packet.frame)) begin
        index = i;
        break;
      end
      if (!packet.maybe) begin
        blocking = i;
        break;
      end
    end

    if (index < 0) begin
      if (blocking >= 0) begin
        report_mismatch(dispatch[blocking], frame, user);
        for (int i = 0; i <= blocking; i++)
          void'(dispatch.pop_front());
      end else begin
        fail($sformatf("frame of %0d bytes (eg_tuser %0b) matches no packet in flight (stale or dropped)",
                       frame.size(), user));
        foreach (started[i])
          if (started[i].frame == frame) begin
            note($sformatf("  it is the frame of %s, started at %0t%s", started[i].describe(), started[i].start_time,
                           started[i].maybe ? ", in flight at a reset" : ""));
            break;
          end
        foreach (dispatch[i])
          if (dispatch[i].frame.size() == frame.size() && !dispatch[i].malformed()) begin
            note($sformatf("  nearest in length: %s", dispatch[i].describe()));
            diagnose_key(dispatch[i], frame);
            break;
          end
      end
      return;
    end

    for (int i = 0; i < index; i++) begin
      packet = dispatch.pop_front();
      if (!window_start_cycle.exists(packet.id))
        frames_lost++;
    end
    packet = dispatch.pop_front();
    frame_left[packet.id] = 1'b1;
    if (packet.malformed()) begin
      malformed_checked++;
      return;
    end
    pair = $sformatf("%032h%016h", packet.key, packet.iv);
    if (key_iv_seen.exists(pair))
      fail($sformatf("key and IV %016h used twice (%s)", packet.iv, packet.describe()));
    key_iv_seen[pair] = 1'b1;
    key_pair_count++;
    frames_checked++;
    frame_end_time.push_back($realtime);
    frame_end_bytes.push_back(frame.size());
  endfunction

  function automatic void drive_egress_ready();
    if (egress_stall > 0) begin
      eg_tready = 1'b0;
      egress_stall--;
    end else begin
      eg_tready = egress_ready_percent >= 100 ? 1'b1 : random_percent(egress_ready_percent);
    end
  endfunction

  function automatic void sample_egress();
    if (!checks_on)
      return;

    // From the fourth pclk edge after prst_n falls the port is idle, and the
    // frame in progress is cut
    if (prst_idle()) begin
      if (eg_tvalid !== 1'b0)
        fail($sformatf("eg_tvalid %b at pclk edge %0d after prst_n fell", eg_tvalid, prst_edges + 1));
      egress_frame.delete();
      egress_packet      = null;
      egress_beat_failed = 1'b0;
      egress_held        = 1'b0;
      return;
    end

    if ($isunknown(eg_tvalid)) begin
      fail("eg_tvalid unknown");
      return;
    end
    if (egress_held) begin
      if (eg_tvalid !== 1'b1)
        fail("eg_tvalid fell before eg_tready");
      else if (eg_tdata !== held_tdata || eg_tkeep !== held_tkeep || eg_tlast !== held_tlast || eg_tuser !== held_tuser)
        fail("egress beat changed while eg_tready was low");
    end
    egress_held = eg_tvalid && !eg_tready;
    held_tdata  = eg_tdata;
    held_tkeep  = eg_tkeep;
    held_tlast  = eg_tlast;
    held_tuser  = eg_tuser;

    if (eg_tvalid && eg_tready) begin
      if ($isunknown({eg_tkeep, eg_tlast, eg_tuser}))
        fail("unknown eg_tkeep, eg_tlast or eg_tuser on a transfer");
      if (!eg_tlast && eg_tkeep !== 16'hffff)
        fail($sformatf("eg_tkeep %04h on a beat that is not the last of its frame", eg_tkeep));
      if (!eg_tlast && eg_tuser !== 1'b0)
        fail("eg_tuser set on a beat that is not the last of its frame");
      if (eg_tlast && (eg_tkeep == 16'h0 || ((eg_tkeep + 17'd1) & eg_tkeep) != 0))
        fail($sformatf("eg_tkeep %04h on a last beat is not contiguous from bit 0", eg_tkeep));
      check_beat();
      egress_beat_serial++;
      egress_beat_index = egress_frame.size() / 16;
      egress_beat_last  = eg_tlast;
      for (int i = 0; i < 16; i++)
        if (eg_tkeep[i])
          egress_frame.push_back(eg_tdata[8*i +: 8]);
      if (egress_frame.size() > 2048 && !eg_tlast) begin
        fail("frame runs past 2048 bytes without eg_tlast");
        egress_frame.delete();
      end
      if (eg_tlast) begin
        if (prst_window)
          cut_frame_done();
        else
          frame_done(egress_frame, eg_tuser);
        egress_frame.delete();
        egress_packet      = null;
        egress_beat_failed = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Register port handshakes in pclk cycles
  // ==========================================================================

  // The AXI4-Lite handshakes fall on the rising aclk edges, which are the
  // pclk edges ahead of which aclk_out is low. Each value is the cycle of the
  // pclk edge, numbered like the ingress beats taken at it.
  longint aw_handshake_cycle = -1;
  longint w_handshake_cycle  = -1;
  longint bvalid_rise_cycle  = -1;
  logic   bvalid_last;

  function automatic void sample_register_port();
    if (aclk_out === 1'b0) begin
      if (axil_awvalid === 1'b1 && axil_awready === 1'b1)
        aw_handshake_cycle = cycle;
      if (axil_wvalid === 1'b1 && axil_wready === 1'b1)
        w_handshake_cycle = cycle;
    end
    if (axil_bvalid === 1'b1 && bvalid_last !== 1'b1)
      bvalid_rise_cycle = cycle - 1;
    bvalid_last = axil_bvalid;
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Inputs change on the falling pclk edge. Outputs are sampled 0.125 ns
  // before the rising edge, which decides credits and egress transfers.
  initial begin : pclk_loop
    idle_ingress();
    forever begin
      @(negedge pclk);
      drive_ingress();
      drive_egress_ready();
      #0.5;
      sample_ingress();
      sample_egress();
      sample_register_port();
      check_aclk_running();
      cycle++;
    end
  end

  // ==========================================================================
  // aclk_out and AXI4-Lite idle checks
  // ==========================================================================

  // aclk_out runs through every reset. Every phase lasts one pclk period,
  // except that one low phase of two periods is allowed within 10 ns of the
  // start of each joint reset of prst_n and arst_n, where the divider is
  // cleared for one pclk cycle. A reset that falls within 3.75 ns of the
  // other's rise counts as joint too, because the registered resets outlast
  // their ports. Phases are timed from 10 ns after the power-up reset falls,
  // because the divider has no defined state before its first clear.
  bit      joint_low;
  bit      joint_seen;
  realtime first_joint_time;
  realtime prst_rise_time = -100.0;
  realtime arst_rise_time = -100.0;
  logic    prst_last = 1'b1;
  logic    arst_last = 1'b1;
  bit      aclk_known;
  bit      long_low_allowed;
  realtime long_low_until;
  bit      aclk_timed;
  realtime aclk_edge_time;
  bit      aclk_stop_reported;

  // One process keeps the rise times and judges each fall, so that a fall
  // in the same time step as the other port's rise sees that rise whatever
  // order the simulator runs the two changes in.
  always @(prst_n or arst_n) begin
    if (prst_n === 1'b1 && prst_last !== 1'b1)
      prst_rise_time = $realtime;
    if (arst_n === 1'b1 && arst_last !== 1'b1)
      arst_rise_time = $realtime;

    if ((prst_n === 1'b0 && prst_last !== 1'b0 && arst_n === 1'b1 && $realtime - arst_rise_time <= 3.75) ||
        (arst_n === 1'b0 && arst_last !== 1'b0 && prst_n === 1'b1 && $realtime - prst_rise_time <= 3.75)) begin
      long_low_allowed = 1'b1;
      long_low_until   = $realtime + 10.0;
    end

    if (prst_n === 1'b0 && arst_n === 1'b0) begin
      if (!joint_low) begin
        long_low_allowed = 1'b1;
        long_low_until   = $realtime + 10.0;
      end
      if (!joint_seen)
        first_joint_time = $realtime;
      joint_low  = 1'b1;
      joint_seen = 1'b1;
    end else begin
      joint_low = 1'b0;
      if (joint_seen && prst_n === 1'b1 && arst_n === 1'b1)
        aclk_known = 1'b1;
    end

    prst_last = prst_n;
    arst_last = arst_n;
  end

  always @(aclk_out) begin
    realtime phase;
    if (aclk_out !== 1'b0 && aclk_out !== 1'b1) begin
      if (aclk_known)
        fail($sformatf("aclk_out is %b", aclk_out));
      aclk_timed = 1'b0;
    end else begin
      phase = $realtime - aclk_edge_time;
      if (aclk_timed) begin
        if (phase < 1.249)
          fail($sformatf("aclk_out %s phase of %0.3f ns, shorter than a pclk period",
                         aclk_out ? "low" : "high", phase));
        else if (aclk_out === 1'b0 && phase > 1.251)
          fail($sformatf("aclk_out high phase of %0.3f ns, 1.25 ns expected", phase));
        else if (aclk_out === 1'b1 && phase > 1.251) begin
          if (phase < 2.501 && long_low_allowed && $realtime <= long_low_until)
            long_low_allowed = 1'b0;
          else
            fail($sformatf("aclk_out low phase of %0.3f ns, 1.25 ns expected%s", phase,
                           phase < 2.501 ? " away from the start of a joint reset" : ""));
        end
      end
      aclk_timed         = joint_seen && $realtime > first_joint_time + 10.0;
      aclk_edge_time     = $realtime;
      aclk_stop_reported = 1'b0;
    end
  end

  // Called at every pclk sample: aclk_out must not stop
  function automatic void check_aclk_running();
    if (!aclk_known || aclk_stop_reported)
      return;
    if (aclk_out !== 1'b0 && aclk_out !== 1'b1)
      fail($sformatf("aclk_out is %b", aclk_out));
    else if ($realtime - aclk_edge_time > 2.5) begin
      fail($sformatf("aclk_out has not changed for %0.3f ns (prst_n %b, arst_n %b)",
                     $realtime - aclk_edge_time, prst_n, arst_n));
      aclk_stop_reported = 1'b1;
    end
  endfunction

  // The AXI4-Lite ready and valid outputs are low from the fourth aclk edge
  // after arst_n falls until its release, and never unknown
  always @(negedge aclk_out) begin
    #1.0;
    if (checks_on && arst_idle() &&
        (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_bvalid !== 1'b0 ||
         axil_arready !== 1'b0 || axil_rvalid !== 1'b0))
      fail($sformatf("AXI4-Lite not idle at aclk edge %0d after arst_n fell: awready %b wready %b bvalid %b arready %b rvalid %b",
                     arst_edges + 1, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    else if (checks_on && $isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail($sformatf("unknown AXI4-Lite output: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Test steps are methods of one class, so that each is compiled once
  // rather than expanded at every call.
  class psptx_tb_runs;

    // ========================================================================
    // Traffic helpers
    // ========================================================================

    int packet_serial;

    function psptx_tb_packet make_packet(int lane, int length, int ins_off, int crypt_off,
                                         bit vc_valid, logic [31:0] spi);
      psptx_tb_packet packet;
      packet_serial++;
      packet           = new(packet_serial);
      packet.lane      = lane;
      packet.spi       = spi;
      packet.ins_off   = 8'(ins_off);
      packet.crypt_off = 6'(crypt_off);
      packet.vc_valid  = vc_valid;
      packet.vc        = random64();
      packet.next_hdr  = 8'(random32());
      for (int i = 0; i < length; i++)
        packet.data.push_back(8'(random32()));
      return packet;
    endfunction

    // A well-formed packet of random offsets
    function psptx_tb_packet random_packet(int lane, int min_length, int max_length,
                                           logic [31:0] spi);
      int length;
      int ins_off;
      int crypt_off;
      length    = random_range(min_length, max_length);
      ins_off   = random_range(0, length < 255 ? length : 255);
      if (random_percent(40))
        ins_off = 0;
      crypt_off = random_range(0, (length - ins_off) / 4 < 63 ? (length - ins_off) / 4 : 63);
      if (random_percent(40))
        crypt_off = 0;
      return make_packet(lane, length, ins_off, crypt_off, random_percent(50), spi);
    endfunction

    task queue_packet(psptx_tb_packet packet);
      lane_queue[packet.lane].push_back(packet);
    endtask

    function int traffic_pending();
      int total;
      total = 0;
      for (int lane = 0; lane < 8; lane++)
        total += lane_queue[lane].size() + (lane_active[lane] != null ? 1 : 0) + orphan_beats[lane];
      return total;
    endfunction

    function int frames_pending();
      int total;
      total = 0;
      foreach (dispatch[i])
        if (!dispatch[i].maybe)
          total++;
      return total;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge pclk);
    endtask

    // Waits until every queued packet has left, then checks the credits
    task drain(int timeout_cycles = 20000);
      int waited;
      waited = 0;
      while ((traffic_pending() > 0 || frames_pending() > 0) && waited < timeout_cycles) begin
        @(negedge pclk);
        waited++;
      end
      if (waited >= timeout_cycles) begin
        fail($sformatf("drain timed out: %0d packets not sent, %0d frames not seen", traffic_pending(), frames_pending()));
        foreach (dispatch[i])
          if (!dispatch[i].maybe && i < 4)
            note($sformatf("  waiting for %s", dispatch[i].describe()));
        for (int lane = 0; lane < 8; lane++)
          if (lane_queue[lane].size() > 0 || lane_active[lane] != null)
            note($sformatf("  lane %0d: %0d queued, ready %0b, beat credits %0d, start credits %0d",
                           lane, lane_queue[lane].size(), lane_ready[lane], beat_credit[lane], start_credit[lane]));
        dispatch.delete();
        for (int lane = 0; lane < 8; lane++) begin
          lane_queue[lane].delete();
          lane_active[lane] = null;
        end
      end
      wait_cycles(300);
      while (dispatch.size() > 0) begin
        void'(dispatch.pop_front());
        frames_lost++;
      end
      check_credits();
    endtask

    function void check_credits();
      for (int lane = 0; lane < 8; lane++) begin
        if (!lane_ready[lane])
          fail($sformatf("lane %0d: ing_ready low at rest", lane));
        else if (beat_credit[lane] != 16 || start_credit[lane] != 2)
          fail($sformatf("lane %0d at rest holds %0d beat credits and %0d start credits (16 and 2 expected)",
                         lane, beat_credit[lane], start_credit[lane]));
      end
    endfunction

    task wait_lanes_ready(int timeout_cycles = 4000);
      int waited;
      waited = 0;
      forever begin
        bit all_ready;
        all_ready = 1'b1;
        for (int lane = 0; lane < 8; lane++)
          if (!lane_ready[lane] || beat_credit[lane] != 16 || start_credit[lane] != 2)
            all_ready = 1'b0;
        if (all_ready)
          break;
        if (waited >= timeout_cycles) begin
          fail("lanes did not become ready with full credits");
          for (int lane = 0; lane < 8; lane++)
            note($sformatf("  lane %0d: ready %0b, beat credits %0d, start credits %0d",
                           lane, lane_ready[lane], beat_credit[lane], start_credit[lane]));
          break;
        end
        @(negedge pclk);
        waited++;
      end
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    task write_check(logic [7:0] addr, logic [31:0] data, logic [1:0] expected = OKAY);
      logic [1:0] resp;
      axil.write(addr, data, resp);
      if (resp !== expected)
        fail($sformatf("write %08h to %02h answered %02b, expected %02b", data, addr, resp, expected));
    endtask

    task read_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff,
                    logic [1:0] expected_resp = OKAY);
      logic [31:0] data;
      logic [1:0]  resp;
      axil.read(addr, data, resp);
      if (resp !== expected_resp)
        fail($sformatf("read of %02h answered %02b, expected %02b", addr, resp, expected_resp));
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %02h returned %08h, expected %08h under mask %08h", addr, data, expected, mask));
    endtask

    task read_value(logic [7:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axil.read(addr, data, resp);
      if (resp !== OKAY)
        fail($sformatf("read of %02h answered %02b", addr, resp));
    endtask

    task stage_master_key(int slot, logic [127:0] key);
      for (int word = 0; word < 4; word++)
        write_check((slot == 0 ? ADDR_MK0 : ADDR_MK1) + 8'(word * 4), key[127 - 32 * word -: 32]);
    endtask

    // The response of a commit is held until the commit takes effect
    task commit_slots(logic [1:0] mask, logic [127:0] key0, logic [127:0] key1);
      if (mask[0])
        stage_master_key(0, key0);
      if (mask[1])
        stage_master_key(1, key1);
      write_check(ADDR_COMMIT, {30'h0, mask});
      if (mask[0])
        key_history.push_back(key0);
      if (mask[1])
        key_history.push_back(key1);
      if (mask[0]) begin
        master_key[0] = key0;
        committed[0]  = 1'b1;
      end
      if (mask[1]) begin
        master_key[1] = key1;
        committed[1]  = 1'b1;
      end
    endtask

    // STATUS[4] is set from an aclk domain reset until the full sweep ends
    task wait_full_sweep();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_value(ADDR_STATUS, status);
        polls++;
      end while (status[4] && polls < 100);
      if (status[4])
        fail("full sweep still running after 100 reads of STATUS");
    endtask

    task commit_random(logic [1:0] mask = 2'b11);
      commit_slots(mask, random128(), random128());
    endtask

    task read_iv(output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      read_value(ADDR_IV_LO, low);
      read_value(ADDR_IV_HI, high);
      value = {high, low};
    endtask

    task load_iv(logic [63:0] value, logic [1:0] expected = OKAY);
      write_check(ADDR_IV_LO, value[31:0]);
      write_check(ADDR_IV_HI, value[63:32]);
      write_check(ADDR_IV_LOAD, 32'h1, expected);
      if (expected == OKAY)
        iv_model = value;
    endtask

    task check_iv_register(string where);
      logic [63:0] value;
      read_iv(value);
      if (value !== iv_model)
        fail($sformatf("%s: IV counter reads %016h, expected %016h", where, value, iv_model));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Reference state after the assertion of a reset
    function void reset_asserted(bit lane_reset, bit packet_reset, bit register_reset);
      if (lane_reset || register_reset)
        foreach (dispatch[i])
          dispatch[i].maybe = 1'b1;
      if (packet_reset) begin
        cut_dispatch = dispatch;
        dispatch.delete();
      end
      if (register_reset) begin
        committed[0]  = 1'b0;
        committed[1]  = 1'b0;
        master_key[0] = '0;
        master_key[1] = '0;
      end
      if (packet_reset && register_reset)
        iv_model = '0;
      for (int lane = 0; lane < 8; lane++)
        if (lane_reset || packet_reset) begin
          ready_low_seen[lane] = 1'b0;
          lane_hold[lane]      = 1'b1;
        end
    endfunction

    // No packet starts from three cycles before the edge until the lanes are
    // back, so that the IV counter and the dispatch order stay exact.
    task reset_pulse(bit lane_reset, bit packet_reset, bit register_reset,
                     realtime crst_length, realtime prst_length, realtime arst_length,
                     realtime phase, bit wait_recovery = 1'b1);
      sop_hold = 1'b1;
      repeat (3) @(negedge pclk);
      #(phase);
      if (lane_reset)
        crst_n = 1'b0;
      if (packet_reset)
        prst_n = 1'b0;
      if (register_reset)
        arst_n = 1'b0;
      lane_reset_seen   = lane_reset;
      packet_reset_seen = packet_reset;
      reset_asserted(lane_reset, packet_reset, register_reset);

      // Each lane is held from here until its ing_ready has fallen and risen,
      // so packet starts resume lane by lane. With arst_n the hold stays
      // until the commit state is known.
      if (!register_reset)
        sop_hold = 1'b0;
      fork
        begin
          if (lane_reset) begin
            #(crst_length);
            crst_n = 1'b1;
          end
        end
        begin
          if (packet_reset) begin
            #(prst_length);
            prst_n = 1'b1;
          end
        end
        begin
          if (register_reset) begin
            #(arst_length);
            arst_n = 1'b1;
          end
        end
      join
      if (packet_reset && register_reset)
        check_iv_cleared();
      if (wait_recovery)
        reset_recovery(lane_reset || packet_reset);
    endtask

    // Read before any packet starts; the model follows the register so that
    // one wrong value is reported once
    task check_iv_cleared();
      logic [63:0] value;
      read_iv(value);
      if (value !== 64'h0)
        fail($sformatf("IV counter reads %016h after prst_n and arst_n together, 0 expected", value));
      iv_model = value;
    endtask

    bit lane_reset_seen;
    bit packet_reset_seen;

    task reset_recovery(bit lanes_affected);
      int waited;
      wait_cycles(8);
      if (lanes_affected) begin
        waited = 0;
        forever begin
          bit done;
          done = 1'b1;
          for (int lane = 0; lane < 8; lane++)
            if (!ready_low_seen[lane] || !lane_ready[lane])
              done = 1'b0;
          if (done || waited > 4000)
            break;
          @(negedge pclk);
          waited++;
          for (int lane = 0; lane < 8; lane++)
            if (ready_low_seen[lane] && lane_ready[lane])
              lane_hold[lane] = 1'b0;
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (!ready_low_seen[lane])
            fail($sformatf("ing_ready[%0d] never fell for a reset of its path (crst_n %b prst_n %b)", lane,
                         lane_reset_seen, packet_reset_seen));
          else if (!lane_ready[lane])
            fail($sformatf("ing_ready[%0d] did not rise after the reset", lane));
          lane_hold[lane] = 1'b0;
        end
      end
      sop_hold = 1'b0;
    endtask

    // Power-up: all three resets fall before the first clock edge, over
    // random register contents. A falling edge is given because asynchronous
    // clears in the cell models act on the edge, not on a level held from time 0.
    task power_up(realtime crst_length, realtime prst_length, realtime arst_length);
      #0.1;
      crst_n = 1'b0;
      prst_n = 1'b0;
      arst_n = 1'b0;
      fork
        begin
          #(crst_length);
          crst_n = 1'b1;
        end
        begin
          #(prst_length);
          prst_n = 1'b1;
        end
        begin
          #(arst_length);
          arst_n = 1'b1;
        end
      join
      iv_model     = '0;
      committed[0] = 1'b0;
      committed[1] = 1'b0;
      wait_cycles(4);
      checks_on = 1'b1;
      wait_lanes_ready();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Guard around a commit while traffic runs: no lookup may straddle it
    task quiet_commit(logic [1:0] mask, logic [127:0] key0, logic [127:0] key1);
      sop_hold = 1'b1;
      wait_cycles(12);
      commit_slots(mask, key0, key1);
      sop_hold = 1'b0;
    endtask

    logic [31:0] spi_pool [$];

    function logic [31:0] pool_spi();
      return spi_pool[random_range(0, spi_pool.size() - 1)];
    endfunction

    function void queue_random(int count, int min_length, int max_length);
      for (int i = 0; i < count; i++) begin
        int lane;
        lane = random_range(0, 7);
        lane_queue[lane].push_back(random_packet(lane, min_length, max_length, pool_spi()));
      end
    endfunction

    function void default_pool();
      spi_pool.delete();
      spi_pool.push_back(32'h0000_1200);
      spi_pool.push_back(32'h0000_1201);
      spi_pool.push_back(32'h0001_1200);
      spi_pool.push_back(32'h0abc_de42);
      spi_pool.push_back(32'h8000_1200);
      spi_pool.push_back(32'h8000_0105);
      spi_pool.push_back(32'h8765_4321);
      spi_pool.push_back(32'hffff_ffff);
    endfunction

    int fresh_spi_serial;

    // An SPI never used before in the run, so its first lookup misses
    function logic [31:0] fresh_spi(bit slot, int index = -1);
      fresh_spi_serial++;
      return {slot, 7'(fresh_spi_serial >> 8) ^ 7'h2a, 16'(fresh_spi_serial * 97 + 32'h3c00),
              index < 0 ? 8'(fresh_spi_serial) : 8'(index)};
    endfunction

    task check_drop_count(int expected, string where);
      logic [31:0] value;
      read_value(ADDR_DROP_COUNT, value);
      if (value !== 32'(expected))
        fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", where, value, expected));
    endtask

    // --------------------------------------------------------------------------
    // Reference model checks
    // --------------------------------------------------------------------------

    function byte_queue_t hex_bytes(string text);
      byte_queue_t result;
      for (int i = 0; i + 1 < text.len(); i += 2)
        result.push_back(8'(text.substr(i, i + 1).atohex()));
      return result;
    endfunction

    // Published vectors: FIPS-197 C.1, RFC 4493 example 2, GCM test cases 2 and 4
    task check_vectors();
      byte_queue_t  ciphertext;
      byte_queue_t  empty;
      logic [127:0] tag;
      if (psptx_ref_pkg::aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
          !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
        fail("reference AES-128 differs from FIPS-197 C.1");
      if (psptx_ref_pkg::aes_cmac(128'h2b7e151628aed2a6abf7158809cf4f3c, hex_bytes("6bc1bee22e409f96e93d7e117393172a"))
          !== 128'h070a16b46b4d4144f79bdd9dd04a287c)
        fail("reference AES-CMAC differs from RFC 4493 example 2");
      psptx_ref_pkg::gcm_encrypt(128'h0, 96'h0, empty, hex_bytes("00000000000000000000000000000000"), ciphertext, tag);
      if (ciphertext != hex_bytes("0388dace60b6a392f328c2b971b2fe78") || tag !== 128'hab6e47d42cec13bdf53a67b21257bddf)
        fail("reference AES-GCM differs from GCM test case 2");
      psptx_ref_pkg::gcm_encrypt(128'hfeffe9928665731c6d6a8f9467308308, 96'hcafebabefacedbaddecaf888,
                                 hex_bytes("feedfacedeadbeeffeedfacedeadbeefabaddad2"),
                                 hex_bytes({"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                                            "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"}),
                                 ciphertext, tag);
      if (ciphertext != hex_bytes({"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                                   "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091"}) ||
          tag !== 128'h5bc94fbc3221a5db94fae95ae7121a47)
        fail("reference AES-GCM differs from GCM test case 4");
    endtask

    // The clear part of a reference frame must follow the frame format
    task check_reference();
      psptx_tb_packet packet;
      int             header;
      check_vectors();
      packet     = make_packet(0, 300, 37, 5, 1'b1, 32'h8123_4567);
      packet.iv  = 64'h0102_0304_0506_0708;
      packet.key = random128();
      packet.build_frame();
      header = 37;
      if (packet.frame.size() != 300 + 16 + 8 + 16)
        fail($sformatf("reference frame of %0d bytes, expected %0d", packet.frame.size(), 340));
      for (int i = 0; i < 37; i++)
        if (packet.frame[i] !== packet.data[i])
          fail($sformatf("reference frame: clear prefix byte %0d differs", i));
      if (packet.frame[header] !== packet.next_hdr || packet.frame[header + 1] !== 8'd2 ||
          packet.frame[header + 2] !== 8'd5 || packet.frame[header + 3] !== 8'h03)
        fail("reference frame: PSP header bytes 0 to 3");
      for (int i = 0; i < 4; i++)
        if (packet.frame[header + 4 + i] !== packet.spi[31 - 8 * i -: 8])
          fail("reference frame: SPI bytes");
      for (int i = 0; i < 8; i++)
        if (packet.frame[header + 8 + i] !== packet.iv[63 - 8 * i -: 8] ||
            packet.frame[header + 16 + i] !== packet.vc[63 - 8 * i -: 8])
          fail("reference frame: IV or cookie bytes");
      for (int i = 0; i < 20; i++)
        if (packet.frame[header + 24 + i] !== packet.data[37 + i])
          fail("reference frame: crypt-offset bytes are not clear");
    endtask

    // --------------------------------------------------------------------------
    // frames: offsets, lengths, cookies, hits and misses, both slots
    // --------------------------------------------------------------------------

    task run_frames();
      int lengths [] = '{1, 2, 15, 16, 17, 31, 32, 33, 63, 64, 65, 100, 255, 256, 257, 1000, 1500, 2007, 2008};
      int offsets [][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{14, 0}, '{42, 0}, '{42, 3}, '{255, 0},
                            '{0, 63}, '{255, 63}, '{13, 7}};
      power_up(50.0, 50.0, 50.0);
      check_reference();
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 10;
      burst_mode  = 0;

      // every length, with and without a cookie
      foreach (lengths[i])
        for (int vc = 0; vc < 2; vc++) begin
          int ins_off;
          int crypt_off;
          ins_off   = random_range(0, lengths[i] < 64 ? lengths[i] : 64);
          crypt_off = random_range(0, (lengths[i] - ins_off) / 4 < 8 ? (lengths[i] - ins_off) / 4 : 8);
          queue_packet(make_packet(random_range(0, 7), lengths[i], ins_off, crypt_off, vc[0], pool_spi()));
        end

      // insertion and crypt offsets at their limits
      foreach (offsets[i])
        for (int vc = 0; vc < 2; vc++)
          queue_packet(make_packet(random_range(0, 7), 600, offsets[i][0], offsets[i][1], vc[0], pool_spi()));
      drain();

      // slot 1 gets a new master key; slot 0 keeps its own
      commit_slots(2'b10, '0, random128());
      burst_mode = 1;
      queue_random(24, 1, 700);
      drain();
      burst_mode = 2;
      gap_percent = 30;
      queue_random(24, 1, 300);
      drain();
    endtask

    // --------------------------------------------------------------------------
    // regs: the AXI4-Lite register map
    // --------------------------------------------------------------------------

    task run_regs();
      logic [1:0]   write_resp;
      logic [1:0]   read_resp;
      logic [31:0]  data;
      logic [127:0] key0;
      logic [127:0] key1;
      logic [7:0]   unmapped [] = '{8'h3c, 8'h40, 8'h44, 8'h7c, 8'h80, 8'hc0, 8'hfc};

      power_up(50.0, 50.0, 50.0);

      // values after reset
      read_check(ADDR_EPOCH, 32'h0);
      read_check(ADDR_STATUS, 32'h0, 32'h0000_0023);
      read_check(ADDR_DROP_COUNT, 32'h0);
      check_iv_register("after power-up");

      // write-only registers read 0
      for (int addr = 0; addr < 8'h20; addr += 4) begin
        write_check(8'(addr), random32());
        read_check(8'(addr), 32'h0);
      end
      read_check(ADDR_COMMIT, 32'h0);
      read_check(ADDR_IV_LOAD, 32'h0);

      // unmapped addresses
      foreach (unmapped[i]) begin
        write_check(unmapped[i], random32(), SLVERR);
        read_check(unmapped[i], 32'h0, 32'hffff_ffff, SLVERR);
      end

      // writes to read-only registers are ignored
      write_check(ADDR_EPOCH, 32'hffff_ffff);
      write_check(ADDR_STATUS, 32'hffff_ffff);
      write_check(ADDR_DROP_COUNT, 32'hffff_ffff);
      read_check(ADDR_EPOCH, 32'h0);
      read_check(ADDR_STATUS, 32'h0, 32'h0000_0023);
      read_check(ADDR_DROP_COUNT, 32'h0);

      // IV load and read-back
      load_iv(64'h0123_4567_89ab_cdef);
      check_iv_register("after IV_LOAD");

      // partial strobes take no effect
      write_check(ADDR_IV_LO, 32'h1111_2222);
      write_check(ADDR_IV_HI, 32'h3333_4444);
      axil.write_strobe(ADDR_IV_LO, 32'hdead_beef, 4'h3, write_resp);
      if (write_resp !== OKAY)
        fail("partial write of IV_LO not answered OKAY");
      axil.write_strobe(ADDR_IV_HI, 32'hdead_beef, 4'h8, write_resp);
      if (write_resp !== OKAY)
        fail("partial write of IV_HI not answered OKAY");
      axil.write_strobe(ADDR_IV_LOAD, 32'h1, 4'h1, write_resp);
      if (write_resp !== OKAY)
        fail("partial write of IV_LOAD not answered OKAY");
      check_iv_register("after a partial IV_LOAD");
      write_check(ADDR_IV_LOAD, 32'h1);
      iv_model = 64'h3333_4444_1111_2222;
      check_iv_register("after IV_LOAD of partly overwritten staging");

      // address and data channels in either order
      axil.write_split(ADDR_IV_LO, 32'h5555_6666, 0, 3, write_resp);
      if (write_resp !== OKAY)
        fail("write with data after address not answered OKAY");
      axil.write_split(ADDR_IV_HI, 32'h7777_8888, 4, 0, write_resp);
      if (write_resp !== OKAY)
        fail("write with address after data not answered OKAY");
      write_check(ADDR_IV_LOAD, 32'h1);
      iv_model = 64'h7777_8888_5555_6666;
      check_iv_register("after writes with split channels");

      // COMMIT and IV_LOAD with their bits clear do nothing; address bits [1:0] are ignored
      write_check(ADDR_COMMIT, 32'h0);
      read_check(ADDR_STATUS, 32'h0, 32'h0000_0003);
      read_check(ADDR_EPOCH, 32'h0);
      write_check(ADDR_IV_LO, 32'h0bad_0bad);
      write_check(ADDR_IV_LOAD, 32'h0);
      check_iv_register("after IV_LOAD written with bit 0 clear");
      read_check(ADDR_IV_LO + 8'h3, iv_model[31:0]);
      write_check(ADDR_IV_LO + 8'h1, 32'h1357_9bdf);
      write_check(ADDR_IV_HI + 8'h2, 32'h0246_8ace);
      write_check(ADDR_IV_LOAD + 8'h3, 32'h1);
      iv_model = 64'h0246_8ace_1357_9bdf;
      check_iv_register("after writes with address bits [1:0] set");

      // a read and a write of one register in the same cycle
      axil.write_and_read(ADDR_IV_LO, 32'h9999_aaaa, ADDR_IV_LO, write_resp, data, read_resp);
      if (write_resp !== OKAY || read_resp !== OKAY || data !== iv_model[31:0])
        fail($sformatf("same-cycle write and read of IV_LO: responses %02b %02b, read %08h, expected %08h",
                       write_resp, read_resp, data, iv_model[31:0]));
      axil.write_and_read(ADDR_IV_HI, 32'hbbbb_cccc, ADDR_IV_HI, write_resp, data, read_resp);
      if (write_resp !== OKAY || read_resp !== OKAY || data !== iv_model[63:32])
        fail($sformatf("same-cycle write and read of IV_HI: responses %02b %02b, read %08h, expected %08h",
                       write_resp, read_resp, data, iv_model[63:32]));
      write_check(ADDR_IV_LOAD, 32'h1);
      iv_model = 64'hbbbb_cccc_9999_aaaa;
      check_iv_register("after same-cycle writes");

      // IV_LO captures the upper half for IV_HI; dropped packets advance the counter
      load_iv(64'h0000_0001_ffff_fffe);
      read_check(ADDR_IV_LO, 32'hffff_fffe);
      for (int i = 0; i < 3; i++)
        queue_packet(make_packet(i, 40, 0, 0, 1'b0, 32'h0000_0042));
      drain();
      read_check(ADDR_IV_HI, 32'h0000_0001);
      read_check(ADDR_IV_LO, 32'h0000_0001);
      read_check(ADDR_IV_HI, 32'h0000_0002);
      check_drop_count(3, "after three packets of an uncommitted slot");

      // a partial commit and a partial master-key write are ignored
      key0 = random128();
      stage_master_key(0, key0);
      axil.write_strobe(ADDR_COMMIT, 32'h1, 4'h1, write_resp);
      if (write_resp !== OKAY)
        fail("partial write of COMMIT not answered OKAY");
      read_check(ADDR_STATUS, 32'h0, 32'h0000_0003);
      read_check(ADDR_EPOCH, 32'h0);
      axil.write_strobe(ADDR_MK0 + 8'h4, 32'h0bad_0bad, 4'h7, write_resp);
      if (write_resp !== OKAY)
        fail("partial write of MK0_1 not answered OKAY");
      write_check(ADDR_COMMIT, 32'h1);
      master_key[0] = key0;
      committed[0]  = 1'b1;
      read_check(ADDR_STATUS, 32'h0000_0005, 32'h0000_0007);
      read_check(ADDR_EPOCH, 32'h0000_0001, 32'h01ff_01ff);

      // IV_LOAD is refused while a slot is committed
      load_iv(64'h0000_0000_0000_0077, SLVERR);
      check_iv_register("after a refused IV_LOAD");

      // COMMIT and STATUS in the same cycle: either order is allowed
      key1 = random128();
      stage_master_key(1, key1);
      axil.write_and_read(ADDR_COMMIT, 32'h2, ADDR_STATUS, write_resp, data, read_resp);
      if (write_resp !== OKAY || read_resp !== OKAY || data[0] !== 1'b1)
        fail($sformatf("same-cycle COMMIT and STATUS: responses %02b %02b, STATUS %08h", write_resp, read_resp, data));
      master_key[1] = key1;
      committed[1]  = 1'b1;
      read_check(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003);
      read_check(ADDR_EPOCH, 32'h0001_0001, 32'h01ff_01ff);

      // both slots in one write
      commit_random(2'b11);
      read_check(ADDR_EPOCH, 32'h0002_0002, 32'h01ff_01ff);
      wait_cycles(1000);
      read_check(ADDR_STATUS, 32'h0000_0003, 32'h0000_003f);

      // the keys in use are the committed ones
      default_pool();
      queue_random(16, 1, 200);
      drain();
      check_drop_count(3, "at the end");
    endtask

    // --------------------------------------------------------------------------
    // workload: 1,500-byte packets with cookies on all eight lanes
    // --------------------------------------------------------------------------

    localparam int WORKLOAD_PER_LANE    = 9;
    localparam int WINDOW_FIRST_FRAME   = 16;
    localparam int WINDOW_LAST_FRAME    = 64;

    task run_workload();
      logic [31:0] lane_spi [8];
      real         bits;
      real         span;
      real         gbps;

      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      commit_random();
      for (int lane = 0; lane < 8; lane++)
        lane_spi[lane] = {lane[0], 15'h0a5a, 8'h30 + 8'(lane), 8'h10 + 8'(lane)};

      // warm-up fills the key cache
      for (int lane = 0; lane < 8; lane++)
        queue_packet(make_packet(lane, 64, 42, 0, 1'b1, lane_spi[lane]));
      drain();

      gap_percent          = 0;
      burst_mode           = 0;
      egress_ready_percent = 100;
      frame_end_time.delete();
      frame_end_bytes.delete();
      for (int n = 0; n < WORKLOAD_PER_LANE; n++)
        for (int lane = 0; lane < 8; lane++)
          queue_packet(make_packet(lane, 1500, 42, 0, 1'b1, lane_spi[lane]));
      drain(40000);

      if (frame_end_time.size() < WINDOW_LAST_FRAME) begin
        fail($sformatf("workload: %0d frames seen, %0d needed for the window", frame_end_time.size(), WINDOW_LAST_FRAME));
        return;
      end
      bits = 0.0;
      for (int i = WINDOW_FIRST_FRAME; i < WINDOW_LAST_FRAME; i++)
        bits += real'(frame_end_bytes[i] + 20) * 8.0;
      span = frame_end_time[WINDOW_LAST_FRAME - 1] - frame_end_time[WINDOW_FIRST_FRAME - 1];
      gbps = bits / span;
      note($sformatf("workload window: frames %0d to %0d, %0.1f ns to %0.1f ns",
                     WINDOW_FIRST_FRAME + 1, WINDOW_LAST_FRAME, frame_end_time[WINDOW_FIRST_FRAME - 1],
                     frame_end_time[WINDOW_LAST_FRAME - 1]));
      $display("FIGURE workload_start_ns %0.1f", frame_end_time[WINDOW_FIRST_FRAME - 1]);
      $display("FIGURE workload_end_ns %0.1f", frame_end_time[WINDOW_LAST_FRAME - 1]);
      $display("FIGURE port_gbps %0.2f", gbps);
      if (gbps < 100.0)
        fail($sformatf("port load %0.2f Gb/s is below 100", gbps));
    endtask

    // --------------------------------------------------------------------------
    // backpressure: random and long eg_tready stalls
    // --------------------------------------------------------------------------

    task run_backpressure();
      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 5;

      egress_ready_percent = 50;
      queue_random(24, 1, 1600);
      wait_cycles(1500);
      for (int i = 0; i < 3; i++) begin
        egress_stall = random_range(300, 700);
        wait_cycles(egress_stall + random_range(50, 200));
      end
      egress_ready_percent = 15;
      queue_random(16, 1, 200);
      wait_cycles(1200);
      egress_ready_percent = 80;
      drain();
    endtask

    // --------------------------------------------------------------------------
    // resets: each reset alone in mid-traffic, first access after it
    // --------------------------------------------------------------------------

    task run_resets();
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [31:0] data;
      logic [31:0] drop_count;
      int          drops_before;

      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 15;

      // crst_n alone: queued packets start as soon as the lanes are back.
      // Beats sent to lanes 2 and 5 while their ing_ready is low are ignored.
      queue_random(40, 16, 600);
      wait_cycles(400);
      beats_while_down[2] = 3;
      beats_while_down[5] = 2;
      reset_pulse(1'b1, 1'b0, 1'b0, 30.0, 0.0, 0.0, random_range(0, 1249) * 0.001);
      if (beats_while_down[2] != 0 || beats_while_down[5] != 0)
        fail("beats for lanes with ing_ready low were not sent");
      wait_cycles(300);
      drain();

      // crst_n with the dispatch order empty
      // The cleanup then finds no lost packet to remove, and ing_ready must
      // still rise. Every other lane reset in the runs has packets in flight.
      reset_pulse(1'b1, 1'b0, 1'b0, CRST_MIN, 0.0, 0.0, random_range(0, 1249) * 0.001);
      for (int lane = 0; lane < 8; lane++)
        queue_packet(random_packet(lane, 16, 200, pool_spi()));
      drain();

      // prst_n alone, with a register read during it
      queue_random(40, 16, 600);
      wait_cycles(400);
      fork
        reset_pulse(1'b0, 1'b1, 1'b0, 0.0, 30.0, 0.0, random_range(0, 1249) * 0.001);
        begin
          wait (prst_n === 1'b0);
          read_check(ADDR_EPOCH, 32'h0001_0001, 32'h01ff_01ff);
        end
      join
      wait_cycles(300);
      drain();
      check_iv_register("after prst_n alone");

      // arst_n alone, then a write and a read in the first aclk cycle after it
      queue_random(40, 16, 600);
      wait_cycles(400);
      drops_before = drops_expected;
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 60.0, random_range(0, 1249) * 0.001, 1'b0);
      fork
        begin
          axil.write_and_read(ADDR_IV_LO, 32'h0f0f_0f0f, ADDR_STATUS, write_resp, data, read_resp);
          if (write_resp !== OKAY || read_resp !== OKAY)
            fail($sformatf("first access after arst_n: responses %02b %02b", write_resp, read_resp));
          if (data[1:0] !== 2'b00 || data[4] !== 1'b1)
            fail($sformatf("first STATUS read after arst_n reads %08h: slots must be uncommitted and the full sweep running", data));
        end
        reset_recovery(1'b0);
      join
      wait_cycles(200);
      quiet_commit(2'b11, random128(), random128());
      read_value(ADDR_DROP_COUNT, drop_count);
      if (int'(drop_count) < drops_expected - drops_before)
        fail($sformatf("DROP_COUNT %0d after arst_n, at least %0d packets were dropped", drop_count, drops_expected - drops_before));
      drain();
      check_iv_register("after arst_n alone");
    endtask

    // --------------------------------------------------------------------------
    // reset_min: minimum lengths, alone and together, swept over 10 ns
    // --------------------------------------------------------------------------

    bit feeder_on;

    task feed_traffic();
      while (feeder_on) begin
        for (int lane = 0; lane < 8; lane++)
          if (lane_queue[lane].size() < 2)
            lane_queue[lane].push_back(random_packet(lane, 16, 300, pool_spi()));
        wait_cycles(16);
      end
    endtask

    task run_reset_min();
      int kinds [4] = '{1, 2, 4, 7};
      int swap;
      int first;

      power_up(CRST_MIN, PRST_MIN, ARST_MIN);
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 10;
      for (int i = 3; i > 0; i--) begin
        first        = random_range(0, i);
        swap         = kinds[i];
        kinds[i]     = kinds[first];
        kinds[first] = swap;
      end

      feeder_on = 1'b1;
      fork
        feed_traffic();
        begin
          wait_cycles(300);
          foreach (kinds[k])
            for (int point = 0; point < 9; point++) begin
              realtime phase;
              phase = (point * 2 + (seed - 1) % 2) * (10.0 / 18.0);
              reset_pulse(kinds[k][0], kinds[k][1], kinds[k][2], CRST_MIN, PRST_MIN, ARST_MIN, phase);
              if (kinds[k][2]) begin
                wait_full_sweep();
                quiet_commit(2'b11, random128(), random128());
              end
              wait_cycles(random_range(40, 140));
            end
          feeder_on = 1'b0;
        end
      join
      drain();
      check_iv_register("after the reset sweep");
    endtask

    // --------------------------------------------------------------------------
    // keys: epochs, commits, arst_n and the running derivation
    // --------------------------------------------------------------------------

    task run_keys();
      logic [31:0]    hit_spi [8];
      logic [31:0]    cached_spi [$];
      logic [31:0]    pair_spi [8][2];
      psptx_tb_packet packet;
      logic [31:0]    data;
      int             frames_before;
      realtime        released;
      realtime        committed_at;

      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      gap_percent = 0;

      // R1: two commits with no traffic, then the cached SPI
      commit_slots(2'b10, '0, random128());
      queue_packet(make_packet(0, 80, 0, 0, 1'b1, 32'h8000_0105));
      drain();
      commit_slots(2'b10, '0, random128());
      commit_slots(2'b10, '0, random128());
      queue_packet(make_packet(1, 80, 0, 0, 1'b1, 32'h8000_0105));
      drain();
      read_check(ADDR_EPOCH, 32'h0003_0000, 32'h01ff_01ff);

      // R2: a miss followed by hits four cycles apart
      commit_slots(2'b01, random128(), '0);
      for (int lane = 1; lane < 8; lane++) begin
        hit_spi[lane] = fresh_spi(lane[0]);
        queue_packet(make_packet(lane, 64, 0, 0, 1'b0, hit_spi[lane]));
      end
      drain();
      burst_mode = 1;
      queue_packet(make_packet(0, 64, 0, 0, 1'b0, fresh_spi(1'b0)));
      for (int lane = 1; lane < 8; lane++)
        queue_packet(make_packet(lane, 64, 0, 0, 1'b0, hit_spi[lane]));
      queue_packet(make_packet(0, 64, 0, 0, 1'b0, hit_spi[3]));
      drain();
      burst_mode = 0;

      // parked misses whose lookups precede a commit keep the old master key
      for (int i = 0; i < 16; i++) begin
        cached_spi.push_back(fresh_spi(1'b0));
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, cached_spi[i]));
      end
      while (traffic_pending() > 0)
        wait_cycles(1);
      wait_full_sweep();
      commit_slots(2'b01, random128(), '0);
      drain();
      foreach (cached_spi[i])
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, cached_spi[i]));
      drain();

      // arst_n alone with nothing in flight: packets of uncommitted slots are dropped and counted
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, random_range(0, 1249) * 0.001);
      for (int i = 0; i < 6; i++)
        queue_packet(make_packet(i, 48, 0, 0, 1'b1, cached_spi[i] ^ {i[0], 31'h0}));
      drain();
      check_drop_count(6, "after arst_n and six packets of uncommitted slots");
      read_check(ADDR_STATUS, 32'h0, 32'h0000_0003);
      read_check(ADDR_EPOCH, 32'h0);
      wait_full_sweep();
      commit_random();
      foreach (cached_spi[i])
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, cached_spi[i]));
      drain();

      // R1: arst_n alone in mid-traffic, then the cached SPIs with the new master keys
      gap_percent = 10;
      foreach (cached_spi[i])
        queue_packet(make_packet(i % 8, 200, 0, 0, 1'b0, cached_spi[i]));
      wait_cycles(60);
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, random_range(0, 1249) * 0.001);
      wait_full_sweep();
      quiet_commit(2'b11, random128(), random128());
      drain();
      foreach (cached_spi[i])
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, cached_spi[i]));
      drain();

      // a derivation for index 0 running during arst_n alone, then a new key
      gap_percent = 0;
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, 0.0);
      wait_full_sweep();
      commit_slots(2'b01, random128(), '0);
      packet = make_packet(2, 40, 0, 0, 1'b0, 32'h0000_5a00);
      queue_packet(packet);
      while (traffic_pending() > 0)
        wait_cycles(1);
      wait_cycles(3);
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, 0.0);
      for (int i = dispatch.size() - 1; i >= 0; i--)
        if (dispatch[i] == packet)
          dispatch.delete(i);
      wait_cycles(20);
      commit_slots(2'b01, random128(), '0);
      queue_packet(make_packet(4, 40, 0, 0, 1'b0, 32'h0000_5a00));
      drain();
      read_value(ADDR_DROP_COUNT, data);
      note($sformatf("DROP_COUNT %0d after the aborted derivation", data));

      // cached SPIs whose indexes differ in one bit
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        pair_spi[bit_index][0] = {8'h00, 8'h6c, 8'(bit_index * 29), 8'(8'h5a + bit_index * 8'h33) & ~(8'd1 << bit_index)};
        pair_spi[bit_index][1] = pair_spi[bit_index][0] | (32'd1 << bit_index);
      end
      for (int side = 0; side < 2; side++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++)
          queue_packet(make_packet(bit_index, 40, 0, 0, 1'b0, pair_spi[bit_index][side]));
        drain();
      end
      for (int round = 0; round < 2; round++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          for (int side = 0; side < 2; side++)
            queue_packet(make_packet((bit_index + 4 * side) % 8, 40, 0, 0, 1'b0, pair_spi[bit_index][side]));
      drain();

      // misses parked at arst_n, then a commit at once
      frames_before = frames_checked;
      for (int i = 0; i < 16; i++)
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, fresh_spi(1'b0)));
      while (traffic_pending() > 0)
        wait_cycles(1);
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, random_range(0, 1249) * 0.001, 1'b0);
      released = $realtime;
      fork
        begin
          commit_slots(2'b01, random128(), '0);
          committed_at = $realtime;
        end
        begin
          reset_recovery(1'b0);
          queue_packet(make_packet(5, 48, 0, 0, 1'b0, pair_spi[2][1]));
          while (traffic_pending() > 0)
            wait_cycles(1);
        end
      join
      if (committed_at - released < 256 * 1.25)
        fail($sformatf("COMMIT answered %0.1f ns after arst_n, before a full sweep of 256 cycles could end",
                       committed_at - released));
      read_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_0013);
      drain();
      read_value(ADDR_DROP_COUNT, data);
      note($sformatf("arst_n over 16 parked misses: %0d frames, DROP_COUNT %0d, COMMIT answered after %0.1f ns",
                     frames_checked - frames_before, data, committed_at - released));
      if (int'(data) + frames_checked - frames_before != 17)
        fail($sformatf("%0d parked packets left as frames and DROP_COUNT reads %0d, 17 packets in all expected",
                       frames_checked - frames_before, data));
      for (int side = 0; side < 2; side++)
        queue_packet(make_packet(6, 48, 0, 0, 1'b0, pair_spi[2][side]));
      drain();
    endtask

    // --------------------------------------------------------------------------
    // lanes: back-to-back starts, parked misses, orphan beats, prst_n and IVs
    // --------------------------------------------------------------------------

    task run_lanes();
      logic [31:0] hit_spi [2];

      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      commit_random();
      gap_percent = 0;
      burst_mode  = 0;
      hit_spi[0]  = fresh_spi(1'b0);
      hit_spi[1]  = fresh_spi(1'b1);
      queue_packet(make_packet(0, 16, 0, 0, 1'b0, hit_spi[0]));
      queue_packet(make_packet(1, 16, 0, 0, 1'b0, hit_spi[1]));
      drain();

      // R3: one-byte packets in back-to-back cycles take consecutive IVs
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 16; i++)
          queue_packet(make_packet(i % 8, 1, 0, 0, 1'(i), hit_spi[i % 2]));
        drain();
      end
      check_iv_register("after back-to-back starts");

      // starts to three lanes in consecutive cycles, all hits
      next_lane = 2;
      for (int lane = 2; lane < 5; lane++)
        queue_packet(make_packet(lane, 100, 0, 0, 1'b1, hit_spi[lane % 2]));
      drain();
      next_lane = 0;
      for (int lane = 0; lane < 8; lane++)
        queue_packet(make_packet(lane, 100, 20, 2, 1'b1, hit_spi[lane % 2]));
      drain();

      // R9: sixteen minimum packets back to back, all misses
      for (int i = 0; i < 16; i++)
        queue_packet(make_packet(i % 8, 1, 0, 0, 1'b0, fresh_spi(1'(i))));
      drain();
      for (int i = 0; i < 16; i++)
        queue_packet(make_packet(i % 8, 1, 0, 0, 1'b0, fresh_spi(1'b0, 32'h77)));
      drain();

      // sixteen misses parked, lane reset, then sixteen new starts
      for (int i = 0; i < 16; i++)
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, fresh_spi(1'(i))));
      while (traffic_pending() > 0)
        wait_cycles(1);
      reset_pulse(1'b1, 1'b0, 1'b0, 30.0, 0.0, 0.0, random_range(0, 1249) * 0.001);
      for (int i = 0; i < 16; i++)
        queue_packet(make_packet(i % 8, 32, 0, 0, 1'b0, i < 8 ? hit_spi[i % 2] : fresh_spi(1'(i))));
      drain();

      // orphan beats after a lane reset, then a new packet
      gap_percent = 10;
      for (int i = 0; i < 24; i++)
        queue_packet(make_packet(i % 8, 300, 0, 0, 1'b1, hit_spi[i % 2]));
      wait_cycles(150);
      orphans_after_reset[3] = 5;
      orphans_after_reset[6] = 2;
      reset_pulse(1'b1, 1'b0, 1'b0, 30.0, 0.0, 0.0, random_range(0, 1249) * 0.001);
      queue_packet(make_packet(3, 90, 10, 1, 1'b1, hit_spi[1]));
      queue_packet(make_packet(6, 90, 10, 1, 1'b0, hit_spi[0]));
      drain();

      // prst_n alone: the IV counter carries on
      for (int i = 0; i < 24; i++)
        queue_packet(make_packet(i % 8, 200, 0, 0, 1'b1, hit_spi[i % 2]));
      wait_cycles(150);
      reset_pulse(1'b0, 1'b1, 1'b0, 0.0, 30.0, 0.0, random_range(0, 1249) * 0.001);
      drain();
      check_iv_register("after prst_n alone");
      for (int i = 0; i < 24; i++)
        queue_packet(make_packet(i % 8, 64, 0, 0, 1'b1, hit_spi[i % 2]));
      drain();
      note($sformatf("%0d distinct key and IV pairs", key_pair_count));
    endtask

    // --------------------------------------------------------------------------
    // malformed: too long, shorter than the offsets
    // --------------------------------------------------------------------------

    task run_malformed();
      int cases [][4] = '{'{2009, 0, 0, 0}, '{2009, 42, 0, 1}, '{2100, 14, 2, 1}, '{2300, 0, 0, 0},
                          '{40, 42, 0, 1}, '{100, 40, 16, 0}, '{1, 0, 1, 0}, '{200, 255, 0, 1}};
      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 5;
      foreach (cases[i]) begin
        int lane;
        lane = i % 8;
        queue_packet(random_packet(lane, 1, 300, pool_spi()));
        queue_packet(make_packet(lane, cases[i][0], cases[i][1], cases[i][2], cases[i][3][0], pool_spi()));
        queue_packet(random_packet(lane, 1, 300, pool_spi()));
        queue_packet(random_packet((lane + 3) % 8, 100, 900, pool_spi()));
      end
      drain();
      if (malformed_checked != cases.size())
        fail($sformatf("%0d malformed frames seen, %0d sent", malformed_checked, cases.size()));
    endtask

    // --------------------------------------------------------------------------
    // iv: load, read-back, exhaustion, back-to-back uniqueness, joint-reset window
    // --------------------------------------------------------------------------

    localparam realtime JOINT_WINDOW_NS     = 3.75;
    localparam realtime JOINT_STEP_NS       = 1.25 / 4;
    localparam int      JOINT_GAP_STEPS     = 20;
    localparam int      JOINT_OVERLAP_STEPS = 2;

    realtime widest_joint_gap [2] = '{-1.0, -1.0};

    task run_iv();
      power_up(50.0, 50.0, 50.0);
      gap_percent = 0;
      load_iv(64'h0000_0000_0000_1000);
      check_iv_register("after IV_LOAD");

      // exhaustion: two packets get IVs, two are dropped
      load_iv(64'hffff_ffff_ffff_fffd);
      commit_random(2'b01);
      for (int lane = 0; lane < 4; lane++)
        queue_packet(make_packet(lane, 64, 0, 0, 1'b1, 32'h0000_0c00 + lane));
      drain();
      read_check(ADDR_STATUS, 32'h0000_0020, 32'h0000_0020);
      check_drop_count(2, "after exhaustion");
      check_iv_register("at exhaustion");

      // IV_LOAD refused while committed; packets keep being dropped
      load_iv(64'h55, SLVERR);
      queue_packet(make_packet(5, 64, 0, 0, 1'b1, 32'h0000_0c05));
      drain();
      check_drop_count(3, "after a packet at exhaustion");
      check_iv_register("after a refused IV_LOAD");

      // arst_n alone clears the commit, keeps the counter, and allows a load
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, 50.0, random_range(0, 1249) * 0.001);
      check_iv_register("after arst_n alone");
      read_check(ADDR_STATUS, 32'h0000_0020, 32'h0000_0023);
      load_iv(64'h0000_0000_ffff_fff8);
      read_check(ADDR_STATUS, 32'h0000_0000, 32'h0000_0020);
      commit_random();

      // back-to-back starts across the 32-bit boundary
      for (int i = 0; i < 24; i++)
        queue_packet(make_packet(i % 8, 1 + i, 0, 0, 1'(i >> 1), 32'h0000_0d00 + i % 3 + (i % 2) * 32'h8000_0000));
      drain();
      check_iv_register("after back-to-back starts");

      // prst_n alone keeps the counter
      reset_pulse(1'b0, 1'b1, 1'b0, 0.0, 30.0, 0.0, random_range(0, 1249) * 0.001);
      check_iv_register("after prst_n alone");
      for (int i = 0; i < 8; i++)
        queue_packet(make_packet(i, 30, 0, 0, 1'b1, 32'h0000_0d00));
      drain();
      check_iv_register("after prst_n alone and traffic");

      // prst_n and arst_n apart by a swept gap, in both orders
      for (int order = 0; order < 2; order++)
        for (int step = -JOINT_OVERLAP_STEPS; step <= JOINT_GAP_STEPS; step++)
          joint_gap_point(order == 0, step * JOINT_STEP_NS);
      note($sformatf("IV counter cleared up to a gap of %0.4f ns with prst_n first, %0.4f ns with arst_n first",
                     widest_joint_gap[1], widest_joint_gap[0]));
    endtask

    // --------------------------------------------------------------------------
    // Joint-reset window of the IV counter
    // --------------------------------------------------------------------------

    // One reset at its minimum length, the other from the given time after
    // its release; a negative gap overlaps the pulses.
    // The release lies 0.1 ns after a falling pclk edge for prst_n first and
    // 0.7 ns for arst_n first. Every point is then a multiple of 0.3125 ns
    // away and never meets a pclk edge in the same time step.
    task staggered_reset(bit prst_first, realtime gap);
      realtime first_length;
      realtime second_length;
      first_length  = prst_first ? PRST_MIN : ARST_MIN;
      second_length = prst_first ? ARST_MIN : PRST_MIN;
      sop_hold          = 1'b1;
      lane_reset_seen   = 1'b0;
      packet_reset_seen = 1'b1;
      @(negedge pclk);
      #(prst_first ? 0.1 : 0.7);
      fork
        begin
          if (prst_first)
            prst_n = 1'b0;
          else
            arst_n = 1'b0;
          reset_asserted(1'b0, prst_first, !prst_first);
          #(first_length);
          if (prst_first)
            prst_n = 1'b1;
          else
            arst_n = 1'b1;
        end
        begin
          #(first_length + gap);
          if (prst_first)
            arst_n = 1'b0;
          else
            prst_n = 1'b0;
          reset_asserted(1'b0, !prst_first, prst_first);
          #(second_length);
          if (prst_first)
            arst_n = 1'b1;
          else
            prst_n = 1'b1;
        end
      join
      reset_recovery(1'b1);
    endtask

    // Overlapping pulses must clear the counter and pulses more than 3.75 ns
    // apart must leave it. Within the window it may be either, but nothing else.
    task joint_gap_point(bit prst_first, realtime gap);
      logic [63:0] held;
      logic [63:0] read_back;
      string       point;
      if (!committed[0] && !committed[1]) begin
        held     = random64();
        held[63] = 1'b0;
        held[0]  = 1'b1;
        load_iv(held);
      end
      held = iv_model;
      point = $sformatf("%s then %s, gap %0.4f ns", prst_first ? "prst_n" : "arst_n",
                        prst_first ? "arst_n" : "prst_n", gap);

      staggered_reset(prst_first, gap);
      read_iv(read_back);

      if (gap < 0.0 && read_back !== 64'h0)
        fail($sformatf("%s: IV counter reads %016h after overlapping pulses, 0 expected", point, read_back));
      else if (gap > JOINT_WINDOW_NS && read_back !== held)
        fail($sformatf("%s: IV counter reads %016h, %016h expected because the pulses are not joint",
                       point, read_back, held));
      else if (read_back !== held && read_back !== 64'h0)
        fail($sformatf("%s: IV counter reads %016h, expected %016h or 0", point, read_back, held));
      if (gap >= 0.0 && read_back === 64'h0 && gap > widest_joint_gap[prst_first])
        widest_joint_gap[prst_first] = gap;
      iv_model = read_back;
    endtask

    // --------------------------------------------------------------------------
    // reset_phase: prst_n, arst_n and both at every phase around an egress
    // beat and around the channels of an AXI4-Lite transfer
    // --------------------------------------------------------------------------

    localparam int      EGRESS_STEPS   = 16;
    localparam realtime EGRESS_STEP_NS = 1.25 / 8;
    localparam realtime AXIL_STEP_NS   = 1.25 / 4;
    localparam realtime AXIL_LEAD_NS   = 7.5;

    logic [31:0] phase_spi;
    logic [31:0] epoch_model;
    realtime     phase_fall_time;
    int          axil_points;
    int          axil_late_points;

    // Holds each reset for its minimum length from the given delay on
    task phase_reset(bit packet_reset, bit register_reset, realtime delay);
      #(delay);
      if (packet_reset)
        prst_n = 1'b0;
      if (register_reset)
        arst_n = 1'b0;
      lane_reset_seen   = 1'b0;
      packet_reset_seen = packet_reset;
      phase_fall_time   = $realtime;
      reset_asserted(1'b0, packet_reset, register_reset);
      fork
        begin
          if (packet_reset) begin
            #(PRST_MIN);
            prst_n = 1'b1;
          end
        end
        begin
          if (register_reset) begin
            #(ARST_MIN);
            arst_n = 1'b1;
          end
        end
      join
    endtask

    // Returns at the falling pclk edge after a beat that is neither among the
    // first three of its frame nor the last
    task wait_egress_beat();
      int serial;
      int waited;
      serial = egress_beat_serial;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (egress_beat_serial != serial && egress_beat_index >= 3 && !egress_beat_last)
          break;
        serial = egress_beat_serial;
        waited++;
        if (waited > 4000) begin
          fail("reset_phase: no egress beat to place the reset around");
          break;
        end
      end
    endtask

    function void next_epoch();
      epoch_model[8:0]   = epoch_model[8:0] + 9'd1;
      epoch_model[24:16] = epoch_model[24:16] + 9'd1;
    endfunction

    // The reset falls at one of EGRESS_STEPS points over the two pclk cycles
    // after the next rising edge. Frames of 13 and 9 beats alternate, so the
    // fourth edge finds a frame in mid-transfer or the start of the next one,
    // and late points let a frame end at the third edge. An EPOCH read runs
    // across prst_n alone.
    task egress_point(bit register_reset, int step);
      realtime delay;
      for (int lane = 0; lane < 2; lane++)
        queue_packet(make_packet((step + 4 * lane) % 8, (step + lane) % 2 ? 96 : 160, 0, 0, 1'b1, phase_spi));
      while (traffic_pending() > 0)
        wait_cycles(1);
      wait_egress_beat();
      delay = 0.625 + (step + 0.5) * EGRESS_STEP_NS;
      fork
        phase_reset(1'b1, register_reset, delay);
        begin
          if (!register_reset) begin
            #(delay);
            read_check(ADDR_EPOCH, epoch_model, 32'h01ff_01ff);
          end
        end
      join
      if (register_reset) begin
        check_iv_cleared();
        epoch_model = '0;
      end
      reset_recovery(1'b1);
      if (register_reset) begin
        commit_random();
        next_epoch();
      end
    endtask

    // One write and one read, each channel in a cycle of its own
    task axil_transfer(output logic [1:0] write_resp, output logic [31:0] data, output logic [1:0] read_resp);
      axil.transact(1'b1, ADDR_IV_LO, random32(), 4'hf, 0, 1, 1, 1'b1, ADDR_EPOCH, 2, 1,
                    write_resp, data, read_resp);
    endtask

    // The reset falls at the given offset from the transfer's first cycle.
    // The master is reset with the port when arst_n rises. A handshake taken
    // before the fourth aclk edge must carry an OKAY response and, for the
    // read, the epoch before the reset or its cleared value.
    task axil_point(bit packet_reset, realtime offset);
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [31:0] data;
      logic [31:0] epoch_before;
      epoch_before = epoch_model;
      @(negedge aclk_out);
      fork
        phase_reset(packet_reset, 1'b1, 4 * 2.5 + offset);
        begin
          repeat (3) @(negedge aclk_out);
          axil_transfer(write_resp, data, read_resp);
        end
        begin
          wait (arst_n === 1'b0);
          wait (arst_n === 1'b1);
          axil.abort = 1'b1;
        end
      join
      axil.abort  = 1'b0;
      epoch_model = '0;

      axil_points++;
      if ((axil.done_aw && axil.time_aw > phase_fall_time) || (axil.done_w && axil.time_w > phase_fall_time) ||
          (axil.done_b && axil.time_b > phase_fall_time) || (axil.done_ar && axil.time_ar > phase_fall_time) ||
          (axil.done_r && axil.time_r > phase_fall_time))
        axil_late_points++;
      if (axil.done_b && write_resp !== OKAY)
        fail($sformatf("write response %02b taken before arst_n idled the port", write_resp));
      if (axil.done_r && (read_resp !== OKAY ||
                          ((data & 32'h01ff_01ff) !== epoch_before && (data & 32'h01ff_01ff) !== 32'h0)))
        fail($sformatf("EPOCH read taken before arst_n idled the port returned %08h (%02b), %08h or 0 expected",
                       data, read_resp, epoch_before));

      // the first access after the release
      read_check(ADDR_EPOCH, 32'h0, 32'h01ff_01ff);
      if (packet_reset) begin
        check_iv_cleared();
        reset_recovery(1'b1);
      end
    endtask

    task run_reset_phase();
      realtime     span;
      int          axil_steps;
      int          frames_before;
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [31:0] data;

      power_up(CRST_MIN, PRST_MIN, ARST_MIN);
      wait_full_sweep();
      commit_random();
      epoch_model = 32'h0001_0001;
      gap_percent = 0;
      burst_mode  = 0;
      phase_spi   = fresh_spi(1'b0);
      queue_packet(make_packet(0, 64, 0, 0, 1'b1, phase_spi));
      drain();

      // egress beat, prst_n alone with eg_tready high and toggling. The
      // egress logic sees only prst_n, and each joint reset waits about 1 us
      // for the sweeps before the next commit, so the joint sweep takes every
      // other point, with eg_tready high and toggling in turn.
      for (int toggling = 0; toggling < 2; toggling++) begin
        egress_ready_percent = toggling ? 50 : 100;
        for (int step = 0; step < EGRESS_STEPS; step++)
          egress_point(1'b0, step);
      end
      note($sformatf("reset_phase: prst_n sweep done, %0d frames ended whole in its first three edges", frames_cut_whole));
      frames_before = frames_cut_whole;
      for (int step = 0; step < EGRESS_STEPS; step += 2) begin
        egress_ready_percent = step % 4 ? 50 : 100;
        egress_point(1'b1, step);
      end
      egress_ready_percent = 100;
      note($sformatf("reset_phase: joint sweep done, %0d frames ended whole in the first three edges",
                     frames_cut_whole - frames_before));
      drain();

      // AXI4-Lite transfer, arst_n alone and with prst_n, from AXIL_LEAD_NS
      // before its first cycle to one aclk cycle after its last handshake
      @(negedge aclk_out);
      axil_transfer(write_resp, data, read_resp);
      span = (axil.time_b > axil.time_r ? axil.time_b : axil.time_r) - axil.time_start;
      axil_steps = int'((AXIL_LEAD_NS + span + 2.5) / AXIL_STEP_NS);
      note($sformatf("reset_phase: AXI4-Lite transfer spans %0.3f ns, %0d points from %0.3f ns before it",
                     span, axil_steps, AXIL_LEAD_NS));
      for (int step = 0; step < axil_steps; step++)
        axil_point(1'b0, (step + 0.5) * AXIL_STEP_NS - AXIL_LEAD_NS);
      note("reset_phase: arst_n sweep done");
      for (int step = 0; step < axil_steps / 2; step++)
        axil_point(1'b1, (step + 0.5) * 2 * AXIL_STEP_NS - AXIL_LEAD_NS);
      note($sformatf("reset_phase: %0d of %0d AXI4-Lite points took a handshake after arst_n fell",
                     axil_late_points, axil_points));

      // traffic again after the last reset
      wait_full_sweep();
      commit_random();
      default_pool();
      gap_percent = 10;
      queue_random(16, 1, 400);
      drain();
      check_iv_register("after the phase sweeps");
    endtask

    // --------------------------------------------------------------------------
    // drop_order: drops never take a waiting frame out of the dispatch order
    // --------------------------------------------------------------------------

    // Waits until the given lanes have sent their queued packets and hold
    // both start credits, so that each frame end or drop record is written
    task wait_lanes_written(bit [7:0] lanes, string where, int timeout_cycles = 3000);
      int waited;
      bit done;
      waited = 0;
      forever begin
        done = 1'b1;
        for (int lane = 0; lane < 8; lane++)
          if (lanes[lane] && (lane_queue[lane].size() > 0 || lane_active[lane] != null ||
                              !lane_ready[lane] || start_credit[lane] != 2))
            done = 1'b0;
        if (done)
          return;
        if (waited >= timeout_cycles)
          break;
        @(negedge pclk);
        waited++;
      end
      fail($sformatf("%s: start credits not back within %0d cycles", where, timeout_cycles));
      for (int lane = 0; lane < 8; lane++)
        if (lanes[lane])
          note($sformatf("  lane %0d: %0d queued, ready %0b, start credits %0d", lane, lane_queue[lane].size(),
                         lane_ready[lane], start_credit[lane]));
    endtask

    // Returns once the sop beat of every packet queued for the lane is sent
    task wait_lane_started(int lane);
      while (lane_queue[lane].size() > 0)
        wait_cycles(1);
    endtask

    // All three resets give each traffic form a clean block, with slot 0
    // committed and slot 1 not
    task clean_start();
      reset_pulse(1'b1, 1'b1, 1'b1, 50.0, 50.0, 50.0, random_range(0, 1249) * 0.001);
      wait_full_sweep();
      commit_slots(2'b01, random128(), '0);
    endtask

    task queue_drops(int lane, int count, logic [31:0] spi);
      for (int i = 0; i < count; i++)
        queue_packet(make_packet(lane, random_range(1, 40), 0, 0, random_percent(50), spi));
    endtask

    task run_drop_order();
      logic [31:0]    kept_spi [8];
      logic [31:0]    drop_spi [8];
      int             lane_drops [8];
      int             issued;
      int             waited;
      psptx_tb_packet head;
      psptx_tb_packet kept;

      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      gap_percent = 0;
      burst_mode  = 0;
      for (int lane = 0; lane < 8; lane++) begin
        kept_spi[lane] = fresh_spi(1'b0);
        drop_spi[lane] = fresh_spi(1'b1);
      end

      // Slot 1 stays uncommitted, so each of its packets is dropped at its lookup
      commit_slots(2'b01, random128(), '0);

      // frames of lanes 3 and 2 wait for eg_tready
      egress_ready_percent = 0;
      queue_packet(make_packet(3, 1500, 42, 0, 1'b1, kept_spi[3]));
      wait_lane_started(3);
      queue_packet(make_packet(2, 40, 0, 0, 1'b0, kept_spi[2]));
      queue_packet(make_packet(2, 40, 0, 0, 1'b1, kept_spi[2]));
      wait_lanes_written(8'h0c, "drop_order, frames of lanes 3 and 2");
      wait_cycles(200);

      // a frame of lane 0 behind them
      queue_packet(make_packet(0, 126, 14, 1, 1'b0, kept_spi[0]));
      wait_lanes_written(8'h01, "drop_order, frame of lane 0");

      // 200 drops, each to a lane as soon as it holds a start credit. A lane
      // with a frame at the head of the stalled drain may hold its drop
      // records until eg_tready rises, so the other lanes take the rest.
      issued = 0;
      waited = 0;
      while (issued < 200 && waited < 3000) begin
        for (int lane = 0; lane < 8; lane++)
          while (issued < 200 && lane_queue[lane].size() < start_credit[lane]) begin
            queue_drops(lane, 1, drop_spi[lane]);
            lane_drops[lane]++;
            issued++;
          end
        wait_cycles(1);
        waited++;
      end
      while (traffic_pending() > 0 && waited < 3000) begin
        wait_cycles(1);
        waited++;
      end
      wait_lanes_written(8'h01, "drop_order, drops of lane 0");
      note($sformatf("drop_order: drops per lane %0d %0d %0d %0d %0d %0d %0d %0d", lane_drops[0], lane_drops[1],
                     lane_drops[2], lane_drops[3], lane_drops[4], lane_drops[5], lane_drops[6], lane_drops[7]));
      if (drops_expected != 200)
        fail($sformatf("drop_order: %0d drops started, 200 intended", drops_expected));
      if (lane_drops[0] < 8)
        fail($sformatf("drop_order: lane 0 took %0d drops behind its frame, at least 8 needed", lane_drops[0]));

      egress_ready_percent = 100;
      drain(3000);
      check_drop_count(200, "drop_order, frames of lanes 3, 2, 2 and 0 behind 200 drops");

      clean_start();

      // eg_tready high: lane 0 starts 14 packets, two kept, while the long
      // frame of lane 1 ahead of them is still being encrypted
      queue_packet(make_packet(1, 773, 0, 0, 1'b1, kept_spi[1]));
      wait_lane_started(1);
      queue_drops(0, 5, drop_spi[0]);
      queue_packet(make_packet(0, 24, 0, 0, 1'b0, kept_spi[0]));
      queue_drops(0, 1, drop_spi[0]);
      queue_drops(0, 5, drop_spi[0]);
      queue_packet(make_packet(0, 56, 0, 0, 1'b1, kept_spi[0]));
      queue_drops(0, 1, drop_spi[0]);
      while (lane_queue[0].size() > 0 || lane_active[0] != null)
        wait_cycles(1);
      if (frames_pending() < 3)
        fail("drop_order: the 773-byte frame of lane 1 left before lane 0 started its last packet");
      queue_packet(make_packet(1, 15, 0, 0, 1'b0, kept_spi[1]));
      queue_packet(make_packet(1, 366, 20, 3, 1'b1, kept_spi[1]));
      queue_packet(make_packet(1, 9, 0, 0, 1'b0, kept_spi[1]));
      drain(3000);
      check_drop_count(12, "drop_order, lane 0 behind the frame of lane 1");
      clean_start();

      // eg_tready low: a complete frame of lane 0 behind one of lane 3, then
      // seven drops and a long packet of lane 0, which crst_n takes while the
      // lane encrypts it. The lost packet's ticket repeats that of the
      // complete frame.
      egress_ready_percent = 0;
      head = make_packet(3, 1500, 42, 0, 1'b1, kept_spi[3]);
      queue_packet(head);
      wait_lane_started(3);
      kept = make_packet(0, 40, 0, 0, 1'b1, kept_spi[0]);
      queue_packet(kept);
      wait_lanes_written(8'h09, "drop_order, frames of lanes 3 and 0");
      queue_drops(0, 7, drop_spi[0]);
      wait_lanes_written(8'h01, "drop_order, seven drops of lane 0");
      queue_packet(make_packet(0, 1500, 0, 0, 1'b0, kept_spi[0]));
      while (lane_queue[0].size() > 0 || lane_active[0] != null)
        wait_cycles(1);
      reset_pulse(1'b1, 1'b0, 1'b0, CRST_MIN, 0.0, 0.0, random_range(0, 1249) * 0.001);

      // Both frames were complete before the reset, so both must leave
      head.maybe = 1'b0;
      kept.maybe = 1'b0;
      egress_ready_percent = 100;
      for (int lane = 0; lane < 8; lane++)
        queue_packet(make_packet(lane, random_range(1, 200), 0, 0, 1'b1, kept_spi[lane]));
      drain(3000);
      check_drop_count(7, "drop_order, complete frame of lane 0 over a lane reset");
    endtask

    // --------------------------------------------------------------------------
    // first_commit: packet starts around the first COMMIT of a slot
    // --------------------------------------------------------------------------

    // The commit write is made this many aclk cycles after its packets are
    // planned, so that the earliest start can precede its handshake
    localparam int COMMIT_LEAD_ACLK  = 6;
    localparam int BURST_FIRST       = -8;
    localparam int BURST_LENGTH      = 16;
    localparam int SPARSE_LENGTH     = 4;
    localparam int SWEEP_FIRST       = -3;
    localparam int SWEEP_LAST        = 3;
    localparam int OLD_STATE_CYCLES  = 4;

    longint write_lag;

    function longint last_handshake();
      return aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle : w_handshake_cycle;
    endfunction

    // Cycles from a write made at a falling aclk edge to its handshake
    task measure_write_lag(logic [7:0] addr, logic [31:0] data);
      longint start;
      @(negedge aclk_out);
      start = cycle;
      write_check(addr, data);
      write_lag = last_handshake() - start;
    endtask

    // A commit takes effect at its handshake only while its slot is free
    task wait_slot_free(int slot);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_value(ADDR_STATUS, status);
        polls++;
      end while ((status[4] || status[2 + slot]) && polls < 200);
      if (status[4] || status[2 + slot])
        fail($sformatf("STATUS %08h: slot %0d still busy after 200 reads", status, slot));
    endtask

    task release_lanes(longint first_cycle, int lanes);
      for (int lane = 0; lane < lanes; lane++) begin
        if (cycle < first_cycle + lane)
          wait (cycle == first_cycle + lane);
        lane_hold[lane] = 1'b0;
      end
    endtask

    // One-beat packets of slot 0 with new SPIs start from cycle first_offset
    // of the COMMIT handshake on, one per cycle: count of them on lanes 0 to
    // count - 1, then from lane 0 again. The burst spans the commit window
    // when it runs from a start that must be dropped to one that must not.
    task first_commit_point(string where, int first_offset, int count, bit burst);
      logic [127:0] key;
      logic [31:0]  drop_count;
      longint       planned;
      longint       handshake;
      longint       response;
      longint       start;
      longint       previous;
      int           drops_before;
      int           window_drops;
      int           relative;
      int           waited;
      bit           left;
      bit           credits_back;
      string        outcome;

      if (committed[0])
        fail($sformatf("%s: slot 0 committed before its first COMMIT", where));
      wait_slot_free(0);
      key = random128();
      stage_master_key(0, key);
      measure_write_lag(ADDR_MK0 + 8'hc, key[31:0]);

      for (int lane = 0; lane < 8; lane++)
        lane_hold[lane] = 1'b1;
      for (int i = 0; i < count; i++)
        queue_packet(make_packet(i % 8, 1 + i % 16, 0, 0, random_percent(50), fresh_spi(1'b0)));
      drops_before = drops_expected;
      window_packets.delete();
      window_key  = key;
      window_slot = 1'b0;
      window_open = 1'b1;

      @(negedge aclk_out);
      planned = cycle + 2 * COMMIT_LEAD_ACLK + write_lag;
      fork
        begin
          repeat (COMMIT_LEAD_ACLK) @(negedge aclk_out);
          write_check(ADDR_COMMIT, 32'h1);
        end
        release_lanes(planned + first_offset, count < 8 ? count : 8);
      join
      while (traffic_pending() > 0)
        wait_cycles(1);
      window_open   = 1'b0;
      master_key[0] = key;
      committed[0]  = 1'b1;
      key_history.push_back(key);
      handshake = last_handshake();
      response  = bvalid_rise_cycle;
      for (int lane = 0; lane < 8; lane++)
        lane_hold[lane] = 1'b0;

      // Every packet has its frame end or drop record written once the
      // start credits are back; its frame has left 300 cycles later
      waited = 0;
      do begin
        credits_back = traffic_pending() == 0;
        for (int lane = 0; lane < 8; lane++)
          if (!lane_ready[lane] || beat_credit[lane] != 16 || start_credit[lane] != 2)
            credits_back = 1'b0;
        if (!credits_back)
          wait_cycles(1);
        waited++;
      end while (!credits_back && waited < 4000);
      if (!credits_back)
        fail($sformatf("%s: credits not back 4000 cycles after the commit", where));
      wait_cycles(300);
      read_value(ADDR_DROP_COUNT, drop_count);

      // Judge each start by its cycle against the handshake and the response
      window_drops = 0;
      previous     = -1;
      outcome      = "";
      foreach (window_packets[i]) begin
        start    = window_start_cycle[window_packets[i].id];
        relative = int'(start - handshake);
        left     = frame_left.exists(window_packets[i].id);
        if (left) begin
          outcome = {outcome, $sformatf(" %0d:frame", relative)};
        end else begin
          outcome = {outcome, $sformatf(" %0d:none", relative)};
          window_drops++;
        end
        if (left && relative < -OLD_STATE_CYCLES)
          fail($sformatf("%s: frame of %s, whose sop came %0d cycles before the COMMIT handshake, where a drop is due",
                         where, window_packets[i].describe(), -relative));
        if (!left && start > response)
          fail($sformatf("%s: no frame for %s, whose sop came in cycle %0d, after the response in cycle %0d",
                         where, window_packets[i].describe(), relative, response - handshake));
        if (burst && previous >= 0 && start != previous + 1)
          fail($sformatf("%s: starts in cycles %0d and %0d of the commit window are not consecutive",
                         where, previous - handshake, relative));
        if (!burst && relative != first_offset + i)
          fail($sformatf("%s: sop %0d taken in cycle %0d of the commit window, planned for cycle %0d",
                         where, i, relative, first_offset + i));
        previous = start;
      end
      note($sformatf("%s: AW in cycle %0d, W in cycle %0d, response in cycle %0d; start cycles and frames under the new key:%s",
                     where, aw_handshake_cycle - handshake, w_handshake_cycle - handshake, response - handshake, outcome));
      if (window_packets.size() != count)
        fail($sformatf("%s: %0d of %0d packets started in the commit window", where, window_packets.size(), count));
      else if (burst && (window_start_cycle[window_packets[0].id] - handshake >= -OLD_STATE_CYCLES ||
                         window_start_cycle[window_packets[count - 1].id] <= response))
        fail($sformatf("%s: the starts do not span the commit window from cycle %0d to the response", where,
                       -OLD_STATE_CYCLES - 1));
      if (int'(drop_count) != window_drops + drops_expected - drops_before)
        fail($sformatf("%s: DROP_COUNT reads %0d, but %0d packets gave no correct frame", where, drop_count,
                       window_drops + drops_expected - drops_before));

      // The dropped ones leave the dispatch order
      for (int i = dispatch.size() - 1; i >= 0; i--)
        if (window_start_cycle.exists(dispatch[i].id) && !frame_left.exists(dispatch[i].id))
          dispatch.delete(i);
      if (dispatch.size() > 0)
        fail($sformatf("%s: %0d frames still expected after the commit window", where, dispatch.size()));
    endtask

    // Each point after the first follows an arst_n alone, which clears the
    // committed flags, the master keys and DROP_COUNT
    task first_commit_after_reset(string where, int first_offset, int count, bit burst);
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, ARST_MIN, random_range(0, 1249) * 0.001);
      wait_full_sweep();
      first_commit_point(where, first_offset, count, burst);
    endtask

    task run_first_commit();
      power_up(50.0, 50.0, 50.0);
      wait_full_sweep();
      gap_percent = 0;
      burst_mode  = 0;

      // a start in every cycle around the commit
      first_commit_point("first commit after power-up", BURST_FIRST, BURST_LENGTH, 1'b1);
      first_commit_after_reset("first commit after arst_n", BURST_FIRST, BURST_LENGTH, 1'b1);

      // four starts on four lanes in consecutive cycles, swept over the window
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
        first_commit_after_reset($sformatf("first commit after arst_n, starts from cycle %0d", offset),
                                 offset, SPARSE_LENGTH, 1'b0);

      // later packets of the same slot under the same key
      for (int lane = 0; lane < 8; lane++)
        queue_packet(make_packet(lane, 64, 0, 0, 1'b1, fresh_spi(1'b0)));
      drain();
      check_iv_register("after the commit points");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

  endclass

  psptx_tb_runs runs;

  function automatic void finish_run();
    error_count += axil.error_count;
    note($sformatf("%0d packets started, %0d frames checked, %0d malformed frames, %0d lost to resets, %0d drops, %0d beats",
                   packet_count, frames_checked, malformed_checked, frames_lost, drops_expected, beats_sent));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin : watchdog
    #(40000.0);
    fail("watchdog: run did not finish in 40 us");
    finish_run();
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h1234_5678 ^ seed, 32'h9abc_def1 + seed * 32'h0100_0193};
    axil.seed(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    note($sformatf("test %s seed %0d", test_name, seed));

    runs = new();
    case (test_name)
      "frames"       : runs.run_frames();
      "regs"         : begin
                         runs.run_regs();
                         runs.run_first_commit();
                       end
      "workload"     : runs.run_workload();
      "backpressure" : runs.run_backpressure();
      "resets"       : runs.run_resets();
      "reset_min"    : runs.run_reset_min();
      "keys"         : runs.run_keys();
      "lanes"        : begin
                         runs.run_lanes();
                         runs.run_drop_order();
                       end
      "malformed"    : runs.run_malformed();
      "iv"           : runs.run_iv();
      "reset_phase"  : runs.run_reset_phase();
      default        : fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
