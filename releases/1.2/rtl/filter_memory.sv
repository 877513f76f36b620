module filter_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         macro_test_enable,

  input  logic         filter_write_valid,
  input  logic [8:0]   filter_write_index,
  input  logic [255:0] filter_write_data,

  input  logic [1:0]   filter_read,
  input  logic [7:0]   filter_word,
  input  logic [2:0]   slot_tag,

  output logic [255:0] filter0_data,
  output logic [255:0] filter1_data,
  output logic [2:0]   filter0_tag,
  output logic [2:0]   filter1_tag
);

  logic [1:0]   write;
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [7:0]   address [2];
  logic [2:0]   address_tag [2];
  logic [2:0]   macro_tag [2];
  logic [1:0]   read_done;
  logic [1:0]   data_ready;
  logic [255:0] write_data;
  logic [255:0] macro_data [2];
  logic [255:0] transport [2];
  logic [2:0]   transport_tag [2];

  // cell f is word f/2 of pair f mod 2
  assign write[0] = filter_write_valid && !filter_write_index[0];
  assign write[1] = filter_write_valid && filter_write_index[0];

  // commit data, captured with the address
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (filter_write_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= filter_write_data;
  end

  // address registers, one copy at each pair
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable  <= 2'b00;
      write_enable <= 2'b00;
      read_done    <= 2'b00;
      data_ready   <= 2'b00;
    end else begin
      chip_enable  <= write | filter_read;
      write_enable <= write;
      read_done    <= chip_enable & ~write_enable;
      data_ready   <= read_done;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_address
    always_ff @(posedge clk) begin
      address[pair] <= write[pair] ? filter_write_index[8:1] : filter_word;
    end

    // slot tags follow the data for the read latency assertion
    always_ff @(posedge clk) begin
      address_tag[pair] <= slot_tag;
      if (chip_enable[pair]) begin
        macro_tag[pair] <= address_tag[pair];
      end
    end
  end

  sram_pair u_pair0 (
    .clk          (clk),
    .test_enable  (macro_test_enable),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data),
    .read_data    (macro_data[0])
  );

  sram_pair u_pair1 (
    .clk          (clk),
    .test_enable  (macro_test_enable),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data),
    .read_data    (macro_data[1])
  );

  // read data at the pair, then transport toward the array
  for (genvar pair = 0; pair < 2; pair++) begin : g_read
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

  assign filter0_data = transport[0];
  assign filter1_data = transport[1];
  assign filter0_tag  = transport_tag[0];
  assign filter1_tag  = transport_tag[1];

  commit_never_meets_array_read: assert property (
    @(posedge clk) disable iff (reset !== 1'b0) !(filter_write_valid && filter_read != 2'b00)
  );

endmodule
