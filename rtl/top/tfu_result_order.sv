// Result ordering and merge
module tfu_result_order
  import tfu_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // issued requests, from the hub
  input  logic                          push_valid,
  input  logic [2:0]                    push_slot,
  input  logic                          push_mode,

  // slice pins
  input  logic [SLICES-1:0]             slice_done,
  output logic [SLICES-1:0]             slice_pop,
  input  logic [SLICES-1:0][119:0]      slice_pixel,
  input  logic [SLICES-1:0][21:0]       slice_wsum,

  // result buffer
  input  logic                          credit_return,

  // normalizer input
  output logic                          norm_valid,
  output logic [119:0]                  norm_pixel,
  output logic [21:0]                   norm_wsum,

  // tags beside the normalizer's output
  output logic                          result_last,
  output logic                          result_weighted
);

  localparam int NORM_INPUT_DELAY = 2 + SLICE_POP_LATENCY + POP_LATENCY;
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic queue_push;
  logic [2:0] queue_push_slot;
  logic queue_push_mode;
  logic head_valid;
  logic [2:0] head_slot;
  logic head_mode;
  logic [SLICES-1:0] done;
  logic [SLICES-1:0][1:0] announced;
  logic [SLICES-1:0] finished;
  logic [CREDIT_BITS-1:0] credits;
  logic free;
  logic start;
  logic active;
  logic [2:0] slot;
  logic mode;
  logic [1:0] pixel;
  logic last_pop;

  // Order queue, at the far end of the spine
  tfu_delay #(
    .WIDTH(5),
    .STAGES(PUSH_STAGES)
  ) u_push_relay (
    .clk(clk),
    .rst_n(rst_n),
    .d({push_valid, push_slot, push_mode}),
    .q({queue_push, queue_push_slot, queue_push_mode})
  );

  tfu_order_queue #(
    .WIDTH(4),
    .DEPTH(4 * SLICES)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data({queue_push_slot, queue_push_mode}),
    .head_valid(head_valid),
    .pop(start),
    .head_data({head_slot, head_mode})
  );

  // Announced quads
  // A slice announces a quad at its last read. It can announce a second one before the first one's pops
  // start, but no third, since that quad's pixels would need the first one's slots.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_done
    tfu_delay #(
      .WIDTH(1),
      .STAGES(MERGE_STAGES - slice_merge(slice) + 1)
    ) u_relay (
      .clk(clk),
      .rst_n(rst_n),
      .d(slice_done[slice]),
      .q(done[slice])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        announced[slice] <= 2'd0;
      end else begin
        announced[slice] <= announced[slice] + 2'(done[slice]) - 2'(start && head_slot == 3'(slice));
      end
    end

    assign finished[slice] = announced[slice] != 2'd0;
  end

  // Pop sequence
  // A quad starts only when the result buffer has room for its four pixels besides every pixel already
  // between a pop and the result port, because the normalizer cannot stall.
  assign last_pop = pixel == 2'd3;
  assign free = !active || last_pop;
  assign start = free && head_valid && finished[head_slot] && credits >= CREDIT_BITS'(4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pixel <= 2'd0;
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (free) begin
        active <= 1'b0;
      end
      pixel <= start ? 2'd0 : pixel + 2'(active);
      credits <= credits - (start ? CREDIT_BITS'(4) : '0) + CREDIT_BITS'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= head_slot;
      mode <= head_mode;
    end
  end

  // Pops along the spine
  // The pop register and the delay behind it give every slice the same pop-to-merge latency.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pop
    localparam int DELAY = POP_LATENCY - (MERGE_STAGES - slice_merge(slice));

    logic popping;

    assign popping = active && slot == 3'(slice);

    tfu_delay #(
      .WIDTH(1),
      .STAGES(1 + DELAY)
    ) u_chain (
      .clk(clk),
      .rst_n(rst_n),
      .d(popping),
      .q(slice_pop[slice])
    );
  end

  // Merge
  // Slices drive zero except in the cycle after a pop, so an OR chain along the spine merges them.
  logic [MERGE_STAGES:0][141:0] merged;

  assign merged[0] = '0;

  for (genvar stage = 1; stage <= MERGE_STAGES; stage++) begin : g_merge
    logic [SLICES:0][141:0] partial;
    logic [141:0] word;

    assign partial[0] = merged[stage-1];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_join
      if (slice_merge(slice) == stage) begin : g_or
        assign partial[slice+1] = partial[slice] | {slice_pixel[slice], slice_wsum[slice]};
      end else begin : g_pass
        assign partial[slice+1] = partial[slice];
      end
    end

    always_ff @(posedge clk) begin
      word <= partial[SLICES];
    end

    assign merged[stage] = word;
  end

  assign norm_pixel = merged[MERGE_STAGES][141:22];
  assign norm_wsum = merged[MERGE_STAGES][21:0];

  // Tags
  tfu_delay #(
    .WIDTH(1),
    .STAGES(NORM_INPUT_DELAY)
  ) u_valid_tag (
    .clk(clk),
    .rst_n(rst_n),
    .d(active),
    .q(norm_valid)
  );

  tfu_delay #(
    .WIDTH(2),
    .STAGES(NORM_INPUT_DELAY + tfu_pkg::NORM_LATENCY)
  ) u_result_tag (
    .clk(clk),
    .rst_n(rst_n),
    .d({active && last_pop, active && mode}),
    .q({result_last, result_weighted})
  );

endmodule
