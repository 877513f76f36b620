module status_end_burst_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH_NAME = "STATUS-ENDS";

  `include "status_ends_common.svh"

  localparam int RESET_CYCLES = 3;
  localparam int RESET_SPACING = 6;
  localparam int WAIT_FABRIC_CYCLES = 400;
  localparam real WATCHDOG_NS = 400000.0;

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not end");
  end

  function automatic void parse_list(input string text, ref int values [$]);
    int value = -1;
    values = {};
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + (text[i] - "0");
      end else if (value >= 0) begin
        values.push_back(value);
        value = -1;
      end
    end
  endfunction

  typedef enum {FROM_IDLE, AFTER_STRIPE, THEN_ABORT} mode_t;

  bit filters_loaded = 1'b0;

  // the stripe alone, for the cycle of its end beat and what STATUS shows of it; a bad
  // beat at 1 aborts it at its second beat
  task automatic reference_stripe(input int bad, inout logic [7:0] count, output record_t record,
                                  output logic [63:0] data, output longint queued);
    logic [7:0] after;
    int first = ends_left;
    start_stripe(bad);
    wait_ends(first + 1, 20000, "stripe");
    queued = end_visible[first] - 1 - cycle_zero;
    data = end_data[first];
    fabric_cycles(30);
    final_snapshot(record, after);
    streams_off();
    check(rise(after, count) == 1, $sformatf("STATUS bits 15:8 rose by %0d for one stripe end", rise(after, count)));
    count = after;
    check(data[63:62] == {1'b1, bad >= 0} && data[19:16] == 4'd5, $sformatf("stripe end beat %h", data));
    check(record[42:40] == {1'b0, bad >= 0, bad >= 0} && record[15:0] == data[15:0],
          $sformatf("stripe end beat %h read as %s", data, record_text(record)));
  endtask

  // core resets of three cycles, each pin fall in the cycle in which the previous
  // reset's aborted end-of-stripe beat shows, so the ends are queued six core cycles
  // (about two fabric cycles) apart. they start from idle, or just behind a stripe's
  // end beat, or are followed by a stripe that a framing error aborts at once, so that
  // the last end differs from the others
  task automatic burst_case(input int count, input mode_t mode, input int read_offset = 0);
    record_t     base_record;
    record_t     final_record;
    record_t     stripe_record;
    logic [7:0]  base_count;
    logic [7:0]  final_count;
    logic [63:0] stripe_data;
    longint      stripe_end = -1;
    longint      first_fall;
    longint      last_rise;
    int          first;
    bit          burst_over = 1'b0;
    bit          done = 1'b0;
    string       label;

    case (mode)
      AFTER_STRIPE: label = $sformatf("burst %0d after a stripe end, reads from +%0d", count, read_offset);
      THEN_ABORT: label = $sformatf("burst %0d then an aborted stripe", count);
      default: label = $sformatf("burst %0d", count);
    endcase
    case_begin(label);
    power_up_checked();
    final_snapshot(base_record, base_count);
    if (mode == AFTER_STRIPE && !filters_loaded) begin
      load_filters();
      filters_loaded = 1'b1;
    end
    if (mode != FROM_IDLE) begin
      configure();
      reference_stripe(mode == THEN_ABORT ? 1 : -1, base_count, stripe_record, stripe_data, stripe_end);
      base_record = stripe_record;
    end

    case_reads_begin();
    first = ends_left;
    if (mode == AFTER_STRIPE) begin
      start_stripe(-1);
      first_fall = cycle_zero + stripe_end + 1;
      fabric_cycles(read_offset);
    end else begin
      core_cycles(4);
      first_fall = core_cycle + 20;
    end
    last_rise = first_fall + RESET_SPACING * (count - 1) + RESET_CYCLES;
    fork
      begin
        for (int i = 0; i < count; i++) core_reset_pin(first_fall + RESET_SPACING * i, RESET_CYCLES);
        // the last reset's aborted beat leaves at edge 4 after the release, and a start
        // is accepted only once the FIFO is empty
        to_cycle(last_rise + 4);
        burst_over = 1'b1;
        if (mode != THEN_ABORT) done = 1'b1;
      end
    join_none
    if (mode == THEN_ABORT) begin
      watch_until(burst_over, 0);
      start_stripe(1);
      wait_ends(first + count + 1, 200, "aborted stripe");
      done = 1'b1;
    end
    watch_until(done, WAIT_FABRIC_CYCLES);
    final_snapshot(final_record, final_count);
    streams_off();

    // the port: the stripe's end where it was due, one aborted beat per reset, and the
    // aborted stripe's end
    if (mode == AFTER_STRIPE) begin
      check(ends_left > first && end_data[first] === stripe_data && end_visible[first] == cycle_zero + stripe_end + 1,
            "the stripe's end beat did not leave as in the first run");
      if (ends_left > first) add_end(cycle_start_ns(end_visible[first]), stripe_record);
      first++;
    end
    check(ends_left - first == count + (mode == THEN_ABORT),
          $sformatf("%0d end beats left for %0d core resets", ends_left - first, count));
    for (int e = first; e < first + count && e < ends_left; e++) begin
      longint due = first_fall + RESET_SPACING * (e - first) + RESET_CYCLES + 3;
      check(end_data[e] === RESET_BEAT && end_visible[e] == due,
            $sformatf("end beat %0d: %h in cycle %0d, expected %h in cycle %0d", e - first, end_data[e], end_visible[e],
                      RESET_BEAT, due));
      add_end(cycle_start_ns(end_visible[e]), RESET_RECORD);
    end
    if (mode == THEN_ABORT && ends_left == first + count + 1) begin
      check(end_data[first + count] === stripe_data && end_visible[first + count] == cycle_zero + stripe_end + 1,
            "the aborted stripe's end beat did not leave as in the first run");
      add_end(cycle_start_ns(end_visible[first + count]), stripe_record);
    end

    judge(base_count, base_record, final_count, final_record);
    $display("%s: case %s at %0d ps: %0d end beats left, STATUS bits 15:8 rose by %0d, fields %s", BENCH_NAME, label,
             core_period_ps, case_ends, rise(final_count, base_count), record_text(final_record));
    figures(label, base_count);
    case_end();
  endtask

  initial begin
    string text;
    int    bursts [$];
    int    after_stripe [$];
    int    then_abort [$];

    #0.001;
    if (core_period_ps <= 0) stop("no core period, give +period_ns");
    if (!$value$plusargs("bursts=%s", text)) text = "4,9,10,12,24,30";
    parse_list(text, bursts);
    if (!$value$plusargs("after_stripe=%s", text)) text = "12,30";
    parse_list(text, after_stripe);
    if (!$value$plusargs("then_abort=%s", text)) text = "4,12,30";
    parse_list(text, then_abort);
    if (!$value$plusargs("status_only=%b", status_only)) status_only = 1'b0;
    $display("%s: core period %0d ps, fabric period 2500 ps, fabric phase %0.1f ps", BENCH_NAME, core_period_ps,
             fabric_phase_ps);

    foreach (bursts[i]) burst_case(bursts[i], FROM_IDLE);
    foreach (then_abort[i]) burst_case(then_abort[i], THEN_ABORT);

    // a snapshot takes four reads, so the reads start at each of three fabric cycles in
    // turn, and in one of them a stretch of four cycles between copies is read whole
    foreach (after_stripe[i])
      for (int offset = 0; offset < 3; offset++) burst_case(after_stripe[i], AFTER_STRIPE, offset);
    finish_run();
  end

endmodule
