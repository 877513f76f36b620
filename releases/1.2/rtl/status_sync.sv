module status_sync (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        fabric_reset_core,
  input  logic        scan_en,
  input  logic        core_busy,
  input  logic        stripe_end,
  input  logic [15:0] end_count,
  input  logic [23:0] end_stalls,
  input  logic        end_aborted,
  input  logic        end_part_error,
  input  logic        end_root_error,

  input  logic        fabric_clk,
  input  logic        fabric_reset,
  output logic        status_busy,
  output logic        status_core_reset,
  output logic        status_aborted,
  output logic        status_part_error,
  output logic        status_root_error,
  output logic [7:0]  status_stripes_ended,
  output logic [15:0] status_last_count,
  output logic [23:0] status_last_stalls
);

  localparam int END_BITS = 43;

  // levels, with busy registered first because the core decodes it from several flops
  logic busy_register;

  always_ff @(posedge core_clk) begin
    busy_register <= core_busy;
  end

  synchronizer u_busy_sync (
    .clk      (fabric_clk),
    .async_in (busy_register),
    .sync_out (status_busy)
  );

  synchronizer u_core_reset_level_sync (
    .clk      (fabric_clk),
    .async_in (core_reset),
    .sync_out (status_core_reset)
  );

  // stripe ends waiting for the fabric
  logic [END_BITS-1:0] end_value;
  logic [END_BITS-1:0] pending_value;
  logic [END_BITS-1:0] held_value;
  logic [7:0]          pending_count;
  logic                toggle;
  logic                copied;
  logic                copied_sync;
  logic                publish;

  assign end_value = {end_root_error, end_part_error, end_aborted, end_stalls, end_count};

  // a new value is published only after the fabric has copied the last one, because a
  // core reset can put a second stripe end only a few cycles behind the first. ends
  // queued faster than the round trip wait in pending_count, one publish each; the
  // count wraps only with 256 ends waiting, which leaves the fabric's count of ends
  // right modulo 256
  assign publish = pending_count != 8'd0 && copied_sync == toggle;

  // the count is cleared while both resets are seen together, as at power-up, so that
  // no stale end is published. either reset alone keeps it, because an end queued
  // before a core reset is still due. the toggle is never cleared: the fabric's copy
  // flag follows it through the fabric reset, and a cleared toggle would itself be
  // taken for a new end once the fabric reset has ended. toggle and count are written
  // as branches so that four-state simulation leaves the unknown power-up value at the
  // first edges
  always_ff @(posedge core_clk) begin
    if (core_reset && fabric_reset_core) begin
      pending_count <= 8'd0;
    end else if (pending_count != 8'd0) begin
      pending_count <= pending_count + {7'd0, stripe_end} - {7'd0, publish};
    end else begin
      pending_count <= {7'd0, stripe_end};
    end

    if (toggle) begin
      toggle <= !publish;
    end else begin
      toggle <= publish;
    end
  end

  logic pending_clk;
  logic held_clk;

  clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (stripe_end || core_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (stripe_end) begin
      pending_value <= end_value;
    end
  end

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (publish || core_reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (publish) begin
      held_value <= pending_value;
    end
  end

  synchronizer u_copied_sync (
    .clk      (core_clk),
    .async_in (copied),
    .sync_out (copied_sync)
  );

  // fabric copy, taken when the synchronized flag changes
  logic toggle_sync;
  logic change;
  logic copy_clk;

  synchronizer u_toggle_sync (
    .clk      (fabric_clk),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge fabric_clk) begin
    copied <= toggle_sync;
  end

  assign change = toggle_sync != copied;

  clock_gate u_copy_gate (
    .clk         (fabric_clk),
    .enable      (change || fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (fabric_reset) begin
      status_stripes_ended <= 8'd0;
      status_last_count    <= 16'd0;
      status_last_stalls   <= 24'd0;
      status_aborted       <= 1'b0;
      status_part_error    <= 1'b0;
      status_root_error    <= 1'b0;
    end else begin
      status_stripes_ended <= status_stripes_ended + 8'd1;
      status_last_count    <= held_value[15:0];
      status_last_stalls   <= held_value[39:16];
      status_aborted       <= held_value[40];
      status_part_error    <= held_value[41];
      status_root_error    <= held_value[42];
    end
  end

endmodule
