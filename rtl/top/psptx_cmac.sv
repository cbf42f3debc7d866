// ============================================================================
// psptx_cmac.sv
// AES-CMAC key derivation, iterative AES-128
// ============================================================================

module psptx_cmac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [31:0]  start_spi,
  input  logic [8:0]   start_epoch,
  input  logic         start_flagged,

  input  logic [127:0] active_key0,
  input  logic [127:0] active_key1,
  input  logic [127:0] previous_key0,
  input  logic [127:0] previous_key1,
  input  logic [8:0]   epoch0,
  input  logic [8:0]   epoch1,
  input  logic [1:0]   committed,

  output logic         done,
  output logic [127:0] key,
  output logic         drop,
  input  logic         release_result
);

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_LOAD  = 3'd1;
  localparam logic [2:0] STATE_ROUND = 3'd2;
  localparam logic [2:0] STATE_DONE  = 3'd3;

  logic [2:0]   state;
  logic         second_pass;
  logic [3:0]   round;
  logic [7:0]   rcon;
  logic [127:0] block;
  logic [127:0] round_key;
  logic [31:0]  job_spi;
  logic [8:0]   job_epoch;
  logic         job_drop;

  // ===========================================================================
  // Master key select
  // ===========================================================================

  logic         job_slot;
  logic         start_slot;
  logic         use_previous;
  logic [127:0] master_key;

  assign job_slot     = job_spi[31];
  assign start_slot   = start_spi[31];
  assign use_previous = (job_epoch != (job_slot ? epoch1 : epoch0));

  always_comb begin
    case ({job_slot, use_previous})
      2'b00:   master_key = active_key0;
      2'b01:   master_key = previous_key0;
      2'b10:   master_key = active_key1;
      default: master_key = previous_key1;
    endcase
  end

  // ===========================================================================
  // AES round
  // ===========================================================================

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [127:0] sub_bytes;
  logic [127:0] shift_rows;
  logic [127:0] mix_columns;
  logic [127:0] round_out;
  logic [127:0] expand_key;
  logic [7:0]   expand_rcon;
  logic [31:0]  rotated_word;
  logic [31:0]  sub_word;
  logic [127:0] next_round_key;

  for (genvar index = 0; index < 16; index++) begin : gen_sbox
    psptx_aes_sbox u_sbox (
      .in  (block[127 - 8*index -: 8]),
      .out (sub_bytes[127 - 8*index -: 8])
    );
  end

  // Byte r of column c comes from column c + r
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shift_rows[127 - 8*(row + 4*column) -: 8] = sub_bytes[127 - 8*(row + 4*((column + row) % 4)) -: 8];
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      a0 = shift_rows[127 - 32*column -: 8];
      a1 = shift_rows[119 - 32*column -: 8];
      a2 = shift_rows[111 - 32*column -: 8];
      a3 = shift_rows[103 - 32*column -: 8];
      mix_columns[127 - 32*column -: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      mix_columns[119 - 32*column -: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      mix_columns[111 - 32*column -: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      mix_columns[103 - 32*column -: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
  end

  // Key expansion runs one round ahead, so the round key is a register when
  // the state adds it.
  assign expand_key   = (state == STATE_LOAD) ? master_key : round_key;
  assign expand_rcon  = (state == STATE_LOAD) ? 8'h01 : rcon;
  assign rotated_word = {expand_key[23:0], expand_key[31:24]};

  for (genvar index = 0; index < 4; index++) begin : gen_key_sbox
    psptx_aes_sbox u_sbox (
      .in  (rotated_word[31 - 8*index -: 8]),
      .out (sub_word[31 - 8*index -: 8])
    );
  end

  always_comb begin
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    word0 = expand_key[127:96] ^ sub_word ^ {expand_rcon, 24'd0};
    word1 = expand_key[95:64] ^ word0;
    word2 = expand_key[63:32] ^ word1;
    word3 = expand_key[31:0] ^ word2;
    next_round_key = {word0, word1, word2, word3};
  end

  assign round_out = ((round == 4'd10) ? shift_rows : mix_columns) ^ round_key;

  // ===========================================================================
  // CMAC message and subkey
  // ===========================================================================

  logic [127:0] message;
  logic [127:0] subkey;

  assign message = {32'h0000_0001, 32'h5076_3000, job_spi, 32'h0000_0080};
  assign subkey  = {block[126:0], 1'b0} ^ (block[127] ? 128'h87 : 128'h0);

  // ===========================================================================
  // Control
  // ===========================================================================

  logic datapath_enable;
  logic datapath_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      second_pass <= 1'b0;
      round       <= '0;
      rcon        <= 8'h01;
      job_spi     <= '0;
      job_epoch   <= '0;
      job_drop    <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            job_spi     <= start_spi;
            job_epoch   <= start_epoch;
            job_drop    <= start_flagged | ~committed[start_slot] | ~key_rst_n;
            second_pass <= 1'b0;
            if (start_flagged || !committed[start_slot] || !key_rst_n) begin
              state <= STATE_DONE;
            end else begin
              state <= STATE_LOAD;
            end
          end
        end
        STATE_LOAD: begin
          round <= 4'd1;
          rcon  <= 8'h02;
          state <= STATE_ROUND;
        end
        STATE_ROUND: begin
          round <= round + 4'd1;
          rcon  <= xtime(rcon);
          if (round == 4'd10) begin
            if (second_pass) begin
              state <= STATE_DONE;
            end else begin
              second_pass <= 1'b1;
              state       <= STATE_LOAD;
            end
          end
        end
        default: begin
          if (release_result && key_rst_n) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      // A reset of the register block aborts the derivation, and its packet is
      // dropped once that reset has ended.
      if (!key_rst_n && state != STATE_IDLE) begin
        job_drop <= 1'b1;
        state    <= STATE_DONE;
      end
    end
  end

  assign datapath_enable = (state == STATE_LOAD) | (state == STATE_ROUND);

  psptx_icg u_datapath_icg (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_gclk)
  );

  always_ff @(posedge datapath_gclk) begin
    if (state == STATE_LOAD) begin
      block     <= (second_pass ? (message ^ subkey) : 128'd0) ^ master_key;
      round_key <= next_round_key;
    end else begin
      block     <= round_out;
      round_key <= next_round_key;
    end
  end

  assign done = (state == STATE_DONE) & key_rst_n;
  assign key  = block;
  assign drop = job_drop;

endmodule
