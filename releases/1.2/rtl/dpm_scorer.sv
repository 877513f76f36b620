module dpm_scorer #(
  parameter int NUM_MACS = 32
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic [63:0] part_tdata,
  input  logic        part_tvalid,
  input  logic        part_tlast,
  input  logic        part_tuser,
  output logic        part_tready,

  input  logic [63:0] root_tdata,
  input  logic        root_tvalid,
  input  logic        root_tlast,
  input  logic        root_tuser,
  output logic        root_tready,

  output logic [63:0] detect_tdata,
  output logic        detect_tvalid,
  output logic        detect_tlast,
  input  logic        detect_tready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // macro clocks run on every edge in test mode and in scan shift
  logic macro_test_enable;

  assign macro_test_enable = scan_en || test_mode;

  // resets
  logic core_reset;
  logic fabric_reset;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  reset_synchronizer u_fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_n_pin (fabric_rst_n),
    .test_mode   (test_mode),
    .reset       (fabric_reset)
  );

  // the fabric reset pin seen from the core, where both resets together clear the
  // core's side of the start and status handshakes
  logic fabric_reset_core;

  reset_synchronizer u_fabric_reset_core_sync (
    .clk         (core_clk),
    .reset_n_pin (fabric_rst_n),
    .test_mode   (test_mode),
    .reset       (fabric_reset_core)
  );

  // fabric-side configuration registers
  logic [6:0]   reg_width;
  logic [7:0]   reg_height;
  logic [3:0]   reg_level;
  logic [3:0]   reg_shift;
  logic [15:0]  reg_threshold;
  logic [15:0]  reg_bias0;
  logic [15:0]  reg_bias1;
  logic [8:0]   reg_mask0;
  logic [8:0]   reg_mask1;
  logic [35:0]  reg_anchor_x;
  logic [26:0]  reg_anchor_y;
  logic [287:0] reg_cost;
  logic [255:0] staging_cell;
  logic [8:0]   commit_index;

  // register access between the slave and the register file
  logic [13:0]  register_index;
  logic         register_mapped;
  logic [31:0]  register_read_data;
  logic         register_write;
  logic [31:0]  register_write_data;
  logic         request_outstanding;
  logic         start_refused;
  logic         commit_refused;

  // handshakes and status, fabric side
  logic         start_request;
  logic         start_acknowledge_sync;
  logic         start_accepted_sync;
  logic         commit_request;
  logic         commit_acknowledge_sync;
  logic         commit_accepted_sync;
  logic         status_busy;
  logic         status_core_reset;
  logic         status_aborted;
  logic         status_part_error;
  logic         status_root_error;
  logic [7:0]   status_stripes_ended;
  logic [15:0]  status_last_count;
  logic [23:0]  status_last_stalls;

  ahb_slave u_ahb_slave (
    .clk                     (fabric_clk),
    .reset                   (fabric_reset),
    .hsel                    (ahb_hsel),
    .haddr                   (ahb_haddr),
    .htrans                  (ahb_htrans),
    .hwrite                  (ahb_hwrite),
    .hsize                   (ahb_hsize),
    .hwdata                  (ahb_hwdata),
    .hready                  (ahb_hready),
    .hreadyout               (ahb_hreadyout),
    .hrdata                  (ahb_hrdata),
    .hresp                   (ahb_hresp),
    .register_index          (register_index),
    .register_mapped         (register_mapped),
    .register_read_data      (register_read_data),
    .register_write          (register_write),
    .register_write_data     (register_write_data),
    .request_outstanding     (request_outstanding),
    .start_refused           (start_refused),
    .commit_refused          (commit_refused),
    .start_request           (start_request),
    .start_acknowledge_sync  (start_acknowledge_sync),
    .start_accepted_sync     (start_accepted_sync),
    .commit_request          (commit_request),
    .commit_acknowledge_sync (commit_acknowledge_sync),
    .commit_accepted_sync    (commit_accepted_sync)
  );

  config_registers u_config_registers (
    .clk                  (fabric_clk),
    .reset                (fabric_reset),
    .scan_en              (scan_en),
    .register_index       (register_index),
    .register_mapped      (register_mapped),
    .register_read_data   (register_read_data),
    .register_write       (register_write),
    .register_write_data  (register_write_data),
    .request_outstanding  (request_outstanding),
    .start_refused        (start_refused),
    .commit_refused       (commit_refused),
    .status_busy          (status_busy),
    .status_core_reset    (status_core_reset),
    .status_aborted       (status_aborted),
    .status_part_error    (status_part_error),
    .status_root_error    (status_root_error),
    .status_stripes_ended (status_stripes_ended),
    .status_last_count    (status_last_count),
    .status_last_stalls   (status_last_stalls),
    .reg_width            (reg_width),
    .reg_height           (reg_height),
    .reg_level            (reg_level),
    .reg_shift            (reg_shift),
    .reg_threshold        (reg_threshold),
    .reg_bias0            (reg_bias0),
    .reg_bias1            (reg_bias1),
    .reg_mask0            (reg_mask0),
    .reg_mask1            (reg_mask1),
    .reg_anchor_x         (reg_anchor_x),
    .reg_anchor_y         (reg_anchor_y),
    .reg_cost             (reg_cost),
    .commit_index         (commit_index),
    .staging_cell         (staging_cell)
  );

  // crossings
  logic         core_idle;
  logic         core_busy;
  logic         start_pulse;
  logic [6:0]   cfg_width;
  logic [7:0]   cfg_height;
  logic [3:0]   cfg_level;
  logic [3:0]   cfg_shift;
  logic [15:0]  cfg_threshold;
  logic [15:0]  cfg_bias0;
  logic [15:0]  cfg_bias1;
  logic [8:0]   cfg_mask0;
  logic [8:0]   cfg_mask1;
  logic [35:0]  cfg_anchor_x;
  logic [26:0]  cfg_anchor_y;
  logic [287:0] cfg_cost;
  logic         filter_write_valid;
  logic [8:0]   filter_write_index;
  logic [255:0] filter_write_data;

  config_sync u_config_sync (
    .fabric_clk             (fabric_clk),
    .fabric_reset           (fabric_reset),
    .start_request          (start_request),
    .start_acknowledge_sync (start_acknowledge_sync),
    .start_accepted_sync    (start_accepted_sync),
    .reg_width              (reg_width),
    .reg_height             (reg_height),
    .reg_level              (reg_level),
    .reg_shift              (reg_shift),
    .reg_threshold          (reg_threshold),
    .reg_bias0              (reg_bias0),
    .reg_bias1              (reg_bias1),
    .reg_mask0              (reg_mask0),
    .reg_mask1              (reg_mask1),
    .reg_anchor_x           (reg_anchor_x),
    .reg_anchor_y           (reg_anchor_y),
    .reg_cost               (reg_cost),
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .fabric_reset_core      (fabric_reset_core),
    .scan_en                (scan_en),
    .core_idle              (core_idle),
    .start_pulse            (start_pulse),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_level              (cfg_level),
    .cfg_shift              (cfg_shift),
    .cfg_threshold          (cfg_threshold),
    .cfg_bias0              (cfg_bias0),
    .cfg_bias1              (cfg_bias1),
    .cfg_mask0              (cfg_mask0),
    .cfg_mask1              (cfg_mask1),
    .cfg_anchor_x           (cfg_anchor_x),
    .cfg_anchor_y           (cfg_anchor_y),
    .cfg_cost               (cfg_cost)
  );

  filter_load_sync u_filter_load_sync (
    .fabric_clk              (fabric_clk),
    .fabric_reset            (fabric_reset),
    .commit_request          (commit_request),
    .commit_index            (commit_index),
    .staging_cell            (staging_cell),
    .commit_acknowledge_sync (commit_acknowledge_sync),
    .commit_accepted_sync    (commit_accepted_sync),
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .core_idle               (core_idle),
    .filter_write_valid      (filter_write_valid),
    .filter_write_index      (filter_write_index),
    .filter_write_data       (filter_write_data)
  );

  // stream inputs
  logic         stripe_abort;
  logic [7:0]   rows_done;
  logic         part_write;
  logic         part_write_pair;
  logic [7:0]   part_write_word;
  logic [255:0] part_write_data;
  logic [13:0]  part_cells_written;
  logic         part_error;
  logic         part_error_seen;
  logic         root_write;
  logic [7:0]   root_write_word;
  logic [255:0] root_write_data;
  logic [13:0]  root_cells_written;
  logic         root_error;
  logic         root_error_seen;

  stream_in #(
    .ROOT (1'b0)
  ) u_part_in (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (start_pulse),
    .stripe_abort  (stripe_abort),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .rows_done     (rows_done),
    .tdata         (part_tdata),
    .tvalid        (part_tvalid),
    .tlast         (part_tlast),
    .tuser         (part_tuser),
    .tready        (part_tready),
    .write         (part_write),
    .write_pair    (part_write_pair),
    .write_word    (part_write_word),
    .write_data    (part_write_data),
    .cells_written (part_cells_written),
    .framing_error (part_error),
    .error_seen    (part_error_seen)
  );

  stream_in #(
    .ROOT (1'b1)
  ) u_root_in (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (start_pulse),
    .stripe_abort  (stripe_abort),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .rows_done     (rows_done),
    .tdata         (root_tdata),
    .tvalid        (root_tvalid),
    .tlast         (root_tlast),
    .tuser         (root_tuser),
    .tready        (root_tready),
    .write         (root_write),
    .write_pair    (),
    .write_word    (root_write_word),
    .write_data    (root_write_data),
    .cells_written (root_cells_written),
    .framing_error (root_error),
    .error_seen    (root_error_seen)
  );

  // sequencer
  logic [7:0]   rows_swept;
  logic         stripe_done;
  logic         fifo_empty;
  logic         sequencer_idle;
  logic [23:0]  stall_count;
  logic [2:0]   feature_read;
  logic [7:0]   feature_word;
  logic [1:0]   filter_read;
  logic [7:0]   filter_word;
  logic         slot_valid;
  logic [1:0]   slot_feature_select;
  logic         slot_filter_pair;
  logic         slot_first;
  logic         slot_last;
  logic         slot_root;
  logic [3:0]   slot_index;
  logic [5:0]   slot_x;
  logic [7:0]   slot_y;
  logic [2:0]   slot_tag;

  sequencer u_sequencer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .start               (start_pulse),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .part_cells_written  (part_cells_written),
    .root_cells_written  (root_cells_written),
    .part_write          (part_write),
    .part_write_pair     (part_write_pair),
    .root_write          (root_write),
    .part_error          (part_error),
    .root_error          (root_error),
    .rows_swept          (rows_swept),
    .stripe_done         (stripe_done),
    .idle                (sequencer_idle),
    .stripe_abort        (stripe_abort),
    .rows_done           (rows_done),
    .stall_count         (stall_count),
    .feature_read        (feature_read),
    .feature_word        (feature_word),
    .filter_read         (filter_read),
    .filter_word         (filter_word),
    .slot_valid          (slot_valid),
    .slot_feature_select (slot_feature_select),
    .slot_filter_pair    (slot_filter_pair),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_root           (slot_root),
    .slot_index          (slot_index),
    .slot_x              (slot_x),
    .slot_y              (slot_y),
    .slot_tag            (slot_tag)
  );

  assign core_idle = sequencer_idle && fifo_empty;
  assign core_busy = !core_idle;

  // memories and array
  logic [255:0] part0_data;
  logic [255:0] part1_data;
  logic [255:0] root_data;
  logic [255:0] filter0_data;
  logic [255:0] filter1_data;
  logic [2:0]   part0_tag;
  logic [2:0]   part1_tag;
  logic [2:0]   root_tag;
  logic [2:0]   filter0_tag;
  logic [2:0]   filter1_tag;

  feature_buffer u_feature_buffer (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .macro_test_enable (macro_test_enable),
    .part_write        (part_write),
    .part_write_pair   (part_write_pair),
    .part_write_word   (part_write_word),
    .part_write_data   (part_write_data),
    .root_write        (root_write),
    .root_write_word   (root_write_word),
    .root_write_data   (root_write_data),
    .feature_read      (feature_read),
    .feature_word      (feature_word),
    .slot_tag          (slot_tag),
    .part0_data        (part0_data),
    .part1_data        (part1_data),
    .root_data         (root_data),
    .part0_tag         (part0_tag),
    .part1_tag         (part1_tag),
    .root_tag          (root_tag)
  );

  filter_memory u_filter_memory (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .macro_test_enable  (macro_test_enable),
    .filter_write_valid (filter_write_valid),
    .filter_write_index (filter_write_index),
    .filter_write_data  (filter_write_data),
    .filter_read        (filter_read),
    .filter_word        (filter_word),
    .slot_tag           (slot_tag),
    .filter0_data       (filter0_data),
    .filter1_data       (filter1_data),
    .filter0_tag        (filter0_tag),
    .filter1_tag        (filter1_tag)
  );

  logic         resp_valid;
  logic         resp_root;
  logic [3:0]   resp_index;
  logic [5:0]   resp_x;
  logic [7:0]   resp_y;
  logic [15:0]  resp_value;

  mac_array #(
    .NUM_MACS (NUM_MACS)
  ) u_mac_array (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .stripe_abort        (stripe_abort),
    .cfg_shift           (cfg_shift),
    .slot_valid          (slot_valid),
    .slot_feature_select (slot_feature_select),
    .slot_filter_pair    (slot_filter_pair),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_root           (slot_root),
    .slot_index          (slot_index),
    .slot_x              (slot_x),
    .slot_y              (slot_y),
    .slot_tag            (slot_tag),
    .part0_data          (part0_data),
    .part1_data          (part1_data),
    .root_data           (root_data),
    .filter0_data        (filter0_data),
    .filter1_data        (filter1_data),
    .part0_tag           (part0_tag),
    .part1_tag           (part1_tag),
    .root_tag            (root_tag),
    .filter0_tag         (filter0_tag),
    .filter1_tag         (filter1_tag),
    .resp_valid          (resp_valid),
    .resp_root           (resp_root),
    .resp_index          (resp_index),
    .resp_x              (resp_x),
    .resp_y              (resp_y),
    .resp_value          (resp_value)
  );

  // distance transform and combiner
  logic         contrib_valid;
  logic [4:0]   contrib_u;
  logic [6:0]   contrib_v;
  logic [1:0]   contrib_components;
  logic [15:0]  contrib_value;
  logic [7:0]   closed_rows;
  logic [15:0]  detection_count;
  logic         end_aborted;

  distance_transform u_distance_transform (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .macro_test_enable  (macro_test_enable),
    .stripe_start       (start_pulse),
    .stripe_abort       (stripe_abort),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_anchor_x       (cfg_anchor_x),
    .cfg_anchor_y       (cfg_anchor_y),
    .cfg_cost           (cfg_cost),
    .cfg_mask0          (cfg_mask0),
    .cfg_mask1          (cfg_mask1),
    .resp_valid         (resp_valid),
    .resp_root          (resp_root),
    .resp_index         (resp_index),
    .resp_x             (resp_x),
    .resp_y             (resp_y),
    .resp_value         (resp_value),
    .contrib_valid      (contrib_valid),
    .contrib_u          (contrib_u),
    .contrib_v          (contrib_v),
    .contrib_components (contrib_components),
    .contrib_value      (contrib_value),
    .closed_rows        (closed_rows)
  );

  combiner u_combiner (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .stripe_start       (start_pulse),
    .stripe_abort       (stripe_abort),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_level          (cfg_level),
    .cfg_threshold      (cfg_threshold),
    .cfg_bias0          (cfg_bias0),
    .cfg_bias1          (cfg_bias1),
    .resp_valid         (resp_valid),
    .resp_root          (resp_root),
    .resp_index         (resp_index),
    .resp_x             (resp_x),
    .resp_y             (resp_y),
    .resp_value         (resp_value),
    .contrib_valid      (contrib_valid),
    .contrib_u          (contrib_u),
    .contrib_v          (contrib_v),
    .contrib_components (contrib_components),
    .contrib_value      (contrib_value),
    .closed_rows        (closed_rows),
    .rows_swept         (rows_swept),
    .stripe_done        (stripe_done),
    .fifo_empty         (fifo_empty),
    .detection_count    (detection_count),
    .end_aborted        (end_aborted),
    .detect_tvalid      (detect_tvalid),
    .detect_tdata       (detect_tdata),
    .detect_tlast       (detect_tlast),
    .detect_tready      (detect_tready)
  );

  // status back to the fabric
  status_sync u_status_sync (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .fabric_reset_core    (fabric_reset_core),
    .scan_en              (scan_en),
    .core_busy            (core_busy),
    .stripe_end           (stripe_done),
    .end_count            (detection_count),
    .end_stalls           (stall_count),
    .end_aborted          (end_aborted),
    .end_part_error       (part_error_seen),
    .end_root_error       (root_error_seen),
    .fabric_clk           (fabric_clk),
    .fabric_reset         (fabric_reset),
    .status_busy          (status_busy),
    .status_core_reset    (status_core_reset),
    .status_aborted       (status_aborted),
    .status_part_error    (status_part_error),
    .status_root_error    (status_root_error),
    .status_stripes_ended (status_stripes_ended),
    .status_last_count    (status_last_count),
    .status_last_stalls   (status_last_stalls)
  );

  // driven by the scan chains once they are stitched
  assign scan_out = '0;

endmodule
