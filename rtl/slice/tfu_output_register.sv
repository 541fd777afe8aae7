// Output register
module tfu_output_register
  import tfu_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // issue side
  input logic pixel_finish,
  input logic [1:0] finish_pixel,
  input logic quad_release,
  output logic [PIXELS-1:0] pixel_owed,

  // accumulators
  input logic pixel_landed,
  input logic [1:0] landed_pixel,
  input logic [PIXELS-1:0][CHANNELS-1:0][SUM_BITS-1:0] pixel_total,
  input logic [WSUM_BITS-1:0] weight_sum,

  // result pins
  input logic out_pop,
  output logic out_done,
  output logic [CHANNELS*SUM_BITS-1:0] out_pixel,
  output logic [WSUM_BITS-1:0] out_wsum
);

  logic [PIXELS-1:0] landed;
  logic [PIXELS-1:0] slot_full;
  logic [PIXELS-1:0] move;
  logic [PIXELS-1:0] slot_clk;
  logic [PIXELS-1:0][CHANNELS*SUM_BITS-1:0] slot_sum;
  logic [WSUM_BITS-1:0] slot_weight_sum;
  logic [WSUM_BITS-1:0] quad_weight_sum;
  logic [1:0] pop_count;
  logic pop;
  logic weight_clk;

  // Pixel slots
  // A pixel is owed from the issue of its last group until it moves from its accumulator into its slot,
  // which it does once it has landed and the slot's previous pixel has been popped.
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_slot
    assign move[pixel] = landed[pixel] && !slot_full[pixel];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pixel_owed[pixel] <= 1'b0;
        landed[pixel] <= 1'b0;
        slot_full[pixel] <= 1'b0;
      end else begin
        if (pixel_finish && finish_pixel == 2'(pixel)) begin
          pixel_owed[pixel] <= 1'b1;
        end else if (move[pixel]) begin
          pixel_owed[pixel] <= 1'b0;
        end
        if (pixel_landed && landed_pixel == 2'(pixel)) begin
          landed[pixel] <= 1'b1;
        end else if (move[pixel]) begin
          landed[pixel] <= 1'b0;
        end
        if (move[pixel]) begin
          slot_full[pixel] <= 1'b1;
        end else if (pop && pop_count == 2'(pixel)) begin
          slot_full[pixel] <= 1'b0;
        end
      end
    end

    tfu_clock_gate slot_gate (
      .clk(clk),
      .enable(move[pixel]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[pixel])
    );

    logic [CHANNELS*SUM_BITS-1:0] held;

    always_ff @(posedge slot_clk[pixel]) begin
      held <= pixel_total[pixel];
    end

    assign slot_sum[pixel] = held;
  end

  // The weight sum is final once pixel 0 lands, so it moves with pixel 0
  always_ff @(posedge slot_clk[0]) begin
    slot_weight_sum <= weight_sum;
  end

  // Announce the quad at its last read
  // Its first pop reaches the slice ten cycles later, and pixel 3 is in its slot six cycles after the read
  // unless the slot still waits for the quad before's pop, which comes four pops ahead of this quad's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_done <= 1'b0;
    end else begin
      out_done <= quad_release;
    end
  end

  // Pops
  assign pop = out_pop && slot_full[pop_count];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= 2'd0;
    end else begin
      pop_count <= pop_count + 2'(pop);
    end
  end

  // Keep the weight sum for pixels 1 to 3, since slot 0 may refill after pixel 0's pop
  tfu_clock_gate weight_gate (
    .clk(clk),
    .enable(pop && pop_count == 2'd0),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    quad_weight_sum <= slot_weight_sum;
  end

  // Present one pixel a pop, zero otherwise, so the top can merge the slices with an OR
  always_ff @(posedge clk) begin
    if (pop) begin
      out_pixel <= slot_sum[pop_count];
      out_wsum <= pop_count == 2'd0 ? slot_weight_sum : quad_weight_sum;
    end else begin
      out_pixel <= '0;
      out_wsum <= '0;
    end
  end

  // Every pop finds its pixel in its slot
  pop_in_slot: assert property (@(posedge clk) !rst_n || !out_pop || slot_full[pop_count]);

endmodule
