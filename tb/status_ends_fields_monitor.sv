module status_ends_fields_monitor (
  input logic        core_clk,
  input logic        stripe_end,
  input logic [42:0] end_value,
  input logic        fabric_clk,
  input logic        fabric_reset,
  input logic        status_aborted,
  input logic        status_part_error,
  input logic        status_root_error,
  input logic [7:0]  status_stripes_ended,
  input logic [15:0] status_last_count,
  input logic [23:0] status_last_stalls
);

  localparam int MAX_VALUES = 64;

  logic [42:0] queued [$];
  logic [50:0] shown;
  logic [50:0] previous = 'x;
  int          copies = 0;
  int          mixes = 0;

  always @(posedge core_clk) begin
    if (stripe_end === 1'b1 && !$isunknown(end_value)) begin
      int found;
      found = -1;
      foreach (queued[i])
        if (queued[i] === end_value) found = i;
      if (found >= 0) queued.delete(found);
      queued.push_back(end_value);
      if (queued.size() > MAX_VALUES) void'(queued.pop_front());
    end
  end

  // a copy can follow the last one by three fabric cycles, fewer than the four reads of a
  // snapshot through the bus, so a mix of two ends that lasts one copy is looked for here
  always @(negedge fabric_clk) begin
    bit known;
    shown = {status_stripes_ended, status_root_error, status_part_error, status_aborted, status_last_stalls,
             status_last_count};
    if (fabric_reset !== 1'b0 || $isunknown(shown)) begin
      previous = shown;
    end else if (shown !== previous) begin
      copies++;
      known = 1'b0;
      foreach (queued[i])
        if (queued[i] === shown[42:0]) known = 1'b1;
      if (!known && mixes < 4)
        $display("STATUS-ENDS: fields monitor FAIL: count %0d shown with aborted %b, part error %b, root error %b, LAST_COUNT %0d, LAST_STALLS %0d, which no queued end had (%0.3f ns)",
                 status_stripes_ended, status_aborted, status_part_error, status_root_error, status_last_count,
                 status_last_stalls, $realtime);
      if (!known) mixes++;
      previous = shown;
    end
  end

  final begin
    $display("STATUS-ENDS: fields monitor checked %0d copies, %0d showed no queued end", copies, mixes);
    if (mixes != 0) $error("%0d copies showed no queued end", mixes);
  end

endmodule

// RTL runs only, since the routed netlist has no status_sync
bind status_sync status_ends_fields_monitor u_status_ends_fields_monitor (.*);
