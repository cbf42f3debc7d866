`timescale 1ns/1ps

// ============================================================================
// psptx_lane_tb.sv
// Self-checking testbench of the lane partition
// ============================================================================

module psptx_lane_tb;

  import psptx_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime PCLK_PERIOD = 1.25;
  localparam realtime CCLK_PERIOD = 1.0;
  localparam realtime PHASE_FRAME = 5.0;
  localparam realtime CRST_MIN    = 16.0;
  localparam realtime PRST_MIN    = 20.0;

  localparam int BEAT_CREDITS        = 16;
  localparam int START_CREDITS       = 2;
  localparam int STOP_ALLOWANCE      = 4;
  localparam int FRAME_CYCLES_TARGET = 980;
  localparam int ERROR_PRINT_LIMIT   = 40;
  localparam int ERROR_STOP_LIMIT    = 200;

  localparam int KIND_FRAME     = 0;
  localparam int KIND_MALFORMED = 1;
  localparam int KIND_DROP      = 2;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name;
  int      seed;
  int      lane;
  int      phase_ps;
  realtime time_limit;
  int      error_count;
  bit      run_finished;
  bit      started = 1'b0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that the traffic follows +seed and not the simulator's $urandom
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_block();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         cclk = 1'b0;
  logic         pclk = 1'b0;
  logic         crst_n;
  logic         prst_n;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [2:0]   lane_id;

  logic         west_beat_valid;
  logic [2:0]   west_beat_lane;
  logic         west_beat_sop;
  logic         west_beat_eop;
  logic [4:0]   west_beat_bytes;
  logic [127:0] west_beat_data;
  logic         east_beat_valid;
  logic [2:0]   east_beat_lane;
  logic         east_beat_sop;
  logic         east_beat_eop;
  logic [4:0]   east_beat_bytes;
  logic [127:0] east_beat_data;

  logic         west_desc_valid;
  logic [2:0]   west_desc_lane;
  logic         west_desc_key;
  logic         west_desc_seq;
  logic         west_desc_drop;
  logic [182:0] west_desc_data;
  logic         east_desc_valid;
  logic [2:0]   east_desc_lane;
  logic         east_desc_key;
  logic         east_desc_seq;
  logic         east_desc_drop;
  logic [182:0] east_desc_data;

  logic [7:0]   west_link_stop;
  logic [7:0]   east_link_stop;

  logic [6:0]   east_ret_valid;
  logic [6:0]   east_ret_last;
  logic [6:0]   east_ret_drop;
  logic [6:0]   east_ret_user;
  logic [6:0]   east_ret_credit;
  logic [6:0]   east_ret_ready;
  logic [13:0]  east_ret_bytes;
  logic [223:0] east_ret_data;
  logic [7:0]   west_ret_valid;
  logic [7:0]   west_ret_last;
  logic [7:0]   west_ret_drop;
  logic [7:0]   west_ret_user;
  logic [7:0]   west_ret_credit;
  logic [7:0]   west_ret_ready;
  logic [15:0]  west_ret_bytes;
  logic [255:0] west_ret_data;

  psptx_lane dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int cycle;

  // Traffic settings
  int own_rate;
  int other_beat_rate;
  int other_desc_rate;
  int gap_max;
  bit stop_random;
  bit stop_hold;
  bit junk_while_down;
  int planned_orphans;

  // Packets waiting to start
  byte_queue_t  plan_data         [$];
  logic [182:0] plan_fields       [$];
  logic [127:0] plan_key          [$];
  bit           plan_drop         [$];
  int           plan_key_delay    [$];
  int           plan_fields_delay [$];

  // Packet on the beat bus
  bit          packet_active;
  byte_queue_t packet_data;
  int          packet_offset;
  int          straggler_beats;
  int          orphan_beats;
  int          gap_cycles;
  int          packets_started;

  // Scheduler and credits
  bit sched_up;
  int beat_credits;
  int start_credits;
  bit lane_seq;
  int credits_while_down;

  // Descriptor messages waiting for the bus
  int           message_due  [$];
  bit           message_key  [$];
  bit           message_seq  [$];
  bit           message_drop [$];
  logic [182:0] message_data [$];
  int           last_fields_due;

  // Expected link results, in packet order
  int          expect_kind   [$];
  byte_queue_t expect_frame  [$];
  int          expect_length [$];
  byte_queue_t received;
  int          frames_received;
  int          drops_received;
  int          malformed_received;
  int          words_received;
  realtime     frame_end_time [$];

  // Link stop
  int stop_age;
  int stop_remaining;
  int stop_gap;

  // Reset bookkeeping
  bit      checks_on;
  bit      reset_open;
  realtime reset_assert_time;
  realtime reset_allowance;
  bit      low_in_reset;
  bit      release_pending;
  realtime release_time;
  bit      ready_previous;
  int      ready_low_cycles;
  int      reset_count;
  int      lane_down_count;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    $display("RUN test=%s seed=%0d lane=%0d phase_ps=%0d frames=%0d malformed=%0d drops=%0d words=%0d resets=%0d errors=%0d time_ns=%0.1f",
             test_name, seed, lane, phase_ps, frames_received, malformed_received, drops_received,
             words_received, reset_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish(0);
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns lane %0d: %s", $realtime, lane, message);
    end
    if (error_count >= ERROR_STOP_LIMIT) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Feedthrough checks
  // ==========================================================================

  task automatic check_feedthroughs();
    if ({east_beat_valid, east_beat_lane, east_beat_sop, east_beat_eop, east_beat_bytes, east_beat_data} !==
        {west_beat_valid, west_beat_lane, west_beat_sop, west_beat_eop, west_beat_bytes, west_beat_data}) begin
      fail("east beat bus differs from west beat bus");
    end
    if ({east_desc_valid, east_desc_lane, east_desc_key, east_desc_seq, east_desc_drop, east_desc_data} !==
        {west_desc_valid, west_desc_lane, west_desc_key, west_desc_seq, west_desc_drop, west_desc_data}) begin
      fail("east descriptor bus differs from west descriptor bus");
    end
    if (east_link_stop !== west_link_stop) begin
      fail($sformatf("east_link_stop %h differs from west_link_stop %h", east_link_stop, west_link_stop));
    end
    if ({west_ret_valid[7:1], west_ret_last[7:1], west_ret_drop[7:1], west_ret_user[7:1],
         west_ret_credit[7:1], west_ret_ready[7:1]} !==
        {east_ret_valid, east_ret_last, east_ret_drop, east_ret_user, east_ret_credit, east_ret_ready}) begin
      fail("west return positions 1 to 7 differ from east positions 0 to 6 (control)");
    end
    if ({west_ret_bytes[15:2], west_ret_data[255:32]} !== {east_ret_bytes, east_ret_data}) begin
      fail("west return positions 1 to 7 differ from east positions 0 to 6 (bytes or data)");
    end
  endtask

  // ==========================================================================
  // Scheduler state changes
  // ==========================================================================

  task automatic lane_down(bit top_reset);
    sched_up      = 1'b0;
    beat_credits  = 0;
    start_credits = 0;

    // The top's pipeline still delivers up to two beats of an interrupted packet
    straggler_beats = (packet_active && !top_reset) ? 2 : 0;
    packet_active   = 1'b0;

    message_due.delete();
    message_key.delete();
    message_seq.delete();
    message_drop.delete();
    message_data.delete();
    last_fields_due = 0;

    expect_kind.delete();
    expect_frame.delete();
    expect_length.delete();
    received.delete();
    lane_seq = 1'b0;
    lane_down_count++;
  endtask

  task automatic lane_up();
    sched_up        = 1'b1;
    beat_credits    = 0;
    start_credits   = START_CREDITS;
    lane_seq        = 1'b0;
    straggler_beats = 0;
    orphan_beats    = planned_orphans;
    planned_orphans = 0;
  endtask

  // ==========================================================================
  // Link receiver
  // ==========================================================================

  task automatic retire_packet();
    void'(expect_kind.pop_front());
    void'(expect_frame.pop_front());
    void'(expect_length.pop_front());
    received.delete();
    start_credits++;
    frame_end_time.push_back($realtime);
  endtask

  task automatic compare_frame(byte_queue_t expected);
    int mismatch = -1;

    foreach (expected[index]) begin
      if (index < received.size() && received[index] !== expected[index] && mismatch < 0) begin
        mismatch = index;
      end
    end
    if (received.size() != expected.size()) begin
      fail($sformatf("frame of a %0d-byte packet has %0d bytes, expected %0d",
                     expect_length[0], received.size(), expected.size()));
    end else if (mismatch >= 0) begin
      fail($sformatf("frame of a %0d-byte packet differs at byte %0d: %h, expected %h",
                     expect_length[0], mismatch, received[mismatch], expected[mismatch]));
    end
  endtask

  task automatic receive_word(logic last, logic drop, logic user, logic [1:0] count, logic [31:0] data);
    int bytes;

    words_received++;
    if (expect_kind.size() == 0) begin
      fail($sformatf("link word %h with no packet outstanding (stale or spurious)", data));
      return;
    end

    // Drop record
    if (drop === 1'b1) begin
      if (last !== 1'b1) begin
        fail("drop record without ret_last");
      end
      if (received.size() != 0) begin
        fail($sformatf("drop record after %0d frame bytes", received.size()));
      end
      if (expect_kind[0] != KIND_DROP) begin
        fail($sformatf("drop record for a %0d-byte packet that must give a frame", expect_length[0]));
      end
      drops_received++;
      retire_packet();
      return;
    end

    // Frame word
    bytes = (last === 1'b1) ? int'(count) + 1 : 4;
    for (int index = 0; index < bytes; index++) begin
      received.push_back(data[8 * index +: 8]);
    end
    if (received.size() > MAX_FRAME_BYTES && received.size() <= MAX_FRAME_BYTES + 4) begin
      fail($sformatf("frame of a %0d-byte packet exceeds %0d bytes", expect_length[0], MAX_FRAME_BYTES));
    end
    if (last !== 1'b1) begin
      return;
    end

    // Frame end
    case (expect_kind[0])
      KIND_DROP: begin
        fail($sformatf("frame of %0d bytes for a dropped packet", received.size()));
      end
      KIND_MALFORMED: begin
        if (user !== 1'b1) begin
          fail($sformatf("frame of a malformed %0d-byte packet ends with ret_user %b", expect_length[0], user));
        end
        malformed_received++;
      end
      default: begin
        if (user !== 1'b0) begin
          fail($sformatf("frame of a %0d-byte packet ends with ret_user %b", expect_length[0], user));
        end
        compare_frame(expect_frame[0]);
        frames_received++;
      end
    endcase
    retire_packet();
  endtask

  // ==========================================================================
  // Sampling of the lane's own link, credits and ready
  // ==========================================================================

  task automatic sample_link();
    logic       ready  = west_ret_ready[0];
    logic       valid  = west_ret_valid[0];
    logic       credit = west_ret_credit[0];
    bit         in_reset = (crst_n !== 1'b1) || (prst_n !== 1'b1);
    realtime    latency;

    // Ready against the reset ports
    if (ready === 1'b0) begin
      reset_open = 1'b0;
      if (in_reset) begin
        low_in_reset = 1'b1;
      end
      checks_on = 1'b1;
    end
    if (reset_open && $realtime - reset_assert_time > reset_allowance) begin
      fail($sformatf("ret_ready still high %0.3f ns after a reset assertion", $realtime - reset_assert_time));
      reset_open = 1'b0;
    end
    if (in_reset && low_in_reset && ready === 1'b1) begin
      fail("ret_ready rose while a reset port is asserted");
    end
    if (!in_reset) begin
      low_in_reset = 1'b0;
    end
    if (!checks_on) begin
      return;
    end

    if ($isunknown({ready, valid, credit})) begin
      fail($sformatf("unknown value on position 0: ready %b valid %b credit %b", ready, valid, credit));
    end

    // Ready falls only for a reset
    if (ready === 1'b0 && ready_previous && !in_reset && $realtime - reset_assert_time > 2.0 * PRST_MIN) begin
      fail("ret_ready fell with no reset asserted");
    end

    // Ready rise after a release
    if (ready === 1'b1 && !ready_previous && release_pending) begin
      latency = $realtime - release_time;
      $display("NOTE ready_after_release_ns %0.3f", latency);
      if (latency < 2.0 * PCLK_PERIOD) begin
        fail($sformatf("ret_ready rose %0.3f ns after the reset release, before two pclk edges", latency));
      end
      release_pending = 1'b0;
    end
    ready_previous   = (ready === 1'b1);
    ready_low_cycles = (ready === 1'b1) ? 0 : ready_low_cycles + 1;

    // Scheduler view of the lane
    if (sched_up && (ready !== 1'b1 || prst_n !== 1'b1)) begin
      lane_down(prst_n !== 1'b1);
    end else if (!sched_up && ready === 1'b1 && prst_n === 1'b1 && !in_reset) begin
      lane_up();
    end

    // Beat credits
    if (credit === 1'b1) begin
      if (sched_up) begin
        beat_credits++;
        if (beat_credits > BEAT_CREDITS) begin
          fail($sformatf("lane returned a beat credit beyond %0d outstanding", BEAT_CREDITS));
          beat_credits = BEAT_CREDITS;
        end
      end else begin
        credits_while_down++;
      end
    end

    // Link stop allowance
    if (west_link_stop[lane] === 1'b1) begin
      stop_age++;
    end
    if (valid === 1'b1 && west_link_stop[lane] === 1'b1 && stop_age > STOP_ALLOWANCE) begin
      fail($sformatf("link word %0d cycles after link_stop rose", stop_age));
    end

    // Link words
    if (valid === 1'b1) begin
      if (ready !== 1'b1) begin
        fail($sformatf("link word %h in cycle %0d of ret_ready low (crst_n %b prst_n %b)", west_ret_data[31:0],
                       ready_low_cycles, crst_n, prst_n));
      end else if (sched_up) begin
        receive_word(west_ret_last[0], west_ret_drop[0], west_ret_user[0], west_ret_bytes[1:0], west_ret_data[31:0]);
      end
    end
  endtask

  // ==========================================================================
  // Beat bus driver
  // ==========================================================================

  task automatic drive_packet_beat();
    int           remaining = packet_data.size() - packet_offset;
    int           count     = (remaining > 16) ? 16 : remaining;
    logic [127:0] data      = random_block();

    for (int index = 0; index < count; index++) begin
      data[8 * index +: 8] = packet_data[packet_offset + index];
    end
    west_beat_valid = 1'b1;
    west_beat_lane  = 3'(lane);
    west_beat_sop   = (packet_offset == 0);
    west_beat_eop   = (remaining <= 16);
    west_beat_bytes = 5'(count);
    west_beat_data  = data;
    packet_offset  += count;
  endtask

  task automatic start_packet();
    logic [182:0] fields       = plan_fields.pop_front();
    logic [127:0] key          = plan_key.pop_front();
    bit           drop         = plan_drop.pop_front();
    int           key_delay    = plan_key_delay.pop_front();
    int           fields_delay = plan_fields_delay.pop_front();
    byte_queue_t  frame;
    int           fields_due;

    packet_data   = plan_data.pop_front();
    packet_offset = 0;
    packet_active = 1'b1;
    start_credits--;
    packets_started++;

    // Expected result
    if (drop) begin
      expect_kind.push_back(KIND_DROP);
    end else if (is_malformed(packet_data.size(), fields[14:7], fields[6:1])) begin
      expect_kind.push_back(KIND_MALFORMED);
    end else begin
      expect_kind.push_back(KIND_FRAME);
      frame = build_frame_from_descriptor(packet_data, fields, key);
    end
    expect_frame.push_back(frame);
    expect_length.push_back(packet_data.size());

    // Fields and key messages, fields in packet order
    fields_due = cycle + fields_delay;
    if (fields_due <= last_fields_due) begin
      fields_due = last_fields_due + 1;
    end
    last_fields_due = fields_due;
    message_due.push_back(fields_due);
    message_key.push_back(1'b0);
    message_seq.push_back(lane_seq);
    message_drop.push_back(1'b0);
    message_data.push_back(fields);

    message_due.push_back(cycle + key_delay);
    message_key.push_back(1'b1);
    message_seq.push_back(lane_seq);
    message_drop.push_back(drop);
    message_data.push_back(drop ? {random_word(), random_block(), 23'(random_word())} :
                                  {random_word(), 23'(random_word()), key});
    lane_seq = ~lane_seq;
  endtask

  task automatic drive_beats();
    bit own = 1'b0;

    west_beat_valid = 1'b0;
    west_beat_lane  = 3'(random_word());
    west_beat_sop   = random_word() % 2 == 0;
    west_beat_eop   = random_word() % 2 == 0;
    west_beat_bytes = 5'(random_word());
    west_beat_data  = random_block();

    if (!packet_active && gap_cycles > 0) begin
      gap_cycles--;
    end

    if (sched_up) begin
      if (beat_credits > 0 && random_below(100) < own_rate) begin
        if (orphan_beats > 0) begin
          west_beat_valid = 1'b1;
          west_beat_lane  = 3'(lane);
          west_beat_sop   = 1'b0;
          west_beat_eop   = (orphan_beats == 1);
          west_beat_bytes = (orphan_beats == 1) ? 5'(random_range(1, 16)) : 5'd16;
          orphan_beats--;
          own = 1'b1;
        end else if (packet_active) begin
          drive_packet_beat();
          own = 1'b1;
        end else if (gap_cycles == 0 && start_credits > 0 && plan_data.size() > 0) begin
          start_packet();
          drive_packet_beat();
          own = 1'b1;
        end
        if (own) begin
          beat_credits--;
          if (packet_active && packet_offset >= packet_data.size()) begin
            packet_active = 1'b0;
            gap_cycles    = random_below(gap_max + 1);
          end
        end
      end
    end else if (straggler_beats > 0 && packet_offset < packet_data.size()) begin
      drive_packet_beat();
      straggler_beats--;
      own = 1'b1;
    end else if (junk_while_down && random_below(2) == 0) begin
      west_beat_valid = 1'b1;
      west_beat_lane  = 3'(lane);
      west_beat_bytes = 5'(random_range(1, 16));
      own = 1'b1;
    end

    // Traffic of the other lanes
    if (!own && random_below(100) < other_beat_rate) begin
      west_beat_valid = 1'b1;
      west_beat_lane  = 3'((lane + random_range(1, 7)) % 8);
      west_beat_bytes = 5'(random_range(1, 16));
    end
  endtask

  // ==========================================================================
  // Descriptor bus driver
  // ==========================================================================

  task automatic drive_descriptors();
    int chosen = -1;

    west_desc_valid = 1'b0;
    west_desc_lane  = 3'(random_word());
    west_desc_key   = random_word() % 2 == 0;
    west_desc_seq   = random_word() % 2 == 0;
    west_desc_drop  = random_word() % 2 == 0;
    west_desc_data  = {random_word(), random_block(), 23'(random_word())};

    // Key messages go ahead of fields messages
    foreach (message_due[index]) begin
      if (chosen < 0 && message_key[index] && message_due[index] <= cycle) begin
        chosen = index;
      end
    end
    foreach (message_due[index]) begin
      if (chosen < 0 && !message_key[index] && message_due[index] <= cycle) begin
        chosen = index;
      end
    end

    if (chosen >= 0) begin
      west_desc_valid = 1'b1;
      west_desc_lane  = 3'(lane);
      west_desc_key   = message_key[chosen];
      west_desc_seq   = message_seq[chosen];
      west_desc_drop  = message_drop[chosen];
      west_desc_data  = message_data[chosen];
      message_due.delete(chosen);
      message_key.delete(chosen);
      message_seq.delete(chosen);
      message_drop.delete(chosen);
      message_data.delete(chosen);
    end else if (random_below(100) < other_desc_rate) begin
      west_desc_valid = 1'b1;
      west_desc_lane  = 3'((lane + random_range(1, 7)) % 8);
    end
  endtask

  // ==========================================================================
  // Return bundle and link stop drivers
  // ==========================================================================

  task automatic drive_return();
    east_ret_valid  = 7'(random_word());
    east_ret_last   = 7'(random_word());
    east_ret_drop   = 7'(random_word());
    east_ret_user   = 7'(random_word());
    east_ret_credit = 7'(random_word());
    east_ret_ready  = 7'(random_word());
    east_ret_bytes  = 14'(random_word());
    east_ret_data   = {random_block(), random_block()[95:0]};
  endtask

  task automatic drive_link_stop();
    logic [7:0] stop = 8'(random_word());
    bit         own  = 1'b0;

    if (stop_random) begin
      if (stop_remaining > 0) begin
        stop_remaining--;
        own = (stop_remaining > 0);
        if (!own) begin
          stop_gap = random_range(2, 120);
        end
      end else if (stop_gap > 0) begin
        stop_gap--;
      end else begin
        stop_remaining = (random_below(10) < 7) ? random_range(1, 8) : random_range(40, 300);
        own = 1'b1;
      end
    end
    if (stop_hold) begin
      own = 1'b1;
    end
    if (own && west_link_stop[lane] !== 1'b1) begin
      stop_age = 0;
    end
    stop[lane]     = own;
    west_link_stop = stop;
  endtask

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge of pclk, half a cycle clear of the
  // edge at which the lane registers both
  always @(negedge pclk) begin
    if (started && !run_finished) begin
      cycle++;
      check_feedthroughs();
      sample_link();
      drive_beats();
      drive_descriptors();
      drive_return();
      drive_link_stop();
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic add_packet(int length, int ins_off, int crypt_off, bit vc_valid, bit drop,
                            int key_delay, int fields_delay);
    byte_queue_t  data;
    logic [182:0] fields;

    for (int index = 0; index < length; index++) begin
      data.push_back(8'(random_word()));
    end
    fields = {random_word(), random_word(), random_word(), random_word(), random_word(),
              8'(random_word()), 8'(ins_off), 6'(crypt_off), vc_valid};
    plan_data.push_back(data);
    plan_fields.push_back(fields);
    plan_key.push_back(random_block());
    plan_drop.push_back(drop);
    plan_key_delay.push_back(key_delay);
    plan_fields_delay.push_back(fields_delay);
  endtask

  // Random offsets that keep the packet well formed
  task automatic add_random_packet(int length, int drop_percent);
    int  ins_off   = random_below(4) == 0 ? 0 : random_range(0, (length < 255) ? length : 255);
    int  room      = (length - ins_off) / 4;
    int  crypt_off = random_below(3) == 0 ? 0 : random_range(0, (room < 63) ? room : 63);
    int  key_delay;
    int  fields_delay = random_range(0, 12);
    bit  vc_valid;
    bit  drop;

    case (random_below(4))
      0:       key_delay = random_range(30, 250);
      1:       key_delay = random_range(0, fields_delay);
      default: key_delay = random_range(2, 8);
    endcase
    vc_valid = random_word() % 2 == 0;
    drop     = random_below(100) < drop_percent;
    add_packet(length, ins_off, crypt_off, vc_valid, drop, key_delay, fields_delay);
  endtask

  task automatic wait_up(int limit);
    int waited = 0;

    while (!sched_up && waited < limit) begin
      @(posedge pclk);
      waited++;
    end
    if (!sched_up) begin
      fail($sformatf("ret_ready did not rise within %0d cycles", limit));
      finish_run();
    end
  endtask

  // Waits until every planned packet has left, then checks that every credit came back
  task automatic wait_done(int limit);
    int waited = 0;

    while (waited < limit && !(sched_up && plan_data.size() == 0 && !packet_active && orphan_beats == 0 &&
                               expect_kind.size() == 0 && message_due.size() == 0)) begin
      @(posedge pclk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic not complete after %0d cycles: %0d planned, %0d outstanding, up %0d",
                     limit, plan_data.size(), expect_kind.size(), sched_up));
      finish_run();
    end
    wait_cycles(64);
    if (beat_credits != BEAT_CREDITS || start_credits != START_CREDITS) begin
      fail($sformatf("credits after idle: %0d beat (expected %0d), %0d start (expected %0d)",
                     beat_credits, BEAT_CREDITS, start_credits, START_CREDITS));
    end
  endtask

  task automatic wait_phase(realtime phase);
    realtime now    = $realtime;
    realtime target = $floor(now / PHASE_FRAME) * PHASE_FRAME + phase;

    while (target <= now) begin
      target += PHASE_FRAME;
    end
    #(target - now);
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic note_assert(realtime allowance);
    reset_open        = 1'b1;
    reset_assert_time = $realtime;
    reset_allowance   = allowance;
    reset_count++;
  endtask

  task automatic note_release();
    if (crst_n === 1'b1 && prst_n === 1'b1) begin
      release_pending = 1'b1;
      release_time    = $realtime;
    end
  endtask

  // Pulses crst_n and prst_n, prst_n starting packet_delay after crst_n (negative: before)
  task automatic pulse_resets(realtime core_length, realtime packet_length, realtime packet_delay);
    realtime core_start   = (packet_delay < 0.0) ? -packet_delay : 0.0;
    realtime packet_start = (packet_delay < 0.0) ? 0.0 : packet_delay;

    fork
      begin
        if (core_length > 0.0) begin
          #(core_start);
          crst_n = 1'b0;
          note_assert(CRST_MIN);
          #(core_length);
          crst_n = 1'b1;
          note_release();
        end
      end
      begin
        if (packet_length > 0.0) begin
          #(packet_start);
          prst_n = 1'b0;
          note_assert(PRST_MIN);
          #(packet_length);
          prst_n = 1'b1;
          note_release();
        end
      end
    join
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_frames();
    int lengths [$] = '{1, 2, 3, 4, 7, 15, 16, 17, 31, 33, 48, 64, 100, 161, 300, 511, 1024, 1400};

    other_beat_rate = 40;
    other_desc_rate = 30;
    gap_max         = 6;

    // Segment boundaries
    add_packet(16, 16, 0, 1'b0, 1'b0, 3, 2);
    add_packet(20, 8, 3, 1'b1, 1'b0, 0, 6);
    add_packet(300, 255, 0, 1'b1, 1'b0, 4, 1);
    add_packet(260, 4, 63, 1'b0, 1'b0, 40, 3);
    add_packet(2008, 0, 0, 1'b1, 1'b0, 5, 2);
    foreach (lengths[index]) begin
      add_random_packet(lengths[index], 0);
    end
    for (int index = 0; index < 4; index++) begin
      add_random_packet(random_range(1, MAX_PACKET_BYTES), 0);
    end
    wait_done(40000);
  endtask

  task automatic run_keys();
    other_beat_rate = 30;
    other_desc_rate = 80;
    gap_max         = 4;

    add_packet(40, 0, 2, 1'b1, 1'b0, 0, 25);
    add_packet(200, 10, 0, 1'b0, 1'b1, 5, 2);
    add_packet(1, 0, 0, 1'b0, 1'b1, 0, 10);
    add_packet(64, 14, 1, 1'b1, 1'b0, 250, 3);
    add_packet(300, 42, 0, 1'b1, 1'b0, 3, 2);
    add_packet(17, 0, 0, 1'b0, 1'b1, 2, 1);
    add_packet(600, 0, 0, 1'b1, 1'b1, 60, 2);
    add_packet(17, 1, 4, 1'b0, 1'b0, 0, 12);
    add_packet(128, 20, 5, 1'b0, 1'b0, 120, 0);
    for (int index = 0; index < 10; index++) begin
      add_random_packet(random_range(1, 400), 35);
    end
    wait_done(30000);
  endtask

  task automatic run_malformed();
    other_beat_rate = 30;
    other_desc_rate = 30;
    gap_max         = 4;

    add_packet(2009, 0, 0, 1'b0, 1'b0, 3, 2);
    add_packet(64, 12, 2, 1'b1, 1'b0, 3, 2);
    add_packet(10, 20, 0, 1'b0, 1'b0, 2, 4);
    add_packet(100, 50, 20, 1'b1, 1'b0, 4, 1);
    add_packet(33, 0, 0, 1'b1, 1'b0, 3, 2);
    add_packet(2100, 42, 0, 1'b1, 1'b0, 3, 2);
    add_packet(1, 2, 0, 1'b0, 1'b0, 3, 2);
    add_packet(30, 40, 0, 1'b1, 1'b1, 3, 2);
    add_packet(2008, 0, 0, 1'b1, 1'b0, 3, 2);
    add_packet(3, 0, 1, 1'b1, 1'b0, 3, 2);
    for (int index = 0; index < 4; index++) begin
      add_random_packet(random_range(1, 200), 0);
    end
    wait_done(40000);
  endtask

  task automatic run_link_stop();
    other_beat_rate = 30;
    other_desc_rate = 30;
    gap_max         = 2;
    stop_random     = 1'b1;

    add_packet(1500, 42, 0, 1'b1, 1'b0, 3, 2);
    add_packet(5, 0, 0, 1'b0, 1'b1, 3, 2);
    for (int index = 0; index < 8; index++) begin
      add_random_packet(random_range(1, 700), 15);
    end
    wait_done(40000);

    // Held link, with the frame end swept over the backed-up stages
    stop_random = 1'b0;
    for (int length = 200; length <= 360; length += 8) begin
      stop_hold = 1'b1;
      add_packet(length, 0, 0, 1'b0, 1'b0, 3, 2);
      add_packet(random_range(16, 64), 0, 0, 1'b0, 1'b0, 3, 2);
      wait_cycles(400);
      stop_hold = 1'b0;
      wait_done(4000);
    end
  endtask

  task automatic run_credits();
    own_rate        = 100;
    other_beat_rate = 50;
    other_desc_rate = 30;
    gap_max         = 0;
    junk_while_down = 1'b1;

    // Exactly the initial credits, then one per beat
    wait_cycles(80);
    if (beat_credits != BEAT_CREDITS) begin
      fail($sformatf("%0d beat credits after the first reset, expected %0d", beat_credits, BEAT_CREDITS));
    end
    for (int index = 0; index < 30; index++) begin
      add_random_packet(random_range(1, 48), 20);
    end
    wait_done(20000);

    // crst_n alone while beats are in flight
    for (int index = 0; index < 20; index++) begin
      add_random_packet(random_range(1, 48), 20);
    end
    wait_cycles(60);
    planned_orphans = 3;
    pulse_resets(CRST_MIN, 0.0, 0.0);
    wait_up(200);
    wait_done(20000);

    // prst_n alone
    for (int index = 0; index < 20; index++) begin
      add_random_packet(random_range(1, 48), 20);
    end
    wait_cycles(45);
    planned_orphans = 1;
    pulse_resets(0.0, PRST_MIN, 0.0);
    wait_up(200);
    wait_done(20000);

    // A reset while the initial credits return
    pulse_resets(CRST_MIN, PRST_MIN, 0.0);
    wait_up(200);
    wait_cycles(6);
    pulse_resets(CRST_MIN, 0.0, 0.0);
    wait_up(200);
    wait_done(2000);

    // Tail of an interrupted packet with no packet behind it
    add_packet(400, 0, 0, 1'b0, 1'b0, 3, 2);
    wait_cycles(12);
    planned_orphans = 3;
    pulse_resets(CRST_MIN, 0.0, 0.0);
    wait_up(200);
    wait_done(2000);
    add_packet(400, 0, 0, 1'b0, 1'b0, 3, 2);
    wait_cycles(12);
    planned_orphans = 2;
    pulse_resets(0.0, PRST_MIN, 0.0);
    wait_up(200);
    wait_done(2000);
  endtask

  task automatic run_resets();
    realtime core_lengths   [8] = '{30.0, 0.0, 30.0, 25.0, 0.0, CRST_MIN, 0.0, 40.0};
    realtime packet_lengths [8] = '{0.0, 35.0, 30.0, 30.0, PRST_MIN, 0.0, PRST_MIN, 25.0};
    realtime packet_delays  [8] = '{0.0, 0.0, 0.0, 8.0, 0.0, 0.0, 0.0, -6.0};

    other_beat_rate = 30;
    other_desc_rate = 30;
    gap_max         = 3;
    junk_while_down = 1'b1;

    for (int event_index = 0; event_index < 8; event_index++) begin
      for (int index = 0; index < 3; index++) begin
        add_random_packet(random_range(16, 700), 15);
      end
      wait_cycles(random_range(20, 500));
      planned_orphans = random_below(4);
      pulse_resets(core_lengths[event_index], packet_lengths[event_index], packet_delays[event_index]);
      wait_up(300);
      add_random_packet(random_range(1, 200), 0);
      wait_done(30000);
    end

    // A second reset inside the handshake of the first
    add_random_packet(400, 0);
    wait_cycles(100);
    pulse_resets(CRST_MIN, 0.0, 0.0);
    #(3.3);
    pulse_resets(0.0, PRST_MIN, 0.0);
    wait_up(300);
    add_random_packet(100, 0);
    wait_done(30000);
  endtask

  // Reset edges at minimum length, swept over the pclk and cclk phases and over the time since a
  // beat or a link word crossed
  task automatic run_reset_min();
    realtime phase;
    realtime core_length;
    realtime packet_length;
    int      count;
    int      waited;

    other_beat_rate = 30;
    other_desc_rate = 30;
    gap_max         = 0;

    for (int event_index = 0; event_index < 12; event_index++) begin
      add_random_packet(random_range(16, 160), 10);
      add_random_packet(random_range(16, 160), 0);
      wait_up(300);
      waited = 0;
      if (seed % 2 == 1) begin
        count = packets_started;
        while (packets_started == count && waited < 2000) begin
          @(posedge pclk);
          waited++;
        end
      end else begin
        count = words_received;
        while (words_received == count && waited < 2000) begin
          @(posedge pclk);
          waited++;
        end
      end
      if (waited >= 2000) begin
        fail("no transfer to place the reset against");
      end
      #(0.79 * event_index);
      phase = (0.37 * (event_index + 1) + 0.113 * seed);
      phase = phase - $floor(phase / PHASE_FRAME) * PHASE_FRAME;
      wait_phase(phase);
      core_length   = (event_index % 3 != 1) ? CRST_MIN : 0.0;
      packet_length = (event_index % 3 != 0) ? PRST_MIN : 0.0;
      planned_orphans = event_index % 4;
      pulse_resets(core_length, packet_length, 0.0);
      wait_up(300);
      add_random_packet(random_range(1, 64), 0);
      wait_done(20000);
    end
  endtask

  task automatic run_workload();
    int      measured;
    realtime span;

    own_rate        = 100;
    other_beat_rate = 60;
    other_desc_rate = 20;
    gap_max         = 0;

    for (int index = 0; index < 7; index++) begin
      add_packet(1500, 42, 0, 1'b1, 1'b0, 3, 2);
    end
    wait_done(20000);

    // Frame ends 3 to 7 are back to back
    if (frame_end_time.size() < 7) begin
      fail($sformatf("only %0d frame ends to measure", frame_end_time.size()));
    end else begin
      span     = (frame_end_time[6] - frame_end_time[2]) / 4.0;
      measured = int'(span / CCLK_PERIOD + 0.5);
      $display("FIGURE lane_frame_cycles %0d", measured);
      if (measured > FRAME_CYCLES_TARGET) begin
        fail($sformatf("lane_frame_cycles %0d exceeds %0d", measured, FRAME_CYCLES_TARGET));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int default_lane;

    run_finished = 1'b0;
    error_count  = 0;
    cycle        = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case (test_name)
      "frames":    begin default_lane = 3; time_limit = 16000.0; end
      "keys":      begin default_lane = 5; time_limit = 8000.0;  end
      "malformed": begin default_lane = 0; time_limit = 10000.0; end
      "link_stop": begin default_lane = 7; time_limit = 40000.0; end
      "credits":   begin default_lane = 1; time_limit = 8000.0;  end
      "resets":    begin default_lane = 2; time_limit = 14000.0; end
      "reset_min": begin default_lane = 4; time_limit = 10000.0; end
      "workload":  begin default_lane = 6; time_limit = 12000.0; end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish(0);
      end
    endcase
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = (default_lane + seed - 1) % 8;
    end
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = (seed * 389 + default_lane * 131) % 1000;
    end
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919 + default_lane * 104729);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // Static inputs
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 2'b00;
    lane_id   = 3'(lane);

    // Bench state
    own_rate           = 85;
    other_beat_rate    = 0;
    other_desc_rate    = 0;
    gap_max            = 0;
    stop_random        = 1'b0;
    stop_hold          = 1'b0;
    junk_while_down    = 1'b0;
    planned_orphans    = 0;
    packet_active      = 1'b0;
    packet_offset      = 0;
    straggler_beats    = 0;
    orphan_beats       = 0;
    gap_cycles         = 0;
    packets_started    = 0;
    sched_up           = 1'b0;
    beat_credits       = 0;
    start_credits      = 0;
    lane_seq           = 1'b0;
    credits_while_down = 0;
    last_fields_due    = 0;
    frames_received    = 0;
    drops_received     = 0;
    malformed_received = 0;
    words_received     = 0;
    stop_age           = 0;
    stop_remaining     = 0;
    stop_gap           = 0;
    checks_on          = 1'b0;
    low_in_reset       = 1'b0;
    release_pending    = 1'b0;
    release_time       = 0.0;
    ready_previous     = 1'b0;
    ready_low_cycles   = 0;
    reset_count        = 0;
    lane_down_count    = 0;

    // Idle buses
    west_beat_valid = 1'b0;
    west_beat_lane  = 3'd0;
    west_beat_sop   = 1'b0;
    west_beat_eop   = 1'b0;
    west_beat_bytes = 5'd0;
    west_beat_data  = '0;
    west_desc_valid = 1'b0;
    west_desc_lane  = 3'd0;
    west_desc_key   = 1'b0;
    west_desc_seq   = 1'b0;
    west_desc_drop  = 1'b0;
    west_desc_data  = '0;
    west_link_stop  = 8'd0;
    drive_return();

    // Both resets from power-up
    crst_n = 1'b0;
    prst_n = 1'b0;
    note_assert(CRST_MIN);
    started = 1'b1;
    $display("RUN test=%s seed=%0d lane=%0d phase_ps=%0d", test_name, seed, lane, phase_ps);

    fork
      forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      begin
        #(phase_ps / 1000.0);
        forever #(CCLK_PERIOD / 2.0) cclk = ~cclk;
      end
      begin
        #(time_limit);
        fail($sformatf("watchdog: run not finished after %0.0f ns", time_limit));
        finish_run();
      end
    join_none

    #(PRST_MIN + 5.0);
    crst_n = 1'b1;
    prst_n = 1'b1;
    note_release();
    wait_up(300);

    case (test_name)
      "frames":    run_frames();
      "keys":      run_keys();
      "malformed": run_malformed();
      "link_stop": run_link_stop();
      "credits":   run_credits();
      "resets":    run_resets();
      "reset_min": run_reset_min();
      "workload":  run_workload();
      default:     ;
    endcase

    if (credits_while_down > 0) begin
      $display("NOTE %0d credit pulses while ret_ready was low", credits_while_down);
    end
    finish_run();
  end

endmodule
