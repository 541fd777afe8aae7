// Weight sum reciprocal
module tfu_reciprocal (
  input  logic [7:2]  stage_clock,
  input  logic [21:0] weight_sum,
  output logic [5:0]  subnormal_shift,
  output logic [3:0][21:0] reciprocal,
  output logic        zero,
  output logic        negative
);

  // Seed table, round(2^22 / (257 + 2i)) with halves up
  function automatic logic [127:0][13:0] seed_table();
    logic [127:0][13:0] entries;
    for (int index = 0; index < 128; index++) begin
      entries[index] = 14'(((1 << 23) + 257 + 2 * index) / (514 + 4 * index));
    end
    return entries;
  endfunction

  localparam logic [128*14-1:0] SEED = seed_table();

  // Magnitude and leading zeros
  // The largest weight sum magnitude, 961 x 2048, is below 2^21.
  logic [20:0] magnitude;
  logic [5:0]  leading;

  assign magnitude = 21'(weight_sum[21] ? -weight_sum : weight_sum);

  tfu_leading_zeros #(
    .LOG_WIDTH(5)
  ) u_leading_zeros (
    .value({magnitude, 11'b0}),
    .count(leading)
  );

  logic [20:0] magnitude_2;
  logic [4:0]  leading_2;
  logic        zero_2;
  logic        negative_2;

  always_ff @(posedge stage_clock[2]) begin
    magnitude_2 <= magnitude;
    leading_2 <= leading[4:0];
    zero_2 <= leading[5];
    negative_2 <= weight_sum[21];
  end

  // Subnormal limit
  // The shift, 64 - (22 + e) or 43 for a zero sum, is the left shift of the product beyond
  // which the result falls below 2^-14. Each channel registers its own copy.
  assign subnormal_shift = zero_2 ? 6'd43 : 6'd22 + 6'(leading_2);

  // Normalize and look up the seed
  logic [20:0] normalized;

  assign normalized = magnitude_2 << leading_2;

  logic [20:0] normalized_3;
  logic [13:0] seed_3;
  logic        zero_3;
  logic        negative_3;

  // A zero sum keeps a normalized value of 0 and takes seed 2^12, so the Newton step
  // gives exactly 2^21 and a scale of 2^-21 returns the sums unchanged.
  always_ff @(posedge stage_clock[3]) begin
    normalized_3 <= normalized;
    seed_3 <= zero_2 ? 14'(1 << 12) : SEED[14*normalized[19:13] +: 14];
    zero_3 <= zero_2;
    negative_3 <= negative_2;
  end

  // Newton product
  // Each multiplier takes two cycles. Carry-save adders reduce its partial products to two rows
  // in the first, so that the carry chain falls in the second.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 6;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_estimate
    localparam int ROWS = rows_after(14, level);

    logic [ROWS-1:0][34:0] rows;

    if (level == 0) begin : g_rows
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = seed_3[row] ? 35'(normalized_3) << row : '0;
      end
    end else begin : g_reduce
      localparam int TRIPLES = rows_after(14, level - 1) / 3;
      localparam int LEFT = rows_after(14, level - 1) % 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [34:0] a;
        logic [34:0] b;
        logic [34:0] c;

        assign a = g_estimate[level-1].rows[3*triple];
        assign b = g_estimate[level-1].rows[3*triple+1];
        assign c = g_estimate[level-1].rows[3*triple+2];
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 0; row < LEFT; row++) begin : g_pass
        assign rows[2*TRIPLES+row] = g_estimate[level-1].rows[3*TRIPLES+row];
      end
    end
  end

  logic [1:0][34:0] estimate_saved_4;
  logic [13:0]      seed_4;
  logic             zero_4;
  logic             negative_4;

  always_ff @(posedge stage_clock[4]) begin
    estimate_saved_4 <= g_estimate[LEVELS].rows;
    seed_4 <= seed_3;
    zero_4 <= zero_3;
    negative_4 <= negative_3;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = estimate_saved_4[0] + estimate_saved_4[1];

  logic [20:0] estimate_5;
  logic [13:0] seed_5;
  logic        zero_5;
  logic        negative_5;

  always_ff @(posedge stage_clock[5]) begin
    estimate_5 <= product[34:14];
    seed_5 <= seed_4;
    zero_5 <= zero_4;
    negative_5 <= negative_4;
  end

  // Newton step
  // The step needs t * (2^21 - p). With p below 2^21 that is t * ~p + t, so the
  // subtraction becomes one more row of the final sum.
  logic [20:0] complement;

  assign complement = ~estimate_5;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_refined
    localparam int ROWS = rows_after(14, level);

    logic [ROWS-1:0][34:0] rows;

    if (level == 0) begin : g_rows
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = seed_5[row] ? 35'(complement) << row : '0;
      end
    end else begin : g_reduce
      localparam int TRIPLES = rows_after(14, level - 1) / 3;
      localparam int LEFT = rows_after(14, level - 1) % 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [34:0] a;
        logic [34:0] b;
        logic [34:0] c;

        assign a = g_refined[level-1].rows[3*triple];
        assign b = g_refined[level-1].rows[3*triple+1];
        assign c = g_refined[level-1].rows[3*triple+2];
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 0; row < LEFT; row++) begin : g_pass
        assign rows[2*TRIPLES+row] = g_refined[level-1].rows[3*TRIPLES+row];
      end
    end
  end

  logic [1:0][34:0] refined_saved_6;
  logic [13:0]      seed_6;
  logic             zero_6;
  logic             negative_6;

  always_ff @(posedge stage_clock[6]) begin
    refined_saved_6 <= g_refined[LEVELS].rows;
    seed_6 <= seed_5;
    zero_6 <= zero_5;
    negative_6 <= negative_5;
  end

  logic [34:0] seed_row;
  logic [34:0] refined_sum;
  logic [34:0] refined_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] refined;
  /* verilator lint_on UNUSEDSIGNAL */

  assign seed_row = 35'(seed_6);
  assign refined_sum = refined_saved_6[0] ^ refined_saved_6[1] ^ seed_row;
  assign refined_carry = ((refined_saved_6[0] & refined_saved_6[1]) | (refined_saved_6[0] & seed_row) | (refined_saved_6[1] & seed_row)) << 1;
  assign refined = refined_sum + refined_carry;

  always_ff @(posedge stage_clock[7]) begin
    zero <= zero_6;
    negative <= negative_6;
  end

  // One copy of the reciprocal for each channel
  // Every bit selects a row of each channel's product, so one register fed all four channels' rows, and its
  // wire across the normalizer started the worst setup paths of run top-route-25 (-40.7 ps at SS on its global
  // routes, with 117 ps in one buffer's wire). Each channel takes a copy of its own, to be placed beside its
  // rows. Synthesis would merge the four equal copies, and the keep attribute on the flops holds them apart.
  for (genvar channel = 0; channel < 4; channel++) begin : g_copy
    (* keep *)
    always_ff @(posedge stage_clock[7]) begin
      reciprocal[channel] <= refined[33:12];
    end
  end

endmodule
