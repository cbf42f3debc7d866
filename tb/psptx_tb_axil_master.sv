`timescale 1ns/1ps

// ============================================================================
// psptx_tb_axil_master.sv
// AXI4-Lite master and protocol checks for the top bench
// ============================================================================

module psptx_tb_axil_master (
  input  logic        aclk,
  input  logic        enable_checks,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam realtime SAMPLE_DELAY = 1.0;
  localparam int      TIMEOUT      = 2000;

  int      error_count;
  int      transfer_count;
  bit      busy;

  // Set to abandon the transaction in progress at the next falling edge,
  // as the master must when arst_n takes the slave's transfer with it
  bit      abort;

  // Start of the last transaction and the samples that took its handshakes
  realtime time_start;
  bit      done_aw;
  bit      done_w;
  bit      done_b;
  bit      done_ar;
  bit      done_r;
  realtime time_aw;
  realtime time_w;
  realtime time_b;
  realtime time_ar;
  realtime time_r;

  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0]);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("[%0t] ERROR axil: %s", $time, message);
  endfunction

  function automatic void seed(int unsigned value);
    random_state = {32'h9e37_79b9, value} | 64'd1;
  endfunction

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
    awaddr  = '0;
    wdata   = '0;
    wstrb   = '0;
    araddr  = '0;
  end

  // ==========================================================================
  // Transaction engine
  // ==========================================================================

  // Drives every channel of one write, one read, or both at once. Inputs
  // change on the falling edge and are sampled 0.25 ns before the rising
  // edge, where a handshake is decided.
  task automatic transact(
    input  bit          do_write,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    input  int          aw_delay,
    input  int          w_delay,
    input  int          b_delay,
    input  bit          do_read,
    input  logic [7:0]  read_addr,
    input  int          ar_delay,
    input  int          r_delay,
    output logic [1:0]  write_resp,
    output logic [31:0] read_data,
    output logic [1:0]  read_resp
  );
    bit          aw_done;
    bit          w_done;
    bit          b_done;
    bit          ar_done;
    bit          r_done;
    bit          b_held;
    bit          r_held;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;
    int          cycle;
    int          b_wait;
    int          r_wait;

    busy       = 1'b1;
    aw_done    = !do_write;
    w_done     = !do_write;
    b_done     = !do_write;
    ar_done    = !do_read;
    r_done     = !do_read;
    b_held     = 1'b0;
    r_held     = 1'b0;
    write_resp = 2'bxx;
    read_data  = 'x;
    read_resp  = 2'bxx;
    cycle      = 0;
    b_wait     = 0;
    r_wait     = 0;

    done_aw    = 1'b0;
    done_w     = 1'b0;
    done_b     = 1'b0;
    done_ar    = 1'b0;
    done_r     = 1'b0;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      @(negedge aclk);
      if (abort)
        break;
      if (cycle == 0)
        time_start = $realtime;

      // drive
      awvalid = !aw_done && cycle >= aw_delay;
      awaddr  = awvalid ? write_addr : 8'(random32());
      wvalid  = !w_done && cycle >= w_delay;
      wdata   = wvalid ? write_data : random32();
      wstrb   = wvalid ? write_strb : 4'(random32());
      bready  = !b_done && aw_done && w_done && b_wait >= b_delay;
      arvalid = !ar_done && cycle >= ar_delay;
      araddr  = arvalid ? read_addr : 8'(random32());
      rready  = !r_done && ar_done && r_wait >= r_delay;

      // sample
      #(SAMPLE_DELAY);
      if (enable_checks) begin
        if (bvalid === 1'b1 && !(aw_done && w_done) && do_write)
          fail($sformatf("bvalid before address and data of the write to %02h", write_addr));
        if (rvalid === 1'b1 && !ar_done && do_read)
          fail($sformatf("rvalid before the read address %02h", read_addr));
        if (b_held && (bvalid !== 1'b1 || bresp !== held_bresp))
          fail("bvalid or bresp changed before bready");
        if (r_held && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
          fail("rvalid, rresp or rdata changed before rready");
      end
      b_held = 1'b0;
      r_held = 1'b0;
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        done_aw = 1'b1;
        time_aw = $realtime;
      end
      if (wvalid && wready === 1'b1) begin
        w_done  = 1'b1;
        done_w  = 1'b1;
        time_w  = $realtime;
      end
      if (arvalid && arready === 1'b1) begin
        ar_done = 1'b1;
        done_ar = 1'b1;
        time_ar = $realtime;
      end
      if (!b_done && bvalid === 1'b1) begin
        if (bready) begin
          b_done     = 1'b1;
          done_b     = 1'b1;
          time_b     = $realtime;
          write_resp = bresp;
        end else begin
          b_held     = 1'b1;
          held_bresp = bresp;
          b_wait++;
        end
      end
      if (!r_done && rvalid === 1'b1) begin
        if (rready) begin
          r_done    = 1'b1;
          done_r    = 1'b1;
          time_r    = $realtime;
          read_data = rdata;
          read_resp = rresp;
        end else begin
          r_held     = 1'b1;
          held_rresp = rresp;
          held_rdata = rdata;
          r_wait++;
        end
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        fail($sformatf("no completion of write %02h / read %02h in %0d cycles", write_addr, read_addr, TIMEOUT));
        break;
      end
    end

    if (!abort)
      @(negedge aclk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
    transfer_count++;
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Short forms
  // ==========================================================================

  task automatic write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    transact(1'b1, addr, data, 4'hf, 0, 0, int'(random32() % 3), 1'b0, 8'h00, 0, 0, resp, unused_data, unused_resp);
  endtask

  task automatic write_strobe(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    transact(1'b1, addr, data, strb, 0, 0, 0, 1'b0, 8'h00, 0, 0, resp, unused_data, unused_resp);
  endtask

  // Address and data channels apart by the given number of cycles
  task automatic write_split(input logic [7:0] addr, input logic [31:0] data, input int aw_delay,
                             input int w_delay, output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    transact(1'b1, addr, data, 4'hf, aw_delay, w_delay, 2, 1'b0, 8'h00, 0, 0, resp, unused_data, unused_resp);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    transact(1'b0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 1'b1, addr, 0, int'(random32() % 3), unused_resp, data, resp);
  endtask

  // Write and read presented in the same cycle
  task automatic write_and_read(input logic [7:0] write_addr, input logic [31:0] data,
                                input logic [7:0] read_addr, output logic [1:0] write_resp,
                                output logic [31:0] read_data, output logic [1:0] read_resp);
    transact(1'b1, write_addr, data, 4'hf, 0, 0, 0, 1'b1, read_addr, 0, 0, write_resp, read_data, read_resp);
  endtask

  // ==========================================================================
  // Idle checks
  // ==========================================================================

  always @(negedge aclk) begin
    #(SAMPLE_DELAY);
    if (enable_checks && !busy && (bvalid === 1'b1 || rvalid === 1'b1))
      fail("response with no request outstanding");
  end

endmodule
