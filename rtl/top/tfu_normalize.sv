// Result normalization
module tfu_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [119:0] in_pixel,
  input  logic [21:0]  in_wsum,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_zero_sum
);

  localparam int STAGES = tfu_pkg::NORM_LATENCY;

  // Valid pipeline
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];

  // Stage clocks
  // Each datapath stage is clocked only when a pixel enters it.
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clock;

  assign stage_enable = {valid[STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_clock
    tfu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clock[stage])
    );
  end

  // Input register
  logic [119:0] pixel_1;
  logic [21:0]  weight_sum_1;

  always_ff @(posedge stage_clock[1]) begin
    pixel_1 <= in_pixel;
    weight_sum_1 <= in_wsum;
  end

  // Reciprocal
  logic [5:0]  subnormal_shift;
  logic [3:0][21:0] reciprocal_7;
  logic        zero_7;
  logic        weight_negative_7;

  tfu_reciprocal u_reciprocal (
    .stage_clock(stage_clock[7:2]),
    .weight_sum(weight_sum_1),
    .subnormal_shift(subnormal_shift),
    .reciprocal(reciprocal_7),
    .zero(zero_7),
    .negative(weight_negative_7)
  );

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    tfu_normalize_channel u_channel (
      .stage_clock(stage_clock[10:2]),
      .sum(pixel_1[30*channel+:30]),
      .subnormal_shift(subnormal_shift),
      .reciprocal(reciprocal_7[channel]),
      .weight_negative(weight_negative_7),
      .result(out_data[16*channel+:16])
    );
  end

  // Zero sum flag
  logic zero_8;
  logic zero_9;

  always_ff @(posedge stage_clock[8]) begin
    zero_8 <= zero_7;
  end

  always_ff @(posedge stage_clock[9]) begin
    zero_9 <= zero_8;
  end

  always_ff @(posedge stage_clock[10]) begin
    out_zero_sum <= zero_9;
  end

endmodule
