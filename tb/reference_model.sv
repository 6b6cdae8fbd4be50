// Reference model of the gateway engine at the level of PDUs, events and records
package gateway_reference;

  import gateway_pkg::*;

  typedef logic [7:0] byte_list_t[$];

  localparam int PASS = 0;

  // Register map
  localparam logic [11:0] ADDRESS_ID                   = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL              = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS               = 12'h008;
  localparam logic [11:0] ADDRESS_FORWARD_THRESHOLD    = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_TIMEOUT        = 12'h010;
  localparam logic [11:0] ADDRESS_TICK_DIVIDER         = 12'h014;
  localparam logic [11:0] ADDRESS_TIME_NOW             = 12'h018;
  localparam logic [11:0] ADDRESS_MEMORY_ACCESS        = 12'h020;
  localparam logic [11:0] ADDRESS_MEMORY_WDATA         = 12'h024;
  localparam logic [11:0] ADDRESS_MEMORY_RDATA         = 12'h028;
  localparam logic [11:0] ADDRESS_PDUS_RECEIVED        = 12'h030;
  localparam logic [11:0] ADDRESS_PDUS_PASSED          = 12'h034;
  localparam logic [11:0] ADDRESS_PDUS_FAILED          = 12'h038;
  localparam logic [11:0] ADDRESS_WORDS_DISCARDED      = 12'h03C;
  localparam logic [11:0] ADDRESS_CONTAINERS_MALFORMED = 12'h040;
  localparam logic [11:0] ADDRESS_FRAMES_CLOSED        = 12'h044;
  localparam logic [11:0] ADDRESS_PROFILE_BASE         = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4757_0100;

  // State bits that software can compare: valid, timed out, alive counter, error count
  localparam logic [31:0] STATE_COMPARE_MASK = 32'hFFC0_00FF;

  function automatic string kind_name(int kind);
    case (kind)
      PASS:               return "PASS";
      EVENT_UNCONFIGURED: return "UNCONFIGURED";
      EVENT_MASQUERADE:   return "MASQUERADE";
      EVENT_LENGTH:       return "LENGTH";
      EVENT_CRC:          return "CRC";
      EVENT_REPEAT:       return "REPEAT";
      EVENT_SEQUENCE:     return "SEQUENCE";
      EVENT_TIMEOUT:      return "TIMEOUT";
      EVENT_MALFORMED:    return "MALFORMED";
      default:            return $sformatf("KIND%0d", kind);
    endcase
  endfunction

  function automatic string event_text(logic [15:0] word);
    if (word[15:12] == EVENT_MALFORMED)
      return $sformatf("%04h (MALFORMED reason %0d)", word, word[11:10]);
    return $sformatf("%04h (%s lane %0d handle %0d)", word, kind_name(int'(word[15:12])),
                     word[11], word[9:0]);
  endfunction

  // xorshift32, so that every run repeats from its seed
  class random_source;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      logic [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // CRCs
  function automatic logic [7:0] crc8_j1850(byte_list_t data);
    logic [7:0] crc = 8'hFF;
    foreach (data[i]) begin
      crc = crc ^ data[i];
      repeat (8) crc = crc[7] ? ((crc << 1) ^ 8'h1D) : (crc << 1);
    end
    return crc ^ 8'hFF;
  endfunction

  function automatic logic [15:0] crc16_ccitt(byte_list_t data);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {data[i], 8'h00};
      repeat (8) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // 0xC8DF352F is 0xF4ACFB13 bit-reversed, for the reflected form
  function automatic logic [31:0] crc32_p4(byte_list_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hC8DF_352F) : (crc >> 1);
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic int crc_size(int kind);
    case (kind)
      1:       return 1;
      2:       return 2;
      3:       return 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] crc_of(int kind, byte_list_t data);
    case (kind)
      1:       return {24'd0, crc8_j1850(data)};
      2:       return {16'd0, crc16_ccitt(data)};
      3:       return crc32_p4(data);
      default: return 32'd0;
    endcase
  endfunction

  // Check values of "123456789"; an empty string means the CRCs are right
  function automatic string crc_self_test();
    byte_list_t digits;
    for (int i = 0; i < 9; i++) digits.push_back(8'h31 + 8'(i));
    if (crc8_j1850(digits) != 8'h4B)
      return $sformatf("CRC-8 check value %02h, expected 4b", crc8_j1850(digits));
    if (crc16_ccitt(digits) != 16'h29B1)
      return $sformatf("CRC-16 check value %04h, expected 29b1", crc16_ccitt(digits));
    if (crc32_p4(digits) != 32'h1697_D06A)
      return $sformatf("CRC-32 check value %08h, expected 1697d06a", crc32_p4(digits));
    return "";
  endfunction

  // Profiles
  typedef struct {
    int         crc_kind;
    int         crc_offset;
    int         counter_offset;
    bit         counter_is_byte;
    int         max_step;
    int         counter_max;
    int         length;
    logic [7:0] data_id_high;
  } profile_fields_t;

  function automatic logic [31:0] profile_check_word(int crc_kind, int crc_offset, int counter_offset,
                                                     bit counter_is_byte, int max_step, int counter_max);
    logic [31:0] word = '0;
    word[1:0]   = 2'(crc_kind);
    word[7:2]   = 6'(crc_offset);
    word[13:8]  = 6'(counter_offset);
    word[14]    = counter_is_byte;
    word[18:15] = 4'(max_step);
    word[26:19] = 8'(counter_max);
    return word;
  endfunction

  function automatic logic [31:0] profile_data_word(int length, logic [7:0] data_id_high);
    return {16'd0, data_id_high, 1'b0, 7'(length)};
  endfunction

  function automatic profile_fields_t decode_profile(logic [31:0] check, logic [31:0] data);
    profile_fields_t fields;
    fields.crc_kind        = int'(check[1:0]);
    fields.crc_offset      = int'(check[7:2]);
    fields.counter_offset  = int'(check[13:8]);
    fields.counter_is_byte = check[14];
    fields.max_step        = int'(check[18:15]);
    fields.counter_max     = int'(check[26:19]);
    fields.length          = int'(data[6:0]);
    fields.data_id_high    = data[15:8];
    return fields;
  endfunction

  function automatic logic [31:0] config_value(bit valid, logic [4:0] channel, logic [9:0] identifier,
                                               int profile, int timeout);
    config_word_t word;
    word.valid   = valid;
    word.key_tag = {channel, identifier};
    word.profile = 3'(profile);
    word.timeout = 13'(timeout);
    return word;
  endfunction

  function automatic logic [31:0] routing_value(logic [7:0] data_id_low, int mode, int field_offset,
                                                int field_length, logic [9:0] destination);
    routing_word_t word;
    word.data_id_low            = data_id_low;
    word.forward_mode           = 2'(mode);
    word.field_offset           = 6'(field_offset);
    word.field_length_minus_one = 6'(field_length - 1);
    word.destination            = destination;
    return word;
  endfunction

  class pdu_item;
    logic [9:0] handle;
    logic [4:0] channel;
    logic [9:0] identifier;
    logic [6:0] length;
    logic [7:0] payload[$];
    longint     taken_edge;
    bit         race;
    int         verdict = -1;

    function logic [31:0] header();
      return {length, identifier, channel, handle};
    endfunction

    function void append_to(ref byte_list_t bytes);
      logic [31:0] word = header();
      for (int i = 0; i < 4; i++) bytes.push_back(word[8*i +: 8]);
      foreach (payload[i]) bytes.push_back(payload[i]);
    endfunction

    function int size();
      return 4 + payload.size();
    endfunction
  endclass

  class record_item;
    logic [7:0] bytes[$];
    longint     taken_edge;

    function string text();
      string result = $sformatf("%0d bytes:", bytes.size());
      foreach (bytes[i]) result = {result, $sformatf(" %02h", bytes[i])};
      return result;
    endfunction
  endclass

  // One place that a racing state write may have taken among the PDUs of its entry
  class write_place;
    state_word_t state;
    bit          landed;
    logic [15:0] events[$];
    int unsigned passed;
    int unsigned failed;

    function write_place copy();
      write_place other = new();
      other.state  = state;
      other.landed = landed;
      other.events = events;
      other.passed = passed;
      other.failed = failed;
      return other;
    endfunction

    function bit same(write_place other);
      return landed == other.landed && (state & STATE_COMPARE_MASK) == (other.state & STATE_COMPARE_MASK) &&
             events == other.events && passed == other.passed && failed == other.failed;
    endfunction
  endclass

  // Work for the bench's APB master: one transfer, or the two of a memory access
  typedef enum int {APB_SINGLE, APB_MEMORY_WRITE, APB_MEMORY_READ} apb_operation_t;

  class apb_request;
    apb_operation_t operation;
    bit             checked;
    bit             write;
    logic [11:0]    address;
    logic [31:0]    wdata;
    logic [31:0]    access;
    logic [31:0]    rdata;
    bit             error;
    bit             cut;
    bit             done;

    function new(apb_operation_t operation, bit checked, bit write, logic [11:0] address, logic [31:0] wdata);
      this.operation = operation;
      this.checked   = checked;
      this.write     = write;
      this.address   = address;
      this.wdata     = wdata;
      access = '0;
      rdata  = '0;
      error  = 1'b0;
      cut    = 1'b0;
      done   = 1'b0;
    endfunction
  endclass

  // Ingress words, built from containers of PDUs

  localparam int FAULT_NONE      = -1;
  localparam int FAULT_LENGTH    = 0;
  localparam int FAULT_TRUNCATE  = 1;
  localparam int FAULT_GAP       = 2;
  localparam int FAULT_LAST_MASK = 3;

  class ingress_word;
    logic [127:0] data;
    logic [15:0]  byte_en;
    bit           last;
    bit           first;
    bit           idle;
    bit           discard_word;
    pdu_item      ends[$];
    bit           malformed;
    int           reason;
    longint       accept_edge = -1;
  endclass

  class ingress_stream;
    ingress_word words[$];
    ingress_word first_word;
    ingress_word last_word;

    function void idle(int count);
      repeat (count) begin
        ingress_word gap = new();
        gap.idle = 1'b1;
        words.push_back(gap);
      end
    endfunction

    // fault: FAULT_LENGTH (a PDU in the list has a length above 64), FAULT_TRUNCATE (detail bytes cut
    // from the end), FAULT_GAP (enable detail_byte of word detail cleared), FAULT_LAST_MASK (enables of
    // the last word set to detail). ingress_valid is held low for pause_cycles after word pause_after.
    function void container(pdu_item pdus[$], int fault = FAULT_NONE, int detail = 0, int detail_byte = 0,
                            int pause_after = -1, int pause_cycles = 0);
      logic [7:0]  bytes[$];
      int          ends[$];
      int          starts[$];
      int          fault_byte;
      int          fault_word;
      int          word_count;
      ingress_word built[$];
      foreach (pdus[i]) begin
        starts.push_back(bytes.size());
        pdus[i].append_to(bytes);
        ends.push_back(bytes.size() - 1);
      end
      fault_byte = bytes.size() + 64;
      case (fault)
        FAULT_LENGTH: begin
          foreach (pdus[i])
            if (pdus[i].length > 64 && fault_byte > starts[i] + 3) fault_byte = starts[i] + 3;
        end
        FAULT_TRUNCATE: begin
          repeat (detail) void'(bytes.pop_back());
          fault_byte = bytes.size();
        end
        FAULT_GAP:       fault_byte = detail * 16;
        FAULT_LAST_MASK: fault_byte = ((bytes.size() - 1) / 16) * 16;
        default: ;
      endcase
      word_count = (bytes.size() + 15) / 16;
      fault_word = (fault == FAULT_NONE) ? -1 : (fault == FAULT_TRUNCATE) ? word_count - 1 : fault_byte / 16;
      for (int w = 0; w < word_count; w++) begin
        ingress_word word = new();
        word.data    = '0;
        word.byte_en = '0;
        for (int b = 0; b < 16; b++) begin
          if (16 * w + b < bytes.size()) begin
            word.data[8*b +: 8] = bytes[16*w + b];
            word.byte_en[b]     = 1'b1;
          end
        end
        word.first = (w == 0);
        word.last  = (w == word_count - 1);
        if (w == fault_word) begin
          word.malformed = 1'b1;
          word.reason    = (fault == FAULT_LENGTH) ? 0 : (fault == FAULT_TRUNCATE) ? 1 : 2;
        end
        if (fault == FAULT_GAP && w == detail) word.byte_en[detail_byte] = 1'b0;
        if (fault == FAULT_LAST_MASK && word.last) word.byte_en = 16'(detail);
        built.push_back(word);
      end
      // PDUs that end before the fault are checked; with a missing enable the whole word is the fault
      foreach (pdus[i])
        if (ends[i] < bytes.size() && ends[i] < fault_byte && !(fault == FAULT_GAP && ends[i] >= 16 * detail))
          built[ends[i] / 16].ends.push_back(pdus[i]);
      foreach (built[w]) begin
        words.push_back(built[w]);
        if (w == pause_after) idle(pause_cycles);
      end
      first_word = built[0];
      last_word  = built[built.size() - 1];
    endfunction
  endclass

  typedef struct {
    logic [15:0] word;
    longint      taken_edge;
    bit          race;
    state_word_t state_sweep_first;
    state_word_t state_pdu_first;
    bit          choice;
  } expected_event_t;

  // A PDU taken while a write to its profile may land: its verdict and state under the old profile
  // (0) and under the new one (1)
  class profile_choice;
    pdu_item     pdu;
    int          kinds[2];
    state_word_t states[2];
  endclass

  class gateway_model;
    config_word_t    config_memory[1024];
    state_word_t     state_memory[1024];
    routing_word_t   routing_memory[1024];
    longint          seen_cycle[1024];
    longint          seen_tick[1024];
    logic [31:0]     profile_check[8];
    logic [31:0]     profile_data[8];
    logic [8:0]      forward_threshold;
    logic [15:0]     frame_timeout;
    logic [15:0]     tick_divider;
    longint          tick_divider_since;
    longint          ticks_before;

    int unsigned     pdus_received;
    int unsigned     pdus_passed;
    int unsigned     pdus_failed;
    int unsigned     words_discarded;
    int unsigned     containers_malformed;
    int unsigned     frames_closed;
    bit              discarding;

    expected_event_t lane_events[2][$];
    logic [15:0]     parser_events[$];
    record_item      lane_records[2][$];

    int              tracked_handle;
    state_word_t     tracked_states[$];
    int unsigned     timeouts_seen;
    int unsigned     races_sweep_first;
    int unsigned     races_pdu_first;

    int              write_handle;
    state_word_t     write_word;
    write_place      write_places[$];

    int              racing_profile;
    logic [31:0]     racing_check;
    logic [31:0]     racing_data;
    profile_choice   choices[2][$];

    function new();
      reset(0);
    endfunction

    // rst_n: memories come out of the clear at zero, registers at reset values
    function void reset(longint cycle);
      for (int h = 0; h < 1024; h++) begin
        config_memory[h]  = '0;
        state_memory[h]   = '0;
        routing_memory[h] = '0;
        seen_cycle[h]     = cycle;
        seen_tick[h]      = 0;
      end
      for (int p = 0; p < 8; p++) begin
        profile_check[p] = '0;
        profile_data[p]  = '0;
      end
      forward_threshold    = 9'd16;
      frame_timeout        = 16'd1024;
      tick_divider         = 16'd833;
      tick_divider_since   = cycle;
      ticks_before         = 0;
      pdus_received        = 0;
      pdus_passed          = 0;
      pdus_failed          = 0;
      words_discarded      = 0;
      containers_malformed = 0;
      frames_closed        = 0;
      discarding           = 1;
      lane_events[0].delete();
      lane_events[1].delete();
      parser_events.delete();
      lane_records[0].delete();
      lane_records[1].delete();
      tracked_handle = -1;
      tracked_states.delete();
      write_handle = -1;
      write_places.delete();
      racing_profile = -1;
      choices[0].delete();
      choices[1].delete();
    endfunction

    function profile_fields_t profile(int index);
      return decode_profile(profile_check[index], profile_data[index]);
    endfunction

    function profile_fields_t profile_of(logic [9:0] handle);
      return profile(int'(config_memory[handle].profile));
    endfunction

    function void track(int handle);
      tracked_handle = handle;
      tracked_states.delete();
      tracked_states.push_back(state_memory[handle]);
    endfunction

    function void set_state(logic [9:0] handle, state_word_t state);
      state_memory[handle] = state;
      if (int'(handle) == tracked_handle) tracked_states.push_back(state);
    endfunction

    // PDU building

    function int counter_value(pdu_item pdu, profile_fields_t fields);
      logic [7:0] value = pdu.payload[fields.counter_offset];
      return fields.counter_is_byte ? int'(value) : int'(value[3:0]);
    endfunction

    function void put_counter(pdu_item pdu, int counter);
      profile_fields_t fields = profile_of(pdu.handle);
      if (fields.counter_offset >= pdu.payload.size()) return;
      if (fields.counter_is_byte)
        pdu.payload[fields.counter_offset] = 8'(counter);
      else
        pdu.payload[fields.counter_offset][3:0] = 4'(counter);
    endfunction

    function void seal(pdu_item pdu);
      profile_fields_t fields = profile_of(pdu.handle);
      int size = crc_size(fields.crc_kind);
      logic [31:0] crc;
      if (size == 0 || fields.crc_offset + size > pdu.payload.size()) return;
      crc = expected_crc(pdu, fields);
      for (int i = 0; i < size; i++) pdu.payload[fields.crc_offset + i] = crc[8*i +: 8];
    endfunction

    function void seal_under(pdu_item pdu, logic [31:0] check, logic [31:0] data);
      int          index = int'(config_memory[pdu.handle].profile);
      logic [31:0] saved_check = profile_check[index];
      logic [31:0] saved_data = profile_data[index];
      profile_check[index] = check;
      profile_data[index]  = data;
      seal(pdu);
      profile_check[index] = saved_check;
      profile_data[index]  = saved_data;
    endfunction

    function logic [31:0] expected_crc(pdu_item pdu, profile_fields_t fields);
      byte_list_t data;
      logic [15:0] id = {fields.data_id_high, routing_memory[pdu.handle].data_id_low};
      int size = crc_size(fields.crc_kind);
      data.push_back(id[7:0]);
      data.push_back(id[15:8]);
      foreach (pdu.payload[i])
        data.push_back((i >= fields.crc_offset && i < fields.crc_offset + size) ? 8'h00 : pdu.payload[i]);
      return crc_of(fields.crc_kind, data);
    endfunction

    // A PDU that the current configuration of its handle lets through, counter aside
    function pdu_item make_pdu(logic [9:0] handle, int length, int counter, random_source random);
      pdu_item pdu = new();
      pdu.handle     = handle;
      pdu.channel    = config_memory[handle].key_tag[14:10];
      pdu.identifier = config_memory[handle].key_tag[9:0];
      pdu.length     = 7'(length);
      for (int i = 0; i < length; i++) pdu.payload.push_back(8'(random.next()));
      put_counter(pdu, counter);
      seal(pdu);
      return pdu;
    endfunction

    // Checks, in the order of the specification

    function int evaluate(pdu_item pdu, state_word_t state, output state_word_t next);
      config_word_t    entry = config_memory[pdu.handle];
      profile_fields_t fields;
      int              kind = PASS;
      int              length = int'(pdu.length);
      bit              counter_on;
      bit              alive_update = 0;
      int              counter = 0;
      next = state;
      if (!entry.valid) begin
        kind = EVENT_UNCONFIGURED;
      end else if (entry.key_tag != {pdu.channel, pdu.identifier}) begin
        kind = EVENT_MASQUERADE;
      end else begin
        fields = profile(int'(entry.profile));
        counter_on = fields.max_step != 0;
        if ((fields.length != 0 && fields.length != length) ||
            (fields.crc_kind != 0 && fields.crc_offset + crc_size(fields.crc_kind) > length) ||
            (counter_on && fields.counter_offset >= length)) begin
          kind = EVENT_LENGTH;
        end else begin
          logic [31:0] received = '0;
          for (int i = 0; i < crc_size(fields.crc_kind); i++)
            received[8*i +: 8] = pdu.payload[fields.crc_offset + i];
          if (fields.crc_kind != 0 && received != expected_crc(pdu, fields)) begin
            kind = EVENT_CRC;
          end else if (counter_on) begin
            counter = counter_value(pdu, fields);
            if (counter > fields.counter_max) begin
              kind = EVENT_SEQUENCE;
            end else if (state.valid && !state.timed_out) begin
              int alive = int'(state.alive_counter);
              int step;
              begin
                step = (counter >= alive) ? counter - alive : counter + fields.counter_max + 1 - alive;
                if (step == 0) begin
                  kind = EVENT_REPEAT;
                end else if (step > fields.max_step) begin
                  kind = EVENT_SEQUENCE;
                  alive_update = 1;
                end
              end
            end
          end
        end
      end
      if (kind == PASS) begin
        next.valid         = 1'b1;
        next.timed_out     = 1'b0;
        next.alive_counter = counter_on ? 8'(counter) : 8'd0;
      end else begin
        if (alive_update) next.alive_counter = 8'(counter);
        if (next.error_count != 8'hFF) next.error_count = next.error_count + 8'd1;
      end
      return kind;
    endfunction

    function record_item make_record(pdu_item pdu);
      routing_word_t route = routing_memory[pdu.handle];
      record_item    record;
      int            first = 0;
      int            size = 0;
      logic [15:0]   header;
      if (route.forward_mode == FORWARD_WHOLE) begin
        size = pdu.payload.size();
      end else if (route.forward_mode == FORWARD_FIELD) begin
        first = int'(route.field_offset);
        size  = int'(route.field_length_minus_one) + 1;
        if (first >= pdu.payload.size()) size = 0;
        else if (first + size > pdu.payload.size()) size = pdu.payload.size() - first;
      end
      if (size == 0) return null;
      record = new();
      header = {route.destination, 6'(size - 1)};
      record.bytes.push_back(header[7:0]);
      record.bytes.push_back(header[15:8]);
      for (int i = 0; i < size; i++) record.bytes.push_back(pdu.payload[first + i]);
      if (size % 2 == 1) record.bytes.push_back(8'h00);
      record.taken_edge = pdu.taken_edge;
      return record;
    endfunction

    function logic [15:0] lane_event(int kind, logic [9:0] handle);
      return {4'(kind), ^handle, 1'b0, handle};
    endfunction

    // A PDU that the parser hands to its lane
    function int check_pdu(pdu_item pdu, longint cycle);
      int              lane = int'(^pdu.handle);
      state_word_t     next;
      int              kind;
      expected_event_t expected;
      record_item      record;
      pdus_received++;
      if (int'(pdu.handle) == write_handle) begin
        place_pdu(pdu, cycle);
        return -1;
      end
      if (racing_profile >= 0 && int'(config_memory[pdu.handle].profile) == racing_profile &&
          choose_profile(pdu, cycle)) begin
        return -1;
      end
      kind = evaluate(pdu, state_memory[pdu.handle], next);
      pdu.verdict         = kind;
      expected.word       = lane_event(kind, pdu.handle);
      expected.taken_edge = pdu.taken_edge;
      expected.race       = 0;
      expected.choice     = 0;
      if (pdu.race && timeout_due(pdu.handle, cycle)) begin
        // The sweep may or may not reach the entry first; both outcomes are kept
        state_word_t timed_out_state = state_memory[pdu.handle];
        state_word_t sweep_next;
        timed_out_state.timed_out = 1'b1;
        void'(evaluate(pdu, timed_out_state, sweep_next));
        pdu.verdict                = -1;
        expected.race              = 1;
        expected.state_pdu_first   = next;
        expected.state_sweep_first = sweep_next;
        lane_events[lane].push_back(expected);
        seen(pdu.handle, cycle);
        return kind;
      end
      if (kind == PASS || (kind == EVENT_SEQUENCE && counter_in_range(pdu))) seen(pdu.handle, cycle);
      set_state(pdu.handle, next);
      if (kind == PASS) begin
        pdus_passed++;
        record = make_record(pdu);
        if (record != null) lane_records[lane].push_back(record);
      end else begin
        pdus_failed++;
        lane_events[lane].push_back(expected);
      end
      return kind;
    endfunction

    function bit counter_in_range(pdu_item pdu);
      profile_fields_t fields = profile_of(pdu.handle);
      return counter_value(pdu, fields) <= fields.counter_max;
    endfunction

    // Racing profile write. From open to close, a PDU of that profile may be checked under the old or
    // the new words, and both outcomes are kept until its event, or a later event of its lane, shows
    // which one it got. A verdict that mixes the two fits neither. Records are not modelled here, so
    // such PDUs must not forward, and where both sides pass, the old one's state is kept.

    function void open_profile_write(int index, logic [31:0] check, logic [31:0] data);
      racing_profile = index;
      racing_check   = check & 32'h07FF_FFFF;
      racing_data    = data & 32'h0000_FF7F;
    endfunction

    function void close_profile_write();
      profile_check[racing_profile] = racing_check;
      profile_data[racing_profile]  = racing_data;
      racing_profile = -1;
    endfunction

    // Returns 1 when the two profiles give different outcomes and the PDU was queued as a choice
    function bit choose_profile(pdu_item pdu, longint cycle);
      int              lane = int'(^pdu.handle);
      profile_choice   choice = new();
      expected_event_t expected;
      logic [31:0]     old_check = profile_check[racing_profile];
      logic [31:0]     old_data = profile_data[racing_profile];
      choice.pdu = pdu;
      choice.kinds[0] = evaluate(pdu, state_memory[pdu.handle], choice.states[0]);
      profile_check[racing_profile] = racing_check;
      profile_data[racing_profile]  = racing_data;
      choice.kinds[1] = evaluate(pdu, state_memory[pdu.handle], choice.states[1]);
      profile_check[racing_profile] = old_check;
      profile_data[racing_profile]  = old_data;
      if (choice.kinds[0] == choice.kinds[1] && choice.states[0] == choice.states[1]) return 0;
      pdu.verdict         = -1;
      expected.word       = lane_event(choice.kinds[1], pdu.handle);
      expected.taken_edge = pdu.taken_edge;
      expected.race       = 0;
      expected.choice     = 1;
      lane_events[lane].push_back(expected);
      choices[lane].push_back(choice);
      if (choice.kinds[0] == PASS || choice.kinds[1] == PASS) seen(pdu.handle, cycle);
      return 1;
    endfunction

    function void settle_choice(int lane, int which);
      profile_choice choice = choices[lane].pop_front();
      void'(lane_events[lane].pop_front());
      choice.pdu.verdict = choice.kinds[which];
      set_state(choice.pdu.handle, choice.states[which]);
      if (choice.kinds[which] == PASS) pdus_passed++;
      else pdus_failed++;
    endfunction

    // Settles the choices at the head of the lane against an event word. A choice of another handle
    // with a passing side passed, since its event would have come first.
    function string match_choice(int lane, logic [15:0] word, output bit settled);
      settled = 0;
      while (lane_events[lane].size() != 0 && lane_events[lane][0].choice) begin
        profile_choice choice = choices[lane][0];
        int            passing = (choice.kinds[0] == PASS) ? 0 : (choice.kinds[1] == PASS) ? 1 : -1;
        if (word[9:0] == choice.pdu.handle) begin
          for (int which = 0; which < 2; which++) begin
            if (choice.kinds[which] != PASS && lane_event(choice.kinds[which], choice.pdu.handle) == word) begin
              settle_choice(lane, which);
              settled = 1;
              return "";
            end
          end
          return $sformatf("event %s during a profile write, where the old profile gives %s and the new %s",
                           event_text(word), kind_name(choice.kinds[0]), kind_name(choice.kinds[1]));
        end
        if (passing < 0)
          return $sformatf("event %s, expected %s or %s of handle %0d next on lane %0d", event_text(word),
                           kind_name(choice.kinds[0]), kind_name(choice.kinds[1]), choice.pdu.handle, lane);
        settle_choice(lane, passing);
      end
      return "";
    endfunction

    // Parser side

    function void malformed(int reason);
      containers_malformed++;
      parser_events.push_back({EVENT_MALFORMED, 2'(reason), 10'd0});
    endfunction

    // Memories seen through MEMORY_ACCESS

    function logic [31:0] memory_value(logic [9:0] handle, int select);
      case (select)
        0:       return config_memory[handle];
        1:       return state_memory[handle];
        default: return routing_memory[handle];
      endcase
    endfunction

    function void memory_write(logic [9:0] handle, int select, logic [31:0] word, longint cycle);
      case (select)
        0:       config_memory[handle] = word;
        1:       begin set_state(handle, word); seen_at(handle, word, cycle); end
        default: routing_memory[handle] = word;
      endcase
    endfunction

    // A written state brings its own last-seen time, taken against the model's time base
    function void seen_at(logic [9:0] handle, state_word_t word, longint cycle);
      longint now = ticks_at(cycle);
      longint age = (now - longint'(word.last_seen)) % 16384;
      if (age < 0) age += 16384;
      seen_tick[handle]  = now - age;
      seen_cycle[handle] = cycle - age * longint'(tick_divider);
    endfunction

    // Racing state write. Until the APB access completes, each PDU of the entry may come before or
    // after the write, so every order is kept. Events of the entry then rule places out.

    function void open_state_write(logic [9:0] handle, logic [31:0] word);
      write_place start = new();
      start.state  = state_memory[handle];
      start.landed = 1'b0;
      start.passed = 0;
      start.failed = 0;
      write_handle = handle;
      write_word   = word;
      write_places.delete();
      write_places.push_back(start);
    endfunction

    function void place_pdu(pdu_item pdu, longint cycle);
      write_place grown[$];
      foreach (write_places[i]) begin
        if (!write_places[i].landed) begin
          write_place landed = write_places[i].copy();
          landed.state  = write_word;
          landed.landed = 1'b1;
          grown.push_back(landed);
        end
        grown.push_back(write_places[i]);
      end
      foreach (grown[i]) begin
        state_word_t next;
        int          kind = evaluate(pdu, grown[i].state, next);
        grown[i].state = next;
        if (kind == PASS) begin
          grown[i].passed++;
        end else begin
          grown[i].failed++;
          grown[i].events.push_back(lane_event(kind, pdu.handle));
        end
      end
      write_places.delete();
      foreach (grown[i]) begin
        bit known = 1'b0;
        foreach (write_places[j]) if (write_places[j].same(grown[i])) known = 1'b1;
        if (!known) write_places.push_back(grown[i]);
      end
      pdu.verdict = -1;
      seen(pdu.handle, cycle);
    endfunction

    // The access has completed, so a place still waiting for the write has it after its PDUs so far
    function void close_state_write();
      foreach (write_places[i]) begin
        if (!write_places[i].landed) begin
          write_places[i].state  = write_word;
          write_places[i].landed = 1'b1;
        end
      end
    endfunction

    function string place_event(logic [15:0] word);
      write_place kept[$];
      foreach (write_places[i]) begin
        if (write_places[i].events.size() != 0 && write_places[i].events[0] == word) begin
          void'(write_places[i].events.pop_front());
          kept.push_back(write_places[i]);
        end
      end
      if (kept.size() == 0)
        return $sformatf("event %s fits no place of the state write to handle %0d", event_text(word),
                         write_handle);
      write_places = kept;
      return "";
    endfunction

    // Picks the place whose events have all come and whose state the engine reads back
    function string settle_state_write(logic [31:0] word, output int unsigned failed);
      failed = 0;
      foreach (write_places[i]) begin
        if (write_places[i].events.size() == 0 &&
            (write_places[i].state & STATE_COMPARE_MASK) == (word & STATE_COMPARE_MASK)) begin
          set_state(write_handle, write_places[i].state);
          pdus_passed += write_places[i].passed;
          pdus_failed += write_places[i].failed;
          failed = write_places[i].failed;
          write_handle = -1;
          write_places.delete();
          return "";
        end
      end
      return $sformatf("state %08h of handle %0d after a racing write fits none of its %0d places", word,
                       write_handle, write_places.size());
    endfunction

    // An empty string when the word read back agrees with the model
    function string memory_compare(logic [9:0] handle, int select, logic [31:0] word);
      logic [31:0] expected = memory_value(handle, select);
      logic [31:0] mask = (select == 1) ? STATE_COMPARE_MASK : 32'hFFFF_FFFF;
      if ((word & mask) == (expected & mask)) return "";
      return $sformatf("handle %0d memory %0d read %08h, model %08h (compared bits %08h)",
                       handle, select, word, expected, mask);
    endfunction

    // A state read that raced PDUs of its own entry must equal one of the states passed through
    function string tracked_compare(logic [31:0] word);
      foreach (tracked_states[i])
        if ((word & STATE_COMPARE_MASK) == (tracked_states[i] & STATE_COMPARE_MASK)) return "";
      return $sformatf("handle %0d state read %08h matches none of the %0d states it went through",
                       tracked_handle, word, tracked_states.size());
    endfunction

    // Timeouts

    function bit timeout_armed(int handle);
      return config_memory[handle].valid && config_memory[handle].timeout != 0 &&
             state_memory[handle].valid && !state_memory[handle].timed_out && tick_divider != 0;
    endfunction

    // The model's time base follows TICK_DIVIDER; its tick phase may differ from the engine's by one
    function longint ticks_at(longint cycle);
      if (tick_divider == 0) return ticks_before;
      return ticks_before + (cycle - tick_divider_since) / longint'(tick_divider);
    endfunction

    function void set_tick_divider(logic [15:0] value, longint cycle);
      ticks_before       = ticks_at(cycle);
      tick_divider       = value;
      tick_divider_since = cycle;
    endfunction

    function void seen(int handle, longint cycle);
      seen_cycle[handle] = cycle;
      seen_tick[handle]  = ticks_at(cycle);
    endfunction

    // A sweep can only fire once more than T ticks have passed since the entry was last seen
    function bit timeout_due(int handle, longint cycle);
      return timeout_armed(handle) &&
             ticks_at(cycle) - seen_tick[handle] >= longint'(config_memory[handle].timeout);
    endfunction

    // Cycle by which an idle lane's sweep must have found the entry due, before sweep latency
    function longint timeout_deadline(int handle);
      longint ticks_left = seen_tick[handle] + longint'(config_memory[handle].timeout) + 2 - ticks_before;
      if (ticks_left < 0) ticks_left = 0;
      return tick_divider_since + ticks_left * longint'(tick_divider);
    endfunction

    function string timeout_event(logic [9:0] handle, longint cycle);
      int     lane = int'(^handle);
      foreach (lane_events[lane][i]) begin
        if (lane_events[lane][i].race && lane_events[lane][i].word[9:0] == handle) begin
          set_state(handle, lane_events[lane][i].state_sweep_first);
          lane_events[lane].delete(i);
          races_sweep_first++;
          pdus_passed++;
          timeouts_seen++;
          return "";
        end
      end
      if (!timeout_armed(handle))
        return $sformatf("TIMEOUT of handle %0d, whose entry cannot time out (config %08h state %08h)",
                         handle, config_memory[handle], state_memory[handle]);
      if (!timeout_due(handle, cycle))
        return $sformatf("TIMEOUT of handle %0d %0d cycles after it was last seen, timeout %0d ticks of %0d",
                         handle, cycle - seen_cycle[handle], config_memory[handle].timeout, tick_divider);
      begin
        state_word_t next = state_memory[handle];
        next.timed_out = 1'b1;
        set_state(handle, next);
      end
      timeouts_seen++;
      return "";
    endfunction

    // Entries that an idle lane should have timed out by now
    function string timeouts_overdue(longint cycle, int slack);
      for (int h = 0; h < 1024; h++) begin
        if (timeout_armed(h) && cycle > timeout_deadline(h) + slack)
          return $sformatf("handle %0d has not timed out %0d cycles after it was last seen (timeout %0d ticks)",
                           h, cycle - seen_cycle[h], config_memory[h].timeout);
      end
      return "";
    endfunction

    // Events and records leaving the engine

    function string match_event(logic [15:0] word, longint cycle, output longint taken_edge);
      int lane = int'(word[11]);
      taken_edge = -1;
      if (word[15:12] == EVENT_MALFORMED) begin
        if (word[9:0] != 0)
          return $sformatf("MALFORMED event %04h with nonzero low bits", word);
        if (parser_events.size() == 0)
          return $sformatf("unexpected event %s", event_text(word));
        if (parser_events[0] != word)
          return $sformatf("event %s, expected %s", event_text(word), event_text(parser_events[0]));
        void'(parser_events.pop_front());
        return "";
      end
      if (word[10] != 1'b0 || word[11] != ^word[9:0])
        return $sformatf("event %s has bits 11:10 that do not fit its handle", event_text(word));
      if (word[15:12] == EVENT_TIMEOUT) return timeout_event(word[9:0], cycle);
      if (int'(word[9:0]) == write_handle) return place_event(word);
      begin
        bit    settled;
        string message = match_choice(lane, word, settled);
        if (message != "" || settled) return message;
      end
      if (lane_events[lane].size() == 0)
        return $sformatf("unexpected event %s", event_text(word));
      if (lane_events[lane][0].word != word)
        return $sformatf("event %s, expected %s next on lane %0d", event_text(word),
                         event_text(lane_events[lane][0].word), lane);
      if (lane_events[lane][0].race) begin
        set_state(word[9:0], lane_events[lane][0].state_pdu_first);
        races_pdu_first++;
        pdus_failed++;
      end
      taken_edge = lane_events[lane][0].taken_edge;
      void'(lane_events[lane].pop_front());
      return "";
    endfunction

    function string match_record(byte_list_t bytes, output int lane);
      lane = -1;
      for (int l = 0; l < 2; l++) begin
        if (lane_records[l].size() != 0 && lane_records[l][0].bytes == bytes) begin
          lane = l;
          void'(lane_records[l].pop_front());
          return "";
        end
      end
      begin
        string message = "unexpected record";
        foreach (bytes[i]) message = {message, $sformatf(" %02h", bytes[i])};
        for (int l = 0; l < 2; l++)
          message = {message, $sformatf("; lane %0d expects %s", l,
                     lane_records[l].size() ? lane_records[l][0].text() : "nothing")};
        return message;
      end
    endfunction

    function int events_outstanding();
      int count = parser_events.size() + lane_events[0].size() + lane_events[1].size();
      return count;
    endfunction

    function int records_outstanding();
      return lane_records[0].size() + lane_records[1].size();
    endfunction

    function string outstanding_text();
      string message = $sformatf("%0d events and %0d records outstanding", events_outstanding(),
                                 records_outstanding());
      for (int l = 0; l < 2; l++) begin
        if (lane_events[l].size()) message = {message, $sformatf("; lane %0d next event %s", l,
                                              event_text(lane_events[l][0].word))};
        if (lane_records[l].size()) message = {message, $sformatf("; lane %0d next record %s", l,
                                               lane_records[l][0].text())};
      end
      if (parser_events.size()) message = {message, $sformatf("; parser next event %s",
                                            event_text(parser_events[0]))};
      return message;
    endfunction
  endclass

endpackage
