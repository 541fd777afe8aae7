// Steppe-TFU top level
module steppe_tfu
  import tfu_top_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // requests
  input  logic         req_valid,
  output logic         req_ready,
  // Bits 63:17 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // texel fill
  output logic         fill_grant_valid,
  output logic [2:0]   fill_grant_slot,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [2:0]   fill_slot,
  input  logic [511:0] fill_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // AHB-Lite register file
  // Only address bits 7:2 and transfer bit 1 are decoded. Burst and protection are not read.
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [tfu_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [tfu_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS = tfu_pkg::SLICE_CHAINS;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_in_hclk_rst_n;
  logic fabric_in_clk_rst_n;
  logic crossing_clk_rst_n;
  logic crossing_hclk_rst_n;

  // dispatch
  logic [SLICES-1:0] cmd_valid;
  logic [4:0] cmd_ksize;
  logic cmd_mode;
  logic [7:0] cmd_wbase;
  logic [6:0] grant_beats;
  logic idle_clk;
  logic drained;
  logic weighted_idle;
  logic hold;
  logic bist_holding;
  logic bist_start;

  // register file and crossings
  logic khold;
  logic khold_request;
  logic khold_ack;
  logic weight_launch;
  logic [7:0] weight_addr;
  logic [63:0] weight_data;
  logic weight_pending;
  logic wgt_valid;
  logic [7:0] wgt_addr;
  logic [63:0] wgt_data;
  logic bist_launch;
  logic bist_busy;
  logic bist_done;
  logic [SLICES-1:0] bist_result;
  logic idle_hclk;
  logic zero_sum_set;

  // slice pins
  logic [SLICES-1:0][85:0] slice_control;
  logic [SLICES-1:0][2:0] slice_control_flags;
  logic [SLICES-1:0] slice_fill_valid;
  logic [SLICES-1:0][511:0] slice_fill_data;
  logic [SLICES-1:0] slice_credit;
  logic [SLICES-1:0] slice_bist_busy;
  logic [SLICES-1:0] slice_bist_fail;
  logic [SLICES-1:0] slice_done;
  logic [SLICES-1:0] slice_pop;
  logic [SLICES-1:0][119:0] slice_pixel;
  logic [SLICES-1:0][21:0] slice_wsum;

  // result path
  logic norm_in_valid;
  logic [119:0] norm_in_pixel;
  logic [21:0] norm_in_wsum;
  logic norm_out_valid;
  logic [63:0] norm_out_data;
  logic norm_out_zero_sum;
  logic result_last;
  logic result_weighted;
  logic credit_return;
  logic quad_returned;
  logic quad_weighted;

  // Resets
  // Each reset is synchronized into both domains. The two ends of every crossing are reset by either.
  // The fabric reset enters the core domain from its hclk synchronizer rather than from the pin, since the
  // pin is timed as an AHB input and its 1,125 ps budget leaves no room for the crossing bound.
  tfu_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  tfu_reset_sync u_fabric_reset (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_rst_n)
  );

  tfu_reset_sync u_core_reset_hclk (
    .clk(hclk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_in_hclk_rst_n)
  );

  tfu_reset_sync u_fabric_reset_clk (
    .clk(clk),
    .arst_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n(fabric_in_clk_rst_n)
  );

  assign crossing_clk_rst_n = core_rst_n && fabric_in_clk_rst_n;
  assign crossing_hclk_rst_n = fabric_rst_n && core_in_hclk_rst_n;

  // Dispatch
  tfu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data[16:0]),
    .hold(hold),
    .test_hold(bist_holding),
    .slice_done(slice_done),
    .quad_returned(quad_returned),
    .quad_weighted(quad_weighted),
    .cmd_valid(cmd_valid),
    .cmd_ksize(cmd_ksize),
    .cmd_mode(cmd_mode),
    .cmd_wbase(cmd_wbase),
    .fill_grant_valid(fill_grant_valid),
    .fill_grant_slot(fill_grant_slot),
    .grant_beats(grant_beats),
    .idle_status(idle_clk),
    .drained(drained),
    .weighted_idle(weighted_idle)
  );

  // Fill distribution
  tfu_fill_dist u_fill_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .open_valid(fill_grant_valid),
    .open_slot(fill_grant_slot),
    .open_beats(grant_beats),
    .slice_credit(slice_credit),
    .slice_fill_valid(slice_fill_valid),
    .slice_fill_data(slice_fill_data)
  );

  // Commands, weight writes and BIST start along the spine
  logic [SLICES-1:0][2:0] control_flags;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_control_flags
    assign control_flags[slice] = {cmd_valid[slice], wgt_valid, bist_start};
  end

  tfu_spine_fanout #(
    .DATA_WIDTH(86),
    .FLAG_WIDTH(3)
  ) u_control_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hub_data({cmd_ksize, cmd_mode, cmd_wbase, wgt_addr, wgt_data}),
    .hub_flags(control_flags),
    .slice_data(slice_control),
    .slice_flags(slice_control_flags)
  );

  // Slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic slice_rst_n;

    // Reset flop beside the slice
    // The slice enters and leaves reset one cycle after the top. The top is still in reset when the
    // slice's last outputs arrive, and no command can reach the slice before it is out. Synthesis merges
    // equal flops, and the merged one would drive all eight slices across the L, so the keep attribute on
    // the flop itself holds the eight apart.
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n <= core_rst_n;
    end

    tfu_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .scan_in(scan_in[SLICE_CHAINS*slice +: SLICE_CHAINS]),
      .scan_out(scan_out[SLICE_CHAINS*slice +: SLICE_CHAINS]),
      .cmd_valid(slice_control_flags[slice][2]),
      .cmd_ksize(slice_control[slice][85:81]),
      .cmd_mode(slice_control[slice][80]),
      .cmd_wbase(slice_control[slice][79:72]),
      .fill_valid(slice_fill_valid[slice]),
      .fill_data(slice_fill_data[slice]),
      .fill_credit(slice_credit[slice]),
      .wgt_valid(slice_control_flags[slice][1]),
      .wgt_addr(slice_control[slice][71:64]),
      .wgt_data(slice_control[slice][63:0]),
      .bist_start(slice_control_flags[slice][0]),
      .bist_busy(slice_bist_busy[slice]),
      .bist_fail(slice_bist_fail[slice]),
      .out_done(slice_done[slice]),
      .out_pop(slice_pop[slice]),
      .out_pixel(slice_pixel[slice]),
      .out_wsum(slice_wsum[slice])
    );
  end

  // Result ordering
  tfu_result_order u_result_order (
    .clk(clk),
    .rst_n(core_rst_n),
    .push_valid(fill_grant_valid),
    .push_slot(fill_grant_slot),
    .push_mode(cmd_mode),
    .slice_done(slice_done),
    .slice_pop(slice_pop),
    .slice_pixel(slice_pixel),
    .slice_wsum(slice_wsum),
    .credit_return(credit_return),
    .norm_valid(norm_in_valid),
    .norm_pixel(norm_in_pixel),
    .norm_wsum(norm_in_wsum),
    .result_last(result_last),
    .result_weighted(result_weighted)
  );

  // Normalization
  tfu_normalize u_normalize (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(norm_in_valid),
    .in_pixel(norm_in_pixel),
    .in_wsum(norm_in_wsum),
    .out_valid(norm_out_valid),
    .out_data(norm_out_data),
    .out_zero_sum(norm_out_zero_sum)
  );

  // Result port
  tfu_result_fifo u_result_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(norm_out_valid),
    .in_data(norm_out_data),
    .in_last(result_last),
    .in_weighted(result_weighted),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .credit_return(credit_return),
    .quad_returned(quad_returned),
    .quad_weighted(quad_weighted)
  );

  // Kernel hold
  tfu_hold_cdc u_hold_cdc (
    .hclk(hclk),
    .hclk_rst_n(crossing_hclk_rst_n),
    .khold(khold),
    .weight_pending(weight_pending),
    .hold_request(khold_request),
    .hold_ack(khold_ack),
    .clk(clk),
    .clk_rst_n(crossing_clk_rst_n),
    .weighted_idle(weighted_idle),
    .hold(hold)
  );

  // Weight writes
  tfu_weight_cdc u_weight_cdc (
    .hclk(hclk),
    .hclk_rst_n(crossing_hclk_rst_n),
    .launch(weight_launch),
    .launch_addr(weight_addr),
    .launch_data(weight_data),
    .pending(weight_pending),
    .clk(clk),
    .clk_rst_n(crossing_clk_rst_n),
    .enable(!bist_holding),
    .wgt_valid(wgt_valid),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data)
  );

  // Memory BIST
  tfu_bist_ctrl u_bist_ctrl (
    .hclk(hclk),
    .hclk_rst_n(crossing_hclk_rst_n),
    .launch(bist_launch),
    .weight_pending(weight_pending),
    .busy(bist_busy),
    .done(bist_done),
    .result(bist_result),
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_rst_n(crossing_clk_rst_n),
    .drained(drained),
    .slice_busy(slice_bist_busy),
    .slice_fail(slice_bist_fail),
    .bist_start(bist_start),
    .holding(bist_holding)
  );

  // Status
  tfu_status_cdc u_status_cdc (
    .clk(clk),
    .clk_rst_n(crossing_clk_rst_n),
    .idle(idle_clk),
    .zero_sum(norm_out_valid && norm_out_zero_sum),
    .hclk(hclk),
    .hclk_rst_n(crossing_hclk_rst_n),
    .idle_status(idle_hclk),
    .zero_sum_set(zero_sum_set)
  );

  // Register file
  tfu_regfile u_regfile (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_offset(ahb_haddr[7:2]),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .khold_request(khold_request),
    .khold_ack(khold_ack),
    .weight_pending(weight_pending),
    .core_reset(!core_in_hclk_rst_n),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .idle(idle_hclk),
    .zero_sum_set(zero_sum_set),
    .khold(khold),
    .weight_launch(weight_launch),
    .weight_addr(weight_addr),
    .weight_data(weight_data),
    .bist_launch(bist_launch)
  );

  // Top scan chains
  // The flow stitches the top's own chains, so their outputs are tied low here and their inputs unread.
  assign scan_out[tfu_pkg::SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
