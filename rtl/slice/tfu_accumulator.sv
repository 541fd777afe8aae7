// Partial sum accumulators
module tfu_accumulator
  import tfu_pkg::*;
(
  input logic clk,
  input logic scan_en,

  // group sums
  input logic sum_valid,
  input logic [1:0] sum_pixel,
  input logic sum_first,
  input logic sum_last,
  input logic [WPART_BITS-1:0] sum_weight,
  input logic [CHANNELS-1:0][TREE_BITS-1:0] sum_group,

  // finished pixels
  output logic pixel_landed,
  output logic [1:0] landed_pixel,
  output logic [PIXELS-1:0][CHANNELS-1:0][SUM_BITS-1:0] pixel_total,
  output logic [WSUM_BITS-1:0] weight_sum
);

  logic [PIXELS-1:0][CHANNELS-1:0][SUM_BITS-1:0] total;
  logic [CHANNELS-1:0][SUM_BITS-1:0] updated;
  logic [CHANNELS-1:0][SUM_BITS-1:0] current;
  logic [WSUM_BITS-1:0] weight_total;
  logic [PIXELS-1:0] pixel_clk;

  // Accumulate
  // The first group of a pixel starts its sums from zero.
  assign current = total[sum_pixel];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [SUM_BITS-1:0] previous;

    assign previous = sum_first ? '0 : current[channel];
    assign updated[channel] = previous + SUM_BITS'($signed(sum_group[channel]));
  end

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic [CHANNELS-1:0][SUM_BITS-1:0] stored;

    tfu_clock_gate pixel_gate (
      .clk(clk),
      .enable(sum_valid && sum_pixel == 2'(pixel)),
      .test_enable(scan_en),
      .gated_clk(pixel_clk[pixel])
    );

    always_ff @(posedge pixel_clk[pixel]) begin
      stored <= updated;
    end

    assign total[pixel] = stored;
  end

  // Weight sum, over the taps of pixel 0
  always_ff @(posedge pixel_clk[0]) begin
    if (sum_first) begin
      weight_total <= WSUM_BITS'($signed(sum_weight));
    end else begin
      weight_total <= weight_total + WSUM_BITS'($signed(sum_weight));
    end
  end

  // Finished pixels
  // A pixel's sums stay in its accumulator until the output register takes them, and the next quad's first
  // group of that pixel waits for it.
  assign pixel_landed = sum_valid && sum_last;
  assign landed_pixel = sum_pixel;
  assign pixel_total = total;
  assign weight_sum = weight_total;

endmodule
