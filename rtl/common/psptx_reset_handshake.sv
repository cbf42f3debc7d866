// ============================================================================
// psptx_reset_handshake.sv
// Two-way reset handshake between two clock domains
// ============================================================================

module psptx_reset_handshake (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_hold_rst_n,
  output logic a_pointer_rst_n,
  output logic b_hold_rst_n,
  output logic b_pointer_rst_n
);

  // A side that is reset must not clear the registers that the other side
  // samples (crossing pointers) until the other side is held as well.
  // Otherwise the running side sees a pointer step backwards and reads or
  // overwrites stale FIFO words. The pointer resets therefore assert only
  // while the other side is known to be held, and each request is
  // acknowledged only after the acknowledging side has cleared its pointers.

  logic a_request;
  logic a_request_at_b;
  logic a_request_taken;
  logic a_acknowledge;
  logic b_request;
  logic b_request_at_a;
  logic b_request_taken;
  logic b_acknowledge;

  // ===========================================================================
  // Side A
  // ===========================================================================

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_request <= 1'b1;
    end else if (a_acknowledge && !a_pointer_rst_n) begin
      a_request <= 1'b0;
    end
  end

  psptx_sync u_b_request_sync (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (b_request),
    .q     (b_request_at_a)
  );

  psptx_sync u_a_acknowledge_sync (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (a_request_taken),
    .q     (a_acknowledge)
  );

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      b_request_taken <= 1'b0;
    end else begin
      b_request_taken <= b_request_at_a && !a_pointer_rst_n;
    end
  end

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_hold_rst_n    <= 1'b0;
      a_pointer_rst_n <= 1'b1;
    end else begin
      a_hold_rst_n    <= !(a_request || a_acknowledge || b_request_at_a);
      a_pointer_rst_n <= !(a_acknowledge || b_request_at_a);
    end
  end

  // ===========================================================================
  // Side B
  // ===========================================================================

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_request <= 1'b1;
    end else if (b_acknowledge && !b_pointer_rst_n) begin
      b_request <= 1'b0;
    end
  end

  psptx_sync u_a_request_sync (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (a_request),
    .q     (a_request_at_b)
  );

  psptx_sync u_b_acknowledge_sync (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (b_request_taken),
    .q     (b_acknowledge)
  );

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      a_request_taken <= 1'b0;
    end else begin
      a_request_taken <= a_request_at_b && !b_pointer_rst_n;
    end
  end

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_hold_rst_n    <= 1'b0;
      b_pointer_rst_n <= 1'b1;
    end else begin
      b_hold_rst_n    <= !(b_request || b_acknowledge || a_request_at_b);
      b_pointer_rst_n <= !(b_acknowledge || a_request_at_b);
    end
  end

endmodule
