`timescale 1ns/1ps

// ============================================================================
// psptx_tb_packet_pkg.sv
// Packet record of the PSPTX top bench
// ============================================================================

package psptx_tb_packet_pkg;

  typedef logic [7:0] byte_queue_t[$];

  class psptx_tb_packet;

    // ------------------------------------------------------------------------
    // Input packet and sideband fields
    // ------------------------------------------------------------------------

    int           id;
    int           lane;
    byte_queue_t  data;
    logic [31:0]  spi;
    logic [5:0]   crypt_off;
    logic [7:0]   ins_off;
    logic [7:0]   next_hdr;
    logic         vc_valid;
    logic [63:0]  vc;

    // ------------------------------------------------------------------------
    // Assigned at the packet start
    // ------------------------------------------------------------------------

    logic [63:0]  iv;
    logic [127:0] key;
    bit           dropped;
    bit           maybe;
    realtime      start_time;
    byte_queue_t  frame;

    function new(int packet_id);
      id = packet_id;
    endfunction

    function int length();
      return data.size();
    endfunction

    function bit malformed();
      return data.size() > 2008 || data.size() < int'(ins_off) + 4 * int'(crypt_off);
    endfunction

    function int frame_length();
      return data.size() + 32 + (vc_valid ? 8 : 0);
    endfunction

    function void build_frame();
      build_frame_with(key, frame);
    endfunction

    function void build_frame_with(logic [127:0] frame_key, ref byte_queue_t result);
      result = psptx_ref_pkg::build_frame(data, spi, ins_off, crypt_off, next_hdr, vc_valid, vc, iv, frame_key);
    endfunction

    function string describe();
      return $sformatf("packet %0d lane %0d length %0d ins_off %0d crypt_off %0d vc %0b spi %08h iv %016h",
                       id, lane, data.size(), ins_off, crypt_off, vc_valid, spi, iv);
    endfunction

    // Frame region of a byte offset, for mismatch reports
    function string region(int offset);
      int header_end;
      int cookie_end;
      int aad_end;
      header_end = int'(ins_off) + 16;
      cookie_end = header_end + (vc_valid ? 8 : 0);
      aad_end    = cookie_end + 4 * int'(crypt_off);
      if (offset < int'(ins_off))
        return "clear prefix";
      if (offset < header_end)
        return "PSP header";
      if (offset < cookie_end)
        return "cookie";
      if (offset < aad_end)
        return "clear crypt-offset bytes";
      if (offset < frame_length() - 16)
        return "ciphertext";
      return "tag";
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Reference calls
  // --------------------------------------------------------------------------

  function automatic logic [127:0] derived_key(logic [127:0] master_key, logic [31:0] spi);
    return psptx_ref_pkg::derive_key(master_key, spi);
  endfunction

endpackage
