// CRC-8, CRC-16 and CRC-32 of a PDU's data ID and payload, one 16-byte block per beat.
// We right-align the message so that it ends on a block boundary, rotating each beat up by the number
// of zero bytes in the last beat and holding the bytes that spill over in a carry register.
// Zeros ahead of the message leave a cleared CRC register at zero, so the partial block comes first
// and costs nothing, and the last beat never has to be cut short. The CRC is linear, so each beat's
// data term (the block through the matrices) is registered first and the running register folds it
// in one cycle later. The last fold is compared with the received CRC in the cycle after the last beat.
module lane_crc
  import gateway_pkg::*;
(
  input  logic         clock,
  input  logic         scan_en,
  input  logic         step,
  input  logic         first,
  input  logic [1:0]   beat_number,
  input  logic [3:0]   shift,
  input  logic [127:0] beat_data,
  input  logic [1:0]   crc_kind,
  input  logic [5:0]   crc_offset,
  input  logic [3:0]   field_lane,
  input  logic [15:0]  data_id,
  output logic         crc_match
);

  // Bit-serial steps, SAE J1850, CCITT and the reflected E2E profile 4 polynomial
  function automatic logic [7:0] crc8_byte(input logic [7:0] state, input logic [7:0] data);
    logic [7:0] result;
    result = state;
    for (int i = 7; i >= 0; i--) begin
      result = {result[6:0], 1'b0} ^ ({8{result[7] ^ data[i]}} & 8'h1D);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] result;
    result = state;
    for (int i = 7; i >= 0; i--) begin
      result = {result[14:0], 1'b0} ^ ({16{result[15] ^ data[i]}} & 16'h1021);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 8; i++) begin
      result = {1'b0, result[31:1]} ^ ({32{result[0] ^ data[i]}} & 32'hC8DF352F);
    end
    return result;
  endfunction

  // Block matrices, where row i marks the block bits that feed bit i of a cleared register
  function automatic logic [7:0][127:0] crc8_rows();
    logic [7:0][127:0] rows;
    logic [127:0]      block;
    logic [7:0]        column;
    rows = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      block = 128'd1 << bit_index;
      column = '0;
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        column = crc8_byte(column, block[8*byte_index +: 8]);
      end
      for (int i = 0; i < 8; i++) begin
        rows[i][bit_index] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [15:0][127:0] crc16_rows();
    logic [15:0][127:0] rows;
    logic [127:0]       block;
    logic [15:0]        column;
    rows = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      block = 128'd1 << bit_index;
      column = '0;
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        column = crc16_byte(column, block[8*byte_index +: 8]);
      end
      for (int i = 0; i < 16; i++) begin
        rows[i][bit_index] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][127:0] crc32_rows();
    logic [31:0][127:0] rows;
    logic [127:0]       block;
    logic [31:0]        column;
    rows = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      block = 128'd1 << bit_index;
      column = '0;
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        column = crc32_byte(column, block[8*byte_index +: 8]);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][bit_index] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][127:0]  CRC8_ROWS  = crc8_rows();
  localparam logic [15:0][127:0] CRC16_ROWS = crc16_rows();
  localparam logic [31:0][127:0] CRC32_ROWS = crc32_rows();

  // Preset registers after the ID bytes that miss the first block, the low byte alone or both.
  // Each is an affine map of the data ID, kept as a constant and one data ID mask per bit, so
  // that it maps to flat xor trees rather than two chained byte steps.
  function automatic logic [31:0] preset(input logic [1:0] kind, input logic both, input logic [15:0] id);
    logic [31:0] state;
    case (kind)
      CRC_8: begin
        state = {24'd0, crc8_byte(8'hFF, id[7:0])};
        if (both) begin
          state = {24'd0, crc8_byte(state[7:0], id[15:8])};
        end
      end
      CRC_16: begin
        state = {16'd0, crc16_byte(16'hFFFF, id[7:0])};
        if (both) begin
          state = {16'd0, crc16_byte(state[15:0], id[15:8])};
        end
      end
      default: begin
        state = crc32_byte(32'hFFFFFFFF, id[7:0]);
        if (both) begin
          state = crc32_byte(state, id[15:8]);
        end
      end
    endcase
    return state;
  endfunction

  function automatic logic [31:0][15:0] preset_masks(input logic [1:0] kind, input logic both);
    logic [31:0][15:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = preset(kind, both, 16'd1 << bit_index) ^ preset(kind, both, 16'd0);
      for (int i = 0; i < 32; i++) begin
        masks[i][bit_index] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0]       PRESET8_LOW    = preset(CRC_8, 1'b0, 16'd0);
  localparam logic [31:0]       PRESET8_BOTH   = preset(CRC_8, 1'b1, 16'd0);
  localparam logic [31:0]       PRESET16_LOW   = preset(CRC_16, 1'b0, 16'd0);
  localparam logic [31:0]       PRESET16_BOTH  = preset(CRC_16, 1'b1, 16'd0);
  localparam logic [31:0]       PRESET32_LOW   = preset(CRC_32, 1'b0, 16'd0);
  localparam logic [31:0]       PRESET32_BOTH  = preset(CRC_32, 1'b1, 16'd0);
  localparam logic [31:0][15:0] MASKS8_LOW     = preset_masks(CRC_8, 1'b0);
  localparam logic [31:0][15:0] MASKS8_BOTH    = preset_masks(CRC_8, 1'b1);
  localparam logic [31:0][15:0] MASKS16_LOW    = preset_masks(CRC_16, 1'b0);
  localparam logic [31:0][15:0] MASKS16_BOTH   = preset_masks(CRC_16, 1'b1);
  localparam logic [31:0][15:0] MASKS32_LOW    = preset_masks(CRC_32, 1'b0);
  localparam logic [31:0][15:0] MASKS32_BOTH   = preset_masks(CRC_32, 1'b1);

  // Byte j of the result is byte (j - amount) mod 16 of the data
  function automatic logic [127:0] rotate_up(input logic [127:0] data, input logic [3:0] amount);
    logic [127:0] result;
    result = data;
    for (int stage = 0; stage < 4; stage++) begin
      if (amount[stage]) begin
        result = (result << (8 << stage)) | (result >> (128 - (8 << stage)));
      end
    end
    return result;
  endfunction

  logic [7:0]   crc8_state;
  logic [15:0]  crc16_state;
  logic [31:0]  crc32_state;
  logic [119:0] carry;
  logic [1:0]   kind;
  logic [31:0]  received;

  // Data ID ahead of the payload. With two free lanes in the first block the ID sits in lanes
  // shift-2 and shift-1 and the initial value is folded into the first bytes of the message. With
  // fewer, the ID bytes that do not fit are run through a preset register instead.
  logic [7:0]  id_low;
  logic [7:0]  id_high;
  logic        id_in_block;
  logic [7:0]  start_crc8;
  logic [15:0] start_crc16;
  logic [31:0] start_crc32;
  logic [2:0]  crc_width;

  always_comb begin
    id_low = data_id[7:0];
    id_high = data_id[15:8];
    id_in_block = shift >= 4'd2;
    for (int i = 0; i < 8; i++) begin
      start_crc8[i] = (shift == 4'd0) ? PRESET8_BOTH[i] ^ (^(data_id & MASKS8_BOTH[i]))
                                      : PRESET8_LOW[i] ^ (^(data_id & MASKS8_LOW[i]));
    end
    for (int i = 0; i < 16; i++) begin
      start_crc16[i] = (shift == 4'd0) ? PRESET16_BOTH[i] ^ (^(data_id & MASKS16_BOTH[i]))
                                       : PRESET16_LOW[i] ^ (^(data_id & MASKS16_LOW[i]));
    end
    for (int i = 0; i < 32; i++) begin
      start_crc32[i] = (shift == 4'd0) ? PRESET32_BOTH[i] ^ (^(data_id & MASKS32_BOTH[i]))
                                       : PRESET32_LOW[i] ^ (^(data_id & MASKS32_LOW[i]));
    end
    if (shift > 4'd1) begin
      start_crc8 = '0;
      start_crc16 = '0;
      start_crc32 = '0;
    end
    case (crc_kind)
      CRC_8:   crc_width = 3'd1;
      CRC_16:  crc_width = 3'd2;
      CRC_32:  crc_width = 3'd4;
      default: crc_width = 3'd0;
    endcase
  end

  // CRC field bytes, taken as zero. Payload byte p sits in lane (p + shift) mod 16 of beat p / 16, so
  // the field's lanes are the lane of its first byte (field_lane, summed at R and chosen at P) and the
  // next three. Those that pass the end of the field's first beat are in the next beat. Every input
  // here is a register, and the beat number only picks one of the two lane sets at the end.
  logic [3:0][5:0] field_position;
  logic [15:0]     field_lanes;

  always_comb begin
    logic [15:0] first_lane;
    logic [15:0] head_lanes;
    logic [15:0] spill_lanes;
    logic [1:0]  field_beat;
    first_lane = 16'd1 << field_lane;
    head_lanes = '0;
    spill_lanes = '0;
    for (int i = 0; i < 4; i++) begin
      field_position[i] = crc_offset + 6'(i);
      if (3'(i) < crc_width) begin
        if ({1'b0, crc_offset[3:0]} + 5'(i) >= 5'd16) begin
          spill_lanes = spill_lanes | ((first_lane << i) | (first_lane >> (16 - i)));
        end else begin
          head_lanes = head_lanes | ((first_lane << i) | (first_lane >> (16 - i)));
        end
      end
    end
    field_beat = beat_number - crc_offset[5:4];
    case (field_beat)
      2'd0:    field_lanes = head_lanes;
      2'd1:    field_lanes = spill_lanes;
      default: field_lanes = '0;
    endcase
  end

  // Lane j of the rotated beat holds payload byte 16*beat + ((j - shift) mod 16)
  logic [127:0] rotated;
  logic [127:0] processed;
  logic [127:0] block;

  always_comb begin
    logic [3:0] lane_offset;
    logic [7:0] lead;
    rotated = rotate_up(beat_data, shift);
    for (int lane = 0; lane < 16; lane++) begin
      lane_offset = 4'(lane) - shift;
      processed[8*lane +: 8] = rotated[8*lane +: 8] & {8{!field_lanes[lane]}};
      if (first && id_in_block && crc_kind == CRC_32 && lane_offset < 4'd2) begin
        processed[8*lane +: 8] = ~processed[8*lane +: 8];
      end
      lead = '0;
      if (4'(lane) + 4'd2 == shift) begin
        lead = ~id_low;
      end
      if (4'(lane) + 4'd1 == shift) begin
        lead = (id_in_block && crc_kind != CRC_8) ? ~id_high : id_high;
      end
      if (4'(lane) >= shift) begin
        block[8*lane +: 8] = processed[8*lane +: 8];
      end else if (first) begin
        block[8*lane +: 8] = lead;
      end else begin
        block[8*lane +: 8] = carry[8*lane +: 8];
      end
    end
  end

  // Data term of the beat, with the start value folded into the head of the first block
  logic [127:0] block8;
  logic [127:0] block16;
  logic [127:0] block32;
  logic [7:0]   term8_next;
  logic [15:0]  term16_next;
  logic [31:0]  term32_next;

  always_comb begin
    block8  = block;
    block16 = block;
    block32 = block;
    if (first) begin
      block8[7:0]   = block[7:0] ^ start_crc8;
      block16[15:0] = block[15:0] ^ {start_crc16[7:0], start_crc16[15:8]};
      block32[31:0] = block[31:0] ^ start_crc32;
    end
    for (int i = 0; i < 8; i++) begin
      term8_next[i] = ^(block8 & CRC8_ROWS[i]);
    end
    for (int i = 0; i < 16; i++) begin
      term16_next[i] = ^(block16 & CRC16_ROWS[i]);
    end
    for (int i = 0; i < 32; i++) begin
      term32_next[i] = ^(block32 & CRC32_ROWS[i]);
    end
  end

  logic        step_clock;
  logic [7:0]  term8;
  logic [15:0] term16;
  logic [31:0] term32;
  logic        term_first;

  clock_gate u_step_gate (
    .clock       (clock),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    term8      <= term8_next;
    term16     <= term16_next;
    term32     <= term32_next;
    term_first <= first;
    carry      <= processed[119:0];
  end

  // Fold, the running register through the head rows plus the data term
  logic        fold;
  logic        fold_clock;
  logic [7:0]  crc8_next;
  logic [15:0] crc16_next;
  logic [31:0] crc32_next;

  always_comb begin
    crc8_next  = term8;
    crc16_next = term16;
    crc32_next = term32;
    if (!term_first) begin
      for (int i = 0; i < 8; i++) begin
        crc8_next[i] = term8[i] ^ (^(crc8_state & CRC8_ROWS[i][7:0]));
      end
      for (int i = 0; i < 16; i++) begin
        crc16_next[i] = term16[i] ^ (^({crc16_state[7:0], crc16_state[15:8]} & CRC16_ROWS[i][15:0]));
      end
      for (int i = 0; i < 32; i++) begin
        crc32_next[i] = term32[i] ^ (^(crc32_state & CRC32_ROWS[i][31:0]));
      end
    end
  end

  always_ff @(posedge clock) begin
    fold <= step;
  end

  clock_gate u_fold_gate (
    .clock       (clock),
    .enable      (fold),
    .test_enable (scan_en),
    .gated_clock (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    crc8_state  <= crc8_next;
    crc16_state <= crc16_next;
    crc32_state <= crc32_next;
  end

  // Received CRC, low byte first, picked up as its beats pass
  always_ff @(posedge clock) begin
    if (step && first) begin
      kind <= crc_kind;
    end
    for (int i = 0; i < 4; i++) begin
      if (step && field_position[i][5:4] == beat_number) begin
        received[8*i +: 8] <= beat_data[8*field_position[i][3:0] +: 8];
      end
    end
  end

  always_comb begin
    case (kind)
      CRC_8:   crc_match = (crc8_next ^ 8'hFF) == received[7:0];
      CRC_16:  crc_match = crc16_next == received[15:0];
      CRC_32:  crc_match = ~crc32_next == received;
      default: crc_match = 1'b1;
    endcase
  end

endmodule
