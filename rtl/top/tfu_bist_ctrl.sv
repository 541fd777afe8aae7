// Memory BIST control
module tfu_bist_ctrl
  import tfu_top_pkg::*;
(
  // register file side
  input  logic              hclk,
  input  logic              hclk_rst_n,
  input  logic              launch,
  input  logic              weight_pending,
  output logic              busy,
  output logic              done,
  output logic [SLICES-1:0] result,

  // core side
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clk_rst_n,
  input  logic              drained,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_fail,
  output logic              bist_start,
  output logic              holding
);

  localparam int SETTLE_BITS = $clog2(BIST_SETTLE + 1);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    START,
    SETTLE,
    RUN
  } state_t;

  logic pending;
  logic raise;
  logic request;
  logic ack_sync;
  logic capture;
  logic request_sync;
  logic ack;
  logic report;
  logic begin_test;
  logic finishing;
  logic all_idle;
  logic [SLICES-1:0] fail_seen;
  logic [SLICES-1:0] held_fail;
  logic [SLICES-1:0] busy_relayed;
  logic [SLICES-1:0] fail_relayed;
  logic [SETTLE_BITS-1:0] settle;
  state_t state;

  // Start request
  // A start waits for any weight word still crossing, so the slices never see a weight write during a
  // test.
  assign raise = pending && !weight_pending && !ack_sync;
  assign capture = request && ack_sync;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (launch) begin
        pending <= 1'b1;
      end else if (raise) begin
        pending <= 1'b0;
      end
      if (raise) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (launch) begin
        busy <= 1'b1;
      end else if (capture) begin
        busy <= 1'b0;
      end
      if (launch) begin
        done <= 1'b0;
      end else if (capture) begin
        done <= 1'b1;
      end
    end
  end

  // Result, a held word qualified by the synchronized acknowledge
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      result <= '0;
    end else if (capture) begin
      result <= held_fail;
    end
  end

  tfu_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // Core side
  tfu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(request),
    .q(request_sync)
  );

  // Slice status along the spine
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_status
    if (slice_tap(slice) == 0) begin : g_hub
      assign busy_relayed[slice] = slice_busy[slice];
      assign fail_relayed[slice] = slice_fail[slice];
    end else begin : g_spine
      tfu_delay #(
        .WIDTH(2),
        .STAGES(slice_tap(slice))
      ) u_relay (
        .clk(clk),
        .rst_n(rst_n),
        .d({slice_busy[slice], slice_fail[slice]}),
        .q({busy_relayed[slice], fail_relayed[slice]})
      );
    end
  end

  // Slice status at the hub
  // The eight relayed busy flags arrive from both legs of the L, and their AND steers the sequence, the
  // acknowledge and the eight held fail bits. A register stage between the AND and its loads gives each side a
  // cycle of its own, and the fail bits take the same stage, so that each pairs with its busy flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b1;
    end else begin
      all_idle <= busy_relayed == '0;
    end
  end

  always_ff @(posedge clk) begin
    fail_seen <= fail_relayed;
  end

  // Sequence
  // DRAIN stops issue and waits until every issued request has returned. A test that has started
  // always runs to its end, because the slices' memories are in use. A fabric reset only drops its result.
  assign begin_test = state == IDLE && request_sync && !ack;
  assign finishing = state == RUN && all_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= state == START;
      case (state)
        IDLE: begin
          if (begin_test) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (drained) begin
            state <= START;
          end
        end
        START: begin
          state <= SETTLE;
          settle <= SETTLE_BITS'(BIST_SETTLE);
        end
        SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == SETTLE_BITS'(1)) begin
            state <= RUN;
          end
        end
        default: begin
          if (finishing) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge with the result
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      report <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (begin_test) begin
        report <= 1'b1;
      end else if (finishing) begin
        report <= 1'b0;
      end
      if (finishing && report) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      held_fail <= fail_seen;
    end
  end

  // Dispatch issues nothing from the start request to the end of the test.
  assign holding = state != IDLE || begin_test;

endmodule
