// ============================================================================
// psptx_lane_aes.sv
// AES-128 counter core, two interleaved blocks
// ============================================================================

module psptx_lane_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Packet starts from the framer
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [127:0] start_key,
  input  logic [95:0]  start_nonce,

  // Counter block requests of the newest packet
  input  logic         text_request,
  input  logic         text_close,

  // Results in issue order (H, E(K, J0), then keystream)
  output logic         result_valid,
  input  logic         result_ready,
  output logic [1:0]   result_kind,
  output logic [127:0] result_data
);

  localparam logic [1:0] KIND_HASH_KEY = 2'd0;
  localparam logic [1:0] KIND_J0       = 2'd1;
  localparam logic [1:0] KIND_STREAM   = 2'd2;

  // ==========================================================================
  // Round functions (big-endian byte order, byte 0 in [127:120])
  // ==========================================================================

  function automatic logic [7:0] xtime(input logic [7:0] b);
    xtime = {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    mix_column[15:8]  = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    mix_column[7:0]   = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  endfunction

  function automatic logic [7:0] round_constant(input logic [3:0] round);
    case (round)
      4'd0:    round_constant = 8'h01;
      4'd1:    round_constant = 8'h02;
      4'd2:    round_constant = 8'h04;
      4'd3:    round_constant = 8'h08;
      4'd4:    round_constant = 8'h10;
      4'd5:    round_constant = 8'h20;
      4'd6:    round_constant = 8'h40;
      4'd7:    round_constant = 8'h80;
      4'd8:    round_constant = 8'h1b;
      default: round_constant = 8'h36;
    endcase
  endfunction

  // ==========================================================================
  // Packet queue
  // ==========================================================================

  logic [255:0] queue_keys;
  logic [191:0] queue_nonces;
  logic [6:0]   queue_blocks [2];
  logic [1:0]   queue_closed;
  logic [1:0]   queue_count;
  logic         write_pointer;
  logic         read_pointer;
  logic         newest;
  logic         push;
  logic         pop;

  assign start_ready = (queue_count != 2'd2);
  assign push        = start_valid && start_ready;
  assign newest      = ~write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] key;
    logic [95:0]  nonce;

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (push && (write_pointer == entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key   <= start_key;
      nonce <= start_nonce;
    end

    assign queue_keys[128 * entry +: 128]  = key;
    assign queue_nonces[96 * entry +: 96]  = nonce;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_blocks[entry] <= '0;
        queue_closed[entry] <= 1'b0;
      end else if (push && (write_pointer == entry)) begin
        queue_blocks[entry] <= '0;
        queue_closed[entry] <= 1'b0;
      end else if (newest == entry) begin
        if (text_request) begin
          queue_blocks[entry] <= queue_blocks[entry] + 7'd1;
        end
        if (text_close) begin
          queue_closed[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ==========================================================================
  // Issue control
  // ==========================================================================

  logic [1:0]   issue_phase;
  logic [6:0]   issued_blocks;
  logic         head_present;
  logic         have_block;
  logic         issue;
  logic         advance;
  logic         slot_free;
  logic [127:0] issue_key;
  logic [127:0] issue_block;
  logic [95:0]  issue_nonce;

  assign head_present = (queue_count != 2'd0);
  assign issue_key    = queue_keys[128 * read_pointer +: 128];
  assign issue_nonce  = queue_nonces[96 * read_pointer +: 96];

  always_comb begin
    have_block = 1'b0;
    pop        = 1'b0;
    if (head_present) begin
      if (issue_phase != KIND_STREAM) begin
        have_block = 1'b1;
      end else if (issued_blocks != queue_blocks[read_pointer]) begin
        have_block = 1'b1;
      end else if (queue_closed[read_pointer]) begin
        pop = 1'b1;
      end
    end
  end

  assign issue = advance && slot_free && have_block;

  always_comb begin
    case (issue_phase)
      KIND_HASH_KEY: issue_block = '0;
      KIND_J0:       issue_block = {issue_nonce, 32'd1};
      default:       issue_block = {issue_nonce, 25'd0, issued_blocks + 7'd2};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_phase   <= KIND_HASH_KEY;
      issued_blocks <= '0;
    end else if (pop) begin
      issue_phase   <= KIND_HASH_KEY;
      issued_blocks <= '0;
    end else if (issue) begin
      if (issue_phase == KIND_STREAM) begin
        issued_blocks <= issued_blocks + 7'd1;
      end else begin
        issue_phase <= issue_phase + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Round pipeline
  // ==========================================================================
  // Stage A holds SubBytes(ShiftRows(state)) and SubWord(RotWord(w3)) of the
  // round key, and stage B holds the state after AddRoundKey. The stages hold
  // two different blocks, and each carries its own key, so that blocks of two
  // packets can share the ring.

  logic [127:0] b_state;
  logic [127:0] b_key;
  logic [3:0]   b_round;
  logic         b_valid;
  logic [1:0]   b_kind;
  logic [127:0] a_state;
  logic [127:0] a_key;
  logic [31:0]  a_word;
  logic [3:0]   a_round;
  logic         a_valid;
  logic [1:0]   a_kind;
  logic         a_last;
  logic         result_pop;
  logic         ring_clk;
  logic         load_b;
  logic         b_clk;

  assign a_last     = a_valid && (a_round == 4'd9);
  assign slot_free  = !a_valid || a_last;
  assign result_pop = result_valid && result_ready;
  assign advance    = !(a_last && result_valid && !result_pop);
  assign load_b     = advance && ((a_valid && !a_last) || issue);

  // SubBytes and ShiftRows
  logic [127:0] sub_rows;
  logic [31:0]  sub_word;
  logic [31:0]  rot_word;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int SOURCE = 4 * ((column + row) % 4) + row;
      localparam int TARGET = 4 * column + row;

      psptx_aes_sbox u_sbox (
        .in  (b_state[127 - 8 * SOURCE -: 8]),
        .out (sub_rows[127 - 8 * TARGET -: 8])
      );
    end
  end

  assign rot_word = {b_key[23:0], b_key[31:24]};

  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    psptx_aes_sbox u_sbox (
      .in  (rot_word[8 * index +: 8]),
      .out (sub_word[8 * index +: 8])
    );
  end

  // Stage A
  psptx_icg u_ring_icg (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    a_state <= sub_rows;
    a_key   <= b_key;
    a_word  <= sub_word;
    a_round <= b_round;
    a_kind  <= b_kind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= b_valid;
    end
  end

  // Key expansion
  logic [31:0]  key_temp;
  logic [31:0]  w0;
  logic [31:0]  w1;
  logic [31:0]  w2;
  logic [31:0]  w3;
  logic [127:0] next_key;

  assign key_temp = a_word ^ {round_constant(a_round), 24'd0};
  assign w0       = a_key[127:96] ^ key_temp;
  assign w1       = a_key[95:64] ^ w0;
  assign w2       = a_key[63:32] ^ w1;
  assign w3       = a_key[31:0] ^ w2;
  assign next_key = {w0, w1, w2, w3};

  // MixColumns and AddRoundKey
  logic [127:0] mixed;
  logic [127:0] round_out;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      mixed[127 - 32 * column -: 32] = mix_column(a_state[127 - 32 * column -: 32]);
    end
  end

  assign round_out = (a_last ? a_state : mixed) ^ next_key;

  // Stage B
  psptx_icg u_b_icg (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (a_valid && !a_last) begin
      b_state <= round_out;
      b_key   <= next_key;
      b_round <= a_round + 4'd1;
      b_kind  <= a_kind;
    end else begin
      b_state <= issue_block ^ issue_key;
      b_key   <= issue_key;
      b_round <= 4'd0;
      b_kind  <= issue_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= (a_valid && !a_last) || issue;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic result_load;
  logic result_clk;

  assign result_load = advance && a_last;

  psptx_icg u_result_icg (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= round_out;
    result_kind <= a_kind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_pop) begin
      result_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A completed block never overwrites an unread result
  always_ff @(posedge clk) begin
    if (rst_n && result_load) begin
      assert (!result_valid || result_pop);
    end
  end

endmodule
