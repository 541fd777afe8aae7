// Steppe-TFU top testbench
`timescale 1ns/1ps

module steppe_tfu_tb;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FLAGS = 8'h0C;
  localparam logic [7:0] REG_WADDR = 8'h10;
  localparam logic [7:0] REG_WDATA_LO = 8'h14;
  localparam logic [7:0] REG_WDATA_HI = 8'h18;
  localparam logic [7:0] REG_BIST_RESULT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5446_5501;

  // STATUS bits
  localparam int KHOLD_ACK = 0;
  localparam int WPEND = 1;
  localparam int CORE_RST = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAIL = 5;
  localparam int IDLE = 6;

  // Bus responses
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Case file layout
  localparam int CASE_WORDS = 1024;
  localparam int MAX_CASES = 64;
  localparam int ZERO_CASE = 127;

  // Cases of the reference file
  localparam int CASE_K1_BOX = 0;
  localparam int CASE_K1_WEIGHTED = 1;
  localparam int CASE_INFINITY = 2;
  localparam int CASE_LAPLACIAN = 3;
  localparam int CASE_MINUS_ONE = 4;
  localparam int CASE_OLD = 5;
  localparam int CASE_NEW = 6;
  localparam int CASE_K5_BOX = 7;
  localparam int CASE_K16_BOX = 8;
  localparam int CASE_K16_WEIGHTED = 9;
  localparam int CASE_K31_WEIGHTED = 10;
  localparam int CASE_K31_BOX = 11;
  localparam int CASE_VIRUS = 12;
  localparam int CASE_SUBNORMAL = 13;
  localparam int CASE_TIE = 14;
  localparam int CASE_WRAP = 15;
  localparam int CASE_MIDPOINT = 16;
  localparam int CASE_MIXED = 17;
  localparam int CASE_PHASE = 22;
  localparam int CASE_NEGATIVE_SUM = 26;
  localparam int CASE_K31_ONES = 27;
  localparam int CASE_K0_WEIGHTED = 28;
  localparam int CASE_ZERO_TIES = 29;
  localparam int CASES_USED = 30;

  // Lone-slot quads a kernel size, on a slice next to the hub and on the slice at the far end of the long leg
  localparam int LONE_QUADS = 6;
  localparam int LONE_NEAR_SLOT = 1;
  localparam int LONE_FAR_SLOT = 4;

  // Kernel sizes of the ksizes run's lone-slot check, up to the first one at 4 k ceil(k/4)
  localparam int LONE_CHECK_SIZES = 5;

  // Kernel sizes at which the ksizes run also holds every other slot to the figures of slices 1 and 4. The
  // specification's table gives slices 1 and 4 alone, but every slot runs at 8, 10 and 12 cycles a quad at
  // k = 1 to 3, so a slot that frees its pixel places late shows there. At k = 4 the slots differ (16 or 18).
  localparam int LONE_EVERY_SLOT_SIZES = 3;

  // With res_ready low the result port holds 28 pixels, the result buffer's 27 entries and the port's output
  // register, so result ordering starts seven quads. Every slot then holds four quads whose pops have not
  // started, and the order queue one entry for each.
  localparam int RESULT_PLACES = 28;
  localparam int ORDER_QUEUE_DEPTH = 32;
  localparam int ORDER_ROUNDS = 6;

  // March C- is ten operations a word on the 256-word weight memory, and the start and end take tens of cycles
  // more on their way through the crossings and relays
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_MAX_CYCLES = 2700;

  // Longest time a STATUS bit may lag the core state that it reports
  localparam real STATUS_LAG_NS = 40.0;

  // Offsets of the short core reset pulses after the first grant, one cycle apart, past the last pixel
  localparam int PULSE_OFFSETS = 80;

  // hresetn times around a weight word's crossing, from the end of its WDATA_LO write
  localparam int WORD_DROP_STEPS = 12;
  localparam real WORD_DROP_STEP_NS = 0.91;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         model_rst_n;
  logic         pulse_hold;
  logic         hclk;
  logic         hresetn;
  logic         bus_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         fill_grant_valid;
  logic [2:0]   fill_grant_slot;
  logic         fill_valid;
  logic         fill_ready;
  logic [2:0]   fill_slot;
  logic [511:0] fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [57:0]  scan_out;

  // Reference cases
  logic [63:0] case_mem [0:CASE_WORDS * MAX_CASES - 1];

  // Run state
  string test_name;
  string phase;
  string first_failure;
  string cases_file;
  int unsigned seed;
  int errors;
  real clk_period_ns;
  longint unsigned cycle;
  int unsigned serial_next;
  logic [31:0] random_state;

  // Register file as software sees it
  bit hold_set;
  bit acked;
  bit reader_stop;
  bit reader_done;
  bit race_done;
  int unsigned ack_weighted_grants;
  realtime release_start_time;
  logic [7:0] waddr_shadow;
  logic [31:0] wdata_lo_shadow;
  logic [63:0] weight_known [256];
  bit weight_valid [256];

  steppe_tfu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_grant_valid (fill_grant_valid),
    .fill_grant_slot  (fill_grant_slot),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (58'h0),
    .scan_out         (scan_out)
  );

  // Core reset as the models see it
  // The block's synchronizer asserts at once and releases on its second clk edge, so a pulse on rst_n shorter
  // than a clk period still holds the core in reset at the next two edges. The models' reset is held as long.
  assign model_rst_n = rst_n && !pulse_hold;

  tfu_tb_requester u_requester (
    .clk       (clk),
    .rst_n     (model_rst_n),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready)
  );

  tfu_tb_fill_model u_fill (
    .clk              (clk),
    .rst_n            (model_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_grant_valid (fill_grant_valid),
    .fill_grant_slot  (fill_grant_slot),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready)
  );

  tfu_tb_result_checker u_result (
    .clk              (clk),
    .rst_n            (model_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_grant_valid (fill_grant_valid),
    .fill_grant_slot  (fill_grant_slot),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data)
  );

  tfu_tb_ahb_master u_ahb (
    .hclk          (hclk),
    .bus_rst_n     (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  tfu_tb_protocol u_protocol (
    .clk              (clk),
    .rst_n            (model_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_grant_valid (fill_grant_valid),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks

  // The two phases are whole picoseconds that add up to the period exactly
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    period_ps = int'(clk_period_ns * 1000.0);
    clk_period_ns = real'(period_ps) / 1000.0;
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(0.05);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset so that its edges wander against clk
  initial begin
    hclk = 1'b0;
    #(0.317);
    forever begin
      #(1.25);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Register server
  //
  // One process performs every register operation, so that register accesses never overlap on the bus.

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_POLL = 3;
  localparam int OP_KERNEL = 4;
  localparam int OP_HOLD = 5;
  localparam int OP_RELEASE = 6;
  localparam int OP_RAW = 7;
  localparam int OP_HOLD_READ = 8;

  typedef struct {
    int kind;
    bit write;
    logic [7:0] offset;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0] size;
    int expected;
    int count;
    int first;
    string what;
  } register_op_t;

  register_op_t op_queue [$];
  int unsigned op_posted;
  int unsigned op_served;
  logic [31:0] op_rdata [int unsigned];

  initial begin : register_server
    register_op_t op;
    int unsigned ticket;
    logic [31:0] rdata;
    int reads;
    op_posted = 0;
    op_served = 0;
    forever begin
      @(posedge hclk);
      while (op_queue.size() > 0) begin
        op = op_queue.pop_front();
        ticket = op_served;
        rdata = 32'h0;
        case (op.kind)
          OP_WRITE, OP_READ, OP_RAW: begin
            bench::serve_access(op.write, op.offset, op.data, op.size, op.expected, op.what, rdata);
          end
          OP_EXPECT: begin
            bench::serve_access(1'b0, op.offset, 32'h0, 3'd2, OKAY, op.what, rdata);
            if ((rdata & op.mask) != (op.data & op.mask)) begin
              bench::fail($sformatf("%s: offset %02h read %08h, expected %08h under mask %08h", op.what, op.offset, rdata, op.data,
                             op.mask));
            end
          end
          OP_POLL: begin
            reads = 0;
            rdata = ~op.data & op.mask;
            while ((rdata & op.mask) != (op.data & op.mask) && reads < op.count) begin
              bench::serve_access(1'b0, REG_STATUS, 32'h0, 3'd2, OKAY, op.what, rdata);
              reads = reads + 1;
            end
            if ((rdata & op.mask) != (op.data & op.mask)) begin
              bench::fail($sformatf("%s: STATUS still %08h after %0d reads, waiting for %08h under mask %08h", op.what, rdata,
                             op.count, op.data, op.mask));
            end
          end
          OP_KERNEL: begin
            bench::serve_kernel(int'(op.data), op.first, op.count, op.mask[0]);
          end
          OP_HOLD: begin
            bench::serve_access(1'b1, REG_CTRL, 32'h1, 3'd2, OKAY, op.what, rdata);
            hold_set = 1'b1;
          end
          OP_HOLD_READ: begin
            bench::serve_hold_read(op.what, rdata);
          end
          OP_RELEASE: begin
            bench::check_no_weighted_grant_while_acked();
            hold_set = 1'b0;
            release_start_time = $realtime;
            bench::serve_access(1'b1, REG_CTRL, 32'h0, 3'd2, OKAY, op.what, rdata);
          end
          default: ;
        endcase
        op_rdata[ticket] = rdata;
        op_served = op_served + 1;
      end
    end
  end

  // Bench steps are static methods of a class, which Verilator compiles once instead of inlining them at
  // every call.
  class bench;

    // ---------------------------------------------------------------------------------------------------------------
    // Reporting

    static function automatic int total_errors();
      return errors + u_fill.errors + u_result.errors + u_protocol.errors + u_ahb.errors;
    endfunction

    static task automatic fail(input string message);
      errors = errors + 1;
      if (first_failure == "") begin
        first_failure = {phase, ": ", message};
      end
      if (errors <= 10) begin
        $display("[%0t] BENCH ERROR %s: %s", $time, phase, message);
      end
    endtask

    static task automatic note(input string message);
      $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
    endtask

    static task automatic finish_run();
      if (total_errors() > 0) begin
        $display("BENCH FAIL: %0d errors; first: %s", total_errors(), first_failure);
      end else begin
        note($sformatf("%0d requests, %0d quads returned, %0d beats, %0d clk cycles", u_result.accepted, u_result.returned,
                       u_fill.beats, cycle));
        $display("BENCH PASS");
      end
      $finish;
    endtask

    static function automatic logic [31:0] random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic string response_name(input int response);
      case (response)
        OKAY: return "OKAY";
        ERROR: return "ERROR";
        default: return "no response (aborted by hresetn)";
      endcase
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // Resets

    static task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static function automatic real cycles_since(input realtime start);
      return ($realtime - start) / clk_period_ns;
    endfunction

    static task automatic power_on();
      phase = "power-on reset";
      rst_n = 1'b0;
      hresetn = 1'b0;
      bus_rst_n = 1'b0;
      wait_cycles(20);

      // Release the fabric on an hclk edge
      @(posedge hclk);
      bus_rst_n <= 1'b1;
      hresetn <= #(0.1) 1'b1;

      // Release the core between clk edges
      @(posedge clk);
      #(clk_period_ns * 0.37);
      rst_n = 1'b1;
      wait_cycles(6);
      fabric_registers_reset();
      for (int a = 0; a < 256; a++) begin
        weight_valid[a] = 1'b0;
      end
    endtask

    static task automatic fabric_registers_reset();
      hold_set = 1'b1;
      acked = 1'b0;
      waddr_shadow = 8'h0;
      wdata_lo_shadow = 32'h0;
    endtask

    static task automatic core_reset_assert();
      @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b0;
      acked = 1'b0;
    endtask

    static task automatic core_reset_release();
      @(posedge clk);
      #(clk_period_ns * 0.45);
      rst_n = 1'b1;
    endtask

    // Pulse rst_n low for 0.3 of a period, between two rising clk edges
    static task automatic core_reset_pulse();
      @(posedge clk);
      #(clk_period_ns * 0.3);
      pulse_hold = 1'b1;
      rst_n = 1'b0;
      acked = 1'b0;
      #(clk_period_ns * 0.3);
      rst_n = 1'b1;

      // Hold the models in reset over the two edges that the synchronizer stretches the pulse to
      wait_cycles(2);
      #(0.1);
      pulse_hold = 1'b0;
    endtask

    static task automatic fabric_reset_assert();
      @(posedge hclk);
      #(0.7);
      hresetn = 1'b0;
      bus_rst_n = 1'b0;

      // A word still crossing to clk may be lost
      weight_valid[waddr_shadow - 8'd1] = 1'b0;
      fabric_registers_reset();
    endtask

    // Release with a transfer whose address phase is the first cycle after the release
    static task automatic fabric_reset_release(input bit write, input logic [7:0] offset, input logic [31:0] data, output int id);
      repeat (3) @(posedge hclk);
      #(1.0);
      bus_rst_n = 1'b1;
      u_ahb.post(write, offset, data, 3'd2, 1'b0, id);
      @(posedge hclk);
      hresetn <= #(0.1) 1'b1;
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Cases

    static function automatic logic [63:0] case_head(input int c);
      return case_mem[c * CASE_WORDS];
    endfunction

    static function automatic int case_k(input int c);
      return int'(case_head(c)[4:0]);
    endfunction

    static function automatic bit case_weighted(input int c);
      return case_head(c)[8];
    endfunction

    static function automatic int case_wbase(input int c);
      return int'(case_head(c)[23:16]);
    endfunction

    static function automatic bit case_zero_sum(input int c);
      return case_mem[c * CASE_WORDS + 13][32];
    endfunction

    static function automatic int kernel_words(input int c);
      int k;
      k = (case_k(c) == 0) ? 1 : case_k(c);
      return k * ((k + 3) / 4);
    endfunction

    static function automatic logic [63:0] kernel_word(input int c, input int i);
      return case_mem[c * CASE_WORDS + 528 + (case_wbase(c) + i) % 256];
    endfunction

    // Two kernels conflict when a shared word differs
    static function automatic bit kernels_conflict(input int a, input int b);
      int address;
      if (!case_weighted(a) || !case_weighted(b)) begin
        return 1'b0;
      end
      for (int i = 0; i < kernel_words(a); i++) begin
        address = (case_wbase(a) + i) % 256;
        for (int j = 0; j < kernel_words(b); j++) begin
          if ((case_wbase(b) + j) % 256 == address && kernel_word(a, i) != kernel_word(b, j)) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    static function automatic bit kernel_ready(input int c);
      int address;
      if (!case_weighted(c)) begin
        return 1'b1;
      end
      for (int i = 0; i < kernel_words(c); i++) begin
        address = (case_wbase(c) + i) % 256;
        if (!weight_valid[address] || weight_known[address] != kernel_word(c, i)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // First box case of a kernel size, or -1
    static function automatic int box_case(input int k);
      for (int c = 0; c < MAX_CASES; c++) begin
        if (case_head(c) != 64'h0 && case_k(c) == k && !case_weighted(c)) begin
          return c;
        end
      end
      return -1;
    endfunction

    static task automatic check_case(input int c, input int k, input int weighted, input string what);
      if (case_head(c) == 64'h0) begin
        fail($sformatf("case file %s has no case %0d (%s)", cases_file, c, what));
      end else if ((k >= 0 && case_k(c) != k) || (weighted >= 0 && int'(case_weighted(c)) != weighted)) begin
        fail($sformatf("case file %s: case %0d is k = %0d, mode %0d, but the bench uses it as %s", cases_file, c, case_k(c),
                       case_weighted(c), what));
      end
    endtask

    static task automatic check_cases();
      check_case(CASE_K1_BOX, 1, 0, "k = 1 box");
      check_case(CASE_K1_WEIGHTED, 1, 1, "k = 1 weighted");
      check_case(CASE_INFINITY, 2, 1, "k = 2 weighted");
      check_case(CASE_LAPLACIAN, 3, 1, "k = 3 Laplacian");
      check_case(CASE_MINUS_ONE, 1, 1, "k = 1 weight -1");
      check_case(CASE_OLD, 5, 1, "k = 5 old kernel");
      check_case(CASE_NEW, 5, 1, "k = 5 new kernel");
      check_case(CASE_K5_BOX, 5, 0, "k = 5 box");
      check_case(CASE_K16_BOX, 16, 0, "k = 16 box");
      check_case(CASE_K16_WEIGHTED, 16, 1, "k = 16 weighted");
      check_case(CASE_K31_WEIGHTED, 31, 1, "k = 31 weighted");
      check_case(CASE_K31_BOX, 31, 0, "k = 31 box");
      check_case(CASE_VIRUS, 31, 1, "k = 31 power virus");
      check_case(CASE_WRAP, 7, 1, "k = 7 wrapping kernel");
      check_case(CASE_NEGATIVE_SUM, 16, 1, "k = 16 negative weight sum");
      check_case(CASE_K31_ONES, 31, 0, "k = 31 box of ones");
      check_case(CASE_K0_WEIGHTED, 0, 1, "k = 0 weighted");
      check_case(CASE_MIDPOINT, 2, 1, "k = 2 just above rounding midpoints");
      check_case(CASE_MIXED, 4, 0, "k = 4 box");
      check_case(CASE_MIXED + 2, 12, 0, "k = 12 box");
      for (int c = CASE_SUBNORMAL; c < CASES_USED; c++) begin
        check_case(c, -1, -1, "a listed case");
      end
      for (int p = 0; p < 4; p++) begin
        check_case(CASE_PHASE + p, 31, 1, "k = 31 weighted at an origin phase");
      end
      for (int k = 1; k <= 31; k++) begin
        if (box_case(k) < 0) begin
          fail($sformatf("case file %s has no box case of k = %0d", cases_file, k));
        end
      end
      if (case_wbase(CASE_OLD) != case_wbase(CASE_NEW)) begin
        fail("case file: the old and new k = 5 kernels must share wbase");
      end
      for (int i = 16; i < 528; i++) begin
        if (case_mem[CASE_OLD * CASE_WORDS + i] != case_mem[CASE_NEW * CASE_WORDS + i]) begin
          fail("case file: the old and new k = 5 kernels must share their texels");
          break;
        end
      end
      if (case_wbase(CASE_WRAP) + kernel_words(CASE_WRAP) <= 256) begin
        fail("case file: the k = 7 kernel does not wrap past word 255");
      end
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Requests

    static task automatic send_full(input int slot, input int case_a, input int case_b, input int ksize, input bit only_b,
                             output int unsigned serial);
      logic [63:0] word;
      word = {random_next(), random_next()};
      word[2:0] = 3'(slot);
      word[7:3] = (ksize < 0) ? 5'(case_k(case_a)) : 5'(ksize);
      word[8] = case_weighted(case_a);
      word[16:9] = 8'(case_wbase(case_a));
      word[23:17] = 7'(case_a);
      word[30:24] = 7'((case_b < 0) ? case_a : case_b);
      word[31] = only_b;
      word[63:32] = serial_next;
      serial = serial_next;
      serial_next = serial_next + 1;
      u_requester.push(word);
    endtask

    static task automatic send(input int slot, input int c);
      int unsigned serial;
      send_full(slot, c, -1, -1, 1'b0, serial);
    endtask

    static task automatic send_either(input int slot, input int case_a, input int case_b, output int unsigned serial);
      send_full(slot, case_a, case_b, -1, 1'b0, serial);
    endtask

    static task automatic send_serial(input int slot, input int c, output int unsigned serial);
      send_full(slot, c, -1, -1, 1'b0, serial);
    endtask

    static function automatic int unsigned outstanding();
      return u_requester.pending() + u_result.expected.size();
    endfunction

    static task automatic wait_drained(input int max_cycles, input string what);
      int waited;
      waited = 0;
      while (outstanding() > 0 && waited < max_cycles) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (outstanding() > 0) begin
        fail($sformatf("%s: %0d requests not taken and %0d quads not returned after %0d cycles (%0d granted, %0d beats taken)",
                       what, u_requester.pending(), u_result.expected.size(), max_cycles, u_fill.granted, u_fill.beats));
      end
    endtask

    static task automatic wait_returned(input int unsigned target, input int max_cycles, input string what);
      int waited;
      waited = 0;
      while (u_result.returned < target && waited < max_cycles) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (u_result.returned < target) begin
        fail($sformatf("%s: %0d of %0d quads returned after %0d cycles", what, u_result.returned, target, max_cycles));
      end
    endtask

    static task automatic wait_granted(input int unsigned serial, input int max_cycles, input string what);
      int waited;
      waited = 0;
      while (!u_fill.grant_time.exists(serial) && waited < max_cycles) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!u_fill.grant_time.exists(serial)) begin
        fail($sformatf("%s: request serial %0d got no fill grant within %0d cycles", what, serial, max_cycles));
      end
    endtask

    static task automatic wait_window_closed(input int slot, input int max_cycles, input string what);
      int waited;
      waited = 0;
      while (u_fill.windows[slot].size() > 0 && waited < max_cycles) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (u_fill.windows[slot].size() > 0) begin
        fail($sformatf("%s: slot %0d still has %0d open windows after %0d cycles, at beat %0d of the oldest", what, slot,
                       u_fill.windows[slot].size(), max_cycles, u_fill.beat_next[slot]));
      end
    endtask

    static task automatic wait_serial_returned(input int unsigned serial, input int max_cycles, input string what);
      int waited;
      waited = 0;
      while (!u_result.matched_case.exists(serial) && waited < max_cycles) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!u_result.matched_case.exists(serial)) begin
        fail($sformatf("%s: request serial %0d not returned within %0d cycles", what, serial, max_cycles));
      end
    endtask

    static function automatic realtime grant_of(input int unsigned serial);
      return u_fill.grant_time.exists(serial) ? u_fill.grant_time[serial] : -1.0;
    endfunction

    // Eight quads' cycles between two quads returned after a base count
    static function automatic real cycles_per_8(input int unsigned base, input int first, input int last);
      realtime start;
      realtime stop;
      if (u_result.return_time.size() < base + last) begin
        return 1.0e9;
      end
      start = u_result.return_time[base + first - 1];
      stop = u_result.return_time[base + last - 1];
      return (stop - start) / clk_period_ns * 8.0 / real'(last - first);
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // Register access through the server

    static task automatic register_op(input int kind, input bit write, input logic [7:0] offset, input logic [31:0] data,
                               input logic [31:0] mask, input logic [2:0] size, input int expected, input int count,
                               input int first, input string what, output logic [31:0] rdata);
      register_op_t op;
      int unsigned ticket;
      op.kind = kind;
      op.write = write;
      op.offset = offset;
      op.data = data;
      op.mask = mask;
      op.size = size;
      op.expected = expected;
      op.count = count;
      op.first = first;
      op.what = what;
      ticket = op_posted;
      op_posted = op_posted + 1;
      op_queue.push_back(op);
      while (op_served <= ticket) begin
        @(posedge hclk);
      end
      rdata = op_rdata[ticket];
      op_rdata.delete(ticket);
    endtask

    static task automatic reg_write(input logic [7:0] offset, input logic [31:0] data, input int expected, input string what);
      logic [31:0] rdata;
      register_op(OP_WRITE, 1'b1, offset, data, 32'h0, 3'd2, expected, 0, 0, what, rdata);
    endtask

    static task automatic reg_read(input logic [7:0] offset, output logic [31:0] data, input string what);
      register_op(OP_READ, 1'b0, offset, 32'h0, 32'h0, 3'd2, OKAY, 0, 0, what, data);
    endtask

    static task automatic reg_expect(input logic [7:0] offset, input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] rdata;
      register_op(OP_EXPECT, 1'b0, offset, value, mask, 3'd2, OKAY, 0, 0, what, rdata);
    endtask

    static task automatic raw_access(input bit write, input logic [7:0] offset, input logic [31:0] data, input logic [2:0] size,
                              input int expected, input string what);
      logic [31:0] rdata;
      register_op(OP_RAW, write, offset, data, 32'h0, size, expected, 0, 0, what, rdata);
    endtask

    static task automatic read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status, "STATUS read");
    endtask

    static task automatic poll_status(input int bit_index, input bit value, input int max_reads, input string what);
      logic [31:0] rdata;
      register_op(OP_POLL, 1'b0, REG_STATUS, value ? 32'h1 << bit_index : 32'h0, 32'h1 << bit_index, 3'd2, OKAY, max_reads, 0,
                what, rdata);
    endtask

    static task automatic write_kernel(input int c, input int first, input int count);
      logic [31:0] rdata;
      register_op(OP_KERNEL, 1'b1, REG_WADDR, 32'(c), 32'h0, 3'd2, OKAY, count, first, "kernel", rdata);
    endtask

    // Kernel words from the current WADDR, which software has already written
    static task automatic write_kernel_at_waddr(input int c, input int first, input int count);
      logic [31:0] rdata;
      register_op(OP_KERNEL, 1'b1, REG_WADDR, 32'(c), 32'h1, 3'd2, OKAY, count, first, "kernel", rdata);
    endtask

    // Set KHOLD with a STATUS read right behind it on the bus
    static task automatic hold_with_read();
      logic [31:0] rdata;
      register_op(OP_HOLD_READ, 1'b1, REG_CTRL, 32'h1, 32'h0, 3'd2, OKAY, 0, 0, "set CTRL.KHOLD and read STATUS", rdata);
      race_done = 1'b1;
    endtask

    static task automatic hold_on();
      logic [31:0] rdata;
      register_op(OP_HOLD, 1'b1, REG_CTRL, 32'h1, 32'h0, 3'd2, OKAY, 0, 0, "set CTRL.KHOLD", rdata);
    endtask

    static task automatic hold_off();
      logic [31:0] rdata;
      register_op(OP_RELEASE, 1'b1, REG_CTRL, 32'h0, 32'h0, 3'd2, OKAY, 0, 0, "clear CTRL.KHOLD", rdata);
    endtask

    static task automatic check_no_weighted_grant_while_acked();
      if (acked && u_fill.weighted_grants != ack_weighted_grants) begin
        fail($sformatf("%0d weighted requests were granted after STATUS.KHOLD_ACK had been read as 1 under the hold",
                       u_fill.weighted_grants - ack_weighted_grants));
      end
      acked = 1'b0;
    endtask

    // Follow what software has written
    static task automatic track_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata, input logic [2:0] size,
                                input int response);
      if (write && size == 3'd2 && response == OKAY) begin
        case (offset)
          REG_WADDR: waddr_shadow = wdata[7:0];
          REG_WDATA_LO: wdata_lo_shadow = wdata;
          REG_WDATA_HI: begin
            weight_known[waddr_shadow] = {wdata, wdata_lo_shadow};
            weight_valid[waddr_shadow] = 1'b1;
            waddr_shadow = waddr_shadow + 8'd1;
          end
          default: ;
        endcase
      end
      if (write && offset == REG_WDATA_HI && response == ABORTED) begin
        weight_valid[waddr_shadow] = 1'b0;
      end
    endtask

    // KHOLD_ACK read as 1 means dispatch holds weighted requests and none is in flight
    static task automatic status_seen(input logic [31:0] status);
      int unsigned serial;
      if (hold_set && status[KHOLD_ACK]) begin
        while (u_fill.weighted_granted.size() > 0 && u_result.matched_case.exists(u_fill.weighted_granted[0])) begin
          void'(u_fill.weighted_granted.pop_front());
        end
        foreach (u_fill.weighted_granted[i]) begin
          serial = u_fill.weighted_granted[i];
          if (!u_result.matched_case.exists(serial)) begin
            fail($sformatf("STATUS.KHOLD_ACK read 1 while weighted request serial %0d, granted at %0.1f ns, has not returned its last pixel",
                           serial, u_fill.grant_time[serial]));
          end
        end
        if (!acked) begin
          acked = 1'b1;
          ack_weighted_grants = u_fill.weighted_grants;
        end
      end
      if (status[IDLE] && u_result.expected.size() > 0 && $realtime - u_result.expected[0].accept_time > STATUS_LAG_NS) begin
        fail($sformatf("STATUS.IDLE read 1 while request serial %0d, accepted at %0.1f ns, has not returned",
                       u_result.expected[0].serial, u_result.expected[0].accept_time));
      end
    endtask

    // One transfer, tracked and checked
    static task automatic serve_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata, input logic [2:0] size,
                                input int expected, input string what, output logic [31:0] rdata);
      int id;
      int response;
      int waits;
      u_ahb.post(write, offset, wdata, size, 1'b0, id);
      u_ahb.await(id, rdata, response, waits);
      track_access(write, offset, wdata, size, response);
      if (!write && offset == REG_STATUS && size == 3'd2 && response == OKAY) begin
        status_seen(rdata);
      end
      if (expected >= 0 && response != expected) begin
        fail($sformatf("%s: %s of %08h at offset %02h, size %0d, got %s, expected %s", what, write ? "write" : "read",
                       write ? wdata : 32'h0, offset, size, response_name(response), response_name(expected)));
      end
    endtask

    static task automatic serve_hold_read(input string what, output logic [31:0] rdata);
      int write_id;
      int read_id;
      int response;
      int waits;
      u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, write_id);
      u_ahb.post(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b0, read_id);
      u_ahb.await(write_id, rdata, response, waits);
      if (response != OKAY) begin
        fail($sformatf("%s: CTRL write got %s", what, response_name(response)));
      end
      hold_set = 1'b1;
      u_ahb.await(read_id, rdata, response, waits);
      if (response != OKAY) begin
        fail($sformatf("%s: STATUS read got %s", what, response_name(response)));
      end else begin
        status_seen(rdata);
      end
    endtask

    // Write kernel words of a case, pipelined, LO and HI as a two-beat burst
    static task automatic serve_kernel(input int c, input int first, input int count, input bit at_waddr);
      int ids [$];
      int id;
      logic [63:0] word;
      logic [31:0] rdata;
      int response;
      int waits;
      logic [7:0] address;
      address = 8'((case_wbase(c) + first) % 256);
      if (at_waddr) begin
        ids.push_back(0);
      end else begin
        u_ahb.post(1'b1, REG_WADDR, {24'h0, address}, 3'd2, 1'b0, id);
        ids.push_back(id);
      end
      for (int i = first; i < first + count; i++) begin
        word = kernel_word(c, i);
        u_ahb.post(1'b1, REG_WDATA_LO, word[31:0], 3'd2, 1'b0, id);
        ids.push_back(id);
        u_ahb.post(1'b1, REG_WDATA_HI, word[63:32], 3'd2, 1'b1, id);
        ids.push_back(id);
      end
      for (int n = 0; n < ids.size(); n++) begin
        if (n == 0 && at_waddr) begin
          continue;
        end
        u_ahb.await(ids[n], rdata, response, waits);
        if (n == 0) begin
          track_access(1'b1, REG_WADDR, {24'h0, address}, 3'd2, response);
        end else begin
          word = kernel_word(c, first + (n - 1) / 2);
          track_access(1'b1, (n % 2 == 1) ? REG_WDATA_LO : REG_WDATA_HI, (n % 2 == 1) ? word[31:0] : word[63:32], 3'd2, response);
        end
        if (response != OKAY) begin
          fail($sformatf("kernel of case %0d: transfer %0d of %0d got %s", c, n, ids.size(), response_name(response)));
        end
      end
    endtask


    // Hold, write the kernels that are not in place, release
    static task automatic load_kernels(input int cases [$]);
      bit needed;
      needed = hold_set;
      foreach (cases[i]) begin
        needed = needed || !kernel_ready(cases[i]);
      end
      if (!needed) begin
        return;
      end
      if (!hold_set) begin
        hold_on();
      end
      poll_status(KHOLD_ACK, 1'b1, 400, "KHOLD_ACK under the kernel hold");
      foreach (cases[i]) begin
        if (!kernel_ready(cases[i])) begin
          note($sformatf("writing the %0d-word kernel of case %0d at word %0d", kernel_words(cases[i]), cases[i],
                         case_wbase(cases[i])));
          write_kernel(cases[i], 0, kernel_words(cases[i]));
        end
      end
      hold_off();
    endtask

    // Run cases in batches whose kernels can stand together
    static task automatic run_batched(input int cases [$], input int copies, input int max_cycles);
      int rest [$];
      int batch [$];
      int later [$];
      bit fits;
      int slot;
      rest = cases;
      slot = 0;
      while (rest.size() > 0) begin
        batch.delete();
        later.delete();
        foreach (rest[i]) begin
          fits = 1'b1;
          foreach (batch[j]) begin
            fits = fits && !kernels_conflict(rest[i], batch[j]);
          end
          if (fits) begin
            batch.push_back(rest[i]);
          end else begin
            later.push_back(rest[i]);
          end
        end
        load_kernels(batch);
        for (int n = 0; n < copies; n++) begin
          foreach (batch[i]) begin
            send(slot % 8, batch[i]);
            slot = slot + 3;
          end
        end
        wait_drained(max_cycles, "batch of cases");
        rest = later;
      end
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Runs

    // Sustained 16x16 workload on all eight slots
    static task automatic test_sustained();
      int unsigned base;
      real per8;
      int figure;
      phase = "sustained";
      note("k = 16 box quads on all eight slots, fills of all slots interleaved");
      base = u_result.returned;
      for (int round = 0; round < 5; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_K16_BOX);
        end
      end
      wait_returned(base + 40, 6000, "sustained k = 16 quads");
      if (u_result.returned < base + 40) begin
        fail("cycles per eight k = 16 quads not measured, so no FIGURE line is printed");
        return;
      end
      per8 = cycles_per_8(base, 16, 40);
      figure = $rtoi(per8 + 0.5);
      note($sformatf("eight quads every %0.2f cycles, measured from quad 16 to quad 40", per8));
      $display("FIGURE cycles_per_8_quads %0d", figure);
      if (figure > 256) begin
        fail($sformatf("cycles per eight k = 16 quads is %0d, over the limit of 256", figure));
      end
    endtask

    // Power virus: every slot on 31x31 weighted maximum-toggle quads, fill port flat out
    static task automatic test_virus();
      int unsigned base;
      int unsigned beats_base;
      realtime from_time;
      realtime to_time;
      int list [$];
      phase = "virus";
      list.push_back(CASE_VIRUS);
      load_kernels(list);
      note("two k = 31 weighted maximum-toggle quads a slot on all eight slots");
      base = u_result.returned;
      beats_base = u_fill.beats;
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_VIRUS);
        end
      end

      // Busy window: every slice filtering while the second windows fill
      while (u_fill.beats < beats_base + 8 * 64 && total_errors() == 0) begin
        @(negedge clk);
      end
      from_time = $realtime;
      while (u_fill.beats < beats_base + 16 * 64 && total_errors() == 0) begin
        @(negedge clk);
      end
      to_time = $realtime;
      wait_returned(base + 16, 5000, "virus quads");
      if (u_result.returned >= base + 16) begin
        $display("FIGURE virus_from_ns %0d", int'(from_time));
        $display("FIGURE virus_to_ns %0d", int'(to_time));
        $display("FIGURE cycles_per_8_quads_virus %0d", $rtoi(cycles_per_8(base, 8, 16) + 0.5));
      end
    endtask

    // Kernel sizes 1, 0, 5 and 31
    static task automatic test_ksizes();
      int unsigned base;
      int unsigned serial;
      real per8;
      int figure;
      int list [$];
      check_sets_after_reset("after the power-on reset");

      phase = "ksizes k = 1";
      list.push_back(CASE_K1_WEIGHTED);
      load_kernels(list);
      note("k = 1 box and weighted, with ksize 1 and ksize 0");
      send_full(0, CASE_K1_BOX, -1, 0, 1'b0, serial);
      send_full(1, CASE_K1_BOX, -1, 1, 1'b0, serial);
      send_full(2, CASE_K1_WEIGHTED, -1, 0, 1'b0, serial);
      send_full(3, CASE_K1_WEIGHTED, -1, 1, 1'b0, serial);
      send_full(3, CASE_K1_BOX, -1, 0, 1'b0, serial);
      wait_drained(500, "k = 1 quads");
      list.delete();
      list.push_back(CASE_K0_WEIGHTED);
      load_kernels(list);
      send(4, CASE_K0_WEIGHTED);
      send_full(5, CASE_K0_WEIGHTED, -1, 1, 1'b0, serial);
      wait_drained(500, "k = 0 weighted quads");

      phase = "ksizes k = 5";
      note("k = 5 box quads on all eight slots");
      base = u_result.returned;
      for (int round = 0; round < 5; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_K5_BOX);
        end
      end
      wait_returned(base + 40, 1500, "k = 5 quads");
      if (u_result.returned < base + 40) begin
        fail("cycles per eight k = 5 quads not measured");
      end else begin
        per8 = cycles_per_8(base, 16, 40);
        figure = $rtoi(per8 + 0.5);
        note($sformatf("k = 5: eight quads every %0.2f cycles", per8));
        $display("FIGURE cycles_per_8_quads_k5 %0d", figure);
        if (figure > 40) begin
          fail($sformatf("cycles per eight k = 5 quads is %0d; the schedule of 4 k ceil(k/4) gives 40", figure));
        end
      end

      phase = "ksizes k = 31";
      note("k = 31 box quads, two a slot");
      base = u_result.returned;
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_K31_BOX);
        end
      end
      wait_returned(base + 16, 4000, "k = 31 quads");
      if (u_result.returned < base + 16) begin
        fail("cycles per eight k = 31 quads not measured");
      end else begin
        per8 = cycles_per_8(base, 8, 16);
        figure = $rtoi(per8 + 0.5);
        note($sformatf("k = 31: eight quads every %0.2f cycles", per8));
        $display("FIGURE cycles_per_8_quads_k31 %0d", figure);
        if (figure > 992) begin
          fail($sformatf("cycles per eight k = 31 quads is %0d; the schedule of 4 k ceil(k/4) gives 992", figure));
        end
      end

      check_lone_slot_figures();
    endtask

    // Cycles a quad at TAPS = 4
    static function automatic int schedule_cycles(input int k);
      return 4 * k * ((k + 3) / 4);
    endfunction

    // Longest wait for one slot's quads of one kernel size, three times the schedule with room for the latency
    static function automatic int lone_slot_limit(input int k);
      return 300 + 3 * LONE_QUADS * (schedule_cycles(k) + 20);
    endfunction

    // Cycles a quad for a lone slot on slice 1 or 4, from the specification's table, and on every slot at k = 1 to 3
    static function automatic int lone_slot_figure(input int slot, input int k);
      case (k)
        1: return 8;
        2: return 10;
        3: return 12;
        4: return (slot == LONE_FAR_SLOT) ? 18 : 16;
        default: return schedule_cycles(k);
      endcase
    endfunction

    static function automatic int lone_slot_all_limits();
      int total;
      total = 0;
      for (int k = 1; k <= 31; k++) begin
        total += 2 * lone_slot_limit(k);
      end
      return total;
    endfunction

    // Every kernel size on a slot next to the hub and on one beyond the leg register, one slot at a time
    static task automatic test_lone_slot();
      int slots [2];
      int over;
      int measured;
      bit done;
      phase = "lone slot";
      note($sformatf("%0d box quads on slot %0d alone and on slot %0d alone at each k from 1 to 31", LONE_QUADS,
                     LONE_NEAR_SLOT, LONE_FAR_SLOT));
      ports_at_full_rate();
      slots = '{LONE_NEAR_SLOT, LONE_FAR_SLOT};
      over = 0;
      measured = 0;
      for (int k = 1; k <= 31; k++) begin
        foreach (slots[i]) begin
          lone_slot_step(slots[i], k, schedule_cycles(k), "schedule", "the schedule of 4 k ceil(k/4) =", done, over);
          if (!done) begin
            return;
          end
          measured = measured + 1;
        end
      end
      note($sformatf("lone slot: %0d of %0d kernel sizes and slots over the schedule", over, measured));
    endtask

    // No request or beat held back, and res_ready always high
    static task automatic ports_at_full_rate();
      u_requester.gap_percent = 0;
      u_fill.gap_percent = 0;
      u_fill.random_order = 1'b0;
      u_result.ready_percent = 100;
      u_result.stall = 1'b0;
      repeat (4) @(negedge clk);
    endtask

    // Lone slot at small k against the specification's figures
    static task automatic check_lone_slot_figures();
      int over;
      bit done;
      phase = "ksizes lone slot";
      note($sformatf("%0d box quads on every slot alone at each k from 1 to %0d, and on slots %0d and %0d up to k = %0d",
                     LONE_QUADS, LONE_EVERY_SLOT_SIZES, LONE_NEAR_SLOT, LONE_FAR_SLOT, LONE_CHECK_SIZES));
      ports_at_full_rate();
      over = 0;
      for (int k = 1; k <= LONE_CHECK_SIZES; k++) begin
        for (int slot = 0; slot < 8; slot++) begin
          // Hold slices 1 and 4 to the table, and the other slots to its figures at small k
          if (slot == LONE_NEAR_SLOT || slot == LONE_FAR_SLOT) begin
            lone_slot_step(slot, k, lone_slot_figure(slot, k), "specified", "the specification's lone-slot figure of",
                           done, over);
          end else if (k <= LONE_EVERY_SLOT_SIZES) begin
            lone_slot_step(slot, k, lone_slot_figure(slot, k), "as slices 1 and 4",
                           "the lone-slot figure of slices 1 and 4 in the specification,", done, over);
          end else begin
            continue;
          end
          if (!done) begin
            return;
          end
        end
      end
    endtask

    // Quads of one slot back to back, each beat right behind the one before and the result port always ready
    static task automatic lone_slot_step(input int slot, input int k, input int expected, input string label,
                                         input string limit_text, output bit done, inout int over);
      int unsigned base;
      int c;
      int waited;
      int gaps;
      int cycles;
      real per_quad;
      done = 1'b0;
      c = box_case(k);
      if (c < 0) begin
        fail($sformatf("slot %0d, k = %0d: no box case to send", slot, k));
        return;
      end
      base = u_result.returned;
      for (int i = 0; i < LONE_QUADS; i++) begin
        send(slot, c);
      end

      // Wait for the quads, and hold the bench to its side of the measurement
      waited = 0;
      gaps = 0;
      while (u_result.returned < base + LONE_QUADS && waited < lone_slot_limit(k)) begin
        @(negedge clk);
        waited = waited + 1;
        if (!res_ready || (u_requester.queue.size() > 0 && !req_valid)
            || (u_fill.windows[slot].size() > 0 && !fill_valid)) begin
          gaps = gaps + 1;
        end
      end
      if (u_result.returned < base + LONE_QUADS) begin
        fail($sformatf("slot %0d alone, k = %0d: %0d of %0d quads returned after %0d cycles; the remaining sizes are not run",
                       slot, k, u_result.returned - base, LONE_QUADS, waited));
        return;
      end
      if (gaps > 0) begin
        fail($sformatf("bench: slot %0d alone, k = %0d: a request or beat was held back, or res_ready was low, on %0d of %0d cycles",
                       slot, k, gaps, waited));
      end

      // Cycles from the second quad's last pixel to the last quad's
      cycles = $rtoi((u_result.return_time[base + LONE_QUADS - 1] - u_result.return_time[base + 1]) / clk_period_ns + 0.5);
      per_quad = real'(cycles) / real'(LONE_QUADS - 2);
      if (cycles > expected * (LONE_QUADS - 2)) begin
        over = over + 1;
        note($sformatf("slot %0d alone, k = %2d: %7.2f cycles a quad, %s %4d, over", slot, k, per_quad, label, expected));
        fail($sformatf("slot %0d alone, k = %0d: %0.2f cycles a quad, over %s %0d", slot, k, per_quad, limit_text, expected));
      end else begin
        note($sformatf("slot %0d alone, k = %2d: %7.2f cycles a quad, %s %4d", slot, k, per_quad, label, expected));
      end
      done = 1'b1;
    endtask

    // Kernel updates against weighted traffic
    static task automatic test_kernel();
      int unsigned either [$];
      int unsigned serial;
      int unsigned held;
      int unsigned first;
      int unsigned late;
      int list [$];
      int ids [$];
      int id;
      int response;
      int waits;
      logic [31:0] rdata;
      realtime release_time;
      int old_count;
      int new_count;
      realtime grant;

      phase = "kernel load";
      list.push_back(CASE_OLD);
      load_kernels(list);
      poll_status(KHOLD_ACK, 1'b0, 100, "KHOLD_ACK falls after KHOLD is cleared");

      // DR-1: rewrite a 5x5 kernel while k = 5 weighted requests wait
      phase = "kernel tear";
      note("rewriting the k = 5 kernel while weighted k = 5 requests flow");
      u_result.ready_percent = 70;
      for (int i = 0; i < 8; i++) begin
        send(i, CASE_OLD);
      end
      while (u_fill.granted < 8 && total_errors() == 0) begin
        @(negedge clk);
      end
      for (int i = 0; i < 16; i++) begin
        send_either(i % 8, CASE_OLD, CASE_NEW, serial);
        either.push_back(serial);
      end
      wait_cycles(20);
      hold_on();
      poll_status(KHOLD_ACK, 1'b1, 2000, "KHOLD_ACK with weighted k = 5 quads in flight");
      write_kernel(CASE_NEW, 0, kernel_words(CASE_NEW));
      for (int i = 0; i < 4; i++) begin
        send((i + 3) % 8, CASE_NEW);
      end
      wait_cycles(30);
      hold_off();
      release_time = release_start_time;
      for (int i = 0; i < 8; i++) begin
        send(i, CASE_NEW);
      end
      wait_drained(4000, "kernel tear requests");
      old_count = 0;
      new_count = 0;
      foreach (either[i]) begin
        grant = grant_of(either[i]);
        if (u_result.matched_case.exists(either[i])) begin
          if (u_result.matched_case[either[i]] == CASE_OLD) begin
            old_count++;
          end else begin
            new_count++;
          end
          if (grant < release_time && u_result.matched_case[either[i]] != CASE_OLD) begin
            fail($sformatf("request serial %0d was granted at %0.1f ns, before the release at %0.1f ns, but used the new kernel",
                           either[i], grant, release_time));
          end
          if (grant > release_time && u_result.matched_case[either[i]] != CASE_NEW) begin
            fail($sformatf("request serial %0d was granted at %0.1f ns, after the release at %0.1f ns, but used the old kernel",
                           either[i], grant, release_time));
          end
        end
      end
      note($sformatf("%0d quads in the hold window used the whole old kernel, %0d the whole new one", old_count, new_count));

      // A weight write without KHOLD_ACK writes nothing
      phase = "kernel write without hold";
      poll_status(KHOLD_ACK, 1'b0, 100, "KHOLD_ACK falls after KHOLD is cleared");
      reg_write(REG_WADDR, 32'(case_wbase(CASE_NEW) + 3), OKAY, "WADDR");
      reg_write(REG_WDATA_LO, 32'hDEAD_BEEF, OKAY, "WDATA_LO");
      reg_write(REG_WDATA_HI, 32'h0BAD_F00D, ERROR, "WDATA_HI without KHOLD_ACK");
      reg_expect(REG_WADDR, 32'hFF, 32'(case_wbase(CASE_NEW) + 3), "WADDR after a refused WDATA_HI write");
      send(0, CASE_NEW);
      wait_drained(1000, "weighted request after a refused weight write");

      // KHOLD_ACK waits for a weighted quad stuck behind the result port
      phase = "kernel ack waits";
      note("KHOLD_ACK with a weighted quad held back by res_ready");
      u_result.stall = 1'b1;
      send_serial(1, CASE_NEW, held);
      wait_granted(held, 200, "weighted request before the hold");
      wait_cycles(150);
      hold_on();
      for (int i = 0; i < 8; i++) begin
        read_status(rdata);
      end
      u_result.stall = 1'b0;
      poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK after the held quad returned");

      // A hold set again before KHOLD_ACK fell
      phase = "kernel hold again";
      note("clearing and setting KHOLD back to back while a weighted request waits");
      send_either(2, CASE_NEW, CASE_OLD, late);
      wait_cycles(20);
      check_no_weighted_grant_while_acked();
      hold_set = 1'b0;
      u_ahb.post(1'b1, REG_CTRL, 32'h0, 3'd2, 1'b0, id);
      ids.push_back(id);
      u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, id);
      ids.push_back(id);
      foreach (ids[i]) begin
        u_ahb.await(ids[i], rdata, response, waits);
        if (response != OKAY) begin
          fail($sformatf("CTRL write %0d of the release and hold pair got %s", i, response_name(response)));
        end
      end
      hold_set = 1'b1;
      poll_status(KHOLD_ACK, 1'b1, 2000, "KHOLD_ACK of the second hold");
      write_kernel(CASE_OLD, 0, kernel_words(CASE_OLD));
      send(4, CASE_OLD);
      wait_cycles(10);
      hold_off();
      release_time = release_start_time;
      wait_drained(2000, "requests across the second hold");
      grant = grant_of(late);
      if (u_result.matched_case.exists(late)) begin
        if (grant < release_time && u_result.matched_case[late] != CASE_NEW) begin
          fail($sformatf("request serial %0d, granted at %0.1f ns between the two holds, did not use the kernel of that time", late,
                         grant));
        end
        if (grant > release_time && u_result.matched_case[late] != CASE_OLD) begin
          fail($sformatf("request serial %0d, granted after the second release, did not use the kernel written under it", late));
        end
      end

      // Dispatch must see the hold before KHOLD_ACK can read 1
      phase = "kernel ack race";
      note("STATUS read right behind the KHOLD write while weighted requests reach dispatch");
      for (int delay = 0; delay < 32; delay += 1) begin
        poll_status(KHOLD_ACK, 1'b0, 100, "KHOLD_ACK falls after KHOLD is cleared");
        race_done = 1'b0;
        fork
          hold_with_read();
        join_none
        wait_cycles(delay);
        send((delay / 2) % 8, CASE_OLD);
        while (!race_done) begin
          @(negedge clk);
        end
        poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK under the hold");
        hold_off();
        wait_drained(500, "weighted request racing the hold");
      end

      // A weighted request held at dispatch must not stall another slot's fill
      phase = "kernel fill under hold";
      note("weighted request waiting under the hold while another slot's weighted request still fills");
      poll_status(KHOLD_ACK, 1'b0, 100, "KHOLD_ACK falls after KHOLD is cleared");
      u_fill.paused[1] = 1'b1;
      send_serial(1, CASE_OLD, first);
      wait_granted(first, 200, "weighted request before the hold");
      hold_on();
      send_serial(2, CASE_NEW, held);
      send(3, CASE_K5_BOX);
      wait_cycles(100);
      read_status(rdata);
      u_fill.paused[1] = 1'b0;
      wait_serial_returned(first, 1000, "weighted request whose fill came after another weighted request waited at dispatch");
      poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK once the filling request returned");
      if (u_fill.grant_time.exists(held)) begin
        fail($sformatf("weighted request serial %0d was granted under the kernel hold", held));
      end
      write_kernel(CASE_NEW, 0, kernel_words(CASE_NEW));
      hold_off();
      release_time = release_start_time;
      wait_drained(1000, "requests after the hold");
      if (grant_of(held) < release_time) begin
        fail($sformatf("weighted request serial %0d was granted at %0.1f ns, before the hold was cleared at %0.1f ns", held,
                       grant_of(held), release_time));
      end
    endtask

    // BIST started with sixteen quads in flight
    static task automatic test_bist();
      int list [$];
      int unsigned held [$];
      int unsigned serial;
      int unsigned granted_before;
      logic [31:0] status;
      realtime start_time;
      realtime busy_time;
      int reads;
      phase = "bist setup";
      list.push_back(CASE_OLD);
      load_kernels(list);
      note("sixteen quads in flight, then BIST");
      for (int slot = 0; slot < 8; slot++) begin
        send(slot, CASE_K16_BOX);
        send(slot, CASE_OLD);
      end
      while (u_fill.granted < 16 && total_errors() == 0) begin
        @(negedge clk);
      end
      wait_cycles(60);
      if (u_result.returned > 0) begin
        fail("a quad returned before BIST was started; the sixteen are not all in flight");
      end

      // Start BIST with the hold set, then send requests that must wait
      phase = "bist run";
      granted_before = u_fill.granted;
      reg_write(REG_CTRL, 32'h3, OKAY, "CTRL.BIST_START with KHOLD");
      start_time = $realtime;
      hold_set = 1'b1;
      for (int i = 0; i < 4; i++) begin
        send_serial(i, CASE_K5_BOX, serial);
        held.push_back(serial);
      end
      wait_returned(16, 3000, "quads in flight at the BIST start");
      poll_status(KHOLD_ACK, 1'b1, 100, "KHOLD_ACK during BIST");
      read_status(status);
      if (!status[BIST_BUSY]) begin
        fail($sformatf("STATUS.BIST_BUSY is 0 right after the in-flight quads returned (STATUS %08h)", status));
      end
      reg_write(REG_WDATA_LO, 32'h1234_5678, OKAY, "WDATA_LO during BIST");
      reg_write(REG_WDATA_HI, 32'h9ABC_DEF0, ERROR, "WDATA_HI during BIST");
      reg_write(REG_CTRL, 32'h3, ERROR, "CTRL.BIST_START during BIST");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a refused BIST start");
      if (u_fill.granted != granted_before) begin
        fail("a request sent after the BIST start was granted while BIST runs");
      end

      // Wait for the end of BIST
      reads = 0;
      status = 32'h0;
      busy_time = $realtime;
      while (!status[BIST_DONE] && reads < 1500) begin
        read_status(status);
        if (status[BIST_BUSY]) begin
          busy_time = $realtime;
        end
        reads = reads + 1;
      end
      if (!status[BIST_DONE] || status[BIST_BUSY] || status[BIST_FAIL]) begin
        fail($sformatf("BIST end: STATUS %08h, expected BIST_DONE 1, BIST_BUSY 0, BIST_FAIL 0", status));
      end
      note($sformatf("BIST done after %0.0f cycles", cycles_since(start_time)));
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a passing BIST");
      for (int a = 0; a < 256; a++) begin
        weight_known[a] = 64'h0;
        weight_valid[a] = 1'b1;
      end
      wait_drained(1000, "requests held during BIST");
      foreach (held[i]) begin
        if (grant_of(held[i]) < busy_time - STATUS_LAG_NS || grant_of(held[i]) < start_time + BIST_MIN_CYCLES * clk_period_ns) begin
          fail($sformatf("request serial %0d sent during BIST was granted at %0.1f ns, BIST started at %0.1f ns and was busy at %0.1f ns",
                         held[i], grant_of(held[i]), start_time, busy_time));
        end
      end

      // BIST leaves zero weights: a weighted quad then returns +0
      phase = "bist after";
      reg_write(REG_FLAGS, 32'h3, OKAY, "clear FLAGS");
      hold_off();
      send_full(0, CASE_OLD, ZERO_CASE, -1, 1'b1, serial);
      wait_drained(1000, "weighted quad on the zeroed kernel");
      #(STATUS_LAG_NS);
      reg_expect(REG_FLAGS, 32'h1, 32'h1, "FLAGS.ZERO_SUM after a quad on the zeroed kernel");
      list.delete();
      list.push_back(CASE_OLD);
      load_kernels(list);
      send(1, CASE_OLD);
      send(2, CASE_K16_BOX);
      wait_drained(1000, "weighted quad on the rewritten kernel");

      // A bank of slice 0 fails at every read of one word, and the weight memory of slice 5 only at the
      // last read of March C-, which is the fifth read of word 255
      phase = "bist faults";
      note("BIST on an idle block with a failing footprint bank in slice 0 and a weight word of slice 5 failing at the last read");
      tfu_tb_fault_pkg::add("g_slice[0]", "g_set[0].g_bank[0]", 37, 17, 0);
      tfu_tb_fault_pkg::add("g_slice[5]", "weight_store", 255, 50, 5);
      run_bist(8'h21, 1'b1);

      // The next test clears the result
      phase = "bist clean";
      note("BIST again without faults");
      tfu_tb_fault_pkg::clear();
      run_bist(8'h00, 1'b0);
      list.delete();
      list.push_back(CASE_OLD);
      load_kernels(list);
      send(3, CASE_OLD);
      wait_drained(1000, "weighted quad after the last BIST");
    endtask

    // BIST on an idle block, with two box requests that must wait for its end
    //
    // The grant of the first waiting request bounds the test's length from above, since March C- takes the
    // specification's 2,560 cycles and the crossings and relays only tens more.
    static task automatic run_bist(input logic [7:0] result, input bit failing);
      int unsigned held [$];
      int unsigned serial;
      logic [31:0] status;
      realtime start_time;
      real cycles;
      int reads;
      wait_drained(1000, "requests before BIST");
      if (!hold_set) begin
        hold_on();
      end
      poll_status(KHOLD_ACK, 1'b1, 100, "KHOLD_ACK before BIST");
      reg_write(REG_CTRL, 32'h3, OKAY, "CTRL.BIST_START");
      start_time = $realtime;
      for (int i = 0; i < 2; i++) begin
        send_serial(4 + i, CASE_K5_BOX, serial);
        held.push_back(serial);
      end
      reads = 0;
      status = 32'h0;
      while (!status[BIST_DONE] && reads < 1500) begin
        read_status(status);
        reads = reads + 1;
      end
      if (!status[BIST_DONE] || status[BIST_BUSY] || status[BIST_FAIL] != failing) begin
        fail($sformatf("BIST end: STATUS %08h, expected BIST_DONE 1, BIST_BUSY 0, BIST_FAIL %0d", status, failing));
      end
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'(result), "BIST_RESULT");
      for (int a = 0; a < 256; a++) begin
        weight_known[a] = 64'h0;
        weight_valid[a] = 1'b1;
      end
      wait_drained(1000, "requests held during BIST");
      cycles = (grant_of(held[0]) - start_time) / clk_period_ns;
      note($sformatf("first waiting request granted %0.0f cycles after the start", cycles));
      if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES) begin
        fail($sformatf("the first request sent during BIST was granted %0.0f cycles after the start, outside %0d to %0d",
                       cycles, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
      end
    endtask

    // Core reset alone in mid-traffic
    static task automatic test_reset_core();
      int list [$];
      int unsigned weighted_serial;
      logic [31:0] status;
      int id_lo;
      int id_hi;
      int response_lo;
      int response_hi;
      int waits;
      logic [31:0] rdata;
      int unsigned accepted_before;
      int first;
      phase = "reset_core setup";
      list.push_back(CASE_OLD);
      load_kernels(list);
      note("k = 31 box and k = 5 weighted traffic, then a pending kernel hold");
      u_result.ready_percent = 60;
      u_fill.gap_percent = 20;
      for (int slot = 0; slot < 8; slot++) begin
        send(slot, CASE_K31_BOX);
        send(slot, CASE_OLD);
      end
      wait_cycles(400);
      reg_write(REG_WADDR, 32'(case_wbase(CASE_NEW)), OKAY, "WADDR");
      hold_on();
      read_status(status);
      read_status(status);

      // Core reset with everything in flight
      phase = "reset_core in reset";
      note("rst_n alone, with requests, fills, results and the hold pending");
      core_reset_assert();
      poll_status(CORE_RST, 1'b1, 20, "STATUS.CORE_RST during the core reset");
      reg_write(REG_WDATA_LO, 32'h5555_AAAA, OKAY, "WDATA_LO during the core reset");
      reg_write(REG_WDATA_HI, 32'hAAAA_5555, ERROR, "WDATA_HI during the core reset");
      reg_write(REG_CTRL, 32'h3, ERROR, "CTRL.BIST_START during the core reset");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the refused BIST start");
      reg_expect(REG_WADDR, 32'hFF, 32'(case_wbase(CASE_NEW)), "WADDR after the refused weight write");
      wait_cycles(10);

      // Request and weight write in the first cycle after the release
      phase = "reset_core release";
      accepted_before = u_result.accepted;
      u_result.ready_percent = 100;
      u_fill.gap_percent = 0;
      core_reset_release();
      send_serial(2, CASE_NEW, weighted_serial);
      send(3, CASE_K5_BOX);
      u_ahb.post(1'b1, REG_WDATA_LO, kernel_word(CASE_NEW, 0) [31:0], 3'd2, 1'b0, id_lo);
      u_ahb.post(1'b1, REG_WDATA_HI, kernel_word(CASE_NEW, 0) [63:32], 3'd2, 1'b1, id_hi);
      u_ahb.await(id_lo, rdata, response_lo, waits);
      track_access(1'b1, REG_WDATA_LO, kernel_word(CASE_NEW, 0) [31:0], 3'd2, response_lo);
      u_ahb.await(id_hi, rdata, response_hi, waits);
      track_access(1'b1, REG_WDATA_HI, kernel_word(CASE_NEW, 0) [63:32], 3'd2, response_hi);
      note($sformatf("weight write in the first cycle after the release got %s", response_name(response_hi)));
      if (response_lo != OKAY || response_hi == ABORTED) begin
        fail($sformatf("weight write after the core reset: WDATA_LO got %s, WDATA_HI got %s", response_name(response_lo),
                       response_name(response_hi)));
      end
      first = (response_hi == OKAY) ? 1 : 0;
      reg_expect(REG_WADDR, 32'hFF, 32'(case_wbase(CASE_NEW) + first), "WADDR after the first weight write");
      if (u_result.accepted < accepted_before + 1) begin
        fail("the request presented in the first cycle after the core reset was not taken");
      end
      poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK after the core reset");
      poll_status(CORE_RST, 1'b0, 20, "STATUS.CORE_RST after the core reset");
      write_kernel(CASE_NEW, first, kernel_words(CASE_NEW) - first);
      if (u_fill.grant_time.exists(weighted_serial)) begin
        fail("the weighted request sent after the core reset was granted under the kernel hold");
      end
      hold_off();
      wait_drained(1000, "requests after the core reset");
      send(4, CASE_NEW);
      send(5, CASE_K16_BOX);
      wait_drained(1000, "requests after the core reset");
      check_sets_after_reset("after the core reset");
      check_short_pulses();
    endtask

    // Core reset pulses shorter than a clk period
    //
    // Eight k = 1 box quads start on all slots, and rst_n pulses low for 0.3 of a period a set number of cycles
    // after the first grant. The offsets run one cycle apart until the quads have returned, so some pulse
    // finds each quad in each stage from its fill to its last pixel. The pulse drops every quad in flight, and a
    // k = 5 box quad on each slot, presented in the first cycle after the reset, must return its own sums. A
    // stage that a two-cycle reset leaves full would finish a dropped quad and return it in place of the next.
    static task automatic check_short_pulses();
      int unsigned first;
      int unsigned serial;
      int in_flight;
      int pulses_in_flight;
      int dropped;
      note($sformatf("rst_n pulses shorter than a clk period at %0d offsets in the life of eight k = 1 box quads",
                     PULSE_OFFSETS));
      u_result.ready_percent = 100;
      u_fill.gap_percent = 0;
      pulses_in_flight = 0;
      dropped = 0;
      in_flight = 0;
      for (int offset = 0; offset < PULSE_OFFSETS; offset++) begin
        phase = $sformatf("reset_core pulse %0d cycles after the grant", offset);
        for (int slot = 0; slot < 8; slot++) begin
          send_serial(slot, CASE_K1_BOX, serial);
          if (slot == 0) begin
            first = serial;
          end
        end
        wait_granted(first, 100, "first k = 1 quad before the pulse");
        wait_cycles(offset);

        // Count the quads that the pulse drops, then send a quad on every slot right after it
        in_flight = int'(outstanding());
        if (in_flight > 0) begin
          pulses_in_flight = pulses_in_flight + 1;
          dropped = dropped + in_flight;
        end
        core_reset_pulse();
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_K5_BOX);
        end
        wait_drained(1000, "k = 5 box quads after the pulse");
        if (total_errors() > 0) begin
          fail("the quads sent after this pulse did not all return their own sums, so the sweep stops here");
          return;
        end
      end
      note($sformatf("%0d of %0d pulses dropped quads in flight, %0d quads in all", pulses_in_flight, PULSE_OFFSETS, dropped));
      if (in_flight > 0) begin
        fail($sformatf("the last pulse, %0d cycles after the grant, still found %0d quads outstanding; the offsets must reach past the last pixel",
                       PULSE_OFFSETS - 1, in_flight));
      end
    endtask

    // Fabric reset alone in mid-traffic
    static task automatic test_reset_fabric();
      int list [$];
      int unsigned serial;
      int unsigned held [$];
      int unsigned waiting;
      int id;
      int response;
      int waits;
      logic [31:0] rdata;
      logic [31:0] status;
      realtime start_time;
      phase = "reset_fabric box";
      note("hresetn alone under box traffic, first access in the first cycle after the release");
      reg_write(REG_CTRL, 32'h0, OKAY, "clear KHOLD");
      hold_set = 1'b0;
      u_result.ready_percent = 80;
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, CASE_K16_BOX);
        end
      end
      wait_cycles(300);
      fabric_reset_assert();
      fabric_reset_release(1'b1, REG_WADDR, 32'h5A, id);
      u_ahb.await(id, rdata, response, waits);
      track_access(1'b1, REG_WADDR, 32'h5A, 3'd2, response);
      note($sformatf("first write after the release: %s after %0d wait states", response_name(response), waits));
      if (response != OKAY || waits > 3) begin
        fail($sformatf("first write after hresetn: %s with %0d wait states, expected OKAY with at most 3",
                       response_name(response), waits));
      end
      reg_expect(REG_WADDR, 32'hFF, 32'h5A, "WADDR written in the first cycle after hresetn");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reset value after hresetn");
      wait_drained(3000, "box traffic across hresetn");

      // A half-written kernel with a weighted request waiting
      phase = "reset_fabric kernel";
      note("hresetn in the middle of a kernel update with a weighted request waiting");
      poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK after hresetn");
      write_kernel(CASE_OLD, 0, kernel_words(CASE_OLD));
      write_kernel(CASE_WRAP, 0, 7);
      send_serial(4, CASE_WRAP, waiting);
      wait_cycles(20);
      u_ahb.post(1'b1, REG_WDATA_LO, kernel_word(CASE_WRAP, 7) [31:0], 3'd2, 1'b0, id);
      u_ahb.post(1'b1, REG_WDATA_HI, kernel_word(CASE_WRAP, 7) [63:32], 3'd2, 1'b1, id);
      wait_cycles(3);
      fabric_reset_assert();

      // The kernel rewrite relies on WADDR written in the first cycle after the release
      fabric_reset_release(1'b1, REG_WADDR, 32'(case_wbase(CASE_WRAP)), id);
      u_ahb.await(id, rdata, response, waits);
      track_access(1'b1, REG_WADDR, 32'(case_wbase(CASE_WRAP)), 3'd2, response);
      if (response != OKAY || waits > 3) begin
        fail($sformatf("first write of WADDR after hresetn: %s with %0d wait states, expected OKAY with at most 3",
                       response_name(response), waits));
      end
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after hresetn");
      wait_cycles(300);
      if (u_fill.grant_time.exists(waiting)) begin
        fail("the weighted request waiting under the hold was granted after hresetn, before the kernel was rewritten");
      end
      poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK after hresetn");
      write_kernel_at_waddr(CASE_WRAP, 0, kernel_words(CASE_WRAP));
      if (u_fill.grant_time.exists(waiting)) begin
        fail("the weighted request waiting under the hold was granted before the hold was cleared");
      end
      hold_off();
      wait_drained(1000, "weighted request after the kernel rewrite");

      // BIST runs on through hresetn and holds requests until it ends
      phase = "reset_fabric bist";
      note("hresetn during BIST");
      reg_write(REG_CTRL, 32'h2, OKAY, "CTRL.BIST_START");
      start_time = $realtime;
      poll_status(BIST_BUSY, 1'b1, 50, "STATUS.BIST_BUSY after the start");
      wait_cycles(400);
      fabric_reset_assert();
      fabric_reset_release(1'b0, REG_STATUS, 32'h0, id);
      u_ahb.await(id, rdata, response, waits);
      if (response != OKAY || waits > 3) begin
        fail($sformatf("first read of STATUS after hresetn: %s with %0d wait states", response_name(response), waits));
      end
      for (int i = 0; i < 2; i++) begin
        send_serial(i, CASE_K5_BOX, serial);
        held.push_back(serial);
      end
      wait_drained(4000, "box requests sent during BIST");
      foreach (held[i]) begin
        if (grant_of(held[i]) < start_time + BIST_MIN_CYCLES * clk_period_ns) begin
          fail($sformatf("request serial %0d was granted %0.0f cycles after the BIST start, before BIST could end",
                         held[i], (grant_of(held[i]) - start_time) / clk_period_ns));
        end
      end
      read_status(status);
      if (status[BIST_DONE] || status[BIST_FAIL]) begin
        fail($sformatf("STATUS %08h reports the BIST that hresetn interrupted", status));
      end
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after hresetn");
      send(5, CASE_K16_BOX);
      wait_drained(1000, "box request after BIST");

      check_word_at_fabric_reset();
    endtask

    // A weight word caught by hresetn
    //
    // hresetn falls at a sweep of times from the data phase of a WDATA_HI write to after its word has crossed,
    // and last once STATUS.WPEND has shown the word written. The word at the address must then be the old or
    // the new one whole, a word shown as written must stay, and the kernel beside it must not change. The old
    // and new words alternate between a k = 1 weight and zero, which a k = 1 weighted quad tells apart.
    static task automatic check_word_at_fabric_reset();
      int list [$];
      logic [7:0] address;
      logic [63:0] k1_word;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] found;
      int ids [3];
      int id;
      int responses [3];
      int waits;
      logic [31:0] rdata;
      int unsigned probe;
      int unsigned canary;
      int written;
      int dropped;
      bit settled;
      string outcome;
      string when;
      phase = "reset_fabric word drop";
      note("hresetn at a sweep of times around a weight word's crossing");

      // BIST in this run left zeros in every memory
      for (int a = 0; a < 256; a++) begin
        weight_known[a] = 64'h0;
        weight_valid[a] = 1'b1;
      end
      list.push_back(CASE_OLD);
      list.push_back(CASE_K1_WEIGHTED);
      load_kernels(list);
      address = 8'(case_wbase(CASE_K1_WEIGHTED));
      k1_word = kernel_word(CASE_K1_WEIGHTED, 0);
      written = 0;
      dropped = 0;
      for (int step = 0; step <= WORD_DROP_STEPS; step++) begin
        old_word = (step % 2 == 0) ? k1_word : 64'h0;
        new_word = (step % 2 == 0) ? 64'h0 : k1_word;
        settled = step == WORD_DROP_STEPS;
        when = settled ? "after WPEND fell" : $sformatf("%0.2f ns after WDATA_LO", WORD_DROP_STEP_NS * step);

        // Put the old word in place
        hold_on();
        poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK before the old word");
        reg_write(REG_WADDR, 32'(address), OKAY, "WADDR");
        reg_write(REG_WDATA_LO, old_word[31:0], OKAY, "WDATA_LO of the old word");
        reg_write(REG_WDATA_HI, old_word[63:32], OKAY, "WDATA_HI of the old word");
        poll_status(WPEND, 1'b0, 20, "STATUS.WPEND after the old word");

        // Write the new word and reset the fabric while it crosses
        u_ahb.post(1'b1, REG_WADDR, 32'(address), 3'd2, 1'b0, ids[0]);
        u_ahb.post(1'b1, REG_WDATA_LO, new_word[31:0], 3'd2, 1'b0, ids[1]);
        u_ahb.post(1'b1, REG_WDATA_HI, new_word[63:32], 3'd2, 1'b1, ids[2]);
        if (settled) begin
          for (int i = 0; i < 3; i++) begin
            u_ahb.await(ids[i], rdata, responses[i], waits);
          end
          poll_status(WPEND, 1'b0, 20, "STATUS.WPEND after the new word");
        end else begin
          while (!u_ahb.done.exists(ids[1])) begin
            @(negedge hclk);
          end
          #(WORD_DROP_STEP_NS * step);
        end
        hresetn = 1'b0;
        bus_rst_n = 1'b0;
        fabric_registers_reset();
        fabric_reset_release(1'b0, REG_STATUS, 32'h0, id);
        u_ahb.await(id, rdata, responses[0], waits);
        if (!settled) begin
          for (int i = 0; i < 3; i++) begin
            u_ahb.await(ids[i], rdata, responses[i], waits);
          end
        end

        // Read the word back through a weighted quad, beside the k = 5 kernel at words 0 to 9
        poll_status(KHOLD_ACK, 1'b1, 200, "KHOLD_ACK after hresetn");
        hold_off();
        send_either(1, CASE_K1_WEIGHTED, ZERO_CASE, probe);
        send_serial(2, CASE_OLD, canary);
        wait_drained(1000, "quads on the word written across hresetn");
        if (u_result.matched_case.exists(canary) && u_result.matched_case[canary] != CASE_OLD) begin
          fail($sformatf("hresetn %s of a weight word changed the k = 5 kernel at words 0 to 9, which no write addressed", when));
        end
        if (!u_result.matched_case.exists(probe) || u_result.matched_case[probe] < 0) begin
          weight_valid[address] = 1'b0;
          continue;
        end
        found = (u_result.matched_case[probe] == CASE_K1_WEIGHTED) ? k1_word : 64'h0;
        weight_known[address] = found;
        if (found == new_word) begin
          written = written + 1;
          outcome = "written";
        end else begin
          dropped = dropped + 1;
          outcome = "dropped";
        end
        note($sformatf("hresetn %s: WDATA_HI got %s, word %s", when, response_name(responses[2]), outcome));
        if (settled && found != new_word) begin
          fail("a weight word that STATUS.WPEND showed as written was lost to hresetn");
        end
      end
      if (written == 0 || dropped == 0) begin
        fail($sformatf("hresetn around a weight word's crossing left %0d words written and %0d dropped; the sweep must reach both",
                       written, dropped));
      end
    endtask

    // Both footprint sets of every slot after a reset
    //
    // The first quad of each slot returns while the second window is held back at the L1, and a third request then
    // opens the first quad's set. A slice that walks its sets from the wrong one frees the filling set instead, and
    // the second window never takes its beats. The second round starts each slot on its other set.
    static task automatic check_sets_after_reset(input string when);
      int unsigned first [8];
      int unsigned second [8];
      int unsigned third [8];
      string what;
      phase = {when, " footprint sets"};
      note("every slot, twice: the first quad returns while the second window is held, and a third request reuses the first set");
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send_serial(slot, CASE_K5_BOX, first[slot]);
        end
        for (int slot = 0; slot < 8; slot++) begin
          send_full(slot, CASE_K31_ONES, -1, 8, 1'b0, second[slot]);
          u_fill.held[second[slot]] = 1'b1;
        end
        for (int slot = 0; slot < 8; slot++) begin
          send_serial(slot, CASE_K1_BOX, third[slot]);
        end
        for (int slot = 0; slot < 8; slot++) begin
          what = $sformatf("%s, round %0d, slot %0d, first quad", when, round + 1, slot);
          wait_serial_returned(first[slot], 1000, what);
          wait_granted(second[slot], 1000, what);
        end
        for (int slot = 0; slot < 8; slot++) begin
          wait_granted(third[slot], 300, $sformatf("%s, round %0d, slot %0d, third request while the second window is held", when,
                                                   round + 1, slot));
        end

        // Release the second windows one slot at a time
        for (int slot = 0; slot < 8; slot++) begin
          u_fill.held.delete(second[slot]);
          wait_window_closed(slot, 100, $sformatf("%s, round %0d: second window, held until the slot's first quad had returned",
                                                  when, round + 1));
        end
        wait_drained(1000, {when, ": requests on both footprint sets"});
      end
    endtask

    // A beat for a slot with no open window
    //
    // The slot first fills two windows, the second opened while the first was still open, so that the top's
    // beat count of each is used. A beat for the slot's next window is then presented before its request, with
    // another slot's beats behind it. The beat must wait at the head of the port until the slot's next grant.
    // The two-entry fill buffer lets one beat behind it through.
    static task automatic early_beat_step(input int slot, input int case_b, input int k_b, input int case_c, input int k_c);
      int other;
      int unsigned first;
      int unsigned second;
      int unsigned next;
      int unsigned blocker;
      int unsigned beats_before;
      int unsigned taken;
      int waited;
      string what;
      other = (slot + 7) % 8;
      what = $sformatf("early beat, slot %0d after a k = %0d window", slot, k_b);

      // Two windows, the second granted while the first is open
      u_fill.paused[slot] = 1'b1;
      send_serial(slot, CASE_K1_BOX, first);
      send_full(slot, case_b, -1, k_b, 1'b0, second);
      wait_granted(second, 2500, what);
      u_fill.paused[slot] = 1'b0;
      wait_window_closed(slot, 400, what);

      // Another slot's window, whose beats queue behind the early beat
      u_fill.paused[other] = 1'b1;
      send_serial(other, CASE_K5_BOX, blocker);
      wait_granted(blocker, 2500, what);
      wait_cycles(4);

      // Early beat, then the other slot's beats
      beats_before = u_fill.beats;
      u_fill.present_early(slot, case_c, k_c);
      u_fill.paused[other] = 1'b0;
      waited = 16;
      wait_cycles(waited);
      taken = u_fill.beats - beats_before;
      if (taken > 2) begin
        fail($sformatf("%s: slot %0d has no open window, yet the port took %0d beats (the early beat and %0d of slot %0d behind it) before the slot's next grant; the early beat must wait at the head and hold the beats behind it",
                       what, slot, taken, taken - 1, other));
      end
      if (fill_ready) begin
        fail($sformatf("%s: fill_ready is high %0d cycles after a beat for slot %0d, which has no open window, was presented",
                       what, waited, slot));
      end
      if (u_fill.windows[other].size() == 0) begin
        fail($sformatf("%s: slot %0d's window completed while the early beat of slot %0d waited ahead of it", what, other, slot));
      end

      // The slot's next window takes the early beat as its first
      send_full(slot, case_c, -1, k_c, 1'b0, next);
      wait_granted(next, 2500, what);
      wait_window_closed(slot, 200, what);
      wait_window_closed(other, 200, what);
    endtask

    static task automatic test_early_beats();
      int cases [8];
      int sizes [8];
      int n;
      int round_count;
      phase = "fills early beat";
      note("a beat for a slot with no open window waits at the head of the port, on every slot, for n x n of 1 to 64");

      // Second windows of 1, 4, 9, 16, 25, 36, 49 and 64 beats, each at the smallest k of its n. A box over
      // equal texels returns the texel at every k, so the k = 31 box of 0xFFFFFFFF texels serves any k.
      cases[0] = CASE_K1_BOX;
      sizes[0] = 1;
      cases[1] = CASE_MIXED;
      sizes[1] = 4;
      cases[2] = CASE_K31_ONES;
      sizes[2] = 8;
      cases[3] = CASE_MIXED + 2;
      sizes[3] = 12;
      cases[4] = CASE_K16_BOX;
      sizes[4] = 16;
      cases[5] = CASE_K31_ONES;
      sizes[5] = 20;
      cases[6] = CASE_K31_ONES;
      sizes[6] = 24;
      cases[7] = CASE_K31_ONES;
      sizes[7] = 28;
      round_count = 4;
      for (int round = 0; round < round_count; round++) begin
        note($sformatf("round %0d of %0d", round + 1, round_count));
        for (int slot = 0; slot < 8; slot++) begin
          n = (slot + round) % 8;
          early_beat_step(slot, cases[n], sizes[n], (round % 2 == 0) ? CASE_K5_BOX : CASE_K1_BOX, (round % 2 == 0) ? 5 : 1);
          if (total_errors() > 0) begin
            return;
          end
        end
      end
      wait_drained(4000, "requests around early beats");
    endtask

    // Fill order and slot sharing
    static task automatic test_fills();
      int list [$];
      int unsigned pair [2];
      int unsigned third;
      int unsigned behind;
      int unsigned early;
      int mixed [5];
      int unsigned returned_before;
      phase = "fills interleaved";
      list.push_back(CASE_K16_WEIGHTED);
      load_kernels(list);
      note("interleaved fills of all slots in random order");
      u_fill.random_order = 1'b1;
      u_fill.gap_percent = 10;
      mixed[0] = CASE_K16_BOX;
      mixed[1] = CASE_K16_WEIGHTED;
      mixed[2] = CASE_K5_BOX;
      mixed[3] = CASE_MIXED;
      mixed[4] = CASE_MIXED + 2;
      for (int i = 0; i < 16; i++) begin
        if (kernel_ready(mixed[i % 5])) begin
          send((i * 5) % 8, mixed[i % 5]);
        end else begin
          send((i * 5) % 8, CASE_K5_BOX);
        end
      end
      wait_drained(3000, "interleaved fills");
      u_fill.random_order = 1'b0;
      u_fill.gap_percent = 0;

      // One slot's fills in order behind another slot's late fill
      phase = "fills late";
      note("slot 0's fill arrives after slot 1 and slot 2 have filled");
      returned_before = u_result.returned;
      u_fill.paused[0] = 1'b1;
      send(0, CASE_K5_BOX);
      send(1, CASE_K16_BOX);
      send(1, CASE_K5_BOX);
      send(2, CASE_K16_BOX);
      wait_cycles(150);
      if (u_fill.windows[1].size() > 0 || u_fill.windows[2].size() > 0) begin
        fail("slots 1 and 2 did not take their fills while slot 0's fill was late");
      end
      if (u_result.returned != returned_before) begin
        fail("a quad returned ahead of slot 0's request, which was accepted first");
      end
      u_fill.paused[0] = 1'b0;
      wait_drained(1500, "fills behind a late fill");

      // Two requests on one slot fill both sets
      phase = "fills two sets";
      note("two requests on slot 2");
      send_serial(2, CASE_K5_BOX, pair[0]);
      send_serial(2, CASE_K16_BOX, pair[1]);
      wait_drained(1000, "two requests on one slot");
      if (u_result.return_time.size() >= 2 && grant_of(pair[1]) >= u_result.return_time[u_result.return_time.size() - 2]) begin
        fail("the second request on a slot was granted only after the first returned; it should open the other set");
      end

      // A third request on a full slot waits, and so does the request behind it
      phase = "fills third request";
      note("a third request on slot 3 waits while slot 5's fill goes on");
      u_fill.paused[3] = 1'b1;
      u_fill.paused[5] = 1'b1;
      send_serial(5, CASE_K5_BOX, early);
      send(3, CASE_K16_BOX);
      send(3, CASE_K16_BOX);
      send_serial(3, CASE_K5_BOX, third);
      send_serial(4, CASE_K5_BOX, behind);
      wait_cycles(200);
      if (u_fill.grant_time.exists(third) || u_fill.grant_time.exists(behind)) begin
        fail("a third request on a slot with two open windows, or the request behind it, was granted");
      end
      if (u_fill.grants_per_slot[3] < 2) begin
        fail("slot 3 did not open its two windows");
      end
      u_fill.paused[5] = 1'b0;
      wait_serial_returned(early, 500, "slot 5 request filled while a third slot 3 request waits at dispatch");
      if (u_fill.grant_time.exists(third) || u_fill.grant_time.exists(behind)) begin
        fail("the third slot 3 request or the one behind it was granted while slot 3 had two windows unfilled");
      end
      u_fill.paused[3] = 1'b0;
      wait_drained(2000, "requests behind a full slot");
      if (grant_of(behind) < grant_of(third)) begin
        fail("the request behind the waiting third request was granted before it");
      end

      test_early_beats();
    endtask

    // Window origin phases
    static task automatic test_origins();
      int list [$];
      phase = "origins";
      note("k = 31 weighted at the four origin phases, another k = 31 kernel, and k = 31 box of 0xFFFFFFFF texels");
      for (int p = 0; p < 4; p++) begin
        list.push_back(CASE_PHASE + p);
      end
      list.push_back(CASE_K31_ONES);
      list.push_back(CASE_K31_WEIGHTED);
      run_batched(list, 1, 3000);
    endtask

    // Normalizer special cases
    static task automatic test_norm();
      int nonzero [$];
      int zero [$];
      int list [$];
      phase = "norm";
      list.push_back(CASE_INFINITY);
      list.push_back(CASE_LAPLACIAN);
      list.push_back(CASE_MINUS_ONE);
      list.push_back(CASE_SUBNORMAL);
      list.push_back(CASE_TIE);
      list.push_back(CASE_MIDPOINT);
      list.push_back(CASE_NEGATIVE_SUM);
      list.push_back(CASE_K0_WEIGHTED);
      list.push_back(CASE_ZERO_TIES);
      foreach (list[i]) begin
        if (case_zero_sum(list[i])) begin
          zero.push_back(list[i]);
        end else begin
          nonzero.push_back(list[i]);
        end
      end
      if (zero.size() == 0) begin
        fail("case file: none of the normalizer cases has a zero weight sum");
      end
      reg_write(REG_FLAGS, 32'h3, OKAY, "clear FLAGS");
      note($sformatf("%0d cases with a non-zero weight sum", nonzero.size()));
      run_batched(nonzero, 2, 1500);
      #(STATUS_LAG_NS);
      reg_expect(REG_FLAGS, 32'h1, 32'h0, "FLAGS.ZERO_SUM after quads with non-zero weight sums");
      note($sformatf("%0d cases with a zero weight sum", zero.size()));
      run_batched(zero, 2, 1500);
      #(STATUS_LAG_NS);
      reg_expect(REG_FLAGS, 32'h1, 32'h1, "FLAGS.ZERO_SUM after a quad with a zero weight sum");
      reg_write(REG_FLAGS, 32'h2, OKAY, "write 1 to FLAGS.BUS_ERR only");
      reg_expect(REG_FLAGS, 32'h1, 32'h1, "FLAGS.ZERO_SUM after writing 0 to it");
      reg_write(REG_FLAGS, 32'h1, OKAY, "write 1 to FLAGS.ZERO_SUM");
      reg_expect(REG_FLAGS, 32'h1, 32'h0, "FLAGS.ZERO_SUM after writing 1 to it");
    endtask

    // Random back-pressure on every port
    static task automatic test_backpressure();
      int candidates [$];
      int kernels [$];
      int usable [$];
      int c;
      int k;
      int pick;
      int unsigned serial;
      bit fits;
      phase = "backpressure setup";
      u_ahb.busy_percent = 40;
      for (c = 0; c < CASES_USED; c++) begin
        if (case_k(c) <= 17 && case_weighted(c) && c != CASE_NEW) begin
          candidates.push_back(c);
        end
      end
      candidates.shuffle();
      foreach (candidates[i]) begin
        fits = 1'b1;
        foreach (kernels[j]) begin
          fits = fits && !kernels_conflict(candidates[i], kernels[j]);
        end
        if (fits) begin
          kernels.push_back(candidates[i]);
        end
      end
      load_kernels(kernels);
      for (c = 0; c < CASES_USED; c++) begin
        if (case_k(c) <= 17 && (!case_weighted(c) || kernel_ready(c))) begin
          usable.push_back(c);
        end
      end
      note($sformatf("%0d usable cases, %0d kernels loaded", usable.size(), kernels.size()));

      phase = "backpressure";
      u_result.ready_percent = 55;
      u_requester.gap_percent = 30;
      u_fill.gap_percent = 30;
      u_fill.random_order = 1'b1;
      u_ahb.idle_percent = 20;
      u_ahb.other_percent = 30;
      u_ahb.other_wait_percent = 50;
      reader_stop = 1'b0;
      reader_done = 1'b0;
      fork
        begin : reader
          logic [31:0] data;
          logic [31:0] status;
          while (!reader_stop) begin
            reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under traffic");
            read_status(status);
            reg_read(REG_FLAGS, data, "FLAGS under traffic");
          end
          reader_done = 1'b1;
        end
      join_none
      for (int i = 0; i < 48; i++) begin
        pick = usable[random_next() % usable.size()];
        k = (case_k(pick) == 1 && random_next() % 2 == 0) ? 0 : -1;
        send_full(int'(random_next() % 8), pick, -1, k, 1'b0, serial);
        if (i == 24 && kernels.size() > 0) begin
          note("rewriting a loaded kernel under traffic");
          hold_on();
          poll_status(KHOLD_ACK, 1'b1, 3000, "KHOLD_ACK under back-pressure");
          write_kernel(kernels[0], 0, kernel_words(kernels[0]));
          hold_off();
        end
      end
      wait_drained(20000, "back-pressure traffic");
      fill_order_queue();
      reader_stop = 1'b1;
      u_ahb.idle_percent = 0;
      u_ahb.other_percent = 0;
      while (!reader_done) begin
        @(posedge hclk);
      end
    endtask

    // Every slot with two announced quads and two windows while res_ready is low
    //
    // Rounds alternate between k = 1 and k = 5, so that a quad popped from the wrong slice returns the other size's
    // sums. The grants seen at the port show how full the order queue is, since res_ready low lets result ordering
    // start only the quads whose pixels fit in the result port.
    static task automatic fill_order_queue();
      int unsigned granted_base;
      int unsigned expected;
      int unsigned granted;
      int waited;
      int quiet;
      phase = "backpressure order queue";
      note($sformatf("%0d rounds of k = 1 and k = 5 box quads on all eight slots with res_ready low", ORDER_ROUNDS));
      u_result.stall = 1'b1;
      repeat (2) @(negedge clk);
      granted_base = u_fill.granted;
      expected = ORDER_QUEUE_DEPTH + RESULT_PLACES / 4;
      for (int round = 0; round < ORDER_ROUNDS; round++) begin
        for (int slot = 0; slot < 8; slot++) begin
          send(slot, (round % 2 == 0) ? CASE_K1_BOX : CASE_K5_BOX);
        end
      end

      // Wait for the grants to stop
      waited = 0;
      quiet = 0;
      granted = 0;
      while (quiet < 300 && waited < 5000) begin
        @(negedge clk);
        waited = waited + 1;
        quiet = (u_fill.granted - granted_base == granted) ? quiet + 1 : 0;
        granted = u_fill.granted - granted_base;
      end
      note($sformatf("%0d requests granted with res_ready low, %0d accepted without a grant, %0d not yet taken", granted,
                     u_fill.waiting.size(), u_requester.pending()));
      if (granted < expected) begin
        fail($sformatf("%0d requests granted with res_ready low; four a slot and the %0d quads that fit in the result port give %0d, which fill the order queue",
                       granted, RESULT_PLACES / 4, expected));
      end else if (granted > expected) begin
        fail($sformatf("%0d requests granted with res_ready low; a slot holds at most four requests whose pops have not started, so no more than %0d",
                       granted, expected));
      end
      if (u_fill.waiting.size() + u_requester.pending() == 0) begin
        fail("no request waited at dispatch with the order queue full");
      end

      // Release the result port
      u_result.stall = 1'b0;
      wait_drained(3000, "quads behind a full order queue");
    endtask

    // Register map
    static task automatic test_regs();
      logic [31:0] data;
      logic [31:0] status;
      int unsigned serial;
      logic [7:0] unmapped [6];
      int ids [4];
      int responses [4];
      int waits [4];
      logic [31:0] words [4];
      logic [7:0] offsets [4];
      phase = "regs reset values";
      note("register map");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reset value");
      reg_expect(REG_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS reset value");
      reg_expect(REG_WADDR, 32'hFF, 32'h0, "WADDR reset value");
      reg_expect(REG_WDATA_LO, 32'hFFFF_FFFF, 32'h0, "WDATA_LO reset value");
      reg_expect(REG_WDATA_HI, 32'hFFFF_FFFF, 32'h0, "WDATA_HI reset value");
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT reset value");
      poll_status(KHOLD_ACK, 1'b1, 100, "KHOLD_ACK after reset");
      reg_expect(REG_STATUS, 32'h7F, 32'h41, "STATUS at rest under the reset hold");

      // Address bits above 7 are not decoded
      u_ahb.base_address = 32'hA5C3_9600;
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at another base address");
      u_ahb.base_address = 32'h4000_0000;

      // Read-write registers
      phase = "regs read-write";
      reg_write(REG_CTRL, 32'h0, OKAY, "CTRL");
      hold_set = 1'b0;
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing 0");
      poll_status(KHOLD_ACK, 1'b0, 100, "KHOLD_ACK after clearing KHOLD");
      reg_write(REG_WADDR, 32'h1A5, OKAY, "WADDR");
      reg_expect(REG_WADDR, 32'hFF, 32'hA5, "WADDR");
      reg_write(REG_WDATA_LO, 32'h1234_5678, OKAY, "WDATA_LO");
      reg_expect(REG_WDATA_LO, 32'hFFFF_FFFF, 32'h1234_5678, "WDATA_LO");
      reg_write(REG_WDATA_HI, 32'h9ABC_DEF0, ERROR, "WDATA_HI without KHOLD_ACK");
      reg_expect(REG_WADDR, 32'hFF, 32'hA5, "WADDR after a refused WDATA_HI write");
      hold_on();
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after writing 1");
      poll_status(KHOLD_ACK, 1'b1, 100, "KHOLD_ACK after setting KHOLD");
      reg_write(REG_WDATA_HI, 32'h9ABC_DEF0, OKAY, "WDATA_HI under KHOLD_ACK");
      reg_expect(REG_WDATA_HI, 32'hFFFF_FFFF, 32'h9ABC_DEF0, "WDATA_HI");
      reg_expect(REG_WADDR, 32'hFF, 32'hA6, "WADDR after a WDATA_HI write");

      // WADDR wraps
      reg_write(REG_WADDR, 32'hFE, OKAY, "WADDR");
      for (int i = 0; i < 2; i++) begin
        reg_write(REG_WDATA_LO, 32'h0, OKAY, "WDATA_LO");
        reg_write(REG_WDATA_HI, 32'h0, OKAY, "WDATA_HI");
      end
      reg_expect(REG_WADDR, 32'hFF, 32'h0, "WADDR after incrementing past 255");
      poll_status(WPEND, 1'b0, 20, "STATUS.WPEND after the last weight write");

      // The next word held behind a crossing word, and WPEND while it crosses
      phase = "regs weight crossing";
      note("two WDATA_HI writes back to back, then a STATUS read right behind the second");
      reg_write(REG_WADDR, 32'h40, OKAY, "WADDR");
      offsets[0] = REG_WDATA_LO;
      words[0] = 32'h1111_2222;
      offsets[1] = REG_WDATA_HI;
      words[1] = 32'h3333_4444;
      offsets[2] = REG_WDATA_HI;
      words[2] = 32'h7777_8888;
      offsets[3] = REG_STATUS;
      words[3] = 32'h0;
      for (int i = 0; i < 4; i++) begin
        u_ahb.post(offsets[i] != REG_STATUS, offsets[i], words[i], 3'd2, offsets[i] == REG_WDATA_HI, ids[i]);
      end
      for (int i = 0; i < 4; i++) begin
        u_ahb.await(ids[i], data, responses[i], waits[i]);
        track_access(offsets[i] != REG_STATUS, offsets[i], words[i], 3'd2, responses[i]);
        if (responses[i] != OKAY) begin
          fail($sformatf("transfer %0d to offset %02h of the crossing test got %s", i, offsets[i], response_name(responses[i])));
        end
        if (offsets[i] == REG_STATUS) begin
          status = data;
          status_seen(status);
        end
      end
      if (!status[WPEND]) begin
        fail($sformatf("STATUS read right behind a WDATA_HI write returned %08h; WPEND must read 1 while the word crosses to clk",
                       status));
      end
      if (waits[2] <= waits[1]) begin
        fail($sformatf("WDATA_HI written while the previous word still crossed took %0d wait states, no more than the %0d of a WDATA_HI with no word pending; it must be held until the previous word has been written",
                       waits[2], waits[1]));
      end
      note($sformatf("WDATA_HI: %0d wait states with no word pending, %0d behind a crossing word", waits[1], waits[2]));
      poll_status(WPEND, 1'b0, 20, "STATUS.WPEND after the held weight write");
      reg_expect(REG_WADDR, 32'hFF, 32'h42, "WADDR after two weight words");

      // BUSY cycles start no transfer, wherever they point
      phase = "regs busy";
      note("BUSY cycles at WDATA_HI inside a burst, and at an unmapped offset with a byte size");
      reg_write(REG_FLAGS, 32'h3, OKAY, "clear FLAGS");
      reg_write(REG_WADDR, 32'h50, OKAY, "WADDR");
      u_ahb.post(1'b1, REG_WDATA_LO, 32'hCAFE_0001, 3'd2, 1'b0, ids[0]);
      u_ahb.post_busy(1'b1, REG_WDATA_HI, 3'd2, 3);
      u_ahb.post(1'b0, REG_BIST_RESULT, 32'h0, 3'd2, 1'b0, ids[1]);
      u_ahb.post_busy(1'b1, 8'h20, 3'd0, 2);
      for (int i = 0; i < 2; i++) begin
        u_ahb.await(ids[i], data, responses[i], waits[i]);
        if (responses[i] != OKAY) begin
          fail($sformatf("transfer %0d of the BUSY test got %s", i, response_name(responses[i])));
        end
      end
      track_access(1'b1, REG_WDATA_LO, 32'hCAFE_0001, 3'd2, responses[0]);
      reg_expect(REG_WADDR, 32'hFF, 32'h50, "WADDR after BUSY cycles at WDATA_HI");
      reg_expect(REG_WDATA_HI, 32'hFFFF_FFFF, 32'h7777_8888, "WDATA_HI after BUSY cycles at WDATA_HI");
      reg_expect(REG_STATUS, 32'h1 << WPEND, 32'h0, "STATUS.WPEND after BUSY cycles at WDATA_HI");
      reg_expect(REG_FLAGS, 32'h3, 32'h0, "FLAGS.BUS_ERR after BUSY cycles at an unmapped offset with a byte size");

      // Read-only registers refuse writes
      phase = "regs read-only";
      reg_write(REG_FLAGS, 32'h3, OKAY, "clear FLAGS");
      reg_expect(REG_FLAGS, 32'h3, 32'h0, "FLAGS after clearing");
      reg_write(REG_ID, 32'h0, ERROR, "write to ID");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");
      reg_write(REG_STATUS, 32'hFFFF_FFFF, ERROR, "write to STATUS");
      reg_write(REG_BIST_RESULT, 32'hFF, ERROR, "write to BIST_RESULT");
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a refused write");
      reg_expect(REG_FLAGS, 32'h3, 32'h2, "FLAGS.BUS_ERR after ERROR responses");
      reg_write(REG_FLAGS, 32'h1, OKAY, "write 1 to FLAGS.ZERO_SUM only");
      reg_expect(REG_FLAGS, 32'h3, 32'h2, "FLAGS.BUS_ERR after writing 0 to it");
      reg_write(REG_FLAGS, 32'h2, OKAY, "write 1 to FLAGS.BUS_ERR");
      reg_expect(REG_FLAGS, 32'h3, 32'h0, "FLAGS.BUS_ERR after writing 1 to it");

      // Unmapped offsets
      phase = "regs unmapped";
      unmapped[0] = 8'h20;
      unmapped[1] = 8'h24;
      unmapped[2] = 8'h40;
      unmapped[3] = 8'h7C;
      unmapped[4] = 8'h80;
      unmapped[5] = 8'hFC;
      foreach (unmapped[i]) begin
        raw_access(1'b0, unmapped[i], 32'h0, 3'd2, ERROR, "read of an unmapped offset");
        raw_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, ERROR, "write to an unmapped offset");
      end

      // Sizes other than a word
      phase = "regs sizes";
      reg_write(REG_WADDR, 32'h11, OKAY, "WADDR");
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          raw_access(1'b1, REG_WADDR, 32'h33, 3'(size), ERROR, "write of a size other than a word");
          raw_access(1'b0, REG_ID, 32'h0, 3'(size), ERROR, "read of a size other than a word");
        end
      end
      reg_expect(REG_WADDR, 32'hFF, 32'h11, "WADDR after refused writes of other sizes");

      // IDLE and CORE_RST under one request
      phase = "regs status";
      hold_off();
      u_fill.paused[0] = 1'b1;
      send_serial(0, CASE_K5_BOX, serial);
      while (u_result.accepted == 0 && total_errors() == 0) begin
        @(negedge clk);
      end
      #(50.0);
      read_status(data);
      if (data[IDLE] || data[CORE_RST] || data[BIST_BUSY]) begin
        fail($sformatf("STATUS %08h with one request outstanding, expected IDLE 0, CORE_RST 0, BIST_BUSY 0", data));
      end
      u_fill.paused[0] = 1'b0;
      wait_drained(500, "request under the status test");
      poll_status(IDLE, 1'b1, 30, "STATUS.IDLE after the request returned");
    endtask

  endclass

  // ---------------------------------------------------------------------------------------------------------------
  // Main

  // A run goes on after an error, so that later checks still report, unless errors run away
  initial begin : monitor
    forever begin
      @(posedge clk);
      if (bench::total_errors() > 40) begin
        bench::wait_cycles(10);
        bench::finish_run();
      end
    end
  end

  initial begin : main
    int watchdog_cycles;
    errors = 0;
    first_failure = "";
    cycle = 0;
    serial_next = 1;
    hold_set = 1'b1;
    acked = 1'b0;
    reader_stop = 1'b0;
    reader_done = 1'b1;
    race_done = 1'b1;
    ack_weighted_grants = 0;
    release_start_time = 0.0;
    waddr_shadow = 8'h0;
    wdata_lo_shadow = 32'h0;
    for (int a = 0; a < 256; a++) begin
      weight_known[a] = 64'h0;
      weight_valid[a] = 1'b0;
    end
    rst_n = 1'b1;
    pulse_hold = 1'b0;
    hresetn = 1'b1;
    bus_rst_n = 1'b1;
    phase = "start";

    // Knobs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_file)) begin
      cases_file = "tests/cases/quad_cases.hex";
    end
    random_state = 32'hA076_1D65 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    u_requester.seed(seed);
    u_fill.seed(seed);
    u_result.seed(seed);
    u_ahb.seed(seed);

    // Reference cases
    for (int i = 0; i < CASE_WORDS * MAX_CASES; i++) begin
      case_mem[i] = 64'h0;
    end
    $readmemh(cases_file, case_mem);
    bench::note($sformatf("seed %0d, clk period %0.3f ns, cases from %s", seed, clk_period_ns, cases_file));
    bench::check_cases();

    // Watchdog
    case (test_name)
      "sustained", "regs": watchdog_cycles = 6000;
      "ksizes": watchdog_cycles = 12000;
      "lone_slot": watchdog_cycles = bench::lone_slot_all_limits();
      "fills": watchdog_cycles = 20000;
      "bist": watchdog_cycles = 20000;
      "reset_fabric": watchdog_cycles = 16000;
      "reset_core": watchdog_cycles = 24000;
      "kernel", "virus": watchdog_cycles = 12000;
      default: watchdog_cycles = 16000;
    endcase
    fork
      begin
        bench::wait_cycles(watchdog_cycles);
        bench::fail($sformatf("watchdog: run not finished after %0d clk cycles; %0d requests not taken, %0d quads not returned, %0d granted, %0d returned, open windows:%s",
                              watchdog_cycles, u_requester.pending(), u_result.expected.size(), u_fill.granted, u_result.returned,
                              u_fill.describe_windows()));
        bench::finish_run();
      end
    join_none

    #(0.1);
    bench::power_on();
    case (test_name)
      "sustained": bench::test_sustained();
      "virus": bench::test_virus();
      "ksizes": bench::test_ksizes();
      "lone_slot": bench::test_lone_slot();
      "kernel": bench::test_kernel();
      "bist": bench::test_bist();
      "reset_core": bench::test_reset_core();
      "reset_fabric": bench::test_reset_fabric();
      "fills": bench::test_fills();
      "origins": bench::test_origins();
      "norm": bench::test_norm();
      "backpressure": bench::test_backpressure();
      "regs": bench::test_regs();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    phase = "end";
    bench::wait_drained(2000, "end of run");
    bench::wait_cycles(20);
    if (u_fill.open_windows() > 0 || u_fill.waiting.size() > 0) begin
      bench::fail($sformatf("%0d windows still open and %0d accepted requests without a window at the end:%s",
                            u_fill.open_windows(), u_fill.waiting.size(), u_fill.describe_windows()));
    end
    bench::finish_run();
  end

endmodule
