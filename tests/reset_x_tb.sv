// Four-state reset bench
`timescale 1ns/1ps
module steppe_tfu_reset_x_tb;

  localparam int CHAINS = tfu_pkg::SCAN_CHAINS;

  // Sampling starts at this rising edge of an output's own clock after both resets are asserted at time 0.
  localparam int CHECK_FROM = 4;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int FABRIC_RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 400;

  // Outputs under check, in the order that they are reported
  localparam int OUTPUTS = 8;

  function automatic string output_name(input int index);
    case (index)
      0: return "req_ready";
      1: return "fill_ready";
      2: return "fill_grant_valid";
      3: return "fill_grant_slot";
      4: return "res_valid";
      5: return "ahb_hreadyout";
      6: return "ahb_hresp";
      default: return "scan_out";
    endcase
  endfunction

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic fill_grant_valid;
  logic [2:0] fill_grant_slot;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [2:0] fill_slot = '0;
  logic [511:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;

  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  steppe_tfu dut (.*);

  // Clocks, asynchronous to each other
  always #0.4715 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // Unknown samples of each output
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task automatic sample(input int index, input logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Sample the core clock's outputs between its edges
  always @(negedge clk) begin
    if (clk_edges >= CHECK_FROM) begin
      sample(0, (^req_ready) !== 1'bx);
      sample(1, (^fill_ready) !== 1'bx);
      sample(2, (^fill_grant_valid) !== 1'bx);
      sample(3, (^fill_grant_slot) !== 1'bx);
      sample(4, (^res_valid) !== 1'bx);
      if (!scan_en) begin
        sample(7, (^scan_out) !== 1'bx);
      end
    end
  end

  // Sample the register file's outputs
  always @(negedge hclk) begin
    if (hclk_edges >= CHECK_FROM) begin
      sample(5, (^ahb_hreadyout) !== 1'bx);
      sample(6, (^ahb_hresp) !== 1'bx);
    end
  end

  // Traffic checkpoints
  logic request_taken = 1'b0;
  logic granted = 1'b0;
  logic fill_taken = 1'b0;
  int results = 0;
  int unknown_results = 0;
  logic read_done = 1'b0;
  logic [31:0] read_data = '0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      results <= results + 1;
      if ((^res_data) === 1'bx) begin
        unknown_results <= unknown_results + 1;
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic report_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d first %0.3f", output_name(index), samples[index], unknown[index],
               first_unknown[index]);
    end
    $display("TRAFFIC request %0d grant %0d fill %0d results %0d unknown_results %0d read %0d id %08x",
             request_taken, granted, fill_taken, results, unknown_results, read_done, read_data);
  endtask

  // Register read of ID on hclk, an address phase and then its data phase
  initial begin
    wait (hclk_edges == FABRIC_RESET_CYCLES + 4);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    read_data = ahb_hrdata;
    read_done = 1'b1;
    $display("PROGRESS ahb read of ID done at %0.3f ns, data %08x", $realtime, read_data);
  end

  // Release the fabric reset synchronously to hclk, as AHB-Lite requires
  initial begin
    wait (hclk_edges == FABRIC_RESET_CYCLES);
    #0.1;
    hresetn = 1'b1;
    $display("PROGRESS hresetn released at %0.3f ns", $realtime);
  end

  // Reset, idle, then one box request of k = 1 for slot 0 with its single fill beat
  initial begin
    $display("PROGRESS both resets asserted, sampling from edge %0d of each output's clock", CHECK_FROM);
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    $display("PROGRESS rst_n released at %0.3f ns", $realtime);
    wait_clk(IDLE_CYCLES);

    $display("PROGRESS box request at %0.3f ns", $realtime);
    req_data = 64'h8;
    req_valid = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !request_taken; cycle++) begin
      @(posedge clk);
      request_taken = req_ready === 1'b1;
      #0.1;
    end
    req_valid = 1'b0;
    req_data = '0;

    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !granted; cycle++) begin
      @(posedge clk);
      granted = fill_grant_valid === 1'b1 && fill_grant_slot === 3'd0;
      #0.1;
    end
    $display("PROGRESS grant %0d at %0.3f ns", granted, $realtime);

    for (int texel = 0; texel < 16; texel++) begin
      fill_data[32 * texel +: 32] = 32'h01010101 * (texel + 1);
    end
    fill_valid = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !fill_taken; cycle++) begin
      @(posedge clk);
      fill_taken = fill_ready === 1'b1;
      #0.1;
    end
    fill_valid = 1'b0;
    fill_data = '0;
    $display("PROGRESS fill beat taken %0d at %0.3f ns", fill_taken, $realtime);

    for (int cycle = 0; cycle < TIMEOUT_CYCLES && results < 4; cycle++) begin
      wait_clk(1);
    end
    $display("PROGRESS %0d results at %0.3f ns", results, $realtime);
    wait_clk(IDLE_CYCLES);

    report_outputs();
    $display("DONE");
    $finish;
  end

endmodule
