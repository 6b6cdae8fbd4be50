// 512x32 SRAM used through port 0 alone, for reads and writes on one clock
module sram_512x32_single (
  input  logic        clock,
  input  logic        select,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 unused: deselected, clock held low, address tied
  logic [31:0] port1_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (~select),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_data)
  );

endmodule
