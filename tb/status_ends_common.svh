  // the including bench sets BENCH_NAME ahead of this file, and its cases call
  // case_begin, check and case_end
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real CORE_DRIVE_NS = 0.020;
  localparam real FABRIC_DRIVE_NS = 0.050;
  localparam int WAIT_LIMIT = 40;
  localparam int MAX_TRANSFERS = 256;
  localparam int MAX_READS = 16384;
  localparam int MAX_ENDS = 1024;
  localparam int MAX_REASONS = 6;

  localparam logic [15:0] REG_CONTROL = 16'h004;
  localparam logic [15:0] REG_COMMIT = 16'h008;
  localparam logic [15:0] REG_STATUS = 16'h00C;
  localparam logic [15:0] REG_STRIPE = 16'h010;
  localparam logic [15:0] REG_THRESHOLD = 16'h014;
  localparam logic [15:0] REG_BIAS = 16'h018;
  localparam logic [15:0] REG_LAST_COUNT = 16'h020;
  localparam logic [15:0] REG_LAST_STALLS = 16'h024;
  localparam logic [15:0] REG_STAGING = 16'h100;

  localparam logic [63:0] RESET_BEAT = 64'hC000_0000_0000_0000;

  // the stripe of both benches, level 5. every filter cell is committed as zero, so
  // that each score is its component's bias and every root position passes twice
  localparam int WIDTH = 4;
  localparam int HEIGHT = 2;
  localparam logic [31:0] STRIPE_WORD = {12'd0, 4'd5, 8'(HEIGHT), 1'b0, 7'(WIDTH)};
  localparam logic [31:0] BIAS_WORD = 32'h0020_0010;
  localparam logic [31:0] THRESHOLD_WORD = 32'h0000_0001;

  // a stripe end as the status registers show it:
  // {root error, part error, aborted, stalls, count}
  typedef logic [42:0] record_t;

  localparam record_t RESET_RECORD = {1'b0, 1'b0, 1'b1, 24'd0, 16'd0};

  // ports

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;

  logic [63:0] part_tdata = '0;
  logic        part_tvalid = 1'b0;
  logic        part_tlast = 1'b0;
  logic        part_tuser = 1'b0;
  logic        part_tready;
  logic [63:0] root_tdata = '0;
  logic        root_tvalid = 1'b0;
  logic        root_tlast = 1'b0;
  logic        root_tuser = 1'b0;
  logic        root_tready;

  logic [63:0] detect_tdata;
  logic        detect_tvalid;
  logic        detect_tlast;
  logic        detect_tready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  dpm_scorer dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .part_tdata    (part_tdata),
    .part_tvalid   (part_tvalid),
    .part_tlast    (part_tlast),
    .part_tuser    (part_tuser),
    .part_tready   (part_tready),
    .root_tdata    (root_tdata),
    .root_tvalid   (root_tvalid),
    .root_tlast    (root_tlast),
    .root_tuser    (root_tuser),
    .root_tready   (root_tready),
    .detect_tdata  (detect_tdata),
    .detect_tvalid (detect_tvalid),
    .detect_tlast  (detect_tlast),
    .detect_tready (detect_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // period and verdicts

  real    core_period_ns = 0.0;
  longint core_period_ps = 0;
  real    core_low_ns = 0.0;
  real    fabric_phase_ps = 377.3;

  string case_name = "";
  bit    case_failed = 1'b0;
  int    case_reasons = 0;
  int    cases_run = 0;
  int    cases_failed = 0;

  task automatic case_begin(input string name);
    case_name = name;
    case_failed = 1'b0;
    case_reasons = 0;
    cases_run++;
  endtask

  function automatic void check(input bit condition, input string text);
    if (condition) return;
    if (case_reasons < MAX_REASONS)
      $display("%s: case %s at %0d ps FAIL: %s (%0.3f ns)", BENCH_NAME, case_name, core_period_ps, text, $realtime);
    case_reasons++;
    case_failed = 1'b1;
  endfunction

  task automatic case_end();
    if (case_failed) cases_failed++;
    $display("%s: case %s at %0d ps %s", BENCH_NAME, case_name, core_period_ps, case_failed ? "FAIL" : "PASS");
  endtask

  // a failure after which the run cannot go on
  task automatic stop(input string text);
    $display("%s: case %s at %0d ps FAIL: %s (%0.3f ns)", BENCH_NAME, case_name, core_period_ps, text, $realtime);
    $display("%s FAIL", BENCH_NAME);
    $error("%s", text);
    $finish;
  endtask

  task automatic finish_run();
    if (cases_run == 0) stop("no cases ran");
    $display("%s: %0d of %0d cases failed at %0d ps", BENCH_NAME, cases_failed, cases_run, core_period_ps);
    if (cases_failed != 0) begin
      $display("%s FAIL", BENCH_NAME);
      $error("%0d cases failed", cases_failed);
    end else begin
      $display("%s PASS", BENCH_NAME);
    end
    $finish;
  endtask

  // clocks
  // core edges lie on whole picoseconds, and a phase with a fraction of a picosecond
  // keeps every fabric edge clear of them
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.0;
    if (!$value$plusargs("fabric_phase_ps=%f", fabric_phase_ps)) fabric_phase_ps = 377.3;
    core_period_ps = longint'(core_period_ns * 1000.0);
    if (core_period_ps > 0) begin
      high_ns = real'(core_period_ps / 2) / 1000.0;
      core_low_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
    end
  end

  initial begin
    #0;
    #(fabric_phase_ps / 1000.0);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_HALF_NS) fabric_clk = 1'b0;
      #(FABRIC_HALF_NS);
    end
  end

  // cycle c runs from core edge c to edge c + 1
  longint core_cycle = -1;

  always @(posedge core_clk) core_cycle++;

  function automatic real cycle_start_ns(input longint cycle);
    return core_low_ns + real'(cycle * core_period_ps) / 1000.0;
  endfunction

  function automatic real fabric_cycles_of(input real nanoseconds);
    return nanoseconds / (2.0 * FABRIC_HALF_NS);
  endfunction

  // drives land just after the edge that starts the named cycle, so that the
  // edge that ends it samples them
  task automatic to_cycle(input longint cycle);
    if (core_cycle > cycle) stop($sformatf("core cycle %0d has passed (now %0d)", cycle, core_cycle));
    while (core_cycle < cycle) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
    end
  endtask

  task automatic core_cycles(input int count);
    to_cycle(core_cycle + count);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
    #(FABRIC_DRIVE_NS);
  endtask

  // core_rst_n is sampled low by the edges that end cycles first to first + cycles - 1,
  // and the synchronized reset holds from cycle first + 2
  task automatic core_reset_pin(input longint first, input int cycles);
    to_cycle(first);
    core_rst_n = 1'b0;
    to_cycle(first + cycles);
    core_rst_n = 1'b1;
  endtask

  // feature streams, index 0 part and 1 root, one beat a cycle. a bad beat repeats
  // tuser inside the part stream
  int     stream_beat [0:1] = '{0, 0};
  bit     stream_on [0:1] = '{1'b0, 1'b0};
  bit     stream_taken [0:1] = '{1'b0, 1'b0};
  int     bad_beat = -1;
  longint bad_beat_cycle = -1;
  longint cycle_zero = -1;
  bit     armed = 1'b0;

  function automatic int stream_beats(input int port);
    if (port == 0) return 4 * WIDTH * HEIGHT;
    return 4 * ((WIDTH + 1) / 2) * ((HEIGHT + 1) / 2);
  endfunction

  // {tuser, tlast, tdata}
  function automatic logic [65:0] stream_value(input int port, input int beat);
    int width = port == 0 ? WIDTH : (WIDTH + 1) / 2;
    int cell_number = beat / 4;
    logic last = beat % 4 == 3 && cell_number % width == width - 1;
    logic first = beat == 0 || (port == 0 && beat == bad_beat);
    return {first, last, {8{8'(beat + 16 * port)}}};
  endfunction

  task automatic stream_present(input int port);
    logic [65:0] beat;
    if (!stream_on[port] || stream_beat[port] >= stream_beats(port)) begin
      if (port == 0) part_tvalid = 1'b0;
      else root_tvalid = 1'b0;
      return;
    end
    beat = stream_value(port, stream_beat[port]);
    if (port == 0) {part_tvalid, part_tuser, part_tlast, part_tdata} = {1'b1, beat};
    else {root_tvalid, root_tuser, root_tlast, root_tdata} = {1'b1, beat};
  endtask

  task automatic streams_off();
    stream_on = '{1'b0, 1'b0};
    stream_present(0);
    stream_present(1);
  endtask

  // detection port, judged between edges. a beat leaves at the edge that ends the
  // cycle in which it is valid, and was queued by the edge that started it
  bit          port_judged = 1'b0;
  int          ends_left = 0;
  int          detections_left = 0;
  logic [63:0] end_data [0:MAX_ENDS-1];
  longint      end_visible [0:MAX_ENDS-1];

  always @(negedge core_clk) begin
    if (port_judged) begin
      if ($isunknown({detect_tvalid, part_tready, root_tready})) begin
        check(1'b0, $sformatf("unknown tvalid or tready in core cycle %0d", core_cycle));
      end else if (detect_tvalid && detect_tready) begin
        if ($isunknown({detect_tlast, detect_tdata}))
          check(1'b0, $sformatf("unknown detection beat in core cycle %0d", core_cycle));
        else if (detect_tlast !== detect_tdata[63])
          check(1'b0, $sformatf("tlast %b with tdata %h", detect_tlast, detect_tdata));
        else if (detect_tdata[63]) begin
          if (ends_left >= MAX_ENDS) stop("too many end-of-stripe beats for the bench");
          end_data[ends_left] = detect_tdata;
          end_visible[ends_left] = core_cycle;
          ends_left++;
        end else begin
          detections_left++;
        end
      end
    end

    if (armed && part_tready === 1'b1) begin
      cycle_zero = core_cycle;
      armed = 1'b0;
    end
    if (part_tvalid && part_tready === 1'b1) begin
      stream_taken[0] = 1'b1;
      if (stream_beat[0] == bad_beat) bad_beat_cycle = core_cycle;
    end
    if (root_tvalid && root_tready === 1'b1) stream_taken[1] = 1'b1;
  end

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    for (int port = 0; port < 2; port++) begin
      if (stream_taken[port]) begin
        stream_taken[port] = 1'b0;
        stream_beat[port]++;
        stream_present(port);
      end
    end
  end

  // AHB-Lite master. queued transfers run back to back, each address phase over the
  // previous data phase, from just after a fabric edge
  logic        bus_write [0:MAX_TRANSFERS-1];
  logic [15:0] bus_address [0:MAX_TRANSFERS-1];
  logic [31:0] bus_data [0:MAX_TRANSFERS-1];
  logic [31:0] bus_read [0:MAX_TRANSFERS-1];
  logic        bus_response [0:MAX_TRANSFERS-1];
  realtime     bus_time [0:MAX_TRANSFERS-1];
  int          bus_count = 0;

  function automatic void queue_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    if (bus_count >= MAX_TRANSFERS) $fatal(1, "bus queue full");
    bus_write[bus_count] = write;
    bus_address[bus_count] = address;
    bus_data[bus_count] = data;
    bus_count++;
  endfunction

  task automatic run_bus();
    int issued = 0;
    int address_phase = -1;
    int data_phase = -1;
    int waits = 0;
    while (issued < bus_count || address_phase >= 0 || data_phase >= 0) begin
      if (address_phase < 0 && issued < bus_count) begin
        address_phase = issued;
        issued++;
      end
      if (address_phase >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = bus_address[address_phase];
        ahb_hwrite = bus_write[address_phase];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (data_phase >= 0 && bus_write[data_phase]) ahb_hwdata = bus_data[data_phase];

      @(posedge fabric_clk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) stop("unknown hreadyout or hresp");
      if (data_phase >= 0) begin
        if (!ahb_hreadyout) begin
          waits++;
          if (waits > WAIT_LIMIT) stop($sformatf("transfer to 0x%03h held too long", bus_address[data_phase]));
        end else begin
          bus_read[data_phase] = ahb_hrdata;
          bus_response[data_phase] = ahb_hresp;
          bus_time[data_phase] = $realtime;
          waits = 0;
          data_phase = -1;
        end
      end
      if (ahb_hreadyout && address_phase >= 0) begin
        data_phase = address_phase;
        address_phase = -1;
      end
      #(FABRIC_DRIVE_NS);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bus_count = 0;
    queue_transfer(1'b1, address, data);
    run_bus();
    if (bus_response[0] !== 1'b0) stop($sformatf("write of %h to 0x%03h got ERROR", data, address));
    bus_count = 0;
  endtask

  // status reads
  logic [31:0] status_value [0:MAX_READS-1];
  realtime     status_time [0:MAX_READS-1];
  int          status_reads = 0;
  record_t     snapshot_record [0:MAX_READS-1];
  logic [7:0]  snapshot_count [0:MAX_READS-1];
  realtime     snapshot_time [0:MAX_READS-1];
  int          snapshots = 0;
  logic [15:0] field_address [0:MAX_READS-1];
  logic [31:0] field_value [0:MAX_READS-1];
  realtime     field_time [0:MAX_READS-1];
  int          field_reads = 0;
  bit          status_only = 1'b0;
  bit          trace_reads = 1'b0;

  initial if (!$value$plusargs("trace_reads=%b", trace_reads)) trace_reads = 1'b0;

  function automatic record_t record_of(input logic [31:0] status, input logic [31:0] count,
                                        input logic [31:0] stalls);
    return {status[6], status[5], status[4], stalls[23:0], count[15:0]};
  endfunction

  function automatic string record_text(input record_t record);
    return $sformatf("aborted %b, part error %b, root error %b, LAST_COUNT %0d, LAST_STALLS %0d",
                     record[40], record[41], record[42], record[15:0], record[39:16]);
  endfunction

  function automatic void note_status(input logic [31:0] value, input realtime time_ns);
    if (status_reads >= MAX_READS) $fatal(1, "too many status reads for the bench");
    check(!$isunknown(value), $sformatf("STATUS reads %h", value));
    check(value[31:16] === 16'd0 && value[7] === 1'b0 && value[3:2] === 2'b00,
          $sformatf("STATUS reads %h: bits outside 0, 1, 4 to 6 and 15:8 set", value));
    status_value[status_reads] = value;
    status_time[status_reads] = time_ns;
    status_reads++;
  endfunction

  // one round of reads, STATUS then LAST_COUNT, LAST_STALLS and STATUS again the
  // given times, back to back. where two STATUS reads agree no copy landed between
  // them, and the reads between them are kept as a snapshot
  task automatic read_round(input int triples = 10);
    bus_count = 0;
    if (status_only) begin
      repeat (MAX_TRANSFERS) queue_transfer(1'b0, REG_STATUS, '0);
    end else begin
      queue_transfer(1'b0, REG_STATUS, '0);
      repeat (triples) begin
        queue_transfer(1'b0, REG_LAST_COUNT, '0);
        queue_transfer(1'b0, REG_LAST_STALLS, '0);
        queue_transfer(1'b0, REG_STATUS, '0);
      end
    end
    run_bus();
    for (int i = 0; i < bus_count; i++)
      if (bus_response[i] !== 1'b0) stop($sformatf("read of 0x%03h got ERROR", bus_address[i]));
    for (int i = 0; i < bus_count; i++) begin
      if (bus_address[i] == REG_STATUS) note_status(bus_read[i], bus_time[i]);
      if (field_reads >= MAX_READS) $fatal(1, "too many reads for the bench");
      field_address[field_reads] = bus_address[i];
      field_value[field_reads] = bus_read[i];
      field_time[field_reads] = bus_time[i];
      field_reads++;
    end
    if (trace_reads)
      for (int i = 0; i < bus_count; i++)
        $display("read 0x%03h %h at %0.3f ns", bus_address[i], bus_read[i], bus_time[i]);
    if (!status_only) begin
      for (int i = 0; i + 3 < bus_count; i += 3) begin
        check(!$isunknown({bus_read[i + 1], bus_read[i + 2]}) && bus_read[i + 1][31:16] === 16'd0 &&
              bus_read[i + 2][31:24] === 8'd0,
              $sformatf("LAST_COUNT reads %h, LAST_STALLS %h", bus_read[i + 1], bus_read[i + 2]));
        if (bus_read[i][15:4] === bus_read[i + 3][15:4]) begin
          if (snapshots >= MAX_READS) $fatal(1, "too many snapshots for the bench");
          snapshot_record[snapshots] = record_of(bus_read[i], bus_read[i + 1], bus_read[i + 2]);
          snapshot_count[snapshots] = bus_read[i][15:8];
          snapshot_time[snapshots] = bus_time[i];
          snapshots++;
        end
      end
    end
    bus_count = 0;
  endtask

  // rounds until the flag rises and for the given fabric cycles after it
  task automatic watch_until(ref bit done, input int after_cycles);
    realtime watch_end;
    while (!done) read_round();
    watch_end = $realtime + after_cycles * 2.0 * FABRIC_HALF_NS;
    while ($realtime < watch_end) read_round();
  endtask

  // the last snapshot, from reads that must agree
  task automatic final_snapshot(output record_t record, output logic [7:0] count);
    bit saved = status_only;
    status_only = 1'b0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int kept = snapshots;
      read_round(1);
      if (snapshots > kept) begin
        record = snapshot_record[snapshots - 1];
        count = snapshot_count[snapshots - 1];
        status_only = saved;
        return;
      end
    end
    stop("STATUS changed in four rounds of reads in a row");
  endtask

  // set-up

  // both reset pins low together, as at power-up; the core is released four fabric
  // cycles after the fabric, so its aborted end-of-stripe beat is counted
  task automatic power_up();
    port_judged = 1'b0;
    streams_off();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(8);
    fabric_rst_n = 1'b1;
    fabric_cycles(4);
    core_cycles(1);
    core_rst_n = 1'b1;
    core_cycles(1);
    port_judged = 1'b1;
  endtask

  task automatic configure();
    bus_count = 0;
    queue_transfer(1'b1, REG_STRIPE, STRIPE_WORD);
    queue_transfer(1'b1, REG_BIAS, BIAS_WORD);
    queue_transfer(1'b1, REG_THRESHOLD, THRESHOLD_WORD);
    queue_transfer(1'b0, REG_STRIPE, '0);
    queue_transfer(1'b0, REG_BIAS, '0);
    queue_transfer(1'b0, REG_THRESHOLD, '0);
    run_bus();
    for (int i = 0; i < 6; i++)
      if (bus_response[i] !== 1'b0) stop($sformatf("configuration transfer %0d got ERROR", i));
    if (bus_read[3] !== STRIPE_WORD || bus_read[4] !== BIAS_WORD || bus_read[5] !== THRESHOLD_WORD)
      stop($sformatf("configuration reads %h %h %h", bus_read[3], bus_read[4], bus_read[5]));
    bus_count = 0;
  endtask

  // every filter cell zero; the staging cell has no reset and is written first
  task automatic load_filters();
    for (int k = 0; k < 8; k++) write_register(REG_STAGING + 16'(4 * k), 32'd0);
    for (int index = 0; index < 512; index++) write_register(REG_COMMIT, index);
  endtask

  // the stripe's beats wait at both inputs before the start, so that the first of
  // each is taken in cycle 0, the first cycle with tready high
  task automatic start_stripe(input int bad);
    bad_beat = bad;
    bad_beat_cycle = -1;
    stream_beat = '{0, 0};
    stream_taken = '{1'b0, 1'b0};
    stream_on = '{1'b1, 1'b1};
    stream_present(0);
    stream_present(1);
    cycle_zero = -1;
    armed = 1'b1;
    write_register(REG_CONTROL, 32'd1);
    for (int i = 0; i < 16 && cycle_zero < 0; i++) core_cycles(1);
    if (cycle_zero < 0) stop("start got OKAY but part_tready never rose");
  endtask

  task automatic wait_ends(input int count, input int limit_cycles, input string what);
    for (int i = 0; i < limit_cycles && ends_left < count; i++) core_cycles(1);
    if (ends_left < count) stop($sformatf("%s: no end-of-stripe beat within %0d core cycles", what, limit_cycles));
  endtask

  // the power-up's own end, counted because the core is released after the fabric
  task automatic power_up_checked();
    record_t record;
    logic [7:0] count;
    int first = ends_left;
    power_up();
    wait_ends(first + 1, 20, "power-up");
    check(end_data[first] === RESET_BEAT, $sformatf("power-up end beat %h", end_data[first]));
    fabric_cycles(30);
    final_snapshot(record, count);
    check(count == 8'd1 && record == RESET_RECORD,
          $sformatf("after power-up STATUS bits 15:8 read %0d with %s", count, record_text(record)));
  endtask

  // ends of a case, in the order in which they were queued, and the judgement of the
  // reads taken meanwhile
  realtime case_end_time [0:MAX_ENDS-1];
  record_t case_end_record [0:MAX_ENDS-1];
  int      case_ends = 0;

  task automatic case_reads_begin();
    field_reads = 0;
    status_reads = 0;
    snapshots = 0;
    case_ends = 0;
  endtask

  function automatic void add_end(input realtime queued, input record_t record);
    case_end_time[case_ends] = queued;
    case_end_record[case_ends] = record;
    case_ends++;
  endfunction

  function automatic int queued_before(input realtime time_ns);
    int count = 0;
    for (int i = 0; i < case_ends; i++)
      if (case_end_time[i] < time_ns) count++;
    return count;
  endfunction

  function automatic int rise(input logic [7:0] count, input logic [7:0] base);
    return int'(count - base);
  endfunction

  function automatic bit field_matches(input logic [15:0] address, input logic [31:0] value, input record_t record);
    case (address)
      REG_STATUS: return value[6:4] == record[42:40];
      REG_LAST_COUNT: return value[15:0] == record[15:0];
      REG_LAST_STALLS: return value[23:0] == record[39:16];
      default: return 1'b0;
    endcase
  endfunction

  // each kind of fault is reported at its first read
  task automatic judge(input logic [7:0] base_count, input record_t base_record, input logic [7:0] final_count,
                       input record_t final_record);
    int previous = 0;
    bit backward = 1'b0;
    bit ahead = 1'b0;
    bit unknown = 1'b0;
    for (int i = 0; i < status_reads; i++) begin
      int counted = rise(status_value[i][15:8], base_count);
      if (!backward && counted < previous) begin
        check(1'b0, $sformatf("STATUS bits 15:8 went from +%0d back to +%0d at %0.3f ns", previous, counted,
                              status_time[i]));
        backward = 1'b1;
      end
      if (!ahead && counted > queued_before(status_time[i])) begin
        check(1'b0, $sformatf("STATUS bits 15:8 at +%0d with %0d ends queued at %0.3f ns", counted,
                              queued_before(status_time[i]), status_time[i]));
        ahead = 1'b1;
      end
      previous = counted;
    end
    // each read alone shows a field of the last end shown before the case or of an
    // end queued since
    for (int i = 0; i < field_reads && !unknown; i++) begin
      bit known = field_matches(field_address[i], field_value[i], base_record);
      for (int e = 0; e < case_ends; e++)
        if (case_end_time[e] < field_time[i] && field_matches(field_address[i], field_value[i], case_end_record[e]))
          known = 1'b1;
      if (!known) begin
        check(1'b0, $sformatf("0x%03h reads %h at %0.3f ns, a field of no end queued by then", field_address[i],
                              field_value[i], field_time[i]));
        unknown = 1'b1;
      end
    end
    for (int i = 0; i < snapshots && !unknown; i++) begin
      bit known = snapshot_record[i] == base_record;
      for (int e = 0; e < case_ends; e++)
        if (case_end_time[e] < snapshot_time[i] && snapshot_record[i] == case_end_record[e]) known = 1'b1;
      if (!known) begin
        check(1'b0, $sformatf("reads at %0.3f ns show %s, which no end queued by then had", snapshot_time[i],
                              record_text(snapshot_record[i])));
        unknown = 1'b1;
      end
    end
    check(rise(final_count, base_count) == case_ends,
          $sformatf("STATUS bits 15:8 rose by %0d, %0d ends queued", rise(final_count, base_count), case_ends));
    if (case_ends > 0)
      check(final_record == case_end_record[case_ends - 1],
            $sformatf("the fields show %s, the last end had %s", record_text(final_record),
                      record_text(case_end_record[case_ends - 1])));
  endtask

  // when each end reaches STATUS, from the reads of the case. a read shows the register
  // as it stands in its data phase, so where the read before came one fabric cycle
  // earlier, the register changed at the edge that started the first read's data phase
  task automatic figures(input string label, input logic [7:0] base_count);
    realtime changed [0:MAX_ENDS-1];
    bit      exact [0:MAX_ENDS-1];
    real     smallest = 1.0e9;
    real     largest = 0.0;
    real     gap;
    for (int e = 0; e < case_ends; e++) begin
      changed[e] = -1.0;
      exact[e] = 1'b0;
      for (int i = 0; i < status_reads && changed[e] < 0.0; i++) begin
        if (rise(status_value[i][15:8], base_count) > e) begin
          changed[e] = status_time[i] - 2.0 * FABRIC_HALF_NS;
          exact[e] = i > 0 && fabric_cycles_of(status_time[i] - status_time[i - 1]) < 1.5;
        end
      end
      if (changed[e] < 0.0) continue;
      $display("FIGURE %s at %0d ps: end %0d queued at %0.3f ns, in STATUS from %0.3f ns, %0.2f fabric cycles later%s",
               label, core_period_ps, e + 1, case_end_time[e], changed[e], fabric_cycles_of(changed[e] - case_end_time[e]),
               exact[e] ? "" : " or less, after a pause in the reads");
      if (e > 0 && exact[e - 1] && exact[e]) begin
        gap = fabric_cycles_of(changed[e] - changed[e - 1]);
        if (gap < smallest) smallest = gap;
        if (gap > largest) largest = gap;
      end
    end
    if (case_ends > 1 && changed[case_ends - 1] >= 0.0 && smallest <= largest)
      $display("FIGURE %s at %0d ps: ends reach STATUS %0.2f to %0.2f fabric cycles apart, the last %0.2f fabric cycles after it was queued%s",
               label, core_period_ps, smallest, largest, fabric_cycles_of(changed[case_ends - 1] - case_end_time[case_ends - 1]),
               exact[case_ends - 1] ? "" : " or less, after a pause in the reads");
  endtask
