// ============================================================================
// psptx_lane_ghash.sv
// Digit-serial GHASH multiplier
// ============================================================================

module psptx_lane_ghash #(
  parameter int GHASH_DIGIT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Hash key H = E(K, 0), byte 0 in [127:120]
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,

  // Blocks, byte 0 in [7:0]
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [127:0] block_data,
  input  logic         block_first,
  input  logic         block_last,

  // GHASH result, byte 0 in [7:0]
  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [127:0] hash_data
);

  localparam int DIGITS      = (128 + GHASH_DIGIT - 1) / GHASH_DIGIT;
  localparam int WIDTH       = DIGITS * GHASH_DIGIT;
  localparam int COUNT_BITS  = $clog2(DIGITS);

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================
  // In polynomial form bit n holds the coefficient of x^n, which is bit n of
  // the block counted from the most significant bit of its byte 0.

  function automatic logic [127:0] from_bytes(input logic [127:0] data);
    for (int n = 0; n < 128; n++) begin
      from_bytes[n] = data[8 * (n / 8) + 7 - (n % 8)];
    end
  endfunction

  function automatic logic [127:0] from_big_endian(input logic [127:0] data);
    for (int n = 0; n < 128; n++) begin
      from_big_endian[n] = data[127 - n];
    end
  endfunction

  // Multiply by x^shift, with x^128 folded to x^7 + x^2 + x + 1
  function automatic logic [127:0] times_x(input logic [127:0] value, input int shift);
    times_x = value << shift;
    for (int m = 0; m < shift; m++) begin
      times_x = times_x ^ ({128{value[128 - shift + m]}} & (128'h87 << m));
    end
  endfunction

  // ==========================================================================
  // Hash keys
  // ==========================================================================

  logic [127:0] hash_key;
  logic [127:0] next_key;
  logic         next_key_valid;
  logic         key_take;
  logic         first_take;
  logic         next_key_clk;
  logic         hash_key_clk;

  assign key_ready = !next_key_valid;
  assign key_take  = key_valid && key_ready;

  psptx_icg u_next_key_icg (
    .clk         (clk),
    .enable      (key_take),
    .test_enable (scan_en),
    .gclk        (next_key_clk)
  );

  always_ff @(posedge next_key_clk) begin
    next_key <= from_big_endian(key_data);
  end

  psptx_icg u_hash_key_icg (
    .clk         (clk),
    .enable      (first_take),
    .test_enable (scan_en),
    .gclk        (hash_key_clk)
  );

  always_ff @(posedge hash_key_clk) begin
    hash_key <= next_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_key_valid <= 1'b0;
    end else if (key_take) begin
      next_key_valid <= 1'b1;
    end else if (first_take) begin
      next_key_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Digit step
  // ==========================================================================
  // The accumulator goes round this loop once per cycle. Powers of H depend
  // on the held key alone and stay out of the loop.

  logic [127:0]           key_power [GHASH_DIGIT];
  logic [127:0]           accumulator;
  logic [WIDTH-1:0]       operand;
  logic [GHASH_DIGIT-1:0] digit_bits;
  logic [127:0]           step;

  always_comb begin
    for (int j = 0; j < GHASH_DIGIT; j++) begin
      key_power[j] = times_x(hash_key, j);
    end
  end

  assign digit_bits = operand[WIDTH - 1 -: GHASH_DIGIT];

  always_comb begin
    step = times_x(accumulator, GHASH_DIGIT);
    for (int j = 0; j < GHASH_DIGIT; j++) begin
      step = step ^ ({128{digit_bits[j]}} & key_power[j]);
    end
  end

  // ==========================================================================
  // Block control
  // ==========================================================================

  logic                  busy;
  logic [COUNT_BITS-1:0] digit;
  logic                  current_last;
  logic                  last_digit;
  logic                  chain;
  logic                  block_take;
  logic [127:0]          block_poly;
  logic [127:0]          operand_base;
  logic                  datapath_clk;
  logic                  result_write;

  assign last_digit  = busy && (digit == COUNT_BITS'(DIGITS - 1));
  assign chain       = last_digit && !current_last;
  assign block_poly  = from_bytes(block_data);

  always_comb begin
    if (block_first) begin
      block_ready = !busy && next_key_valid;
    end else begin
      block_ready = (!busy || chain) && !(block_last && hash_valid);
    end
  end

  assign block_take   = block_valid && block_ready;
  assign first_take   = block_take && block_first;
  assign result_write = last_digit && current_last;

  always_comb begin
    if (block_first) begin
      operand_base = '0;
    end else if (busy) begin
      operand_base = step;
    end else begin
      operand_base = accumulator;
    end
  end

  psptx_icg u_datapath_icg (
    .clk         (clk),
    .enable      (busy || block_take),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (block_take) begin
      operand     <= WIDTH'(operand_base ^ block_poly);
      accumulator <= '0;
    end else begin
      operand     <= operand << GHASH_DIGIT;
      accumulator <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      digit        <= '0;
      current_last <= 1'b0;
    end else if (block_take) begin
      busy         <= 1'b1;
      digit        <= '0;
      current_last <= block_last;
    end else if (last_digit) begin
      busy         <= 1'b0;
    end else if (busy) begin
      digit        <= digit + 1'b1;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic result_clk;

  psptx_icg u_result_icg (
    .clk         (clk),
    .enable      (result_write),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hash_data <= from_bytes(step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (result_write) begin
      hash_valid <= 1'b1;
    end else if (hash_ready) begin
      hash_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No block enters while a digit step is running
  always_ff @(posedge clk) begin
    if (rst_n && busy && !last_digit) begin
      assert (!block_take);
    end
  end

endmodule
