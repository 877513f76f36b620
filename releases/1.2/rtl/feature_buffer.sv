module feature_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         macro_test_enable,

  input  logic         part_write,
  input  logic         part_write_pair,
  input  logic [7:0]   part_write_word,
  input  logic [255:0] part_write_data,
  input  logic         root_write,
  input  logic [7:0]   root_write_word,
  input  logic [255:0] root_write_data,

  input  logic [2:0]   feature_read,
  input  logic [7:0]   feature_word,
  input  logic [2:0]   slot_tag,

  output logic [255:0] part0_data,
  output logic [255:0] part1_data,
  output logic [255:0] root_data,
  output logic [2:0]   part0_tag,
  output logic [2:0]   part1_tag,
  output logic [2:0]   root_tag
);

  // index 0 and 1 are the part pairs, 2 is the root pair
  logic [2:0]   write;
  logic [7:0]   write_word [3];
  logic [2:0]   chip_enable;
  logic [2:0]   write_enable;
  logic [7:0]   address [3];
  logic [2:0]   address_tag [3];
  logic [2:0]   macro_tag [3];
  logic [2:0]   read_done;
  logic [2:0]   data_ready;
  logic [255:0] macro_data [3];
  logic [255:0] transport [3];
  logic [2:0]   transport_tag [3];

  assign write[0]      = part_write && !part_write_pair;
  assign write[1]      = part_write && part_write_pair;
  assign write[2]      = root_write;
  assign write_word[0] = part_write_word;
  assign write_word[1] = part_write_word;
  assign write_word[2] = root_write_word;

  // address registers, one copy at each pair
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable  <= 3'b000;
      write_enable <= 3'b000;
      read_done    <= 3'b000;
      data_ready   <= 3'b000;
    end else begin
      chip_enable  <= write | feature_read;
      write_enable <= write;
      read_done    <= chip_enable & ~write_enable;
      data_ready   <= read_done;
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_address
    always_ff @(posedge clk) begin
      address[pair] <= write[pair] ? write_word[pair] : feature_word;
    end

    // slot tags follow the data for the read latency assertion
    always_ff @(posedge clk) begin
      address_tag[pair] <= slot_tag;
      if (chip_enable[pair]) begin
        macro_tag[pair] <= address_tag[pair];
      end
    end
  end

  sram_pair u_part_pair0 (
    .clk          (clk),
    .test_enable  (macro_test_enable),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (part_write_data),
    .read_data    (macro_data[0])
  );

  sram_pair u_part_pair1 (
    .clk          (clk),
    .test_enable  (macro_test_enable),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (part_write_data),
    .read_data    (macro_data[1])
  );

  sram_pair u_root_pair (
    .clk          (clk),
    .test_enable  (macro_test_enable),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (root_write_data),
    .read_data    (macro_data[2])
  );

  // read data at the pair, then transport toward the array
  for (genvar pair = 0; pair < 3; pair++) begin : g_read
    logic read_clk;
    logic transport_clk;

    // the macro output is unknown after a cycle without a read, so load only after one
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[pair] || reset),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [255:0] read_data;
    logic [2:0]   read_tag;

    always_ff @(posedge read_clk) begin
      read_data <= macro_data[pair];
      read_tag  <= macro_tag[pair];
    end

    clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (data_ready[pair] || reset),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    logic [255:0] transport_data;
    logic [2:0]   transport_slot;

    always_ff @(posedge transport_clk) begin
      transport_data <= read_data;
      transport_slot <= read_tag;
    end

    assign transport[pair]     = transport_data;
    assign transport_tag[pair] = transport_slot;
  end

  assign part0_data = transport[0];
  assign part1_data = transport[1];
  assign root_data  = transport[2];
  assign part0_tag  = transport_tag[0];
  assign part1_tag  = transport_tag[1];
  assign root_tag   = transport_tag[2];

  stream_write_never_meets_array_read: assert property (
    @(posedge clk) disable iff (reset !== 1'b0) (write & feature_read) == 3'b000
  );

endmodule
