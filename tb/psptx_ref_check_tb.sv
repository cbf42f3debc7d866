// -----------------------------------------------------------------------------
// psptx_ref_check_tb.sv
// Self-test of the bench reference package
// -----------------------------------------------------------------------------

module psptx_ref_check_tb;

  import psptx_ref_pkg::*;

  string cases_path;
  int    file;
  int    errors;
  bit    parse_error;
  int    record_count;
  int    checked [string];

  // ---------------------------------------------------------------------------
  // File reading
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] read_hex();
    logic [127:0] value;
    if (!parse_error && $fscanf(file, "%h", value) != 1) begin
      parse_error = 1'b1;
    end
    return value;
  endfunction

  function automatic int read_decimal();
    int value;
    if (!parse_error && $fscanf(file, "%d", value) != 1) begin
      parse_error = 1'b1;
    end
    return value;
  endfunction

  function automatic byte_queue_t read_bytes(int count);
    byte_queue_t data;
    for (int index = 0; index < count && !parse_error; index++) begin
      data.push_back(8'(read_hex()));
    end
    return data;
  endfunction

  function automatic void compare_bytes(string name, byte_queue_t actual, byte_queue_t expected);
    if (actual.size() != expected.size()) begin
      $display("MISMATCH %s: %0d bytes, expected %0d", name, actual.size(), expected.size());
      errors++;
      return;
    end
    foreach (expected[index]) begin
      if (actual[index] !== expected[index]) begin
        $display("MISMATCH %s: byte %0d is %02h, expected %02h", name, index, actual[index], expected[index]);
        errors++;
        return;
      end
    end
  endfunction

  function automatic void compare_value(string name, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: %032h, expected %032h", name, actual, expected);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  function automatic void check_aes(int number);
    logic [127:0] key        = read_hex();
    logic [127:0] plaintext  = read_hex();
    logic [127:0] ciphertext = read_hex();
    compare_value($sformatf("record %0d aes", number), aes_encrypt(key, plaintext), ciphertext);
  endfunction

  function automatic void check_cmac(int number);
    logic [127:0] key     = read_hex();
    int           length  = read_decimal();
    byte_queue_t  message = read_bytes(length);
    logic [127:0] mac     = read_hex();
    if (parse_error) begin
      return;
    end
    compare_value($sformatf("record %0d cmac", number), aes_cmac(key, message), mac);
  endfunction

  function automatic void check_gcm(int number);
    logic [127:0] key              = read_hex();
    logic [95:0]  nonce            = 96'(read_hex());
    int           aad_length       = read_decimal();
    int           plaintext_length = read_decimal();
    byte_queue_t  aad              = read_bytes(aad_length);
    byte_queue_t  plaintext        = read_bytes(plaintext_length);
    byte_queue_t  ciphertext       = read_bytes(plaintext_length);
    logic [127:0] tag              = read_hex();
    byte_queue_t  actual_ciphertext;
    logic [127:0] actual_tag;

    if (parse_error) begin
      return;
    end
    gcm_encrypt(key, nonce, aad, plaintext, actual_ciphertext, actual_tag);
    compare_bytes($sformatf("record %0d gcm ciphertext", number), actual_ciphertext, ciphertext);
    compare_value($sformatf("record %0d gcm tag", number), actual_tag, tag);
  endfunction

  function automatic void check_frame(int number);
    int           length       = read_decimal();
    logic [31:0]  spi          = 32'(read_hex());
    logic [7:0]   ins_off      = 8'(read_hex());
    logic [5:0]   crypt_off    = 6'(read_hex());
    logic [7:0]   next_hdr     = 8'(read_hex());
    logic         vc_valid     = 1'(read_hex());
    logic [63:0]  vc           = 64'(read_hex());
    logic [63:0]  iv           = 64'(read_hex());
    logic [127:0] master_key   = read_hex();
    logic [127:0] derived      = read_hex();
    int           malformed    = read_decimal();
    int           frame_bytes  = read_decimal();
    byte_queue_t  packet       = read_bytes(length);
    byte_queue_t  frame        = read_bytes(frame_bytes);
    string        name         = $sformatf("record %0d frame", number);

    if (parse_error) begin
      return;
    end
    compare_value({name, " derived key"}, derive_key(master_key, spi), derived);
    if (int'(is_malformed(length, ins_off, crypt_off)) != malformed) begin
      $display("MISMATCH %s: malformed flag differs", name);
      errors++;
    end
    if (malformed == 0 && frame_length(length, vc_valid) != frame_bytes) begin
      $display("MISMATCH %s: frame length %0d, expected %0d", name, frame_length(length, vc_valid), frame_bytes);
      errors++;
    end
    compare_bytes(name, build_frame(packet, spi, ins_off, crypt_off, next_hdr, vc_valid, vc, iv, derived), frame);
    compare_bytes({name, " from descriptor"},
                  build_frame_from_descriptor(packet, {spi, iv, vc, next_hdr, ins_off, crypt_off, vc_valid}, derived),
                  frame);
  endfunction

  // The table GHASH of one block must equal two bitwise multiplies.
  function automatic void check_multiply(int count);
    logic [127:0] hash_key;
    logic [127:0] block;
    logic [127:0] expected;
    byte_queue_t  data;
    byte_queue_t  empty;

    for (int number = 0; number < count; number++) begin
      hash_key = {$urandom, $urandom, $urandom, $urandom};
      block    = {$urandom, $urandom, $urandom, $urandom};
      data     = {};
      for (int index = 0; index < 16; index++) begin
        data.push_back(block[127 - 8 * index -: 8]);
      end
      expected = gf128_multiply(gf128_multiply(block, hash_key) ^ {64'd128, 64'd0}, hash_key);
      compare_value($sformatf("multiply %0d", number), ghash(hash_key, data, empty), expected);
    end
    checked["multiply"] += count;
  endfunction

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string header;
    string kind;

    if (!$value$plusargs("cases=%s", cases_path)) begin
      cases_path = "tests/cases/psptx_ref_cases.hex";
    end
    file = $fopen(cases_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", cases_path);
      $fatal(1);
    end

    check_multiply(100);

    // The generator's note fills the first line.
    void'($fgets(header, file));
    if (header.substr(0, 1) != "//") begin
      parse_error = 1'b1;
    end
    record_count = read_decimal();

    for (int number = 0; number < record_count && !parse_error; number++) begin
      if ($fscanf(file, "%s", kind) != 1) begin
        parse_error = 1'b1;
      end else if (kind == "aes") begin
        check_aes(number);
      end else if (kind == "cmac") begin
        check_cmac(number);
      end else if (kind == "gcm") begin
        check_gcm(number);
      end else if (kind == "frame") begin
        check_frame(number);
      end else begin
        $display("MISMATCH record %0d: unknown kind %s", number, kind);
        parse_error = 1'b1;
      end
      if (!parse_error) begin
        checked[kind]++;
      end else begin
        $display("BENCH FAIL: %s cannot be read at record %0d", cases_path, number);
      end
    end

    // Nothing may follow the last record.
    if (!parse_error && $fscanf(file, "%s", kind) == 1) begin
      $display("BENCH FAIL: %s has data after record %0d", cases_path, record_count - 1);
      parse_error = 1'b1;
    end
    $fclose(file);

    foreach (checked[name]) begin
      $display("checked %0d %s cases", checked[name], name);
    end
    if (parse_error || record_count == 0) begin
      $display("BENCH FAIL: %0d mismatches and unreadable records in %s", errors, cases_path);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, cases_path);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
