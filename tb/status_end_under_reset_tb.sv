module status_end_under_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH_NAME = "STATUS-ENDS";

  `include "status_ends_common.svh"

  localparam int BAD_BEAT = 18;
  localparam int RESET_CYCLES = 4;
  localparam int AFTER_FABRIC_CYCLES = 30;
  localparam real WATCHDOG_NS = 400000.0;

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not end");
  end

  // stripe cycles that queue the end beat of the whole stripe and of the stripe
  // aborted at the bad beat, and what the status registers show for each
  longint      queued_cycle [0:1] = '{-1, -1};
  logic [63:0] beat_of [0:1];
  record_t     record_of_end [0:1];

  function automatic string kind_name(input bit abort);
    return abort ? "abort" : "end";
  endfunction

  // the stripe with no reset; the record is taken from the reads 30 fabric cycles later
  task automatic reference_case(input bit abort);
    record_t     base_record;
    record_t     final_record;
    logic [7:0]  base_count;
    logic [7:0]  final_count;
    int          first;
    int          detections;
    bit          done = 1'b0;
    logic [63:0] beat;

    case_begin($sformatf("%s without a reset", kind_name(abort)));
    final_snapshot(base_record, base_count);
    case_reads_begin();
    first = ends_left;
    detections = detections_left;
    start_stripe(abort ? BAD_BEAT : -1);
    fork
      begin
        wait_ends(first + 1, 20000, "stripe");
        done = 1'b1;
      end
    join_none
    watch_until(done, AFTER_FABRIC_CYCLES);
    final_snapshot(final_record, final_count);
    streams_off();

    beat = end_data[first];
    queued_cycle[abort] = end_visible[first] - 1 - cycle_zero;
    beat_of[abort] = beat;
    record_of_end[abort] = final_record;
    $display("%s: %s beat %h queued in stripe cycle %0d, read as %s", BENCH_NAME, kind_name(abort), beat,
             queued_cycle[abort], record_text(final_record));
    check(ends_left == first + 1, $sformatf("%0d end beats left", ends_left - first));
    check(beat[63:62] == {1'b1, abort} && beat[19:16] == 4'd5 && beat[61:20] == '0,
          $sformatf("end beat %h", beat));
    check(int'(beat[15:0]) == detections_left - detections,
          $sformatf("end beat count %0d after %0d detection beats", beat[15:0], detections_left - detections));
    if (!abort) check(beat[15:0] != 16'd0, "the whole stripe ended without a detection");
    if (abort) begin
      check(bad_beat_cycle >= 0 && queued_cycle[abort] == bad_beat_cycle - cycle_zero + 1,
            $sformatf("aborted end beat queued in stripe cycle %0d after a framing error in %0d", queued_cycle[abort],
                      bad_beat_cycle - cycle_zero));
      check(longint'(final_record[39:16]) <= bad_beat_cycle - cycle_zero + 1,
            $sformatf("LAST_STALLS %0d after a framing error in stripe cycle %0d", final_record[39:16],
                      bad_beat_cycle - cycle_zero));
    end
    check(final_record[42:40] == {1'b0, abort, abort} && final_record[15:0] == beat[15:0],
          $sformatf("end beat %h read as %s", beat, record_text(final_record)));
    add_end(cycle_start_ns(end_visible[first]), final_record);
    judge(base_count, base_record, final_count, final_record);
    case_end();
  endtask

  // the same stripe, with a core reset whose synchronized level holds from the cycle
  // of the end beat's push plus the offset
  task automatic reset_case(input bit abort, input int offset);
    record_t     base_record;
    record_t     final_record;
    logic [7:0]  base_count;
    logic [7:0]  final_count;
    int          first;
    bit          done = 1'b0;
    longint      due;
    longint      hold;
    longint      reset_end;
    string       label = $sformatf("%s, reset from E%s%0d", kind_name(abort), offset < 0 ? "-" : "+",
                                   offset < 0 ? -offset : offset);

    case_begin(label);
    final_snapshot(base_record, base_count);
    case_reads_begin();
    first = ends_left;

    // the pin falls two cycles ahead of the synchronized level, which can be sooner
    // than the start's transfer ends
    cycle_zero = -1;
    fork
      begin
        wait (cycle_zero >= 0);
        core_reset_pin(cycle_zero + queued_cycle[abort] + offset - 2, RESET_CYCLES);
        core_cycles(8);
        done = 1'b1;
      end
    join_none
    start_stripe(abort ? BAD_BEAT : -1);
    due = cycle_zero + queued_cycle[abort];
    hold = due + offset;
    reset_end = hold - 2 + RESET_CYCLES + 3;
    watch_until(done, AFTER_FABRIC_CYCLES);
    final_snapshot(final_record, final_count);
    streams_off();

    // the end beat is queued only in a cycle free of the reset, and can leave only
    // if the reset holds from two cycles after it or later; the reset's own aborted
    // beat follows its release
    if (offset >= 2) begin
      check(ends_left > first && end_data[first] === beat_of[abort] && end_visible[first] == due + 1,
            "the stripe's end beat did not leave as it did without a reset");
      if (ends_left > first) first++;
    end
    check(ends_left == first + 1 && end_data[first] === RESET_BEAT && end_visible[first] == reset_end,
          $sformatf("expected the reset's aborted beat alone in cycle %0d, %0d end beats left, the first %h in cycle %0d",
                    reset_end, ends_left - first, end_data[first], end_visible[first]));
    if (offset >= 1) add_end(cycle_start_ns(due + 1), record_of_end[abort]);
    add_end(cycle_start_ns(reset_end), RESET_RECORD);

    judge(base_count, base_record, final_count, final_record);
    $display("%s: case %s at %0d ps: STATUS bits 15:8 rose by %0d for %0d ends queued, fields %s", BENCH_NAME, label,
             core_period_ps, rise(final_count, base_count), case_ends, record_text(final_record));
    case_end();
  endtask

  initial begin
    #0.001;
    if (core_period_ps <= 0) stop("no core period, give +period_ns");
    $display("%s: core period %0d ps, fabric period 2500 ps, fabric phase %0.1f ps", BENCH_NAME, core_period_ps,
             fabric_phase_ps);

    case_begin("power-up");
    power_up_checked();
    load_filters();
    configure();
    case_end();

    reference_case(1'b0);
    reference_case(1'b1);
    for (int abort = 0; abort < 2; abort++)
      for (int offset = -2; offset <= 2; offset++) reset_case(abort[0], offset);
    finish_run();
  end

endmodule
