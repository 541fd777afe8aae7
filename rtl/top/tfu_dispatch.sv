// Request dispatch
module tfu_dispatch
  import tfu_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // request port, fields only
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [16:0]             req_data,

  // holds
  input  logic                    hold,
  input  logic                    test_hold,

  // slice and result events
  input  logic [SLICES-1:0]       slice_done,
  input  logic                    quad_returned,
  input  logic                    quad_weighted,

  // command hub registers
  output logic [SLICES-1:0]       cmd_valid,
  output logic [4:0]              cmd_ksize,
  output logic                    cmd_mode,
  output logic [7:0]              cmd_wbase,

  // grant port registers and the window's beats
  output logic                    fill_grant_valid,
  output logic [2:0]              fill_grant_slot,
  output logic [6:0]              grant_beats,

  // status
  output logic                    idle_status,
  output logic                    drained,
  output logic                    weighted_idle
);

  logic head_valid;
  logic [16:0] head;
  logic [2:0] head_slot;
  logic [4:0] head_ksize;
  logic head_mode;
  logic [7:0] head_wbase;
  logic [3:0] head_blocks;
  logic [6:0] head_beats;
  logic issue;
  logic [SLICES-1:0][1:0] outstanding;
  logic [SLICES-1:0] slot_freed;
  logic returned;
  logic returned_weighted;
  logic request_taken;
  logic [5:0] accepted;
  logic [5:0] issued;
  logic [5:0] weighted;

  // Input buffer
  tfu_skid_buffer #(
    .WIDTH(17)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data(req_data),
    .out_valid(head_valid),
    .out_take(issue),
    .out_data(head)
  );

  // Decode
  assign head_slot = head[2:0];
  assign head_ksize = head[7:3] == 5'd0 ? 5'd1 : head[7:3];
  assign head_mode = head[8];
  assign head_wbase = head[16:9];

  // Beats of the window, n x n with n = ceil((k+1)/4)
  assign head_blocks = 4'((6'(head_ksize) + 6'd4) >> 2);
  assign head_beats = 7'(head_blocks * head_blocks);

  // Issue
  // Requests leave in order. The head waits while its slice holds two requests whose last tap group it has
  // not yet read, while it is weighted and the kernel hold is on, and from a BIST start to its end.
  assign issue = head_valid && outstanding[head_slot] != 2'd2 && !(head_mode && hold) && !test_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      fill_grant_valid <= 1'b0;
      fill_grant_slot <= '0;
    end else begin
      cmd_valid <= issue ? SLICES'(1) << head_slot : '0;
      fill_grant_valid <= issue;
      if (issue) begin
        fill_grant_slot <= head_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_ksize <= head_ksize;
      cmd_mode <= head_mode;
      cmd_wbase <= head_wbase;
      grant_beats <= head_beats;
    end
  end

  // Finished quads, returned from each slice along the spine
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_freed
    if (slice_tap(slice) == 0) begin : g_hub
      assign slot_freed[slice] = slice_done[slice];
    end else begin : g_spine
      tfu_delay #(
        .WIDTH(1),
        .STAGES(slice_tap(slice))
      ) u_relay (
        .clk(clk),
        .rst_n(rst_n),
        .d(slice_done[slice]),
        .q(slot_freed[slice])
      );
    end
  end

  // Requests in each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[slice] <= 2'd0;
      end else begin
        outstanding[slice] <= outstanding[slice] + 2'(issue && head_slot == 3'(slice)) - 2'(slot_freed[slice]);
      end
    end
  end

  // Quads returned at the result port
  tfu_delay #(
    .WIDTH(2),
    .STAGES(RETURN_STAGES)
  ) u_return_relay (
    .clk(clk),
    .rst_n(rst_n),
    .d({quad_returned, quad_weighted}),
    .q({returned, returned_weighted})
  );

  // Requests in flight
  // IDLE counts from the request port, while BIST and the kernel hold count from issue, because the
  // requests that they hold at the head must not keep them waiting. The port's handshake is registered
  // first, because req_valid arrives late. A request returns long after it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      issued <= '0;
      weighted <= '0;
      idle_status <= 1'b0;
    end else begin
      accepted <= accepted + 6'(request_taken) - 6'(returned);
      issued <= issued + 6'(issue) - 6'(returned);
      weighted <= weighted + 6'(issue && head_mode) - 6'(returned_weighted);
      idle_status <= accepted == '0;
    end
  end

  assign drained = issued == '0;
  assign weighted_idle = weighted == '0;

endmodule
