// Weight write crossing
module tfu_weight_cdc (
  // register file side
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        launch,
  input  logic [7:0]  launch_addr,
  input  logic [63:0] launch_data,
  output logic        pending,

  // core side
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        enable,
  output logic        wgt_valid,
  output logic [7:0]  wgt_addr,
  output logic [63:0] wgt_data
);

  logic request;
  logic [7:0] held_addr;
  logic [63:0] held_data;
  logic ack_sync;
  logic request_sync;
  logic ack;
  logic take;

  // Request with the held word
  // The word stays in these registers until the acknowledge returns, so the core side may capture it
  // at any time while the request is high.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      held_addr <= launch_addr;
      held_data <= launch_data;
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

  // The next word may launch once the acknowledge has fallen.
  assign pending = request || ack_sync;

  // Capture, broadcast and acknowledge
  tfu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign take = request_sync && !ack && enable;

  // The word is captured as soon as a new request is seen, also while BIST holds the broadcast, so
  // that the 72 capture enables do not wait for the BIST control at the hub. Only wgt_valid waits.
  logic capture;

  assign capture = request_sync && !ack;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      ack <= 1'b0;
      wgt_valid <= 1'b0;
    end else begin
      wgt_valid <= take;
      if (take) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      wgt_addr <= held_addr;
      wgt_data <= held_data;
    end
  end

endmodule
