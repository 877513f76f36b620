module sram_pair (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // macro clock gate
  // The enable is the register that drives the macros' chip enable, so the
  // macros see exactly the edges at which they are accessed. The kit's x4 gate
  // drives both clock pins without buffers, which keeps the macros' clock lead.
  ICGx4_ASAP7_75t_R u_clock_gate (
    .GCLK (macro_clk),
    .ENA  (chip_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  sram_256x128 u_lower (
    .clk          (macro_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  sram_256x128 u_upper (
    .clk          (macro_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

endmodule
