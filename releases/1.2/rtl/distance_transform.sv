module distance_transform (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         macro_test_enable,
  input  logic         stripe_start,
  input  logic         stripe_abort,
  input  logic [6:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic [35:0]  cfg_anchor_x,
  input  logic [26:0]  cfg_anchor_y,
  input  logic [287:0] cfg_cost,
  input  logic [8:0]   cfg_mask0,
  input  logic [8:0]   cfg_mask1,
  input  logic         resp_valid,
  input  logic         resp_root,
  input  logic [3:0]   resp_index,
  input  logic [5:0]   resp_x,
  input  logic [7:0]   resp_y,
  input  logic [15:0]  resp_value,
  output logic         contrib_valid,
  output logic [4:0]   contrib_u,
  output logic [6:0]   contrib_v,
  output logic [1:0]   contrib_components,
  output logic [15:0]  contrib_value,
  output logic [7:0]   closed_rows
);

  localparam int PARTS = 9;

  // a job that starts in cycle J issues from J + 2 to J + 9(k + 1) + 1. counting from its last issue
  // cycle, closed_rows is loaded 22 cycles later, so the sweep sees the new count in cycle
  // J + 9(k + 1) + 24 exactly, and the row word is requested 6 cycles later, after the job's last
  // read and before the next job's first read.
  localparam logic [4:0] CLOSE_DELAY = 5'd22;
  localparam logic [2:0] WRITE_DELAY = 3'd6;

  function automatic logic [3:0] modulo_nine(input logic [5:0] value);
    return 4'(value % 6'd9);
  endfunction

  logic flush;
  logic running;

  assign flush = reset || stripe_start || stripe_abort;

  always_ff @(posedge clk) begin
    if (reset || stripe_abort)
      running <= 1'b0;
    else if (stripe_start)
      running <= 1'b1;
  end

  // stripe geometry
  logic [5:0] root_width;
  logic [7:0] root_height;
  logic [7:0] last_row;

  always_ff @(posedge clk) begin
    root_width <= 6'((cfg_width + 7'd1) >> 1);
    root_height <= 8'(({1'b0, cfg_height} + 9'd1) >> 1);
    last_row <= cfg_height - 8'd1;
  end

  // per-part configuration
  logic [7:0] cost_a [PARTS];
  logic [7:0] cost_b [PARTS];
  logic [7:0] cost_c [PARTS];
  logic [7:0] cost_d [PARTS];
  logic [3:0] anchor_x [PARTS];
  logic [2:0] anchor_y [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_config
    assign cost_a[part] = cfg_cost[32*part +: 8];
    assign cost_b[part] = cfg_cost[32*part+8 +: 8];
    assign cost_c[part] = cfg_cost[32*part+16 +: 8];
    assign cost_d[part] = cfg_cost[32*part+24 +: 8];
    assign anchor_x[part] = cfg_anchor_x[4*part +: 4];
    assign anchor_y[part] = cfg_anchor_y[3*part +: 3];
  end

  // response register, placed at the transform
  logic        response_valid;
  logic        response_root;
  logic [3:0]  response_part;
  logic [5:0]  response_x;
  logic [7:0]  response_y;
  logic [15:0] response_value;

  always_ff @(posedge clk) begin
    if (flush)
      response_valid <= 1'b0;
    else
      response_valid <= running && resp_valid;
  end

  always_ff @(posedge clk) begin
    if (resp_valid) begin
      response_root <= resp_root;
      response_part <= resp_index;
      response_x <= resp_x;
      response_y <= resp_y;
      response_value <= resp_value;
    end
  end

  // window of the last nine positions
  logic [3:0]       window_column;
  logic [8:0][15:0] window_values;

  response_window u_window (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_enable(response_valid && !response_root),
    .write_column(modulo_nine(response_x)),
    .write_part(response_part),
    .write_value(response_value),
    .read_column(window_column),
    .read_values(window_values)
  );

  // job control
  logic       busy;
  logic [6:0] step;
  logic [7:0] row;
  logic       row_is_last;
  logic       column_valid;
  logic [5:0] column;
  logic [2:0] row_count;
  logic [7:0] out_row;
  logic [2:0] pass;
  logic [3:0] offset;
  logic       phase_a;
  logic       pass_end;
  logic       last_pass;
  logic       tail_follows;
  logic       tail_pending;
  logic       closes_rows;

  function automatic logic [10:0] job_shape(input logic has_column, input logic [7:0] job_row, input logic last);
    logic [2:0] count;
    logic [7:0] first;
    count = 3'd0;
    first = job_row - 8'd4;
    if (has_column) begin
      if (last) begin
        if (job_row < 8'd4) begin
          count = job_row[2:0] + 3'd1;
          first = 8'd0;
        end else begin
          count = 3'd5;
        end
      end else if (job_row >= 8'd4) begin
        count = 3'd1;
      end
    end
    return {count, first};
  endfunction

  logic        job_trigger;
  logic        root_trigger;
  logic        tail_start;
  logic        job_end;
  logic        job_load;
  logic [6:0]  load_step;
  logic [7:0]  load_row;
  logic        load_last;
  logic [10:0] trigger_shape;
  logic [10:0] tail_shape;
  logic [10:0] load_shape;

  assign job_trigger = response_valid && !response_root && response_part == 4'd8;
  assign job_end = busy && pass_end && last_pass;

  // when the row's last position is a root position, step W waits for its component-1 root response,
  // because the last steps can add to that position's own entry.
  assign root_trigger = response_valid && response_root && response_part[0] && {1'b0, response_x} == cfg_width - 7'd1;
  assign tail_start = (root_trigger && (!busy || job_end)) || (tail_pending && job_end);
  assign job_load = job_trigger || (job_end && tail_follows) || tail_start;
  assign load_step = job_trigger ? {1'b0, response_x} : step + 7'd1;
  assign load_row = job_trigger ? response_y : row;
  assign load_last = job_trigger ? response_y == last_row : row_is_last;
  assign trigger_shape = job_shape(response_x >= 6'd4, response_y, response_y == last_row);
  assign tail_shape = job_shape(step >= 7'd3, row, row_is_last);
  assign load_shape = job_trigger ? trigger_shape : tail_shape;

  always_ff @(posedge clk) begin
    if (flush)
      busy <= 1'b0;
    else if (job_load)
      busy <= 1'b1;
    else if (job_end)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (flush || tail_start)
      tail_pending <= 1'b0;
    else if (root_trigger)
      tail_pending <= 1'b1;
  end

  // job descriptor, loaded through its own gate
  logic job_clk;

  clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load || reset),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  // steps W-1 to W+2 are followed at once by the next step, unless W-1 is a root position
  always_ff @(posedge job_clk) begin
    step <= load_step;
    row <= load_row;
    row_is_last <= load_last;
    column_valid <= load_step >= 7'd4;
    column <= 6'(load_step - 7'd4);
    row_count <= load_shape[10:8];
    tail_follows <= (load_step >= cfg_width && load_step < cfg_width + 7'd3)
                    || (load_step + 7'd1 == cfg_width && !(cfg_width[0] && !load_row[0]));
    closes_rows <= load_step == cfg_width + 7'd3;
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      out_row <= load_shape[7:0];
      pass <= 3'd0;
      offset <= 4'd0;
      phase_a <= 1'b1;
      pass_end <= 1'b0;
      last_pass <= load_shape[10:8] == 3'd0;
    end else if (busy) begin
      pass_end <= offset == 4'd7;
      if (pass_end) begin
        offset <= 4'd0;
        pass <= pass + 3'd1;
        phase_a <= 1'b0;
        last_pass <= pass + 3'd1 == row_count;
        if (!phase_a)
          out_row <= out_row + 8'd1;
      end else begin
        offset <= offset + 4'd1;
      end
    end
  end

  // candidate of the issue cycle, positions kept biased by +4
  logic [6:0] biased_x;
  logic [8:0] biased_y;
  logic [5:0] candidate_x;
  logic [2:0] candidate_slot;
  logic       candidate_valid;
  logic       from_memory;
  logic       memory_read;

  assign biased_x = {1'b0, column} + {3'b0, offset};
  assign biased_y = {1'b0, out_row} + {5'b0, offset};
  assign candidate_x = 6'(biased_x - 7'd4);
  assign candidate_slot = 3'(biased_y - 9'd4);
  assign from_memory = biased_y < {1'b0, row} + 9'd4;

  always_comb begin
    if (phase_a)
      candidate_valid = busy && column_valid && biased_x >= 7'd4 && biased_x < cfg_width + 7'd4;
    else
      candidate_valid = busy && biased_y >= 9'd4 && biased_y < {1'b0, cfg_height} + 9'd4;
  end

  assign memory_read = candidate_valid && !phase_a && from_memory;

  // output position of the pass in flight
  logic [5:0] pass_column;
  logic [7:0] pass_row;

  always_ff @(posedge clk) begin
    if (busy && pass_end && !phase_a) begin
      pass_column <= column;
      pass_row <= out_row;
    end
  end

  // candidate control: 1 request, 2 address, 3 macro, 4 read data, 5 value, 6 candidate
  logic       stage1_valid;
  logic       stage1_candidate;
  logic       stage1_phase_a;
  logic       stage1_memory;
  logic       stage1_pair;
  logic [3:0] stage1_offset;
  logic [3:0] stage1_column;

  logic       stage2_valid;
  logic       stage2_candidate;
  logic       stage2_phase_a;
  logic       stage2_memory;
  logic       stage2_pair;
  logic [3:0] stage2_offset;
  logic [3:0] stage2_column;

  logic       stage3_valid;
  logic       stage3_candidate;
  logic       stage3_phase_a;
  logic       stage3_memory;
  logic       stage3_pair;
  logic [3:0] stage3_offset;
  logic [3:0] stage3_column;

  logic       stage4_valid;
  logic       stage4_candidate;
  logic       stage4_phase_a;
  logic       stage4_memory;
  logic       stage4_pair;
  logic [3:0] stage4_offset;
  logic [3:0] stage4_column;

  logic       stage5_valid;
  logic       stage5_candidate;
  logic       stage5_phase_a;
  logic       stage5_first;
  logic       stage5_last;

  logic       stage6_valid;
  logic       stage6_candidate;
  logic       stage6_phase_a;
  logic       stage6_first;
  logic       stage6_last;

  always_ff @(posedge clk) begin
    if (flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= busy;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_candidate <= candidate_valid;
    stage1_phase_a <= phase_a;
    stage1_memory <= from_memory;
    stage1_pair <= candidate_slot[2];
    stage1_offset <= offset;
    stage1_column <= modulo_nine(candidate_x);

    stage2_candidate <= stage1_candidate;
    stage2_phase_a <= stage1_phase_a;
    stage2_memory <= stage1_memory;
    stage2_pair <= stage1_pair;
    stage2_offset <= stage1_offset;
    stage2_column <= stage1_column;

    stage3_candidate <= stage2_candidate;
    stage3_phase_a <= stage2_phase_a;
    stage3_memory <= stage2_memory;
    stage3_pair <= stage2_pair;
    stage3_offset <= stage2_offset;
    stage3_column <= stage2_column;

    stage4_candidate <= stage3_candidate;
    stage4_phase_a <= stage3_phase_a;
    stage4_memory <= stage3_memory;
    stage4_pair <= stage3_pair;
    stage4_offset <= stage3_offset;
    stage4_column <= stage3_column;

    stage5_candidate <= stage4_candidate;
    stage5_phase_a <= stage4_phase_a;
    stage5_first <= stage4_offset == 4'd0;
    stage5_last <= stage4_offset == 4'd8;

    stage6_candidate <= stage5_candidate;
    stage6_phase_a <= stage5_phase_a;
    stage6_first <= stage5_first;
    stage6_last <= stage5_last;
  end

  assign window_column = stage4_column;

  // transform pairs
  logic [2:0]   write_timer;
  logic         write_request;
  logic [5:0]   write_column;
  logic [2:0]   write_slot;
  logic [152:0] row_word;

  always_ff @(posedge clk) begin
    if (flush)
      write_timer <= 3'd0;
    else if (job_end && column_valid)
      write_timer <= 3'd1;
    else if (write_timer == WRITE_DELAY)
      write_timer <= 3'd0;
    else if (write_timer != 3'd0)
      write_timer <= write_timer + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (job_end) begin
      write_column <= column;
      write_slot <= row[2:0];
    end
  end

  assign write_request = write_timer == WRITE_DELAY;

  // request register near the transform, address registers at the pair pins
  logic         request_valid;
  logic         request_write;
  logic         request_pair;
  logic [7:0]   request_address;

  always_ff @(posedge clk) begin
    if (flush)
      request_valid <= 1'b0;
    else
      request_valid <= memory_read || write_request;
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      request_write <= 1'b1;
      request_pair <= write_slot[2];
      request_address <= {write_slot[1:0], write_column};
    end else if (memory_read) begin
      request_write <= 1'b0;
      request_pair <= candidate_slot[2];
      request_address <= {candidate_slot[1:0], column};
    end
  end

  logic         pair0_enable;
  logic         pair1_enable;
  logic         pair0_write;
  logic         pair1_write;
  logic [7:0]   pair0_address;
  logic [7:0]   pair1_address;
  logic         pair0_read_done;
  logic         pair1_read_done;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] pair0_read_data;
  logic [255:0] pair1_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [152:0] pair0_word;
  logic [152:0] pair1_word;
  logic         pair0_read_clk;
  logic         pair1_read_clk;

  always_ff @(posedge clk) begin
    if (flush) begin
      pair0_enable <= 1'b0;
      pair1_enable <= 1'b0;
      pair0_write <= 1'b0;
      pair1_write <= 1'b0;
      pair0_read_done <= 1'b0;
      pair1_read_done <= 1'b0;
    end else begin
      pair0_enable <= request_valid && !request_pair;
      pair1_enable <= request_valid && request_pair;
      pair0_write <= request_valid && !request_pair && request_write;
      pair1_write <= request_valid && request_pair && request_write;
      pair0_read_done <= pair0_enable && !pair0_write;
      pair1_read_done <= pair1_enable && !pair1_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !request_pair)
      pair0_address <= request_address;
    if (request_valid && request_pair)
      pair1_address <= request_address;
  end

  sram_pair u_pair0 (
    .clk(clk),
    .test_enable(macro_test_enable),
    .chip_enable(pair0_enable),
    .write_enable(pair0_write),
    .address(pair0_address),
    .write_data({103'd0, row_word}),
    .read_data(pair0_read_data)
  );

  sram_pair u_pair1 (
    .clk(clk),
    .test_enable(macro_test_enable),
    .chip_enable(pair1_enable),
    .write_enable(pair1_write),
    .address(pair1_address),
    .write_data({103'd0, row_word}),
    .read_data(pair1_read_data)
  );

  // read data registers at the pair pins, loaded only after a read
  clock_gate u_pair0_read_gate (
    .clk(clk),
    .enable(pair0_read_done || reset),
    .test_enable(scan_en),
    .gated_clk(pair0_read_clk)
  );

  clock_gate u_pair1_read_gate (
    .clk(clk),
    .enable(pair1_read_done || reset),
    .test_enable(scan_en),
    .gated_clk(pair1_read_clk)
  );

  always_ff @(posedge pair0_read_clk)
    pair0_word <= pair0_read_data[152:0];

  always_ff @(posedge pair1_read_clk)
    pair1_word <= pair1_read_data[152:0];

  // deformation cost terms
  logic [11:0]        quadratic_term [PARTS];
  logic signed [10:0] linear_term [PARTS];
  logic               linear_negative;
  logic               term_clk;

  clock_gate u_term_gate (
    .clk(clk),
    .enable(stage3_valid || reset),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk)
    linear_negative <= stage3_offset < 4'd4;

  for (genvar part = 0; part < PARTS; part++) begin : g_term
    logic               term_phase_a;
    logic [7:0]         quadratic;
    logic signed [7:0]  linear;
    logic [11:0]        quadratic_next;
    logic signed [10:0] linear_next;

    // one copy of the phase flag per part, because a shared one drives 144 selects
    always_ff @(posedge clk)
      term_phase_a <= stage2_phase_a;

    assign quadratic = term_phase_a ? cost_a[part] : cost_c[part];
    assign linear = term_phase_a ? cost_b[part] : cost_d[part];

    // displacement is offset - 4
    always_comb begin
      case (stage3_offset)
        4'd0, 4'd8: quadratic_next = {quadratic, 4'd0};
        4'd1, 4'd7: quadratic_next = {1'b0, quadratic, 3'd0} + {4'd0, quadratic};
        4'd2, 4'd6: quadratic_next = {2'd0, quadratic, 2'd0};
        4'd3, 4'd5: quadratic_next = {4'd0, quadratic};
        default: quadratic_next = 12'd0;
      endcase

      case (stage3_offset)
        4'd0, 4'd8: linear_next = 11'(linear) <<< 2;
        4'd1, 4'd7: linear_next = (11'(linear) <<< 1) + 11'(linear);
        4'd2, 4'd6: linear_next = 11'(linear) <<< 1;
        4'd3, 4'd5: linear_next = 11'(linear);
        default: linear_next = 11'sd0;
      endcase
    end

    always_ff @(posedge term_clk) begin
      quadratic_term[part] <= quadratic_next;
      linear_term[part] <= linear_next;
    end
  end

  // candidate values and cost sums
  logic        value_clk;
  logic [16:0] value [PARTS];
  logic [13:0] cost [PARTS];

  clock_gate u_value_gate (
    .clk(clk),
    .enable(stage4_valid || reset),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_value
    logic [16:0] value_next;

    always_comb begin
      if (stage4_phase_a)
        value_next = 17'(signed'(window_values[part]));
      else if (!stage4_memory)
        value_next = row_word[17*part +: 17];
      else if (stage4_pair)
        value_next = pair1_word[17*part +: 17];
      else
        value_next = pair0_word[17*part +: 17];
    end

    always_ff @(posedge value_clk) begin
      value[part] <= value_next;
      if (linear_negative)
        cost[part] <= $signed({2'b0, quadratic_term[part]}) - 14'(linear_term[part]);
      else
        cost[part] <= $signed({2'b0, quadratic_term[part]}) + 14'(linear_term[part]);
    end
  end

  // candidates and running maximum
  logic        candidate_clk;
  logic        best_clk;
  logic        row_word_clk;
  logic        have_best;
  logic        take_candidate [PARTS];
  logic [16:0] candidate [PARTS];
  logic [16:0] best [PARTS];
  logic [16:0] best_next [PARTS];
  logic        row_word_load;
  logic        column_word_load;

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(stage5_valid || reset),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  clock_gate u_best_gate (
    .clk(clk),
    .enable(stage6_valid || reset),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  assign row_word_load = stage6_valid && stage6_last && stage6_phase_a;
  assign column_word_load = stage6_valid && stage6_last && !stage6_phase_a;

  clock_gate u_row_word_gate (
    .clk(clk),
    .enable(row_word_load || reset),
    .test_enable(scan_en),
    .gated_clk(row_word_clk)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_lane
    always_ff @(posedge candidate_clk)
      candidate[part] <= value[part] - 17'(signed'(cost[part]));

    assign take_candidate[part] = stage6_candidate && (stage6_first || !have_best || $signed(candidate[part]) > $signed(best[part]));
    assign best_next[part] = take_candidate[part] ? candidate[part] : best[part];

    always_ff @(posedge best_clk)
      best[part] <= best_next[part];

    always_ff @(posedge row_word_clk)
      row_word[17*part +: 17] <= best_next[part];
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      if (stage6_first)
        have_best <= stage6_candidate;
      else
        have_best <= have_best || stage6_candidate;
    end
  end

  // phase c: one part a cycle
  logic        column_word_clk;
  logic [15:0] column_word [PARTS];
  logic [5:0]  column_word_x;
  logic [7:0]  column_word_y;
  logic        part_active;
  logic [3:0]  part_index;

  clock_gate u_column_word_gate (
    .clk(clk),
    .enable(column_word_load || reset),
    .test_enable(scan_en),
    .gated_clk(column_word_clk)
  );

  // the maximum is never below -32768 because the zero displacement is always a candidate
  for (genvar part = 0; part < PARTS; part++) begin : g_column_word
    always_ff @(posedge column_word_clk) begin
      if (!best_next[part][16] && best_next[part][15])
        column_word[part] <= 16'h7fff;
      else
        column_word[part] <= best_next[part][15:0];
    end
  end

  always_ff @(posedge column_word_clk) begin
    column_word_x <= pass_column;
    column_word_y <= pass_row;
  end

  always_ff @(posedge clk) begin
    if (flush)
      part_active <= 1'b0;
    else if (column_word_load)
      part_active <= 1'b1;
    else if (part_index == 4'd8)
      part_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (column_word_load)
      part_index <= 4'd0;
    else if (part_active)
      part_index <= part_index + 4'd1;
  end

  logic [6:0] anchor_dx;
  logic [8:0] anchor_dy;
  logic       inside_x;
  logic       inside_y;
  logic       contributes;

  assign anchor_dx = {1'b0, column_word_x} - {3'd0, anchor_x[part_index]};
  assign anchor_dy = {1'b0, column_word_y} - {6'd0, anchor_y[part_index]};
  assign inside_x = !anchor_dx[6] && !anchor_dx[0] && anchor_dx[6:1] < root_width;
  assign inside_y = !anchor_dy[8] && !anchor_dy[0] && anchor_dy[8:1] < root_height && anchor_y[part_index] != 3'd7;
  assign contributes = part_active && inside_x && inside_y && (cfg_mask0[part_index] || cfg_mask1[part_index]);

  always_ff @(posedge clk) begin
    if (flush)
      contrib_valid <= 1'b0;
    else
      contrib_valid <= contributes;
  end

  always_ff @(posedge clk) begin
    contrib_u <= anchor_dx[5:1];
    contrib_v <= anchor_dy[7:1];
    contrib_components <= {cfg_mask1[part_index], cfg_mask0[part_index]};
    contrib_value <= column_word[part_index];
  end

  // closed root rows
  logic [4:0] close_timer;
  logic [7:0] close_value;

  always_ff @(posedge clk) begin
    if (flush)
      close_timer <= 5'd0;
    else if (job_end && closes_rows)
      close_timer <= 5'd1;
    else if (close_timer == CLOSE_DELAY)
      close_timer <= 5'd0;
    else if (close_timer != 5'd0)
      close_timer <= close_timer + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (job_end && closes_rows) begin
      if (row_is_last)
        close_value <= root_height;
      else if (row >= 8'd10)
        close_value <= {1'b0, row[7:1]} - 8'd4;
      else
        close_value <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      closed_rows <= 8'd0;
    else if (close_timer == CLOSE_DELAY)
      closed_rows <= close_value;
  end

endmodule
