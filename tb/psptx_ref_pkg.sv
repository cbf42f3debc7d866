// -----------------------------------------------------------------------------
// psptx_ref_pkg.sv
// Bench reference model of the PSP transmit frame
// -----------------------------------------------------------------------------

package psptx_ref_pkg;

  typedef logic [7:0]         byte_queue_t [$];
  typedef logic [10:0][127:0] aes_schedule_t;

  localparam int MAX_PACKET_BYTES = 2008;
  localparam int MAX_FRAME_BYTES  = 2048;
  localparam int HEADER_BYTES     = 16;
  localparam int COOKIE_BYTES     = 8;
  localparam int TAG_BYTES        = 16;

  localparam logic [63:0] IV_EXHAUSTED = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [127:0] GCM_REDUCTION  = {8'he1, 120'd0};
  localparam logic [127:0] CMAC_REDUCTION = 128'h87;

  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  // ---------------------------------------------------------------------------
  // AES-128
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic aes_schedule_t aes_expand_key(logic [127:0] key);
    aes_schedule_t schedule;
    logic [31:0]   word [44];
    logic [31:0]   temp;
    logic [7:0]    round_constant;

    for (int index = 0; index < 4; index++) begin
      word[index] = key[127 - 32 * index -: 32];
    end

    round_constant = 8'h01;
    for (int index = 4; index < 44; index++) begin
      temp = word[index - 1];
      if (index % 4 == 0) begin
        temp = {SBOX[temp[23:16]] ^ round_constant, SBOX[temp[15:8]], SBOX[temp[7:0]], SBOX[temp[31:24]]};
        round_constant = xtime(round_constant);
      end
      word[index] = word[index - 4] ^ temp;
    end

    for (int round = 0; round < 11; round++) begin
      schedule[round] = {word[4 * round], word[4 * round + 1], word[4 * round + 2], word[4 * round + 3]};
    end
    return schedule;
  endfunction

  function automatic logic [127:0] aes_encrypt_block(aes_schedule_t schedule, logic [127:0] block);
    logic [7:0]   state   [16];
    logic [7:0]   shifted [16];
    logic [7:0]   column  [4];
    logic [127:0] result;

    // Byte i of a block is row i % 4, column i / 4.
    for (int index = 0; index < 16; index++) begin
      state[index] = block[127 - 8 * index -: 8] ^ schedule[0][127 - 8 * index -: 8];
    end

    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows
      for (int index = 0; index < 16; index++) begin
        shifted[index] = SBOX[state[(index + 4 * (index % 4)) % 16]];
      end

      // MixColumns
      if (round != 10) begin
        for (int col = 0; col < 4; col++) begin
          for (int row = 0; row < 4; row++) begin
            column[row] = shifted[4 * col + row];
          end
          for (int row = 0; row < 4; row++) begin
            shifted[4 * col + row] = xtime(column[row]) ^ xtime(column[(row + 1) % 4]) ^ column[(row + 1) % 4]
                                   ^ column[(row + 2) % 4] ^ column[(row + 3) % 4];
          end
        end
      end

      // AddRoundKey
      for (int index = 0; index < 16; index++) begin
        state[index] = shifted[index] ^ schedule[round][127 - 8 * index -: 8];
      end
    end

    for (int index = 0; index < 16; index++) begin
      result[127 - 8 * index -: 8] = state[index];
    end
    return result;
  endfunction

  function automatic logic [127:0] aes_encrypt(logic [127:0] key, logic [127:0] block);
    return aes_encrypt_block(aes_expand_key(key), block);
  endfunction

  // ---------------------------------------------------------------------------
  // GF(2^128) and GHASH
  // ---------------------------------------------------------------------------

  // Bit 0 of a GCM block is bit 127 here, the most significant bit of byte 0.
  function automatic logic [127:0] gf128_shift(logic [127:0] value);
    return value[0] ? ((value >> 1) ^ GCM_REDUCTION) : (value >> 1);
  endfunction

  function automatic logic [127:0] gf128_multiply(logic [127:0] x, logic [127:0] y);
    logic [127:0] product = '0;
    logic [127:0] value   = y;

    for (int position = 127; position >= 0; position--) begin
      if (x[position]) begin
        product ^= value;
      end
      value = gf128_shift(value);
    end
    return product;
  endfunction

  function automatic void append_padded(ref byte_queue_t stream, input byte_queue_t data);
    foreach (data[index]) begin
      stream.push_back(data[index]);
    end
    while (stream.size() % 16 != 0) begin
      stream.push_back(8'h00);
    end
  endfunction

  function automatic logic [127:0] ghash(logic [127:0] hash_key, byte_queue_t aad, byte_queue_t ciphertext);
    logic [127:0] multiple  [256];
    logic [127:0] reduction [256];
    logic [127:0] lengths;
    logic [127:0] block;
    logic [127:0] digest = '0;
    byte_queue_t  stream;
    int           lowest;

    // multiple[b] is b times H, with the MSB of b as the coefficient of x^0.
    multiple[0]  = '0;
    reduction[0] = '0;
    multiple[8'h80] = hash_key;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      multiple[8'h80 >> bit_index] = gf128_shift(multiple[8'h80 >> (bit_index - 1)]);
    end

    // Reduction of the byte shifted out by one step of x^8.
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reduction[1 << bit_index] = GCM_REDUCTION >> (7 - bit_index);
    end
    for (int value = 3; value < 256; value++) begin
      lowest = value & -value;
      if (lowest != value) begin
        multiple[value]  = multiple[lowest] ^ multiple[value - lowest];
        reduction[value] = reduction[lowest] ^ reduction[value - lowest];
      end
    end

    append_padded(stream, aad);
    append_padded(stream, ciphertext);
    lengths = {64'(aad.size()) * 64'd8, 64'(ciphertext.size()) * 64'd8};
    for (int index = 0; index < 16; index++) begin
      stream.push_back(lengths[127 - 8 * index -: 8]);
    end

    // Horner's rule over bytes, last byte first, times x^8 per step.
    for (int start = 0; start < stream.size(); start += 16) begin
      for (int index = 0; index < 16; index++) begin
        block[127 - 8 * index -: 8] = stream[start + index];
      end
      block ^= digest;
      digest = '0;
      for (int index = 15; index >= 0; index--) begin
        digest = (digest >> 8) ^ reduction[digest[7:0]] ^ multiple[block[127 - 8 * index -: 8]];
      end
    end
    return digest;
  endfunction

  // ---------------------------------------------------------------------------
  // AES-128-GCM
  // ---------------------------------------------------------------------------

  function automatic void gcm_encrypt(input  logic [127:0] key,
                                      input  logic [95:0]  nonce,
                                      input  byte_queue_t  aad,
                                      input  byte_queue_t  plaintext,
                                      output byte_queue_t  ciphertext,
                                      output logic [127:0] tag);
    aes_schedule_t schedule = aes_expand_key(key);
    logic [127:0]  j0       = {nonce, 32'd1};
    logic [31:0]   counter  = 32'd1;
    logic [127:0]  keystream;

    ciphertext = {};
    for (int start = 0; start < plaintext.size(); start += 16) begin
      counter++;
      keystream = aes_encrypt_block(schedule, {nonce, counter});
      for (int index = start; index < start + 16 && index < plaintext.size(); index++) begin
        ciphertext.push_back(plaintext[index] ^ keystream[127 - 8 * (index - start) -: 8]);
      end
    end

    tag = aes_encrypt_block(schedule, j0) ^ ghash(aes_encrypt_block(schedule, '0), aad, ciphertext);
  endfunction

  // ---------------------------------------------------------------------------
  // AES-CMAC and key derivation
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] cmac_double(logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? CMAC_REDUCTION : '0);
  endfunction

  function automatic logic [127:0] aes_cmac(logic [127:0] key, byte_queue_t message);
    aes_schedule_t schedule = aes_expand_key(key);
    logic [127:0]  subkey1  = cmac_double(aes_encrypt_block(schedule, '0));
    logic [127:0]  subkey2  = cmac_double(subkey1);
    logic [127:0]  state    = '0;
    logic [127:0]  block;
    int            blocks   = (message.size() + 15) / 16;
    bit            complete = (message.size() != 0) && (message.size() % 16 == 0);

    if (blocks == 0) begin
      blocks = 1;
    end
    for (int number = 0; number < blocks; number++) begin
      block = '0;
      for (int index = 0; index < 16; index++) begin
        if (16 * number + index < message.size()) begin
          block[127 - 8 * index -: 8] = message[16 * number + index];
        end else if (16 * number + index == message.size()) begin
          block[127 - 8 * index -: 8] = 8'h80;
        end
      end
      if (number == blocks - 1) begin
        block ^= complete ? subkey1 : subkey2;
      end
      state = aes_encrypt_block(schedule, state ^ block);
    end
    return state;
  endfunction

  // The message is one complete block, so the derived key is E(MK, M xor K1).
  function automatic logic [127:0] derive_key(logic [127:0] master_key, logic [31:0] spi);
    aes_schedule_t schedule = aes_expand_key(master_key);
    logic [127:0]  subkey1  = cmac_double(aes_encrypt_block(schedule, '0));
    logic [127:0]  message  = {32'h0000_0001, 32'h5076_3000, spi, 32'h0000_0080};

    return aes_encrypt_block(schedule, message ^ subkey1);
  endfunction

  // ---------------------------------------------------------------------------
  // PSP frame
  // ---------------------------------------------------------------------------

  function automatic bit is_malformed(int length, logic [7:0] ins_off, logic [5:0] crypt_off);
    return (length > MAX_PACKET_BYTES) || (length < int'(ins_off) + 4 * int'(crypt_off));
  endfunction

  function automatic int frame_length(int length, logic vc_valid);
    return length + HEADER_BYTES + (vc_valid ? COOKIE_BYTES : 0) + TAG_BYTES;
  endfunction

  // Byte 0 of the header is bit range [127:120].
  function automatic logic [127:0] psp_header(logic [31:0] spi,
                                              logic [5:0]  crypt_off,
                                              logic [7:0]  next_hdr,
                                              logic        vc_valid,
                                              logic [63:0] iv);
    return {next_hdr, vc_valid ? 8'd2 : 8'd1, {2'b00, crypt_off}, vc_valid ? 8'h03 : 8'h01, spi, iv};
  endfunction

  // A malformed packet has no defined frame content and gives an empty queue.
  function automatic byte_queue_t build_frame(byte_queue_t packet,
                                              logic [31:0]  spi,
                                              logic [7:0]   ins_off,
                                              logic [5:0]   crypt_off,
                                              logic [7:0]   next_hdr,
                                              logic         vc_valid,
                                              logic [63:0]  vc,
                                              logic [63:0]  iv,
                                              logic [127:0] key);
    byte_queue_t  frame;
    byte_queue_t  aad;
    byte_queue_t  plaintext;
    byte_queue_t  ciphertext;
    logic [127:0] header;
    logic [127:0] tag;
    int           crypt_start = int'(ins_off) + 4 * int'(crypt_off);

    if (is_malformed(packet.size(), ins_off, crypt_off)) begin
      return frame;
    end

    // Authenticated data
    header = psp_header(spi, crypt_off, next_hdr, vc_valid, iv);
    for (int index = 0; index < HEADER_BYTES; index++) begin
      aad.push_back(header[127 - 8 * index -: 8]);
    end
    if (vc_valid) begin
      for (int index = 0; index < COOKIE_BYTES; index++) begin
        aad.push_back(vc[63 - 8 * index -: 8]);
      end
    end
    for (int index = int'(ins_off); index < crypt_start; index++) begin
      aad.push_back(packet[index]);
    end

    // Encryption
    for (int index = crypt_start; index < packet.size(); index++) begin
      plaintext.push_back(packet[index]);
    end
    gcm_encrypt(key, {spi, iv}, aad, plaintext, ciphertext, tag);

    // Assembly
    for (int index = 0; index < int'(ins_off); index++) begin
      frame.push_back(packet[index]);
    end
    foreach (aad[index]) begin
      frame.push_back(aad[index]);
    end
    foreach (ciphertext[index]) begin
      frame.push_back(ciphertext[index]);
    end
    for (int index = 0; index < TAG_BYTES; index++) begin
      frame.push_back(tag[127 - 8 * index -: 8]);
    end
    return frame;
  endfunction

  // Fields in the layout of the descriptor message (spi in [182:151], vc_valid in [0]).
  function automatic byte_queue_t build_frame_from_descriptor(byte_queue_t  packet,
                                                              logic [182:0] fields,
                                                              logic [127:0] key);
    return build_frame(packet, fields[182:151], fields[14:7], fields[6:1], fields[22:15],
                       fields[0], fields[86:23], fields[150:87], key);
  endfunction

endpackage
