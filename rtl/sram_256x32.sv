// 256x32 two-port SRAM: port 0 written on one clock through a register stage, port 1 read on another
module sram_256x32 (
  input  logic        write_clock,
  input  logic        write_select,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_select,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Far-side write stage
  // These registers are placed beside port 0 on the macro's far side and drive its pins with
  // nothing between. They have no reset, so a reset never moves an SRAM input inside its setup
  // window. web0 shares the select because port 0 only writes.
  logic        far_select_n;
  logic [3:0]  far_write_mask;
  logic [7:0]  far_write_address;
  logic [31:0] far_write_data;

  always_ff @(posedge write_clock) begin
    far_select_n      <= !write_select;
    far_write_mask    <= write_mask;
    far_write_address <= write_address;
    far_write_data    <= write_data;
  end

  // Macro
  logic [31:0] port0_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (far_select_n),
    .web0   (far_select_n),
    .wmask0 (far_write_mask),
    .addr0  (far_write_address),
    .din0   (far_write_data),
    .dout0  (port0_data),
    .clk1   (read_clock),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
