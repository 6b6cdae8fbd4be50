// 512x32 two-port SRAM: port 0 written through far-side registers, port 1 read, both on one clock
module sram_512x32 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        write_select,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Far-side write registers, placed beside the port 0 pins, so a write reaches the array one cycle
  // after it is presented. They have no reset because a reset must never move an SRAM input inside its
  // setup window. The select in front of them is cleared synchronously, which deselects the port from
  // the second edge of a reset on.
  logic        far_select_n;
  logic        far_write_n;
  logic [3:0]  far_write_mask;
  logic [8:0]  far_write_address;
  logic [31:0] far_write_data;
  logic        far_clock;

  always_ff @(posedge clock) begin
    far_select_n <= ~write_select;
    far_write_n <= ~write_select;
  end

  clock_gate u_far_gate (
    .clock       (clock),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clock (far_clock)
  );

  always_ff @(posedge far_clock) begin
    far_write_mask <= write_mask;
    far_write_address <= write_address;
    far_write_data <= write_data;
  end

  // Port 0 is only written, so its read data is left open
  logic [31:0] port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (far_select_n),
    .web0   (far_write_n),
    .wmask0 (far_write_mask),
    .addr0  (far_write_address),
    .din0   (far_write_data),
    .dout0  (port0_data),
    .clk1   (clock),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
