// The check lane looks up, checks and updates the entries of one lane for its PDUs, sweeps and APB
// memory accesses. Every access is a token that wins the head arbiter and then passes A, R, P, one C
// per beat, K and W in order, so each memory has one writer and each entry sees its tokens in order.
// The lane stalls only at A, where event credits and record space are reserved. K holds the lane's
// one timing loop, the state bypass over the four writes that the state read cannot have seen.
module check_lane
  import gateway_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                scan_en,

  // payload queue
  input  logic                head_valid,
  input  pdu_header_t         head_header,
  input  logic [8:0]          head_index,
  output logic                head_take,
  output logic                beat_request,
  output logic [1:0]          beat_number,
  output logic                beat_release,
  input  logic [127:0]        beat_data,

  // supervisor
  input  logic                sweep_valid,
  input  logic [8:0]          sweep_index,
  output logic                sweep_taken,
  input  logic [13:0]         time_now,

  // registers
  input  profile_t [7:0]      profile_table,
  input  logic                memory_request,
  input  logic                memory_write,
  input  logic [1:0]          memory_select,
  input  logic [8:0]          memory_index,
  input  logic [31:0]         memory_wdata,
  output logic                memory_done,
  output logic [31:0]         memory_rdata,

  // repacker
  output logic                record_valid,
  input  logic                record_ready,
  output logic [31:0]         record_data,
  output logic                record_last,
  output logic                record_half,
  output logic [5:0]          record_size,

  // event queue
  output logic                event_valid,
  output logic [15:0]         event_data,
  input  logic                event_release,

  // statistics and status
  output logic                pdu_passed,
  output logic                pdu_failed,
  output logic                clear_done
);

  typedef enum logic [1:0] {
    TOKEN_CLEAR,
    TOKEN_MEMORY,
    TOKEN_PDU,
    TOKEN_SWEEP
  } token_t;

  // Stage contents, with beats counting the beats after the first
  typedef struct packed {
    token_t      kind;
    logic        state_read;
    logic [1:0]  beats;
    logic [3:0]  shift;
    logic [6:0]  length;
    logic [14:0] key;
    logic [8:0]  index;
  } token_info_t;

  // ---------------------------------------------------------------------------------------------
  // Head arbiter

  // A waiting sweep goes ahead of PDUs from its 60th cycle, so that with a 4-beat PDU holding the
  // arbiter and one APB access it is still taken within 64 cycles
  localparam logic [5:0] SWEEP_URGENT = 6'd59;

  logic        clearing;
  logic [8:0]  clear_index;
  logic [1:0]  gap;
  logic [2:0]  credits;
  logic        memory_busy;
  logic [5:0]  sweep_wait;
  logic        head_fits;
  logic        decide;
  token_info_t decision;

  assign clearing = !clear_done;

  always_comb begin
    logic credit_free;
    logic memory_ready;
    logic pdu_ready;
    logic sweep_ready;
    credit_free = credits != 3'd0;
    memory_ready = memory_request && !memory_busy && !clearing;
    pdu_ready = head_valid && head_fits && credit_free && !clearing;
    sweep_ready = sweep_valid && credit_free && !clearing;

    decide = 1'b0;
    decision.kind = TOKEN_CLEAR;
    if (gap == 2'd0) begin
      if (clearing) begin
        decide = 1'b1;
        decision.kind = TOKEN_CLEAR;
      end else if (memory_ready) begin
        decide = 1'b1;
        decision.kind = TOKEN_MEMORY;
      end else if (sweep_ready && sweep_wait >= SWEEP_URGENT) begin
        decide = 1'b1;
        decision.kind = TOKEN_SWEEP;
      end else if (pdu_ready) begin
        decide = 1'b1;
        decision.kind = TOKEN_PDU;
      end else if (sweep_ready) begin
        decide = 1'b1;
        decision.kind = TOKEN_SWEEP;
      end
    end

    decision.length = head_header.length;
    decision.shift = 4'd0 - head_header.length[3:0];
    decision.key = {head_header.channel, head_header.identifier};
    decision.beats = 2'd0;
    case (decision.kind)
      TOKEN_CLEAR: begin
        decision.index = clear_index;
        decision.state_read = 1'b0;
      end
      TOKEN_MEMORY: begin
        decision.index = memory_index;
        decision.state_read = !memory_write && memory_select == MEMORY_STATE;
      end
      TOKEN_PDU: begin
        decision.index = head_index;
        decision.state_read = 1'b1;
        if (head_header.length != 7'd0) begin
          decision.beats = 2'((head_header.length - 7'd1) >> 4);
        end
      end
      default: begin
        decision.index = sweep_index;
        decision.state_read = 1'b1;
      end
    endcase
  end

  assign head_take = decide && decision.kind == TOKEN_PDU;
  assign sweep_taken = decide && decision.kind == TOKEN_SWEEP;

  logic credit_return;
  logic memory_done_delayed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_index <= '0;
      clear_done <= 1'b0;
      gap <= '0;
      credits <= 3'(EVENT_CREDITS_LANE);
      memory_busy <= 1'b0;
      sweep_wait <= '0;
    end else begin
      if (decide && clearing) begin
        clear_index <= clear_index + 9'd1;
        if (clear_index == 9'd511) begin
          clear_done <= 1'b1;
        end
      end

      // A token of n beats holds the arbiter for n cycles, so C is free when it arrives
      if (decide) begin
        gap <= decision.beats;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      credits <= credits
                 - {2'd0, head_take || sweep_taken}
                 + {2'd0, credit_return}
                 + {2'd0, event_release};

      // The request may still be high in the cycle after done, so the lane waits one more
      if (decide && decision.kind == TOKEN_MEMORY) begin
        memory_busy <= 1'b1;
      end else if (memory_done_delayed) begin
        memory_busy <= 1'b0;
      end

      if (sweep_taken || !sweep_valid) begin
        sweep_wait <= '0;
      end else if (sweep_wait != SWEEP_URGENT) begin
        sweep_wait <= sweep_wait + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // A, configuration and routing accesses on port 0

  logic        a_valid;
  token_info_t a_token;
  logic        a_clock;
  logic        config_select;
  logic        routing_select;
  logic        config_write;
  logic        routing_write;
  logic [31:0] table_write_data;
  logic        table_write_clock;

  clock_gate u_a_gate (
    .clock       (clock),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clock (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_token <= decision;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= decide;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_select <= 1'b0;
      routing_select <= 1'b0;
      config_write <= 1'b0;
      routing_write <= 1'b0;
    end else begin
      config_select <= decide && (decision.kind == TOKEN_CLEAR || decision.kind == TOKEN_PDU
                       || decision.kind == TOKEN_SWEEP
                       || (decision.kind == TOKEN_MEMORY && memory_select == MEMORY_CONFIG));
      routing_select <= decide && (decision.kind == TOKEN_CLEAR || decision.kind == TOKEN_PDU
                        || (decision.kind == TOKEN_MEMORY && memory_select == MEMORY_ROUTING));
      config_write <= decide && (decision.kind == TOKEN_CLEAR
                      || (decision.kind == TOKEN_MEMORY && memory_write && memory_select == MEMORY_CONFIG));
      routing_write <= decide && (decision.kind == TOKEN_CLEAR
                       || (decision.kind == TOKEN_MEMORY && memory_write && memory_select == MEMORY_ROUTING));
    end
  end

  clock_gate u_table_write_gate (
    .clock       (clock),
    .enable      (decide && (decision.kind == TOKEN_CLEAR || decision.kind == TOKEN_MEMORY)),
    .test_enable (scan_en),
    .gated_clock (table_write_clock)
  );

  always_ff @(posedge table_write_clock) begin
    table_write_data <= clearing ? 32'd0 : memory_wdata;
  end

  logic [31:0] config_read_data;
  logic [31:0] routing_read_data;

  sram_512x32_single u_config_memory (
    .clock        (clock),
    .select       (config_select),
    .write_enable (config_write),
    .write_mask   (4'b1111),
    .address      (a_token.index),
    .write_data   (table_write_data),
    .read_data    (config_read_data)
  );

  sram_512x32_single u_routing_memory (
    .clock        (clock),
    .select       (routing_select),
    .write_enable (routing_write),
    .write_mask   (4'b1111),
    .address      (a_token.index),
    .write_data   (table_write_data),
    .read_data    (routing_read_data)
  );

  // ---------------------------------------------------------------------------------------------
  // R, late SRAM data captured with nothing in front

  logic            r_valid;
  token_info_t     r_token;
  logic            r_clock;
  config_word_t    config_capture;
  routing_word_t   routing_capture;
  logic            config_clock;

  clock_gate u_r_gate (
    .clock       (clock),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clock (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_token <= a_token;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  clock_gate u_config_gate (
    .clock       (clock),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_capture <= config_read_data;
    routing_capture <= routing_read_data;
  end

  // ---------------------------------------------------------------------------------------------
  // P, profile chosen and registered ahead of the first CRC beat

  // Profile terms, formed for every profile from the table registers and selected in P with the
  // profile itself
  typedef struct packed {
    logic [15:0]       counter_lanes;
    logic [8:0]        wrap_span;
    logic signed [9:0] wrap_margin;
  } profile_terms_t;

  logic                 p_valid;
  token_info_t          p_token;
  logic                 c_clock;
  profile_terms_t [7:0] table_terms;
  profile_t             profile;
  profile_terms_t       terms;
  logic [3:0]           field_lane;
  config_word_t         config_word;
  routing_word_t        routing_word;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      table_terms[index].counter_lanes = 16'd1 << profile_table[index].counter_offset[3:0];
      table_terms[index].wrap_span = {1'b0, profile_table[index].counter_max} + 9'd1;
      table_terms[index].wrap_margin = $signed({1'b0, table_terms[index].wrap_span})
                                       - $signed({6'd0, profile_table[index].max_step});
    end
  end

  always_ff @(posedge config_clock) begin
    p_token <= r_token;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= r_valid;
    end
  end

  clock_gate u_c_gate (
    .clock       (clock),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clock (c_clock)
  );

  // The words are copied for C, because the next token's R may overwrite the capture before this
  // token's last beat
  always_ff @(posedge c_clock) begin
    profile <= profile_table[config_capture.profile];
    terms <= table_terms[config_capture.profile];
    // The field's first lane comes from the same table read as the profile, so that a profile
    // written during traffic applies whole or not at all
    field_lane <= profile_table[config_capture.profile].crc_offset[3:0] + p_token.shift;
    config_word <= config_capture;
    routing_word <= routing_capture;
  end

  // ---------------------------------------------------------------------------------------------
  // C, one cycle per beat

  logic        c_valid;
  token_info_t c_token;
  logic [1:0]  c_beat;
  logic        c_pdu;
  logic        c_last;

  always_ff @(posedge c_clock) begin
    c_token <= p_token;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      c_beat <= '0;
    end else if (p_valid) begin
      c_valid <= 1'b1;
      c_beat <= '0;
    end else begin
      c_valid <= c_valid && !c_last;
      c_beat <= c_beat + 2'd1;
    end
  end

  assign c_pdu = c_valid && c_token.kind == TOKEN_PDU;
  assign c_last = c_valid && c_beat == c_token.beats;

  // Beat k is read in the cycle before its C cycle, beat 0 in P
  always_comb begin
    beat_request = 1'b0;
    beat_number = c_beat + 2'd1;
    beat_release = 1'b0;
    if (p_valid && p_token.kind == TOKEN_PDU) begin
      beat_request = 1'b1;
      beat_number = 2'd0;
      beat_release = p_token.beats == 2'd0;
    end else if (c_pdu && !c_last) begin
      beat_request = 1'b1;
      beat_release = c_beat + 2'd1 == c_token.beats;
    end
  end

  // Profile checks, ahead of the state
  logic [2:0] crc_width;
  logic       length_fail;
  logic [3:0] early_kind;

  always_comb begin
    case (profile.crc_kind)
      CRC_8:   crc_width = 3'd1;
      CRC_16:  crc_width = 3'd2;
      CRC_32:  crc_width = 3'd4;
      default: crc_width = 3'd0;
    endcase
    length_fail = (profile.length != 7'd0 && profile.length != c_token.length)
                  || (profile.crc_kind != CRC_NONE && {1'b0, profile.crc_offset} + {4'd0, crc_width} > c_token.length)
                  || (profile.max_step != 4'd0 && {1'b0, profile.counter_offset} >= c_token.length);
    if (!config_word.valid) begin
      early_kind = EVENT_UNCONFIGURED;
    end else if (config_word.key_tag != c_token.key) begin
      early_kind = EVENT_MASQUERADE;
    end else if (length_fail) begin
      early_kind = EVENT_LENGTH;
    end else begin
      early_kind = 4'd0;
    end
  end

  logic crc_match;

  lane_crc u_lane_crc (
    .clock       (clock),
    .scan_en     (scan_en),
    .step        (c_pdu),
    .first       (c_beat == 2'd0),
    .beat_number (c_beat),
    .shift       (c_token.shift),
    .beat_data   (beat_data),
    .crc_kind    (profile.crc_kind),
    .crc_offset  (profile.crc_offset),
    .field_lane  (field_lane),
    .data_id     ({profile.data_id_high, routing_word.data_id_low}),
    .crc_match   (crc_match)
  );

  // Alive counter, and the limits that the K loop compares the stored counter with
  // The counter comes from an AND-OR of the byte lanes, and each limit is the counter plus a term
  // with the upper bits summed for both carries from the lower four, so that none of it is a long
  // carry chain.
  function automatic logic [9:0] counter_plus(input logic [7:0] value, input logic [9:0] term);
    logic [4:0] low;
    logic [5:0] high;
    logic [5:0] high_carried;
    low = {1'b0, value[3:0]} + {1'b0, term[3:0]};
    high = {2'd0, value[7:4]} + term[9:4];
    high_carried = {2'd0, value[7:4]} + term[9:4] + 6'd1;
    return {low[4] ? high_carried : high, low[3:0]};
  endfunction

  logic [7:0]        counter_byte;
  logic [7:0]        counter_now;
  logic [7:0]        counter;
  logic [8:0]        wrap_point;
  logic signed [9:0] wrap_limit;
  logic signed [9:0] step_limit;

  always_comb begin
    counter_now = counter_byte;
    if (profile.counter_offset[5:4] == c_beat) begin
      counter_now = '0;
      for (int lane = 0; lane < 16; lane++) begin
        counter_now = counter_now | ({8{terms.counter_lanes[lane]}} & beat_data[8*lane +: 8]);
      end
    end
    counter = profile.counter_is_byte ? counter_now : {4'd0, counter_now[3:0]};
    wrap_point = 9'(counter_plus(counter, {1'b0, terms.wrap_span}));
    wrap_limit = $signed(counter_plus(counter, terms.wrap_margin));
    step_limit = $signed(counter_plus(counter, {6'h3F, ~profile.max_step}));
  end

  always_ff @(posedge clock) begin
    if (c_pdu) begin
      counter_byte <= counter_now;
    end
  end

  // Tokens read the time from a lane copy, which keeps the long wire from the supervisor out of the
  // expiry add. The copy is one cycle late for every token alike. It loads only after the lane's
  // own clear, when the time base starts, so that synthesis does not merge the two lanes' copies.
  logic [13:0] lane_time;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_time <= '0;
    end else if (clear_done) begin
      lane_time <= time_now;
    end
  end

  // A sweep takes its time in the last C cycle, so K compares the last-seen time with registers
  // alone. A token in K in that same cycle records the same time, so no entry the sweep sees is
  // newer than it. The expiry is time - timeout - 1, that is time + ~timeout, and a missing carry
  // means that it is negative. The upper half is summed for both carries from the lower half.
  logic [7:0]  expiry_low;
  logic [7:0]  expiry_high;
  logic [7:0]  expiry_high_carried;
  logic [13:0] expiry;
  logic        expiry_carry;

  always_comb begin
    expiry_low = {1'b0, lane_time[6:0]} + {1'b0, ~config_word.timeout[6:0]};
    expiry_high = {1'b0, lane_time[13:7]} + {2'b01, ~config_word.timeout[12:7]};
    expiry_high_carried = {1'b0, lane_time[13:7]} + {2'b01, ~config_word.timeout[12:7]} + 8'd1;
    if (expiry_low[7]) begin
      {expiry_carry, expiry} = {expiry_high_carried, expiry_low[6:0]};
    end else begin
      {expiry_carry, expiry} = {expiry_high, expiry_low[6:0]};
    end
  end

  logic   pass;
  logic   k_valid;
  token_t k_kind;

  lane_record u_lane_record (
    .clock                  (clock),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .head_length            (head_header.length),
    .head_fits              (head_fits),
    .reserve                (head_take),
    .beat_valid             (c_pdu),
    .beat_last              (c_last),
    .beat_number            (c_beat),
    .beat_data              (beat_data),
    .pdu_length             (c_token.length),
    .pdu_beats              (c_token.beats),
    .forward_mode           (routing_word.forward_mode),
    .field_offset           (routing_word.field_offset),
    .field_length_minus_one (routing_word.field_length_minus_one),
    .destination            (routing_word.destination),
    .commit                 (k_valid && k_kind == TOKEN_PDU),
    .commit_keep            (pass),
    .record_valid           (record_valid),
    .record_ready           (record_ready),
    .record_data            (record_data),
    .record_last            (record_last),
    .record_half            (record_half),
    .record_size            (record_size)
  );

  // ---------------------------------------------------------------------------------------------
  // S, state read address on port 1 two cycles before K whatever the length, loaded in the cycle
  // before S

  logic        state_read_select;
  logic [8:0]  state_read_index;
  logic        state_capture;
  logic        state_clock;
  state_word_t state_read_word;
  logic [31:0] state_read_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state_read_select <= 1'b0;
    end else begin
      state_read_select <= (r_valid && r_token.state_read && r_token.beats == 2'd0)
                           || (p_valid && p_token.state_read && p_token.beats == 2'd1)
                           || (c_valid && c_token.state_read && c_token.beats - c_beat == 2'd2);
    end
  end

  always_ff @(posedge clock) begin
    if (r_valid && r_token.beats == 2'd0) begin
      state_read_index <= r_token.index;
    end else if (p_valid && p_token.beats == 2'd1) begin
      state_read_index <= p_token.index;
    end else begin
      state_read_index <= c_token.index;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_capture <= 1'b0;
    end else begin
      state_capture <= state_read_select;
    end
  end

  clock_gate u_state_gate (
    .clock       (clock),
    .enable      (state_capture),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state_read_word <= state_read_data;
  end

  // ---------------------------------------------------------------------------------------------
  // K

  // Bypass of the state in W now and the three before it, since the far-side write registers of the
  // state memory hold every write for one more cycle. The index compares are made a cycle early,
  // against the stages that will hold those states, which keeps them out of the loop. The word in W
  // enters the select last, so the loop itself passes one 2:1 mux.
  logic        write_valid;
  logic        state_write_select;
  logic [8:0]  state_write_index;
  state_word_t state_write_data;
  logic        last_write_valid;
  logic [8:0]  last_write_index;
  state_word_t last_write_data;
  logic        older_write_valid;
  logic [8:0]  older_write_index;
  state_word_t older_write_data;
  state_word_t oldest_write_data;
  state_word_t earlier;
  state_word_t current;

  logic              k_clock;
  logic [8:0]        k_index;
  logic [3:0]        k_early_kind;
  logic [7:0]        k_counter;
  logic              k_counter_check;
  logic              k_over_max;
  logic [8:0]        k_wrap_point;
  logic signed [9:0] k_wrap_limit;
  logic signed [9:0] k_step_limit;
  logic              k_config_valid;
  logic              k_timeout_on;
  logic [13:0]       k_time;
  logic [13:0]       k_expiry;
  logic              k_expiry_negative;
  logic              k_may_write;
  logic              k_hit_now;
  logic              k_hit_last;
  logic              k_hit_older;
  logic              k_hit_oldest;

  clock_gate u_k_gate (
    .clock       (clock),
    .enable      (c_last),
    .test_enable (scan_en),
    .gated_clock (k_clock)
  );

  always_ff @(posedge k_clock) begin
    k_kind <= c_token.kind;
    k_index <= c_token.index;
    k_early_kind <= early_kind;
    k_counter <= counter;
    k_counter_check <= profile.max_step != 4'd0;
    k_over_max <= counter > profile.counter_max;
    k_wrap_point <= wrap_point;
    k_wrap_limit <= wrap_limit;
    k_step_limit <= step_limit;
    k_config_valid <= config_word.valid;
    k_timeout_on <= config_word.timeout != 13'd0;
    k_time <= lane_time;
    k_expiry <= expiry;
    k_expiry_negative <= !expiry_carry;
    k_may_write <= c_token.kind != TOKEN_MEMORY || (memory_write && memory_select == MEMORY_STATE);
    k_hit_now <= k_valid && k_may_write && k_index == c_token.index;
    k_hit_last <= write_valid && state_write_index == c_token.index;
    k_hit_older <= last_write_valid && last_write_index == c_token.index;
    k_hit_oldest <= older_write_valid && older_write_index == c_token.index;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= c_last;
    end
  end

  always_comb begin
    if (k_hit_last) begin
      earlier = last_write_data;
    end else if (k_hit_older) begin
      earlier = older_write_data;
    end else if (k_hit_oldest) begin
      earlier = oldest_write_data;
    end else begin
      earlier = state_read_word;
    end
    current = k_hit_now ? state_write_data : earlier;
  end

  // Alive step. The limits come from C, so the bypassed counter meets only comparators.
  logic in_sequence;
  logic not_behind;
  logic repeated;
  logic step_high;

  always_comb begin
    in_sequence = k_counter_check && current.valid && !current.timed_out;
    not_behind = current.alive_counter <= k_counter;
    if (not_behind) begin
      repeated = current.alive_counter == k_counter;
      step_high = $signed({2'd0, current.alive_counter}) <= k_step_limit;
    end else begin
      repeated = {1'b0, current.alive_counter} == k_wrap_point;
      step_high = $signed({2'd0, current.alive_counter}) < k_wrap_limit;
    end
  end

  // Timeout when (k_time - last_seen) mod 2^14 is above it. A last-seen time above k_time is
  // from before the wrap, and it has expired unless the expiry also lies before the wrap.
  logic wrapped;
  logic before_expiry;
  logic expired;

  always_comb begin
    wrapped = current.last_seen > k_time;
    before_expiry = current.last_seen <= k_expiry;
    if (k_expiry_negative) begin
      expired = wrapped && before_expiry;
    end else begin
      expired = wrapped || before_expiry;
    end
  end

  logic [3:0]  pdu_kind;
  logic        step_fail;
  logic [7:0]  error_count;
  state_word_t pdu_state;
  logic        timeout_fire;
  state_word_t new_state;
  logic        state_write;
  logic        raise;
  logic [3:0]  event_kind;

  always_comb begin
    step_fail = 1'b0;
    if (k_early_kind != 4'd0) begin
      pdu_kind = k_early_kind;
    end else if (!crc_match) begin
      pdu_kind = EVENT_CRC;
    end else if (k_counter_check && k_over_max) begin
      pdu_kind = EVENT_SEQUENCE;
    end else if (in_sequence && repeated) begin
      pdu_kind = EVENT_REPEAT;
    end else if (in_sequence && step_high) begin
      pdu_kind = EVENT_SEQUENCE;
      step_fail = 1'b1;
    end else begin
      pdu_kind = 4'd0;
    end
    pass = pdu_kind == 4'd0;

    error_count = (current.error_count == 8'hFF) ? 8'hFF : current.error_count + 8'd1;
    pdu_state = current;
    if (pass) begin
      pdu_state.valid = 1'b1;
      pdu_state.timed_out = 1'b0;
      pdu_state.alive_counter = k_counter_check ? k_counter : 8'd0;
      pdu_state.last_seen = lane_time;
    end else begin
      pdu_state.error_count = error_count;
      if (step_fail) begin
        pdu_state.alive_counter = k_counter;
        pdu_state.last_seen = lane_time;
      end
    end

    timeout_fire = k_config_valid && k_timeout_on && current.valid && !current.timed_out && expired;

    new_state = current;
    state_write = 1'b0;
    raise = 1'b0;
    event_kind = pdu_kind;
    case (k_kind)
      TOKEN_CLEAR: begin
        new_state = '0;
        state_write = 1'b1;
      end
      TOKEN_MEMORY: begin
        new_state = memory_wdata;
        state_write = memory_write && memory_select == MEMORY_STATE;
      end
      TOKEN_PDU: begin
        new_state = pdu_state;
        state_write = 1'b1;
        raise = !pass;
      end
      default: begin
        new_state.timed_out = current.timed_out || timeout_fire;
        state_write = timeout_fire;
        raise = timeout_fire;
        event_kind = EVENT_TIMEOUT;
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // W, state write on port 0, event, statistics and APB completion

  logic w_clock;

  clock_gate u_w_gate (
    .clock       (clock),
    .enable      (k_valid && k_may_write),
    .test_enable (scan_en),
    .gated_clock (w_clock)
  );

  always_ff @(posedge w_clock) begin
    state_write_index <= k_index;
    state_write_data <= new_state;
  end

  // A sweep that does not time out passes W for the bypass but leaves the SRAM alone
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state_write_select <= 1'b0;
    end else begin
      state_write_select <= k_valid && state_write;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= k_valid && k_may_write;
    end
  end

  logic last_write_clock;
  logic older_write_clock;
  logic oldest_write_clock;

  clock_gate u_last_write_gate (
    .clock       (clock),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clock (last_write_clock)
  );

  clock_gate u_older_write_gate (
    .clock       (clock),
    .enable      (last_write_valid),
    .test_enable (scan_en),
    .gated_clock (older_write_clock)
  );

  always_ff @(posedge last_write_clock) begin
    last_write_index <= state_write_index;
    last_write_data <= state_write_data;
  end

  clock_gate u_oldest_write_gate (
    .clock       (clock),
    .enable      (older_write_valid),
    .test_enable (scan_en),
    .gated_clock (oldest_write_clock)
  );

  always_ff @(posedge older_write_clock) begin
    older_write_index <= last_write_index;
    older_write_data <= last_write_data;
  end

  always_ff @(posedge oldest_write_clock) begin
    oldest_write_data <= older_write_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_write_valid <= 1'b0;
      older_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_valid;
      older_write_valid <= last_write_valid;
    end
  end

  sram_512x32 u_state_memory (
    .clock         (clock),
    .scan_en       (scan_en),
    .write_select  (state_write_select),
    .write_mask    (4'b1111),
    .write_address (state_write_index),
    .write_data    (state_write_data),
    .read_select   (state_read_select),
    .read_address  (state_read_index),
    .read_data     (state_read_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_data <= '0;
      pdu_passed <= 1'b0;
      pdu_failed <= 1'b0;
      credit_return <= 1'b0;
      memory_done <= 1'b0;
      memory_done_delayed <= 1'b0;
    end else begin
      event_valid <= k_valid && raise;
      if (k_valid) begin
        event_data <= {event_kind, 1'(LANE), 1'b0, handle_of(1'(LANE), k_index)};
      end
      pdu_passed <= k_valid && k_kind == TOKEN_PDU && pass;
      pdu_failed <= k_valid && k_kind == TOKEN_PDU && !pass;
      credit_return <= k_valid && (k_kind == TOKEN_PDU || k_kind == TOKEN_SWEEP) && !raise;
      memory_done <= k_valid && k_kind == TOKEN_MEMORY;
      memory_done_delayed <= memory_done;
    end
  end

  // APB read data, the table words after R and the state word after the bypass
  logic rdata_clock;
  logic table_read_done;
  logic state_read_done;

  assign table_read_done = c_valid && c_token.kind == TOKEN_MEMORY && !memory_write && memory_select != MEMORY_STATE;
  assign state_read_done = k_valid && k_kind == TOKEN_MEMORY && !memory_write && memory_select == MEMORY_STATE;

  clock_gate u_rdata_gate (
    .clock       (clock),
    .enable      (table_read_done || state_read_done),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (state_read_done) begin
      memory_rdata <= current;
    end else if (memory_select == MEMORY_ROUTING) begin
      memory_rdata <= routing_word;
    end else begin
      memory_rdata <= config_word;
    end
  end

endmodule
