// Assembly buffers: two 256-word SRAMs, filled in turn on the core clock and read on the half clock.
// Ownership of each buffer is the difference of two toggle bits, one per domain. The core side
// toggles closed_toggle one cycle after it closes a buffer, once the last write has left the
// far-side stage in the SRAM wrapper, and the half side toggles released_toggle when the last word
// of that frame has been read. Each side reads the other's bit only as a level.
module assembly_buffer
  import gateway_pkg::*;
(
  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             half_clock,
  input  logic             half_reset_n,
  // half_strobe is not needed here. Both flags cross as levels, and a level seen on two core edges
  // means the same thing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             half_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             fill_write,
  input  logic [7:0]       fill_address,
  input  logic [31:0]      fill_data,
  input  logic [3:0]       fill_mask,
  output logic             fill_available,
  output logic             drain_idle,
  input  logic             close_request,
  input  logic [8:0]       close_words,
  input  logic [3:0]       close_last_enable,
  output logic [1:0]       frame_valid,
  output logic [1:0][8:0]  frame_words,
  output logic [1:0][3:0]  frame_last_enable,
  input  logic [1:0]       frame_done,
  input  logic             drain_busy,
  input  logic [1:0]       drain_read,
  input  logic [7:0]       drain_address,
  output logic [1:0][31:0] drain_data
);

  logic       fill_select;
  logic       handover;
  logic [1:0] closed_toggle;
  logic [1:0] released_toggle;
  logic [1:0] pending;
  logic [1:0] claimed;

  assign pending = closed_toggle ^ released_toggle;

  // Core side
  // fill_select gates the SRAM write selects and takes a synchronous reset.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      fill_select <= 1'b0;
    end else if (close_request) begin
      fill_select <= !fill_select;
    end
  end

  // Hand-over
  // The close and the buffer's last write reach this module in the same cycle, and the write takes
  // one more cycle through the far-side stage. We hand the buffer over a cycle after the close, by
  // which time fill_select already points at the other buffer.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      handover      <= 1'b0;
      closed_toggle <= 2'b00;
    end else begin
      handover <= close_request;

      if (handover) begin
        closed_toggle[!fill_select] <= !closed_toggle[!fill_select];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (close_request) begin
      frame_words[fill_select]       <= close_words;
      frame_last_enable[fill_select] <= close_last_enable;
    end
  end

  // The close pulse masks the old buffer until fill_select has moved on.
  assign fill_available = !close_request && !pending[fill_select];
  assign frame_valid    = pending;

  // drain_idle is registered to keep the half-domain busy flag out of the record handshake. It rises
  // near the end of the frame being sent, so the buffer that fills meanwhile closes in time to follow.
  // A buffer in its hand-over cycle already counts as closed here.
  assign claimed[0] = pending[0] || (handover && fill_select);
  assign claimed[1] = pending[1] || (handover && !fill_select);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drain_idle <= 1'b0;
    end else begin
      drain_idle <= !(&claimed) && !drain_busy;
    end
  end

  // Half side
  always_ff @(posedge half_clock or negedge half_reset_n) begin
    if (!half_reset_n) begin
      released_toggle <= 2'b00;
    end else begin
      released_toggle <= released_toggle ^ frame_done;
    end
  end

  // Buffers
  sram_256x32 u_buffer_a (
    .write_clock   (core_clock),
    .write_select  (fill_write && !fill_select),
    .write_mask    (fill_mask),
    .write_address (fill_address),
    .write_data    (fill_data),
    .read_clock    (half_clock),
    .read_select   (drain_read[0]),
    .read_address  (drain_address),
    .read_data     (drain_data[0])
  );

  sram_256x32 u_buffer_b (
    .write_clock   (core_clock),
    .write_select  (fill_write && fill_select),
    .write_mask    (fill_mask),
    .write_address (fill_address),
    .write_data    (fill_data),
    .read_clock    (half_clock),
    .read_select   (drain_read[1]),
    .read_address  (drain_address),
    .read_data     (drain_data[1])
  );

endmodule
