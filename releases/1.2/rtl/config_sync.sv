module config_sync (
  input  logic         fabric_clk,
  input  logic         fabric_reset,
  input  logic         start_request,
  output logic         start_acknowledge_sync,
  output logic         start_accepted_sync,

  input  logic [6:0]   reg_width,
  input  logic [7:0]   reg_height,
  input  logic [3:0]   reg_level,
  input  logic [3:0]   reg_shift,
  input  logic [15:0]  reg_threshold,
  input  logic [15:0]  reg_bias0,
  input  logic [15:0]  reg_bias1,
  input  logic [8:0]   reg_mask0,
  input  logic [8:0]   reg_mask1,
  input  logic [35:0]  reg_anchor_x,
  input  logic [26:0]  reg_anchor_y,
  input  logic [287:0] reg_cost,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         fabric_reset_core,
  input  logic         scan_en,
  input  logic         core_idle,
  output logic         start_pulse,

  output logic [6:0]   cfg_width,
  output logic [7:0]   cfg_height,
  output logic [3:0]   cfg_level,
  output logic [3:0]   cfg_shift,
  output logic [15:0]  cfg_threshold,
  output logic [15:0]  cfg_bias0,
  output logic [15:0]  cfg_bias1,
  output logic [8:0]   cfg_mask0,
  output logic [8:0]   cfg_mask1,
  output logic [35:0]  cfg_anchor_x,
  output logic [26:0]  cfg_anchor_y,
  output logic [287:0] cfg_cost
);

  // the fabric side holds only synchronizers
  logic unused_fabric_reset;

  assign unused_fabric_reset = fabric_reset;

  // core-side responder, never held in reset
  logic request_sync;
  logic request_seen;
  logic acknowledge;
  logic accepted;
  logic request_rise;
  logic size_check;
  logic size_valid;
  logic fabric_ready;
  logic decision;
  logic accept;

  synchronizer u_request_sync (
    .clk      (core_clk),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  assign request_rise = request_sync && !request_seen;
  assign size_check   = reg_width != 7'd0 && reg_width <= 7'd64 && reg_height != 8'd0;
  assign decision     = !core_reset && core_idle && size_valid;
  assign accept       = request_rise && decision;
  assign start_pulse  = accept;

  // both resets seen together mean power-up, when the fabric's registers may not yet
  // have taken their reset values. no start is accepted until the fabric reset pin has
  // been seen released
  always_ff @(posedge core_clk) begin
    if (core_reset && fabric_reset_core) begin
      fabric_ready <= 1'b0;
    end else if (!fabric_reset_core) begin
      fabric_ready <= 1'b1;
    end
  end

  // the size check is registered in the core, so that the stripe register's crossing
  // ends here and not in every register behind start_pulse. it is held once the
  // synchronized request rises, and the fabric holds the configuration from before the
  // request, so the verdict equals a check made in the accepting cycle. it also carries
  // the fabric's readiness: it is cleared in the same cycle as fabric_ready, so that an
  // overlap of the resets of one edge leaves no start open, and after power-up it is set
  // only once the synchronized request has been seen low, so that a request raised
  // before the fabric reset acted is never taken
  always_ff @(posedge core_clk) begin
    if (!fabric_ready || (core_reset && fabric_reset_core)) begin
      size_valid <= 1'b0;
    end else if (!request_sync) begin
      size_valid <= size_check;
    end
  end

  size_check_stable_at_decision: assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0)
      fabric_ready && $past(fabric_ready) && request_rise |-> size_valid == size_check
  );

  no_accept_before_fabric_reset: assert property (
    @(posedge core_clk) fabric_ready === 1'b0 |-> !accept
  );

  // the verdict is set one cycle before the acknowledge rises, so that the fabric never
  // takes a synchronized acknowledge together with a stale verdict
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
    acknowledge  <= request_seen;
    if (!fabric_ready) begin
      accepted <= 1'b0;
    end else if (request_rise) begin
      accepted <= decision;
    end
  end

  // shadow copy, taken in the accepting cycle
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (accept || core_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      cfg_width     <= 7'd0;
      cfg_height    <= 8'd0;
      cfg_level     <= 4'd0;
      cfg_shift     <= 4'd0;
      cfg_threshold <= 16'd0;
      cfg_bias0     <= 16'd0;
      cfg_bias1     <= 16'd0;
      cfg_mask0     <= 9'h1ff;
      cfg_mask1     <= 9'h1ff;
      cfg_anchor_x  <= 36'd0;
      cfg_anchor_y  <= 27'd0;
      cfg_cost      <= 288'd0;
    end else begin
      cfg_width     <= reg_width;
      cfg_height    <= reg_height;
      cfg_level     <= reg_level;
      cfg_shift     <= reg_shift;
      cfg_threshold <= reg_threshold;
      cfg_bias0     <= reg_bias0;
      cfg_bias1     <= reg_bias1;
      cfg_mask0     <= reg_mask0;
      cfg_mask1     <= reg_mask1;
      cfg_anchor_x  <= reg_anchor_x;
      cfg_anchor_y  <= reg_anchor_y;
      cfg_cost      <= reg_cost;
    end
  end

  // fabric side
  synchronizer u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (acknowledge),
    .sync_out (start_acknowledge_sync)
  );

  synchronizer u_accepted_sync (
    .clk      (fabric_clk),
    .async_in (accepted),
    .sync_out (start_accepted_sync)
  );

endmodule
