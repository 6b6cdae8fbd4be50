// Self-checking top-level bench of the gateway engine; +test=NAME selects the run
`timescale 1ns / 1ps

module gateway_engine_tb;

  `include "bench_harness.svh"

  gateway_engine dut (.*);

  // Stimulus

  int counters[1024];
  int case_profile = 0;
  int fresh_index = 100;
  logic [9:0] spacers[2];

  function automatic int take_counter(logic [9:0] handle);
    profile_fields_t fields = model.profile_of(handle);
    int value = counters[handle];
    counters[handle] = (value >= fields.counter_max) ? 0 : value + 1;
    return value;
  endfunction

  function automatic logic [9:0] fresh_handle();
    fresh_index++;
    return lane_handle(fresh_index % 2, fresh_index);
  endfunction

  function automatic void split_words(string text, ref string words[$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (i > start) words.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int verdict_code(byte letter);
    case (letter)
      "P":     return PASS;
      "U":     return EVENT_UNCONFIGURED;
      "M":     return EVENT_MASQUERADE;
      "L":     return EVENT_LENGTH;
      "C":     return EVENT_CRC;
      "R":     return EVENT_REPEAT;
      "S":     return EVENT_SEQUENCE;
      default: return -2;
    endcase
  endfunction

  task automatic expect_verdicts(pdu_item pdus[$], string verdicts, string what);
    foreach (pdus[i]) begin
      int expected = verdict_code(verdicts[i]);
      if (pdus[i].verdict != expected)
        fail($sformatf("%s, PDU %0d: model verdict %s, case table says %s", what, i,
                       kind_name(pdus[i].verdict), kind_name(expected)));
    end
  endtask

  // A filler PDU of the given size in bytes (4 to 68) for the handle
  function automatic pdu_item filler(logic [9:0] handle, int size);
    return model.make_pdu(handle, size - 4, 0, random);
  endfunction

  task automatic wait_aligned(int period);
    while ((cycle - sync_edge) % period != 0) wait_cycles(1);
  endtask

  // 1. Sustained workload

  task automatic test_workload();
    logic [9:0]  forwarding[$];
    logic [9:0]  plain[$];
    logic [9:0]  run_handle = lane_handle(1, 500);
    pdu_item     pdus[$];
    ingress_word first_word, last_word;
    int          container_size = 4;
    int          forwarded = 0;
    int          position = 0;
    longint      burst_cycles;

    set_profile(0, profile_check_word(1, 0, 1, 1'b0, 1, 14), profile_data_word(12, 8'h21));
    set_profile(1, profile_check_word(2, 10, 0, 1'b1, 1, 255), profile_data_word(12, 8'h42));
    set_profile(2, profile_check_word(3, 4, 2, 1'b0, 2, 15), profile_data_word(0, 8'h63));
    set_profile(3, profile_check_word(0, 0, 11, 1'b1, 3, 200), profile_data_word(12, 8'h84));
    set_register(ADDRESS_FRAME_TIMEOUT, 64);
    for (int i = 0; i < 64; i++) begin
      logic [9:0] handle = lane_handle(i % 2, 7 * i + 3);
      bit         forward = ((i / 2) % 4 == 0);
      configure_handle(handle, (i + i / 8) % 4, 2000,
                       forward ? routing_value(8'(random.next()), 2, random.range(2, 6), 6, handle)
                               : routing_value(8'(random.next()), (i % 3 == 0) ? 3 : 0, 0, 1, handle));
      if (forward) forwarding.push_back(handle);
      else plain.push_back(handle);
      counters[handle] = random.range(0, 14);
    end
    configure_handle(run_handle, 1, 2000, routing_value(8'h5C, 0, 0, 1, run_handle));
    counters[run_handle] = 0;
    note("profiles, 64 handles and the run handle configured");

    // Exactly 1,024 of the 4,032 PDUs outside the run forward, the last one included
    first_word = null;
    for (int p = 0; p < 4096; p++) begin
      logic [9:0] handle;
      if (p >= 2048 && p < 2112) begin
        handle = run_handle;
      end else begin
        if (((position + 1) * 1024) / 4032 != (position * 1024) / 4032) begin
          handle = forwarding[random.range(0, forwarding.size() - 1)];
          forwarded++;
        end else begin
          handle = plain[random.range(0, plain.size() - 1)];
        end
        position++;
      end
      pdus.push_back(model.make_pdu(handle, 12, take_counter(handle), random));
      if (pdus.size() == container_size || p == 4095) begin
        stream.container(pdus);
        if (first_word == null) first_word = stream.first_word;
        last_word = stream.last_word;
        pdus.delete();
        container_size = random.range(2, 12);
      end
    end
    wait_accepted(20000);
    wait_quiet(20000);
    burst_cycles = last_eth_edge - first_word.accept_edge;
    note($sformatf("burst: 4096 PDUs, %0d records, ingress took %0d cycles, last record word after %0d cycles",
                   forwarded, last_word.accept_edge - first_word.accept_edge + 1, burst_cycles));
    $display("FIGURE burst_cycles %0d", burst_cycles);
    if (events_seen != 0) fail($sformatf("%0d events during a workload that should pass", events_seen));
    for (int i = 0; i < 8; i++) memory_expect(lane_handle(i % 2, 7 * (8 * i + i % 2) + 3), 1);
    memory_expect(run_handle, 1);
    note("state of nine handles agrees with the model");
  endtask

  // 2. Event latency without contention

  task automatic test_latency();
    logic [9:0] pad = lane_handle(0, 40);
    logic [9:0] unconfigured = lane_handle(1, 41);
    logic [9:0] crc_handle = lane_handle(0, 42);
    logic [9:0] sequence_handle = lane_handle(1, 43);
    int         lengths[5] = '{0, 12, 28, 44, 64};
    int         starts[3] = '{0, 7, 12};
    bit [3:0]   phases[3];
    longint     worst[3];
    longint     overall = 0;

    set_profile(1, profile_check_word(3, 0, 0, 1'b0, 0, 0), profile_data_word(0, 8'h11));
    set_profile(2, profile_check_word(0, 0, 0, 1'b1, 1, 255), profile_data_word(0, 8'h22));
    configure_handle(pad, 0, 0, routing_value(8'h00, 0, 0, 1, pad));
    configure_handle(crc_handle, 1, 0, routing_value(8'h33, 0, 0, 1, crc_handle));
    configure_handle(sequence_handle, 2, 0, routing_value(8'h44, 0, 0, 1, sequence_handle));
    send_one(model.make_pdu(sequence_handle, 12, 0, random));
    wait_quiet();

    for (int kind = 0; kind < 3; kind++) begin
      phases[kind] = '0;
      worst[kind] = 0;
      foreach (lengths[l]) foreach (starts[s]) for (int phase = 0; phase < 4; phase++) begin
        pdu_item     pdus[$];
        pdu_item     failing;
        event_info_t info;
        int          pad_size = (starts[s] == 0) ? 16 : starts[s];
        if (pad_size < 4) pad_size += 16;
        case (kind)
          0: failing = model.make_pdu(unconfigured, lengths[l], 0, random);
          1: begin
            failing = model.make_pdu(crc_handle, lengths[l], 0, random);
            if (lengths[l] != 0) failing.payload[0] ^= 8'h01;
          end
          default:
            failing = model.make_pdu(sequence_handle, lengths[l],
                                     (int'(model.state_memory[sequence_handle].alive_counter) + 5) % 256, random);
        endcase
        pdus.push_back(filler(pad, pad_size));
        pdus.push_back(failing);
        wait_aligned(4);
        queue_idle(phase);
        send(pdus);
        wait_quiet(2000, 4);
        info = events_log[events_log.size() - 1];
        if (info.taken_edge != failing.taken_edge) fail("latency run: last event is not the failing PDU's");
        if (info.latency > 16)
          fail($sformatf("event %s valid %0d cycles after the last word of a %0d-byte PDU at byte %0d",
                         event_text(info.word), info.latency, lengths[l], starts[s]));
        phases[kind][(failing.taken_edge - sync_edge - 1) % 4] = 1'b1;
        if (info.latency > worst[kind]) worst[kind] = info.latency;
        if (info.latency > overall) overall = info.latency;
      end
      if (phases[kind] != 4'hF) fail($sformatf("latency run covered clk_qtr phases %b only", phases[kind]));
    end
    note($sformatf("worst event latency %0d cycles (unconfigured %0d, CRC or length %0d, sequence %0d), limit 16",
                   overall, worst[0], worst[1], worst[2]));
  endtask

  // 3. E2E checks and state

  typedef struct {
    int    crc_kind;
    int    crc_offset;
    int    counter_offset;
    bit    counter_is_byte;
    int    max_step;
    int    counter_max;
    int    profile_length;
    int    payload_length;
    string changes;
    string verdicts;
  } check_case_t;

  check_case_t check_cases[$];

  function automatic void pdu_case(int crc_kind, int crc_offset, int counter_offset, bit counter_is_byte,
                                   int max_step, int counter_max, int profile_length, int payload_length,
                                   string changes, string verdicts);
    check_case_t entry;
    entry.crc_kind        = crc_kind;
    entry.crc_offset      = crc_offset;
    entry.counter_offset  = counter_offset;
    entry.counter_is_byte = counter_is_byte;
    entry.max_step        = max_step;
    entry.counter_max     = counter_max;
    entry.profile_length  = profile_length;
    entry.payload_length  = payload_length;
    entry.changes         = changes;
    entry.verdicts        = verdicts;
    check_cases.push_back(entry);
  endfunction

  task automatic run_check_case(check_case_t entry);
    logic [9:0]      handle = fresh_handle();
    int              profile = case_profile;
    string           words[$];
    pdu_item         pdus[$];
    profile_fields_t fields;
    case_profile = (case_profile + 1) % 7;
    split_words(entry.changes, words);
    set_profile(profile, profile_check_word(entry.crc_kind, entry.crc_offset, entry.counter_offset,
                                            entry.counter_is_byte, entry.max_step, entry.counter_max),
                profile_data_word(entry.profile_length, 8'(random.next())));
    configure_handle(handle, profile, 0, routing_value(8'(random.next()), 2, 0, 2, handle));
    fields = model.profile_of(handle);
    foreach (words[i]) begin
      int      length = entry.payload_length + ((words[i] == "short") ? -1 : (words[i] == "long") ? 1 : 0);
      pdu_item pdu = model.make_pdu(handle, length, i + 1, random);
      int      size = crc_size(fields.crc_kind);
      case (words[i])
        "payload": begin
          int index = -1;
          for (int b = 0; b < length && index < 0; b++)
            if ((b < fields.crc_offset || b >= fields.crc_offset + size) && b != fields.counter_offset) index = b;
          if (index < 0) index = fields.crc_offset;
          pdu.payload[index] ^= 8'h40;
        end
        "crc": pdu.payload[fields.crc_offset] ^= 8'h01;
        "dataid": begin
          routing_word_t saved = model.routing_memory[handle];
          model.routing_memory[handle].data_id_low ^= 8'h5A;
          model.seal(pdu);
          model.routing_memory[handle] = saved;
        end
        "channel":    pdu.channel ^= 5'd1;
        "identifier": pdu.identifier ^= 10'h200;
        default: ;
      endcase
      pdus.push_back(pdu);
    end
    send(pdus);
    wait_quiet(4000, 8);
    expect_verdicts(pdus, entry.verdicts, $sformatf("check case \"%s\"", entry.changes));
    memory_expect(handle, 1);
  endtask

  typedef struct {
    int    counter_max;
    int    max_step;
    bit    counter_is_byte;
    string counters;
  } counter_case_t;

  counter_case_t counter_cases[$];

  function automatic void counter_case(int counter_max, int max_step, bit counter_is_byte, string counters);
    counter_case_t entry;
    entry.counter_max     = counter_max;
    entry.max_step        = max_step;
    entry.counter_is_byte = counter_is_byte;
    entry.counters        = counters;
    counter_cases.push_back(entry);
  endfunction

  task automatic run_counter_case(counter_case_t entry);
    logic [9:0] handle = fresh_handle();
    int         profile = case_profile;
    string      words[$];
    string      verdicts = "";
    pdu_item    pdus[$];
    case_profile = (case_profile + 1) % 7;
    split_words(entry.counters, words);
    set_profile(profile, profile_check_word(0, 0, 3, entry.counter_is_byte, entry.max_step, entry.counter_max),
                profile_data_word(0, 8'(random.next())));
    configure_handle(handle, profile, 0, routing_value(8'(random.next()), 2, 3, 1, handle));
    foreach (words[i]) begin
      string body = words[i].substr(0, words[i].len() - 2);
      int    length = 8;
      if (words[i] == "-") begin
        pdus.push_back(model.make_pdu(spacers[^handle], 8, 0, random));
        verdicts = {verdicts, "P"};
        continue;
      end
      for (int c = 0; c < body.len(); c++) begin
        if (body[c] == ":") begin
          length = body.substr(c + 1, body.len() - 1).atoi();
          body = body.substr(0, c - 1);
          break;
        end
      end
      verdicts = {verdicts, words[i].substr(words[i].len() - 1, words[i].len() - 1)};
      pdus.push_back(model.make_pdu(handle, length, body.atoi(), random));
    end
    send(pdus);
    wait_quiet(4000, 8);
    expect_verdicts(pdus, verdicts, $sformatf("counter case \"%s\"", entry.counters));
    memory_expect(handle, 1);
  endtask

  function automatic void load_cases();
    `include "check_cases.svh"
    `include "counter_cases.svh"
    `include "malformed_cases.svh"
    `include "bypass_cases.svh"
  endfunction

  task automatic test_checks();
    logic [9:0] handle;
    logic [9:0] crc_handles[8];
    pdu_item    pdus[$];

    // configuration word
    handle = fresh_handle();
    repeat (2) pdus.push_back(model.make_pdu(handle, 8, 0, random));
    memory_write(fresh_handle(), 0, config_value(1'b0, 5'd3, 10'd77, 1, 100));
    handle = lane_handle(fresh_index % 2, fresh_index);
    pdus.push_back(model.make_pdu(handle, 8, 0, random));
    pdus[2].channel = 5'd3;
    pdus[2].identifier = 10'd77;
    send(pdus);
    wait_quiet(4000, 8);
    expect_verdicts(pdus, "UUU", "unconfigured handles");
    memory_expect(handle, 1);
    memory_expect(handle, 0);
    note("UNCONFIGURED with and without a key tag");

    foreach (check_cases[i]) run_check_case(check_cases[i]);
    note($sformatf("%0d CRC, length and key tag cases agree with the case table and the model",
                   check_cases.size()));

    // CRC field at every offset of a 64-byte payload, then changed in its last byte and on either side
    for (int p = 0; p < 8; p++) begin
      crc_handles[p] = lane_handle(p % 2, 70 + p);
      configure_handle(crc_handles[p], p, 0, routing_value(8'(random.next()), 0, 0, 1, crc_handles[p]));
    end
    for (int kind = 1; kind <= 3; kind++) begin
      int size = crc_size(kind);
      for (int first = 0; first + size <= 64; first += 8) begin
        string verdicts = "";
        int    count = (64 - size - first + 1 < 8) ? 64 - size - first + 1 : 8;
        pdus.delete();
        for (int p = 0; p < count; p++)
          set_profile(p, profile_check_word(kind, first + p, 0, 1'b0, 0, 0),
                      profile_data_word(0, 8'(random.next())));
        for (int p = 0; p < count; p++) begin
          int      offset = first + p;
          pdu_item changed[3];
          pdus.push_back(model.make_pdu(crc_handles[p], 64, 0, random));
          verdicts = {verdicts, "P"};
          foreach (changed[c]) changed[c] = model.make_pdu(crc_handles[p], 64, 0, random);
          changed[0].payload[offset + size - 1] ^= 8'h10;
          if (offset > 0) changed[1].payload[offset - 1] ^= 8'h02;
          if (offset + size < 64) changed[2].payload[offset + size] ^= 8'h04;
          foreach (changed[c]) begin
            if ((c == 1 && offset == 0) || (c == 2 && offset + size == 64)) continue;
            pdus.push_back(changed[c]);
            verdicts = {verdicts, "C"};
          end
        end
        send(pdus);
        wait_quiet(4000, 8);
        expect_verdicts(pdus, verdicts, $sformatf("CRC kind %0d at offsets %0d to %0d", kind, first,
                                                  first + count - 1));
      end
    end
    note("CRC-8, CRC-16 and CRC-32 fields at every payload offset, the bytes next to the field included");

    set_profile(7, 32'd0, profile_data_word(0, 8'hE7));
    foreach (spacers[lane]) begin
      spacers[lane] = lane_handle(lane, 64);
      configure_handle(spacers[lane], 7, 0, routing_value(8'h5E, 0, 0, 1, spacers[lane]));
    end
    foreach (counter_cases[i]) run_counter_case(counter_cases[i]);
    note($sformatf("%0d alive counter sequences agree with the case table and the model", counter_cases.size()));

    // error count saturates at 255
    handle = fresh_handle();
    pdus.delete();
    for (int i = 0; i < 260; i++) begin
      pdus.push_back(model.make_pdu(handle, 12, 0, random));
      if (pdus.size() == 10) begin
        send(pdus);
        pdus.delete();
      end
    end
    wait_quiet(6000, 8);
    if (model.state_memory[handle].error_count != 8'hFF) fail("model error count did not saturate");
    memory_expect(handle, 1);
    note("error count saturates at 255");
  endtask

  // 4. One handle at spacings 1 to 7

  task automatic test_spacing();
    int deltas[6] = '{1, 0, 1, 3, 1, 0};
    logic [9:0] targets[2];
    logic [9:0] fillers[2][8];

    set_profile(0, profile_check_word(2, 0, 2, 1'b1, 1, 255), profile_data_word(0, 8'h5E));
    for (int lane = 0; lane < 2; lane++) begin
      targets[lane] = lane_handle(lane, 10);
      configure_handle(targets[lane], 0, 0, routing_value(8'h90, 2, 3, 2, targets[lane]));
      for (int f = 0; f < 8; f++) begin
        fillers[lane][f] = lane_handle(lane, 20 + f);
        configure_handle(fillers[lane][f], 0, 0, routing_value(8'(f), 0, 0, 1, fillers[lane][f]));
      end
    end

    test_bypass_cases();

    for (int beats = 1; beats <= 4; beats += 3) begin
      int         lane = (beats == 1) ? 0 : 1;
      int         length = (beats == 1) ? 12 : 60;
      logic [9:0] target = targets[lane];
      for (int spacing = 1; spacing <= 7; spacing++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int rounds = (variant == 2) ? 18 : 6;
          int alive = int'(model.state_memory[target].alive_counter);
          int reads = 0;
          for (int r = 0; r < rounds; r++) begin
            pdu_item pdus[$];
            alive = (alive + deltas[r % 6]) % 256;
            pdus.push_back(model.make_pdu(target, length, alive, random));
            for (int f = 0; f < spacing - 1; f++) begin
              logic [9:0] other = fillers[lane][f];
              pdus.push_back(model.make_pdu(other, length, take_counter(other), random));
            end
            // Variant 1 leaves a free slot after the target, which a sweep takes
            stream.container(pdus, FAULT_NONE, 0, 0, (variant == 1) ? (4 + length + 15) / 16 - 1 : -1, 1);
          end
          if (variant == 2) begin
            model.track(target);
            while (ingress_busy() || reads < 2) begin
              logic [31:0] word;
              string       message;
              if (reads % 3 == 2) begin
                memory_write(fillers[lane][0], 0, model.config_memory[fillers[lane][0]]);
              end else begin
                memory_read(target, 1, word);
                message = model.tracked_compare(word);
                if (message != "") fail(message);
              end
              reads++;
            end
          end
          wait_quiet(6000, 8);
          memory_expect(target, 1);
        end
      end
      note($sformatf("%0d-beat PDUs at spacings 1 to 7, plain, with a sweep slot and with APB accesses",
                     beats));
    end

    // A state write lands inside a back-to-back stream of its own handle. The counters run from 20 up,
    // so wherever the write falls, the next PDU steps from 12 and is the only SEQUENCE.
    begin
      logic [9:0]  streamed = lane_handle(0, 30);
      logic [31:0] word;
      state_word_t written = '0;
      int unsigned failed;
      string       message;
      ingress_word last_word;
      pdu_item     pdus[$];
      set_profile(1, profile_check_word(0, 0, 0, 1'b1, 1, 255), profile_data_word(0, 8'h6D));
      configure_handle(streamed, 1, 0, routing_value(8'h31, 0, 0, 1, streamed));
      for (int i = 0; i < 160; i++) begin
        pdus.push_back(model.make_pdu(streamed, 12, 20 + i, random));
        if (pdus.size() == 8) begin
          stream.container(pdus);
          pdus.delete();
        end
      end
      last_word = stream.last_word;
      wait_cycles(30);
      written.valid         = 1'b1;
      written.alive_counter = 8'd12;
      written.error_count   = 8'd3;
      state_write_racing(streamed, written);
      if (last_word.accept_edge >= 0) fail("the stream ended before the state write completed");
      wait_quiet(4000);
      memory_read(streamed, 1, word);
      message = model.settle_state_write(word, failed);
      if (message != "") fail(message);
      if (failed != 1) fail($sformatf("%0d PDUs failed after a state write set the alive counter to 12", failed));
      memory_expect(streamed, 1);
      note("a state write into a back-to-back stream of its handle gives exactly one SEQUENCE");
    end
  endtask

  // State bypass cases

  string      bypass_cases[$];
  logic [9:0] bypass_others[2][3];

  function automatic void bypass_case(string pdus);
    bypass_cases.push_back(pdus);
  endfunction

  // A row is timed by ingress alone and never by the lane's latency, so it stays valid when the lane's
  // pipeline gains a stage
  task automatic run_bypass_case(string row, int profile);
    logic [9:0]  handle = fresh_handle();
    int          lane = int'(^handle);
    string       words[$];
    string       verdicts = "";
    pdu_item     pdus[$];
    ingress_word first_word;
    ingress_word last_word;
    split_words(row, words);
    configure_handle(handle, profile, 0, routing_value(8'(random.next()), 2, 0, 2, handle));
    foreach (words[i]) begin
      int other = -1;
      case (words[i])
        "X":     other = 0;
        "Y":     other = 1;
        "Z":     other = 2;
        default: ;
      endcase
      if (other >= 0) begin
        logic [9:0] spacer = bypass_others[lane][other];
        pdus.push_back(model.make_pdu(spacer, 12, take_counter(spacer), random));
        verdicts = {verdicts, "P"};
      end else begin
        pdus.push_back(model.make_pdu(handle, 12, words[i].substr(0, words[i].len() - 2).atoi(), random));
        verdicts = {verdicts, words[i].substr(words[i].len() - 1, words[i].len() - 1)};
      end
    end

    send(pdus);
    first_word = stream.first_word;
    last_word  = stream.last_word;
    wait_quiet(4000, 8);
    if (last_word.accept_edge - first_word.accept_edge != longint'(pdus.size() - 1))
      fail($sformatf("bypass case \"%s\": %0d words taken over %0d cycles, not on consecutive cycles", row,
                     pdus.size(), last_word.accept_edge - first_word.accept_edge + 1));
    expect_verdicts(pdus, verdicts, $sformatf("bypass case \"%s\"", row));
    memory_expect(handle, 1);
  endtask

  task automatic test_bypass_cases();
    set_profile(2, profile_check_word(0, 0, 0, 1'b1, 1, 255), profile_data_word(12, 8'hB7));
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 3; k++) begin
        bypass_others[lane][k] = lane_handle(lane, 40 + k);
        configure_handle(bypass_others[lane][k], 2, 0, routing_value(8'(random.next()), 0, 0, 1,
                                                                     bypass_others[lane][k]));
      end
    end
    foreach (bypass_cases[i]) run_bypass_case(bypass_cases[i], 2);
    foreach (bypass_others[lane, k]) memory_expect(bypass_others[lane][k], 1);
    note($sformatf("%0d bypass cases on consecutive cycles agree with the case table and the model",
                   bypass_cases.size()));
  endtask

  // 5. Malformed containers and PDU alignment

  logic [9:0] malformed_forward;

  typedef struct {
    int    fault;
    int    detail;
    int    detail_byte;
    string lengths;
  } malformed_case_t;

  malformed_case_t malformed_cases[$];

  function automatic void malformed_case(int fault, int detail, int detail_byte, string lengths);
    malformed_case_t entry;
    entry.fault       = fault;
    entry.detail      = detail;
    entry.detail_byte = detail_byte;
    entry.lengths     = lengths;
    malformed_cases.push_back(entry);
  endfunction

  task automatic run_malformed_case(malformed_case_t entry);
    string   words[$];
    pdu_item pdus[$];
    split_words(entry.lengths, words);
    foreach (words[i]) pdus.push_back(model.make_pdu(malformed_forward, words[i].atoi(), 0, random));
    stream.container(pdus, entry.fault, entry.detail, entry.detail_byte);
    send_one(model.make_pdu(malformed_forward, 9, 0, random));
    wait_quiet(4000, 8);
  endtask

  task automatic test_malformed();
    logic [9:0] other = lane_handle(1, 61);
    logic [9:0] crc_handle = lane_handle(1, 62);
    int         lengths[10] = '{0, 1, 12, 15, 16, 17, 33, 48, 63, 64};
    longint     malformed_before;

    malformed_forward = lane_handle(0, 60);
    set_profile(1, profile_check_word(2, 0, 0, 1'b0, 0, 0), profile_data_word(0, 8'h20));
    configure_handle(malformed_forward, 0, 0, routing_value(8'h01, 1, 0, 1, malformed_forward));
    configure_handle(other, 0, 0, routing_value(8'h02, 1, 0, 1, other));
    configure_handle(crc_handle, 1, 0, routing_value(8'h03, 0, 0, 1, crc_handle));

    for (int start = 0; start < 16; start++) begin
      foreach (lengths[l]) begin
        pdu_item pdus[$];
        int      pad_size = (start < 4) ? start + 16 : start;
        pdus.push_back(filler(malformed_forward, pad_size));
        pdus.push_back(model.make_pdu(other, lengths[l], 0, random));
        send(pdus);
      end
      wait_quiet(8000, 4);
    end
    for (int length = 0; length <= 64; length++) begin
      pdu_item pdus[$];
      pdus.push_back(model.make_pdu(crc_handle, 2 + length % 7, 0, random));
      pdus.push_back(model.make_pdu(malformed_forward, length, 0, random));
      if (length % 3 == 0) pdus.push_back(model.make_pdu(other, 64 - length, 0, random));
      send(pdus);
    end
    wait_quiet(12000, 8);
    note("PDUs of 0 to 64 bytes at every byte of a word, containers with partial last words");

    malformed_before = model.containers_malformed;
    foreach (malformed_cases[i]) run_malformed_case(malformed_cases[i]);
    note($sformatf("%0d malformed containers, each with one MALFORMED event; PDUs before the fault checked",
                   model.containers_malformed - malformed_before));
  endtask

  // 6. Forwarding and frame closing

  task automatic test_forwarding();
    logic [9:0] whole0 = lane_handle(0, 70);
    logic [9:0] whole1 = lane_handle(1, 71);
    logic [9:0] field0 = lane_handle(0, 72);
    logic [9:0] field1 = lane_handle(1, 73);
    logic [9:0] cut1 = lane_handle(1, 74);
    logic [9:0] none0 = lane_handle(0, 75);
    logic [9:0] zero1 = lane_handle(1, 76);
    logic [9:0] late0 = lane_handle(0, 77);
    logic [9:0] deep0 = lane_handle(0, 78);
    logic [9:0] deep1 = lane_handle(1, 79);
    logic [9:0] handles[8];
    int         frames_before;
    longint     accepted;
    pdu_item    pdus[$];
    pdu_item    timed;

    configure_handle(whole0, 0, 0, routing_value(8'h10, 1, 0, 1, whole0));
    configure_handle(whole1, 0, 0, routing_value(8'h11, 1, 0, 1, whole1));
    configure_handle(field0, 0, 0, routing_value(8'h12, 2, 0, 2, field0));
    configure_handle(field1, 0, 0, routing_value(8'h13, 2, 4, 8, field1));
    configure_handle(cut1, 0, 0, routing_value(8'h14, 2, 10, 64, cut1));
    configure_handle(none0, 0, 0, routing_value(8'h15, 3, 0, 8, none0));
    configure_handle(zero1, 0, 0, routing_value(8'h16, 0, 0, 8, zero1));
    configure_handle(late0, 0, 0, routing_value(8'h17, 2, 20, 4, late0));
    configure_handle(deep0, 0, 0, routing_value(8'h18, 2, 32, 1, deep0));
    configure_handle(deep1, 0, 0, routing_value(8'h19, 2, 32, 1, deep1));
    handles = '{whole0, whole1, field0, field1, cut1, none0, zero1, late0};

    // whole and field records
    repeat (80) begin
      pdus.delete();
      repeat (random.range(1, 4))
        pdus.push_back(model.make_pdu(handles[random.range(0, 7)], random.range(0, 64), 0, random));
      send(pdus);
    end
    wait_quiet(12000);
    pdus.delete();
    pdus.push_back(model.make_pdu(whole0, 64, 0, random));
    pdus.push_back(model.make_pdu(field0, 9, 0, random));
    pdus.push_back(model.make_pdu(whole1, 64, 0, random));
    pdus.push_back(model.make_pdu(field0, 2, 0, random));
    send(pdus);
    wait_quiet();
    note("whole and field records, fields cut at the payload end, a 64-byte record then a 2-byte field");

    // fields that start in the third or fourth beat of the payload, and whole payloads of 33 to 64 bytes
    begin
      int offsets[7] = '{32, 40, 47, 33, 48, 60, 44};
      int lengths[7] = '{1, 20, 2, 30, 16, 8, 64};
      foreach (offsets[i]) begin
        memory_write(deep0, 2, routing_value(8'h18, 2, offsets[i], lengths[i], deep0));
        memory_write(deep1, 2, routing_value(8'h19, 2, offsets[i], lengths[i], deep1));
        pdus.delete();
        repeat (16) begin
          int choice = random.range(0, 3);
          if (choice < 2)
            pdus.push_back(model.make_pdu(choice ? deep1 : deep0, random.range(offsets[i] + 1, 64), 0, random));
          else
            pdus.push_back(model.make_pdu((choice == 3) ? whole1 : whole0, random.range(33, 64), 0, random));
        end
        send(pdus);
        wait_quiet(6000);
      end
    end
    note("fields at offsets 32 to 63 and whole payloads of 33 to 64 bytes");

    // closing at the threshold while the port is idle
    set_register(ADDRESS_FRAME_TIMEOUT, 0);
    set_register(ADDRESS_FORWARD_THRESHOLD, 8);
    frames_before = frames_log.size();
    for (int i = 0; i < 16; i++) begin
      send_one(model.make_pdu(whole0, (i % 4 == 3) ? 9 : 6, 0, random));
      wait_cycles(50);
    end
    wait_quiet(4000);
    for (int f = frames_before; f < frames_log.size(); f++) begin
      frame_info_t info = frames_log[f];
      if (info.words < 8 || (info.bytes - info.last_record_bytes + 3) / 4 >= 8)
        fail($sformatf("frame of %0d words (%0d bytes, last record %0d) with FORWARD_THRESHOLD 8",
                       info.words, info.bytes, info.last_record_bytes));
    end
    note($sformatf("%0d frames closed at the threshold of 8 words", frames_log.size() - frames_before));

    // the threshold waits while a frame is pending on the port
    eth_ready_mode = READY_LOW;
    frames_before = frames_log.size();
    repeat (4) send_one(model.make_pdu(whole0, 6, 0, random));
    wait_cycles(200);
    repeat (10) send_one(model.make_pdu(whole1, 6, 0, random));
    wait_cycles(300);
    eth_ready_mode = READY_HIGH;
    wait_quiet();
    if (frames_log.size() - frames_before != 2 || frames_log[frames_before].words != 8 ||
        frames_log[frames_before + 1].words != 20)
      fail($sformatf("with the port held, expected frames of 8 and 20 words, got %0d frames",
                     frames_log.size() - frames_before));
    note("a buffer above the threshold waits for the port to go idle");

    // a record that would not fit
    set_register(ADDRESS_FORWARD_THRESHOLD, 256);
    frames_before = frames_log.size();
    for (int i = 0; i < 16; i++) send_one(model.make_pdu(whole1, 64, 0, random));
    wait_cycles(1000);
    if (frames_log.size() - frames_before != 1 || frames_log[frames_before].records != 15 ||
        frames_log[frames_before].words != 248)
      fail("sixteen 66-byte records did not give a frame of 15 records when the 16th would not fit");
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_quiet();
    note("a frame closes when the next record would not fit; an APB flush sends the rest");

    // frame timeout
    set_register(ADDRESS_FRAME_TIMEOUT, 300);
    frames_before = frames_log.size();
    pdus.delete();
    timed = model.make_pdu(field0, 12, 0, random);
    pdus.push_back(timed);
    pdus.push_back(model.make_pdu(field1, 20, 0, random));
    pdus.push_back(model.make_pdu(whole0, 5, 0, random));
    send(pdus);
    wait_quiet(2000);
    if (frames_log.size() - frames_before != 1) fail("frame timeout gave no single frame");
    if (frames_log[frames_before].appear_edge - timed.taken_edge < 300 ||
        frames_log[frames_before].appear_edge - timed.taken_edge > 345)
      fail($sformatf("frame with FRAME_TIMEOUT 300 valid %0d cycles after its first PDU",
                     frames_log[frames_before].appear_edge - timed.taken_edge));
    note($sformatf("frame timeout: frame valid %0d cycles after its first record's PDU (300 set)",
                   frames_log[frames_before].appear_edge - timed.taken_edge));

    // APB flush, and a flush with nothing to send
    set_register(ADDRESS_FRAME_TIMEOUT, 0);
    frames_before = frames_log.size();
    pdus.delete();
    pdus.push_back(model.make_pdu(whole1, 3, 0, random));
    pdus.push_back(model.make_pdu(field0, 7, 0, random));
    pdus.push_back(model.make_pdu(cut1, 17, 0, random));
    send(pdus);
    wait_cycles(800);
    if (frames_log.size() != frames_before || model.records_outstanding() != 3)
      fail("records left the buffer with the threshold at 256 and no frame timeout");
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_quiet(2000);
    if (frames_log.size() - frames_before != 1) fail("APB flush did not send exactly one frame");
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_cycles(200);
    register_expect(ADDRESS_FRAMES_CLOSED, model.frames_closed, "FRAMES_CLOSED after flushing an empty buffer");
    if (frames_log.size() - frames_before != 1) fail("flush of an empty buffer sent a frame");
    note("APB flush sends a buffer with records and nothing without");

    // both buffers closed: the lanes stall, then frames follow without idle cycles
    set_register(ADDRESS_FORWARD_THRESHOLD, 4);
    eth_ready_mode = READY_LOW;
    frames_before = frames_log.size();
    for (int i = 0; i < 80; i++) send_one(model.make_pdu((i % 2) ? whole1 : whole0, 64, 0, random));
    expect_stall("both assembly buffers closed");
    accepted = words_accepted;
    eth_ready_mode = READY_HIGH;
    wait_quiet(20000);
    if (frames_log[frames_before + 1].first_edge != frames_log[frames_before].last_edge + 2)
      fail($sformatf("second frame started %0d cycles after the first ended",
                     frames_log[frames_before + 1].first_edge - frames_log[frames_before].last_edge));
    note($sformatf("lanes stalled with both buffers closed (%0d words taken), frames then back to back",
                   accepted));

    // both buffers closed again and again while records keep coming
    eth_ready_mode = READY_RANDOM;
    eth_ready_percent = 15;
    for (int i = 0; i < 60; i++)
      send_one(model.make_pdu((i % 2) ? whole1 : whole0, (i % 3 == 0) ? 64 : random.range(20, 63), 0, random));
    wait_quiet(30000);
    eth_ready_mode = READY_HIGH;
    note("records kept coming against a slow port with both buffers closed");

    // random eth_ready
    set_register(ADDRESS_FORWARD_THRESHOLD, 16);
    set_register(ADDRESS_FRAME_TIMEOUT, 200);
    eth_ready_mode = READY_RANDOM;
    eth_ready_percent = 30;
    repeat (100) begin
      pdus.delete();
      repeat (random.range(1, 3))
        pdus.push_back(model.make_pdu(handles[random.range(0, 7)], random.range(0, 64), 0, random));
      send(pdus);
    end
    wait_quiet(30000);
    eth_ready_mode = READY_HIGH;
    note($sformatf("%0d frames and %0d records checked", frames_log.size(), records_seen));
  endtask

  // 7. Blocked event port

  task automatic test_events();
    logic [9:0] pass0 = lane_handle(0, 110);
    logic [9:0] pass1 = lane_handle(1, 111);
    logic [9:0] crc0 = lane_handle(0, 112);
    pdu_item    pdus[$];
    int         held;

    set_profile(1, profile_check_word(1, 0, 0, 1'b0, 0, 0), profile_data_word(0, 8'h41));
    configure_handle(pass0, 0, 0, routing_value(8'h01, 0, 0, 1, pass0));
    configure_handle(pass1, 0, 0, routing_value(8'h02, 0, 0, 1, pass1));
    configure_handle(crc0, 1, 0, routing_value(8'h03, 0, 0, 1, crc0));

    // lane events
    event_ready_mode = READY_LOW;
    for (int k = 0; k < 60; k++) begin
      pdu_item pdu;
      if (k % 5 == 4) begin
        pdu = model.make_pdu(crc0, 12, 0, random);
        pdu.payload[0] ^= 8'h80;
      end else begin
        pdu = model.make_pdu(lane_handle(k % 2, 200 + k), 12, 0, random);
      end
      pdus.push_back(pdu);
      if (k % 3 == 0) pdus.push_back(model.make_pdu((k % 2) ? pass1 : pass0, 12, 0, random));
      if (pdus.size() >= 4) begin
        send(pdus);
        pdus.delete();
      end
    end
    send(pdus);
    expect_stall("event port held low");
    held = model.events_outstanding();
    event_ready_mode = READY_HIGH;
    wait_quiet();
    note($sformatf("ingress stalled with %0d events held; every event came out in lane order", held));

    // parser events, the reason changing from one container to the next so that each event is told apart
    event_ready_mode = READY_LOW;
    for (int k = 0; k < 24; k++) begin
      pdus.delete();
      pdus.push_back(model.make_pdu(lane_handle(0, 330 + k), 6, 0, random));
      pdus.push_back(model.make_pdu(pass0, 10, 0, random));
      case (k % 3)
        0: begin
          pdus.push_back(model.make_pdu(pass1, 20, 0, random));
          stream.container(pdus, FAULT_TRUNCATE, 3 + k % 6);
        end
        1: begin
          pdus.push_back(model.make_pdu(pass1, 66 + k % 5, 0, random));
          stream.container(pdus, FAULT_LENGTH);
        end
        default: begin
          pdus.push_back(model.make_pdu(pass1, 20, 0, random));
          stream.container(pdus, FAULT_GAP, 1, k % 16);
        end
      endcase
      pdus.delete();
      pdus.push_back(model.make_pdu(lane_handle(1, 300 + k), 4, 0, random));
      send(pdus);
    end
    expect_stall("event port held low with MALFORMED events");
    held = model.events_outstanding();
    event_ready_mode = READY_HIGH;
    wait_quiet();
    note($sformatf("parser stalled with %0d events held; none lost", held));

    // random event_ready, all sources mixed
    event_ready_mode = READY_RANDOM;
    event_ready_percent = 25;
    for (int k = 0; k < 150; k++) begin
      pdus.delete();
      repeat (random.range(1, 3)) begin
        int      choice = random.range(0, 3);
        pdu_item pdu;
        case (choice)
          0: pdu = model.make_pdu(lane_handle(random.range(0, 1), random.range(200, 260)), random.range(0, 20), 0,
                                  random);
          1: begin
            pdu = model.make_pdu(crc0, random.range(1, 30), 0, random);
            if (random.chance(50)) pdu.payload[0] ^= 8'h01;
          end
          default: pdu = model.make_pdu(random.chance(50) ? pass0 : pass1, random.range(0, 30), 0, random);
        endcase
        pdus.push_back(pdu);
      end
      if (k % 25 == 7) stream.container(pdus, FAULT_TRUNCATE, 1);
      else send(pdus);
    end
    wait_quiet(30000);
    event_ready_mode = READY_HIGH;
    note($sformatf("%0d events checked per lane and per source", events_seen));
  endtask

  // 8. Timeouts

  // A new divider may wait for the tick period under way to end, so the rate is taken after settle cycles
  task automatic time_base_rate(int divider, int settle);
    logic [31:0] first, second;
    longint      first_cycle, ticks, expected;
    wait_cycles(settle);
    register_read(ADDRESS_TIME_NOW, first);
    first_cycle = cycle;
    wait_cycles(400);
    register_read(ADDRESS_TIME_NOW, second);
    ticks = (second - first) % 16384;
    expected = (cycle - first_cycle) / divider;
    if (ticks < expected - 4 || ticks > expected + 4)
      fail($sformatf("TIME_NOW advanced %0d ticks in %0d cycles with TICK_DIVIDER %0d", ticks, cycle - first_cycle,
                     divider));
    note($sformatf("TIME_NOW advanced %0d ticks in %0d cycles with TICK_DIVIDER %0d", ticks, cycle - first_cycle,
                   divider));
  endtask

  // Whole ticks over a window. Each read takes TIME_NOW at a point known only to a few cycles, so one
  // tick either way is allowed.
  task automatic time_base_exact(int divider, int ticks);
    logic [31:0] first, second;
    longint      first_cycle, counted, expected;
    set_register(ADDRESS_TICK_DIVIDER, divider);
    wait_cycles(divider + 16);
    register_read(ADDRESS_TIME_NOW, first);
    first_cycle = cycle;
    wait_cycles(divider * ticks);
    register_read(ADDRESS_TIME_NOW, second);
    counted = (second - first) % 16384;
    expected = (cycle - first_cycle) / divider;
    if (counted < expected - 1 || counted > expected + 1)
      fail($sformatf("TIME_NOW advanced %0d ticks in %0d cycles with TICK_DIVIDER %0d, expected %0d", counted,
                     cycle - first_cycle, divider, expected));
  endtask

  task automatic test_timeouts();
    logic [31:0] first, second;
    logic [9:0]  a = lane_handle(0, 90);
    logic [9:0]  b = lane_handle(1, 91);
    logic [9:0]  c = lane_handle(0, 92);
    logic [9:0]  d = lane_handle(1, 93);
    logic [9:0]  e = lane_handle(0, 94);
    logic [9:0]  g = lane_handle(1, 95);
    logic [9:0]  r = lane_handle(1, 100);
    pdu_item     pdus[$];
    int unsigned seen;

    set_profile(0, profile_check_word(0, 0, 0, 1'b1, 1, 255), profile_data_word(0, 8'h70));

    // time base
    time_base_exact(833, 6);
    time_base_exact(33, 40);
    time_base_exact(100, 20);
    note("TIME_NOW counts whole ticks with TICK_DIVIDER 833, 33 and 100");
    set_register(ADDRESS_TICK_DIVIDER, 4);
    time_base_rate(4, 100 + 16);

    // timeouts per entry
    configure_handle(a, 0, 10, routing_value(8'h01, 0, 0, 1, a));
    configure_handle(b, 0, 25, routing_value(8'h02, 0, 0, 1, b));
    configure_handle(c, 0, 60, routing_value(8'h03, 0, 0, 1, c));
    configure_handle(d, 0, 0, routing_value(8'h04, 0, 0, 1, d));
    configure_handle(e, 0, 5, routing_value(8'h05, 0, 0, 1, e));
    configure_handle(g, 0, 8191, routing_value(8'h06, 2, 0, 1, g));
    seen = model.timeouts_seen;
    pdus.push_back(model.make_pdu(a, 4, 1, random));
    pdus.push_back(model.make_pdu(b, 4, 1, random));
    pdus.push_back(model.make_pdu(c, 4, 1, random));
    pdus.push_back(model.make_pdu(d, 4, 1, random));
    pdus.push_back(model.make_pdu(g, 4, 1, random));
    send(pdus);
    wait_quiet();
    begin
      longint start = cycle;
      while (model.timeouts_seen < seen + 3) begin
        @(core_step_done);
        if (cycle - start > 62 * 4 + 1500) fail("three TIMEOUT events not seen");
      end
    end
    wait_cycles(600);
    if (model.timeouts_seen != seen + 3) fail("more TIMEOUT events than entries due");
    memory_expect(a, 1);
    memory_expect(d, 1);
    memory_expect(g, 1);
    note("TIMEOUT events for timeouts of 10, 25 and 60 ticks; none for 0, 8191 or a never seen entry");

    // a later PDU clears timed out; the counter starts again
    send_one(model.make_pdu(a, 4, 8, random));
    wait_quiet();
    memory_expect(a, 1);
    if (model.state_memory[a].timed_out) fail("model kept timed out after a passing PDU");
    seen = model.timeouts_seen;
    begin
      longint start = cycle;
      while (model.timeouts_seen == seen) begin
        @(core_step_done);
        if (cycle - start > 12 * 4 + 1500) fail("no second TIMEOUT after timed out was cleared");
      end
    end
    note("a passing PDU clears timed out and arms the timeout again");

    // a sender pausing inside a 64-byte PDU must not hold sweeps or APB accesses of its lane
    for (int lane = 0; lane < 2; lane++) begin
      logic [9:0]  watched = lane_handle(lane, 120);
      logic [9:0]  paused = lane_handle(lane, 121);
      ingress_word first_word, last_word;
      logic [31:0] word;
      longint      start;
      configure_handle(watched, 0, 10, routing_value(8'h21, 0, 0, 1, watched));
      configure_handle(paused, 0, 0, routing_value(8'h22, 0, 0, 1, paused));
      send_one(model.make_pdu(watched, 4, 1, random));
      wait_quiet(2000, 4);
      pdus.delete();
      pdus.push_back(model.make_pdu(paused, 64, 1, random));
      seen = model.timeouts_seen;
      stream.container(pdus, FAULT_NONE, 0, 0, 0, 900);
      first_word = stream.first_word;
      last_word  = stream.last_word;
      while (first_word.accept_edge < 0) wait_cycles(1);
      start = cycle;
      memory_read(watched, 0, word);
      if (cycle - start > 400) fail("APB memory access waited for a paused PDU of its lane");
      while (model.timeouts_seen == seen) begin
        wait_cycles(1);
        if (last_word.accept_edge >= 0) fail($sformatf("lane %0d swept nothing while a PDU was paused", lane));
      end
      wait_quiet(3000);
    end
    note("sweeps and APB accesses go on while a sender pauses inside a PDU");

    // after a timeout any counter starts the sequence again, so 5 passes once more and the next 5 repeats
    begin
      logic [9:0] repeated = lane_handle(1, 96);
      longint     start;
      configure_handle(repeated, 0, 10, routing_value(8'h07, 0, 0, 1, repeated));
      send_one(model.make_pdu(repeated, 4, 5, random));
      wait_quiet(2000, 4);
      start = cycle;
      while (!model.state_memory[repeated].timed_out) begin
        wait_cycles(1);
        if (cycle - start > 2000) fail("handle with a timeout of 10 ticks never timed out");
      end
      pdus.delete();
      pdus.push_back(model.make_pdu(repeated, 4, 5, random));
      pdus.push_back(model.make_pdu(repeated, 4, 5, random));
      send(pdus);
      wait_quiet(2000, 8);
      expect_verdicts(pdus, "PR", "counter 5 twice after a timeout");
      memory_expect(repeated, 1);
      note("after a timeout a repeated counter passes once, then gives REPEAT");
    end

    // a PDU racing the sweep that times its entry out
    configure_handle(r, 0, 20, routing_value(8'h30, 0, 0, 1, r));
    for (int i = 0; i < 12; i++) begin
      pdu_item first_pdu = model.make_pdu(r, 4, 10 * i, random);
      pdu_item racer;
      longint  start = cycle;
      longint  swept = -1;
      longint  target;
      while (model.state_memory[r].valid && !model.state_memory[r].timed_out) begin
        wait_cycles(1);
        if (cycle - start > 2000) fail("racing handle never timed out between rounds");
      end
      foreach (events_log[e])
        if (events_log[e].word == model.lane_event(EVENT_TIMEOUT, r)) swept = events_log[e].appear_edge;
      send_one(first_pdu);
      wait_quiet(2000, 2);
      // An idle lane visits an entry every 512 cycles; aim the racer around the next visit that finds r due
      target = first_pdu.taken_edge + 21 * 4 + 57 * i;
      if (swept >= 0) begin
        target = swept;
        while (target < first_pdu.taken_edge + 21 * 4 + 8) target += 512;
        target += 2 * i - 14;
      end
      wait_cycles(int'(target - cycle - 2));
      racer = model.make_pdu(r, 4, 10 * i + 5, random);
      racer.race = 1'b1;
      send_one(racer);
      wait_quiet(3000, 8);
      memory_expect(r, 1);
    end
    note($sformatf("PDU against sweep: sweep first %0d times, PDU first %0d times, the rest not racing",
                   model.races_sweep_first, model.races_pdu_first));

    // the age of an entry is taken modulo 16384 ticks, across the wrap of the time base
    begin
      logic [9:0]  wrapping = lane_handle(0, 101);
      logic [31:0] now;
      longint      start;
      configure_handle(wrapping, 0, 100, routing_value(8'h32, 0, 0, 1, wrapping));
      set_register(ADDRESS_TICK_DIVIDER, 1);
      register_read(ADDRESS_TIME_NOW, now);
      wait_cycles(int'((32'd16384 + 32'd16300 - now) % 32'd16384));
      send_one(model.make_pdu(wrapping, 4, 1, random));
      wait_quiet(2000, 2);
      start = cycle;
      while (!model.state_memory[wrapping].timed_out) begin
        wait_cycles(1);
        if (cycle - start > 1000) fail("no TIMEOUT for an entry last seen just before the time base wrapped");
      end
      register_read(ADDRESS_TIME_NOW, now);
      if (now > 2000) fail($sformatf("TIME_NOW %0d, the time base has not wrapped", now));
      note($sformatf("timeout across the wrap of the time base, TIME_NOW now %0d", now));
    end

    // TICK_DIVIDER 0 stops the time base; a new divider applies at once
    set_register(ADDRESS_TICK_DIVIDER, 0);
    register_read(ADDRESS_TIME_NOW, first);
    wait_cycles(200);
    register_read(ADDRESS_TIME_NOW, second);
    if (first != second) fail($sformatf("TIME_NOW moved from %0d to %0d with TICK_DIVIDER 0", first, second));
    set_register(ADDRESS_TICK_DIVIDER, 4);
    time_base_rate(4, 16);
  endtask

  // 9. Registers and memory accesses

  localparam int ACCESS_RO = 0;
  localparam int ACCESS_WO = 1;
  localparam int ACCESS_RW = 2;

  typedef struct {
    logic [11:0] address;
    string       name;
    int          access;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  register_t register_table[$];

  function automatic void register_entry(logic [11:0] address, string name, int access, logic [31:0] reset,
                                         logic [31:0] mask);
    register_t entry;
    entry.address = address;
    entry.name    = name;
    entry.access  = access;
    entry.reset   = reset;
    entry.mask    = mask;
    register_table.push_back(entry);
  endfunction

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          error, cut;
    apb_transfer(write, address, data, rdata, error, cut);
    if (cut || !error) fail($sformatf("%s: %s of %03h completed without pslverr", what, write ? "write" : "read",
                                      address));
  endtask

  // Counts pclk edges of one MEMORY_ACCESS read
  task automatic measure_memory_access(logic [9:0] handle, output int edges);
    logic [31:0] rdata;
    bit          error, cut;
    bit          done = 1'b0;
    edges = 0;
    fork
      begin
        apb_transfer(1'b1, ADDRESS_MEMORY_ACCESS, access_word(handle, 2, 1'b0), rdata, error, cut);
        done = 1'b1;
      end
      while (!done) begin
        @(posedge pclk);
        edges++;
      end
    join
  endtask

  task automatic test_apb();
    logic [31:0] data, rdata;
    bit          error, cut;
    logic [9:0]  traffic_handle = lane_handle(0, 130);
    logic [9:0]  first_entry = lane_handle(0, 131);
    logic [9:0]  second_entry = lane_handle(1, 132);
    logic [9:0]  neighbours[4];
    logic [11:0] unmapped[9] = '{12'h01C, 12'h02C, 12'h048, 12'h04C, 12'h07C, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
    int          access_edges;

    `include "register_map.svh"

    // reset values, while the memory clear still runs
    register_expect(ADDRESS_STATUS, 32'd0, "STATUS during the memory clear");
    foreach (register_table[i]) begin
      register_t entry = register_table[i];
      if (entry.address == ADDRESS_STATUS) continue;
      register_read(entry.address, data);
      if (entry.address == ADDRESS_TIME_NOW || entry.address == ADDRESS_WORDS_DISCARDED) begin
        if (data > 1) fail($sformatf("%s reads %08h just after reset", entry.name, data));
      end else if (data !== entry.reset) begin
        fail($sformatf("%s reset value %08h, expected %08h", entry.name, data, entry.reset));
      end
    end
    wait_clear_done();
    note("reset values of every register");

    // access kinds and field widths
    foreach (register_table[i]) begin
      register_t entry = register_table[i];
      logic [31:0] previous_value;
      case (entry.access)
        ACCESS_RW: begin
          if (entry.address == ADDRESS_MEMORY_ACCESS) begin
            register_write(entry.address, 32'hFFFE_C000 | access_word(10'h2AB, 2, 1'b0));
            register_expect(entry.address, access_word(10'h2AB, 2, 1'b0), entry.name);
            continue;
          end
          register_read(entry.address, previous_value);
          if (entry.address == ADDRESS_FORWARD_THRESHOLD) begin
            register_write(entry.address, 32'hFFFF_FE00 | 32'd256);
            register_expect(entry.address, 32'd256, entry.name);
            register_write(entry.address, 32'd1);
            register_expect(entry.address, 32'd1, entry.name);
          end else begin
            register_write(entry.address, 32'hFFFF_FFFF);
            register_expect(entry.address, entry.mask, entry.name);
            register_write(entry.address, 32'hA5A5_5A5A);
            register_expect(entry.address, 32'hA5A5_5A5A & entry.mask, entry.name);
            register_write(entry.address, 32'd0);
            register_expect(entry.address, 32'd0, entry.name);
          end
          register_write(entry.address, previous_value);
        end
        ACCESS_RO: begin
          register_read(entry.address, previous_value);
          register_write(entry.address, ~previous_value);
          if (entry.address != ADDRESS_TIME_NOW) register_expect(entry.address, previous_value, entry.name);
        end
        default: begin
          register_expect(entry.address, 32'd0, entry.name);
          register_write(entry.address, 32'd0);
        end
      endcase
    end
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'd0, "unmapped address");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped address");
    end
    register_expect(ADDRESS_ID, ID_VALUE, "ID after unmapped writes");
    register_expect(ADDRESS_FORWARD_THRESHOLD, model.forward_threshold, "FORWARD_THRESHOLD after unmapped writes");
    note("RW fields, RO and WO registers, pslverr on unmapped addresses");

    // back to back, with no idle cycle between transfers
    begin
      apb_request requests[$];
      for (int i = 0; i < 8; i++) begin
        apb_request write_request = new(APB_SINGLE, 1'b1, 1'b1, ADDRESS_FRAME_TIMEOUT, 32'(300 + 7 * i));
        apb_request read_request = new(APB_SINGLE, 1'b1, 1'b0, ADDRESS_FRAME_TIMEOUT, 32'd0);
        apb_request id_request = new(APB_SINGLE, 1'b1, 1'b0, ADDRESS_ID, 32'd0);
        apb_request stray_request = new(APB_SINGLE, 1'b0, i % 2 == 1, unmapped[i], 32'hFFFF_FFFF);
        if (i % 2 == 0) requests.push_back(write_request);
        requests.push_back(read_request);
        requests.push_back(stray_request);
        requests.push_back(id_request);
      end
      apb_back_to_back = 1'b1;
      apb_burst(requests);
      apb_back_to_back = 1'b0;
      foreach (requests[i]) begin
        apb_request request = requests[i];
        if (request.address == ADDRESS_FRAME_TIMEOUT && request.write) begin
          model.frame_timeout = request.wdata[15:0];
        end else if (request.address == ADDRESS_FRAME_TIMEOUT && request.rdata !== 32'(model.frame_timeout)) begin
          fail($sformatf("back-to-back read of FRAME_TIMEOUT returned %08h after a write of %0d", request.rdata,
                         model.frame_timeout));
        end else if (request.address == ADDRESS_ID && request.rdata !== ID_VALUE) begin
          fail($sformatf("back-to-back read of ID returned %08h", request.rdata));
        end else if (!request.checked && !request.error) begin
          fail($sformatf("back-to-back access of unmapped %03h completed without pslverr", request.address));
        end
      end
    end
    note("back-to-back transfers, each completed once with its own data or pslverr");

    // memories of both lanes
    for (int i = 0; i < 6; i++) begin
      logic [9:0] handle = lane_handle(i % 2, 140 + 37 * i);
      for (int select = 0; select < 3; select++) begin
        logic [31:0] word = random.next();
        if (select == 0) word[31] = 1'b0;
        memory_write(handle, select, word);
        memory_read(handle, select, data);
        if (data !== word) fail($sformatf("handle %0d memory %0d reads %08h after writing %08h", handle, select,
                                          data, word));
      end
    end
    memory_read(lane_handle(0, 140), 2, data);
    apb_expect_error(1'b1, ADDRESS_MEMORY_ACCESS, access_word(lane_handle(1, 141), 3, 1'b0), "memory 3");
    register_expect(ADDRESS_MEMORY_RDATA, data, "MEMORY_RDATA after a memory 3 access");
    register_write(ADDRESS_MEMORY_WDATA, 32'h1234_5678);
    apb_expect_error(1'b1, ADDRESS_MEMORY_ACCESS, access_word(lane_handle(1, 141), 3, 1'b1), "memory 3");
    for (int select = 0; select < 3; select++) memory_expect(lane_handle(1, 141), select);
    note("configuration, state and routing memories of both lanes; memory 3 gives pslverr and starts nothing");

    // MEMORY_RDATA keeps the last read word while other entries of either lane are written
    for (int i = 0; i < 12; i++) begin
      logic [9:0]  reader = lane_handle(i % 2, 140 + 37 * (i % 6));
      logic [9:0]  writer = lane_handle((i / 2) % 2, 190 + i);
      logic [31:0] word = {1'b0, 31'(random.next())};
      memory_read(reader, (i % 3 == 1) ? 0 : 2, data);
      memory_write(writer, i % 3, word);
      register_expect(ADDRESS_MEMORY_RDATA, data, "MEMORY_RDATA after a write of another entry");
      memory_read(writer, i % 3, rdata);
      if (rdata !== word)
        fail($sformatf("handle %0d memory %0d reads %08h right after a write of %08h", writer, i % 3, rdata,
                       word));
      memory_write(reader, 2, model.routing_memory[reader]);
      register_expect(ADDRESS_MEMORY_RDATA, word, "MEMORY_RDATA after a write of the entry just read");
    end
    note("MEMORY_RDATA holds the word of the last read across memory writes");

    // accesses to an entry that traffic uses at the same time
    set_profile(0, profile_check_word(1, 1, 0, 1'b1, 15, 255), profile_data_word(0, 8'h7B));
    configure_handle(traffic_handle, 0, 0, routing_value(8'h44, 2, 0, 2, traffic_handle));
    model.track(traffic_handle);
    for (int i = 0; i < 300; i++) begin
      pdu_item pdus[$];
      repeat (random.range(1, 3))
        pdus.push_back(model.make_pdu(traffic_handle, 8, take_counter(traffic_handle), random));
      if (random.chance(30)) queue_idle(random.range(1, 6));
      send(pdus);
      i += pdus.size() - 1;
    end
    while (ingress_busy()) begin
      string message;
      memory_read(traffic_handle, 0, data);
      if (data !== model.config_memory[traffic_handle]) fail("configuration word changed under traffic");
      memory_read(traffic_handle, 2, data);
      if (data !== model.routing_memory[traffic_handle]) fail("routing word changed under traffic");
      memory_read(traffic_handle, 1, data);
      message = model.tracked_compare(data);
      if (message != "") fail(message);
      memory_write(traffic_handle, 0, model.config_memory[traffic_handle]);
      memory_write(traffic_handle, 2, model.routing_memory[traffic_handle]);
    end
    wait_quiet();
    memory_expect(traffic_handle, 1);
    note("reads and rewrites of all three memories of an entry under traffic on it");

    // apb_presetn in each pclk cycle of a lane memory access
    memory_write(first_entry, 2, 32'hAAAA_0001);
    memory_write(second_entry, 2, 32'h5555_0002);
    measure_memory_access(first_entry, access_edges);
    for (int edge_number = 0; edge_number <= access_edges + 1; edge_number++) begin
      apb_edge();
      fork
        apb_transfer(1'b1, ADDRESS_MEMORY_ACCESS, access_word(first_entry, 2, 1'b0), rdata, error, cut);
        begin
          repeat (edge_number + 1) @(posedge pclk);
          #(3.1 + 5.0 * (edge_number % 3));
          apb_reset(4);
        end
      join
      memory_read(second_entry, 2, data);
      if (data !== 32'h5555_0002)
        fail($sformatf("read after apb_presetn at pclk edge %0d of an access returned %08h", edge_number, data));
    end
    neighbours = '{first_entry ^ 10'h002, first_entry ^ 10'h003, first_entry ^ 10'h200, second_entry};
    foreach (neighbours[i]) memory_write(neighbours[i], 0, {1'b0, 31'(random.next())});
    for (int edge_number = 0; edge_number <= access_edges + 1; edge_number++) begin
      logic [31:0] old_word = model.config_memory[first_entry];
      logic [31:0] new_word = {1'b0, 31'(random.next())};
      register_write(ADDRESS_MEMORY_WDATA, new_word);
      apb_edge();
      fork
        apb_transfer(1'b1, ADDRESS_MEMORY_ACCESS, access_word(first_entry, 0, 1'b1), rdata, error, cut);
        begin
          repeat (edge_number + 1) @(posedge pclk);
          #(3.1 + 5.0 * (edge_number % 3));
          apb_reset(4);
        end
      join
      memory_write(second_entry, 0, {1'b0, 31'(random.next())});
      memory_read(first_entry, 0, data);
      if (data !== old_word && data !== new_word)
        fail($sformatf("entry under a cut write holds %08h, neither %08h nor %08h", data, old_word, new_word));
      model.config_memory[first_entry] = data;
      foreach (neighbours[i]) memory_expect(neighbours[i], 0);
    end
    note($sformatf("apb_presetn at each of the %0d pclk edges of a memory access: no stale data, no stray write",
                   access_edges + 2));

    test_profile_race();

    // a configuration write made during the memory clear survives it
    begin
      logic [9:0] early = lane_handle(1, 150);
      logic [31:0] early_config = config_value(1'b1, 5'd4, 10'd321, 0, 0);
      assert_core_reset();
      #(4 * core_period);
      keep_off_edges();
      rst_n = 1'b1;
      fork
        begin
          @(core_step_done);
          request_div_sync(8);
        end
        begin
          wait_cycles(8);
          register_expect(ADDRESS_STATUS, 32'd0, "STATUS just after rst_n");
          memory_write(early, 0, early_config);
          memory_write(early, 2, routing_value(8'h66, 1, 0, 1, early));
        end
      join
      memory_expect(early, 0);
      memory_expect(early, 2);
      set_profile(0, profile_check_word(2, 0, 0, 1'b0, 0, 0), profile_data_word(0, 8'h99));
      send_one(model.make_pdu(early, 10, 0, random));
      wait_quiet();
      if (model.pdus_passed == 0) fail("PDU on the early-configured entry did not pass in the model");
    end
    note("configuration written during the memory clear survives it and applies");
  endtask

  // Profile write against PDUs in flight

  // Seven 12-byte PDUs of lane 0, one handle each, reach the lane on consecutive cycles while
  // PROFILE_CHECK5 changes from a counter check alone to CRC-8 at byte 4 with the counter off. The
  // counter nibble is 5 against a maximum of 3, so the old profile gives SEQUENCE and the new one
  // PASS, and a lane that took the CRC field's place from the old profile gives CRC. The first PASS
  // (PDU s) had its R end on the write's edge, so PDU k saw the write s - k edges after the end of
  // its R. Edges -3 to 3 run from the one before A to the one after C0.
  task automatic test_profile_race();
    localparam int PROFILE = 5;
    localparam int COUNT = 7;
    logic [31:0]     old_check = profile_check_word(0, 0, 8, 1'b0, 1, 3);
    logic [31:0]     new_check = profile_check_word(1, 4, 8, 1'b0, 0, 3);
    logic [31:0]     data = profile_data_word(0, 8'h5D);
    profile_fields_t mixed = decode_profile(new_check, data);
    logic [9:0]      handles[COUNT];
    logic [9:0]      closing = lane_handle(0, 240);
    bit [6:0]        positions = '0;
    string           firsts = "";

    mixed.crc_offset = 0;
    foreach (handles[k]) begin
      handles[k] = lane_handle(0, 232 + k);
      configure_handle(handles[k], PROFILE, 0, routing_value(8'(random.next()), 0, 0, 1, handles[k]));
    end

    for (int offset = -10; offset <= 4; offset++) begin
      pdu_item     pdus[$];
      ingress_word first_word;
      ingress_word last_word;
      int          first_new = COUNT;
      set_profile(PROFILE, old_check, data);
      foreach (handles[k]) begin
        pdu_item pdu;
        do begin
          pdu = model.make_pdu(handles[k], 12, 5, random);
          model.seal_under(pdu, new_check, data);
        end while (model.expected_crc(pdu, mixed) == {24'd0, pdu.payload[4]});
        pdus.push_back(pdu);
      end
      // The unconfigured PDU last shows, by its event, that every PDU before it without an event passed
      pdus.push_back(model.make_pdu(closing, 12, 0, random));

      model.open_profile_write(PROFILE, new_check, data);
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          register_write(ADDRESS_PROFILE_BASE + 12'(8 * PROFILE), new_check);
        end
        begin
          if (offset > 0) wait_cycles(offset);
          send(pdus);
          first_word = stream.first_word;
          last_word  = stream.last_word;
        end
      join
      wait_accepted();
      model.close_profile_write();
      wait_quiet(4000, 8);

      if (last_word.accept_edge - first_word.accept_edge != longint'(COUNT))
        fail($sformatf("profile write, offset %0d: %0d words taken over %0d cycles", offset, COUNT + 1,
                       last_word.accept_edge - first_word.accept_edge + 1));
      for (int k = 0; k < COUNT; k++) begin
        if (pdus[k].verdict == PASS && first_new == COUNT) first_new = k;
        if (pdus[k].verdict != PASS && first_new < COUNT)
          fail($sformatf("profile write, offset %0d: PDU %0d took the old profile after PDU %0d took the new",
                         offset, k, first_new));
      end
      firsts = {firsts, $sformatf(" %0d", first_new)};
      if (first_new > 0 && first_new < COUNT)
        for (int k = 0; k < COUNT; k++)
          if (first_new - k >= -3 && first_new - k <= 3) positions[first_new - k + 3] = 1'b1;
    end
    set_profile(PROFILE, old_check, data);
    foreach (positions[position])
      if (!positions[position])
        fail($sformatf("no round had the profile write land %0d edges from the end of a PDU's R, first new PDU%s",
                       position - 3, firsts));
    note($sformatf("profile write on every edge from before A to after C0, each PDU under one profile whole (first new PDU%s)",
                   firsts));
  endtask

  // 10. Resets

  logic [9:0] reset_handles[6];

  task automatic reset_setup();
    set_profile(0, profile_check_word(1, 0, 1, 1'b0, 1, 14), profile_data_word(0, 8'h3C));
    set_profile(1, 32'd0, profile_data_word(0, 8'h3D));
    foreach (reset_handles[i]) begin
      reset_handles[i] = lane_handle(i % 2, 160 + i);
      configure_handle(reset_handles[i], (i < 2) ? 0 : 1, 0,
                       routing_value(8'(i), (i % 3 == 0) ? 2 : 1, 1, 6, reset_handles[i]));
    end
  endtask

  function automatic void reset_traffic(int containers);
    repeat (containers) begin
      pdu_item pdus[$];
      repeat (random.range(2, 6)) begin
        int      which = random.range(0, 6);
        pdu_item pdu;
        if (which == 6) begin
          pdu = model.make_pdu(lane_handle(random.range(0, 1), 170), random.range(0, 20), 0, random);
        end else begin
          logic [9:0] handle = reset_handles[which];
          pdu = model.make_pdu(handle, random.range(8, 40), take_counter(handle), random);
        end
        pdus.push_back(pdu);
      end
      send(pdus);
    end
  endfunction

  // Words that a cut container still has go out; the rest of the queue is dropped
  function automatic void trim_ingress();
    int keep = 0;
    if (stream.words.size() != 0 && !stream.words[0].first) begin
      while (keep < stream.words.size() && !stream.words[keep].last) keep++;
      keep++;
    end
    while (stream.words.size() > keep) void'(stream.words.pop_back());
  endfunction

  task automatic test_resets();
    logic [31:0] data, rdata;
    bit          error, cut;
    logic [9:0]  keeper = lane_handle(0, 180);
    logic [9:0]  first_access = lane_handle(1, 181);
    longint      start;

    // ports refuse transfers during rst_n
    assert_core_reset();
    wait_cycles(6);
    apb_expect_error(1'b0, ADDRESS_ID, 32'd0, "access during rst_n");
    apb_expect_error(1'b1, ADDRESS_MEMORY_ACCESS, access_word(keeper, 0, 1'b0), "access during rst_n");
    keep_off_edges();
    rst_n = 1'b1;
    @(core_step_done);
    request_div_sync(8);
    note("APB accesses give pslverr and the ports stay idle while rst_n is low");

    // Back-to-back accesses across the release of rst_n, which falls at a different point of the
    // transfers in each trial. Each access must be served once, with pslverr only before the first
    // one that the registers answered.
    apb_back_to_back = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      apb_request requests[$];
      bit         served = 1'b0;
      assert_core_reset();
      wait_cycles(6);
      for (int i = 0; i < 6; i++) begin
        apb_request write_request = new(APB_SINGLE, 1'b0, 1'b1, ADDRESS_FORWARD_THRESHOLD,
                                        32'(20 + 8 * trial + i));
        apb_request read_request = new(APB_SINGLE, 1'b0, 1'b0, ADDRESS_FORWARD_THRESHOLD, 32'd0);
        apb_request id_request = new(APB_SINGLE, 1'b0, 1'b0, ADDRESS_ID, 32'd0);
        requests.push_back(write_request);
        requests.push_back(read_request);
        requests.push_back(id_request);
      end
      fork
        apb_burst(requests);
        begin
          #(60.0 + 6.7 * trial);
          keep_off_edges();
          rst_n = 1'b1;
          @(core_step_done);
          request_div_sync(8);
        end
      join
      foreach (requests[i]) begin
        apb_request request = requests[i];
        if (request.cut) fail("access cut with apb_presetn high");
        if (request.error) begin
          if (served) fail($sformatf("access %0d of a burst got pslverr after the registers had answered", i));
        end else begin
          served = 1'b1;
          if (request.write) model.forward_threshold = request.wdata[8:0];
          else if (request.address == ADDRESS_ID && request.rdata !== ID_VALUE)
            fail($sformatf("read of ID across the release of rst_n returned %08h", request.rdata));
          else if (request.address == ADDRESS_FORWARD_THRESHOLD && request.rdata !== 32'(model.forward_threshold))
            fail($sformatf("read of FORWARD_THRESHOLD returned %08h, expected %0d", request.rdata,
                           model.forward_threshold));
        end
      end
      if (!served) fail("no access of the burst was answered after rst_n rose");
    end
    apb_back_to_back = 1'b0;
    note("back-to-back accesses across the release of rst_n at six points");

    // After rst_n each lane sweeps from index 0 again. Entries 320 and 511 of each lane are made due at
    // once, before the sweep can have reached 320, so index 320 must time out first.
    for (int trial = 0; trial < 3; trial++) begin
      logic [9:0]  low[2];
      logic [9:0]  high[2];
      state_word_t due = '0;
      int unsigned timeouts_before;
      longint      due_cycle;
      int          first_event;
      foreach (low[lane]) begin
        low[lane]  = lane_handle(lane, 320);
        high[lane] = lane_handle(lane, 511);
      end
      due.valid     = 1'b1;
      due.last_seen = 14'(16384 - 100);
      assert_core_reset();
      #(4 * core_period);
      keep_off_edges();
      rst_n = 1'b1;
      @(core_step_done);
      start = cycle;
      timeouts_before = model.timeouts_seen;
      first_event = events_log.size();
      fork
        request_div_sync(8);
        begin
          wait_cycles(8);
          foreach (high[lane]) memory_write(high[lane], 0, config_value(1'b1, 5'd2, 10'd5, 0, 50));
          foreach (low[lane]) memory_write(low[lane], 0, config_value(1'b1, 5'd2, 10'd6, 0, 50));
          foreach (high[lane]) memory_write(high[lane], 1, due);
          foreach (low[lane]) memory_write(low[lane], 1, due);
        end
      join
      due_cycle = cycle;
      // The memory clear takes every slot for 512 entries, so no sweep comes before release + 512
      if (due_cycle - start - 512 >= 320)
        fail($sformatf("entries became due %0d cycles after the release, too late for the sweep order check",
                       due_cycle - start));
      while (model.timeouts_seen < timeouts_before + 4) begin
        wait_cycles(1);
        if (cycle - due_cycle > 2000) fail("entries made due after rst_n did not all time out");
      end
      foreach (low[lane]) begin
        int low_position = -1;
        int high_position = -1;
        for (int e = first_event; e < events_log.size(); e++) begin
          if (events_log[e].word == model.lane_event(EVENT_TIMEOUT, low[lane])) low_position = e;
          if (events_log[e].word == model.lane_event(EVENT_TIMEOUT, high[lane])) high_position = e;
        end
        if (high_position < low_position)
          fail($sformatf("lane %0d timed out index 511 before index 320 after rst_n", lane));
      end
      // The next reset then falls with the sweeps near index 160, where a sweep that kept its place
      // would reach 511 before 320
      wait_cycles(150);
    end
    note("after rst_n the sweep of each lane starts again at index 0");

    // rst_n alone in mid-container and mid-frame
    reset_setup();
    set_register(ADDRESS_TICK_DIVIDER, 2);
    configure_handle(keeper, 1, 40, routing_value(8'h77, 0, 0, 1, keeper));
    eth_ready_mode = READY_RANDOM;
    eth_ready_percent = 35;
    start = cycle;
    for (int round = 0; round < 40; round++) begin
      reset_traffic(1);
      send_one(model.make_pdu(keeper, 4, 0, random));
    end
    while (!(ingress_current != null && !ingress_current.first && frame_words != 0)) begin
      wait_cycles(1);
      if (stream.words.size() < 4) reset_traffic(2);
      if (cycle - start > 20000) fail("traffic never reached mid-container and mid-frame together");
    end
    assert_core_reset();
    #(4 * core_period);
    keep_off_edges();
    rst_n = 1'b1;
    @(core_step_done);
    trim_ingress();
    reset_traffic(6);
    fork
      request_div_sync(8);
      begin
        wait_cycles(8);
        register_write(ADDRESS_TICK_DIVIDER, 2);
        model.set_tick_divider(16'd2, cycle);
        memory_write(keeper, 0, config_value(1'b1, 5'd0, 10'd0, 1, 40));
        memory_write(first_access, 0, config_value(1'b1, 5'd1, 10'd1, 1, 0));
      end
    join
    wait_quiet(8000);
    eth_ready_mode = READY_HIGH;
    wait_cycles(1500);
    memory_expect(keeper, 0);
    memory_expect(keeper, 1);
    memory_expect(first_access, 0);
    if (model.words_discarded == 0) fail("no word was discarded after a reset in mid-container");
    register_expect(ADDRESS_WORDS_DISCARDED, model.words_discarded, "WORDS_DISCARDED");
    note($sformatf("rst_n in mid-container and mid-frame: %0d words discarded, empty word first, no stale timeout",
                   model.words_discarded));

    // apb_presetn alone in mid-access, traffic running
    reset_setup();
    reset_traffic(30);
    for (int step = 0; step < 10; step++) begin
      logic [31:0] value = 32'd100 + 32'(step);
      logic [31:0] previous_value = model.frame_timeout;
      apb_edge();
      fork
        apb_transfer(1'b1, ADDRESS_FRAME_TIMEOUT, value, rdata, error, cut);
        begin
          #(7.3 + 11.9 * step);
          apb_reset(4);
        end
      join
      register_read(ADDRESS_FRAME_TIMEOUT, data);
      if (data != value && data != previous_value)
        fail($sformatf("FRAME_TIMEOUT %0d after a cut write of %0d over %0d", data, value, previous_value));
      model.frame_timeout = data[15:0];
    end
    wait_quiet(8000);
    note("apb_presetn alone cuts accesses at any point and leaves traffic alone");

    // both resets at once
    reset_traffic(20);
    wait_cycles(30);
    fork
      begin
        keep_off_edges();
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        core_reset_seen = 1'b1;
        apb_cut_count++;
        #(4 * core_period);
        keep_off_edges();
        rst_n = 1'b1;
        #(4 * pclk_period - 4 * core_period);
        keep_off_edges();
        apb_presetn = 1'b1;
      end
      apb_transfer(1'b0, ADDRESS_ID, 32'd0, rdata, error, cut);
    join
    @(core_step_done);
    trim_ingress();
    request_div_sync(8);
    reset_setup();
    reset_traffic(10);
    wait_quiet(8000);
    note("rst_n and apb_presetn together, each at its minimum length");

    // rst_n swept across the core and pclk phases of a memory access
    for (int step = 0; step < 12; step++) begin
      bit done = 1'b0;
      reset_traffic(4);
      apb_edge();
      fork
        begin
          apb_transfer(1'b1, ADDRESS_MEMORY_ACCESS, access_word(reset_handles[step % 6], step % 3, 1'b0),
                       rdata, error, cut);
          done = 1'b1;
        end
        begin
          #(2.9 + 16.3 * step);
          assert_core_reset();
          #(4 * core_period);
          keep_off_edges();
          rst_n = 1'b1;
          @(core_step_done);
          trim_ingress();
          request_div_sync(8 + step % 4);
        end
      join
      if (!done) fail("memory access did not complete around rst_n");
      memory_expect(reset_handles[step % 6], step % 3);
      register_expect(ADDRESS_ID, ID_VALUE, "ID after rst_n");
      reset_setup();
    end
    reset_traffic(10);
    wait_quiet(8000);
    note("rst_n at twelve points of a memory access: each access completes, memories cleared");

    // apb_presetn swept the same way
    for (int step = 0; step < 12; step++) begin
      apb_edge();
      fork
        apb_transfer(1'b1, ADDRESS_MEMORY_ACCESS, access_word(reset_handles[step % 6], 2, 1'b0), rdata, error,
                     cut);
        begin
          #(2.9 + 16.3 * step);
          apb_reset(4);
        end
      join
      memory_read(reset_handles[(step + 1) % 6], 0, data);
      if (data !== model.config_memory[reset_handles[(step + 1) % 6]])
        fail($sformatf("read after apb_presetn returned %08h", data));
    end
    note("apb_presetn at twelve points of a memory access: the next read returns its own word");
  endtask

  // 11. Divider phase

  // Port changes must fall on edges k+1+N*i after the latest div_sync edge k, never closer than N
  task automatic check_divided_edges(longint changes[$], bit valids[$], int period, string port, bit continuous);
    int     sync_index = 0;
    int     shifted = 0;
    longint previous = -1;
    foreach (changes[i]) begin
      longint change = changes[i];
      longint k;
      while (sync_index + 1 < sync_edges.size() && sync_edges[sync_index + 1] < change) sync_index++;
      k = sync_edges[sync_index];
      if (k >= change) fail($sformatf("%s changed at edge %0d before any logged div_sync", port, change));
      if ((change - k - 1) % period != 0)
        fail($sformatf("%s changed after edge %0d, div_sync sampled at %0d: not k+1+%0d*i", port, change, k,
                       period));
      if (previous >= 0 && change - previous < period)
        fail($sformatf("%s changed after edges %0d and %0d, a divided period below %0d", port, previous, change,
                       period));
      if (continuous && previous >= 0 && valids[i - 1]) begin
        bit out_of_phase = 1'b0;
        foreach (sync_edges[s])
          if (sync_edges[s] >= previous && sync_edges[s] < change && s > 0 &&
              (sync_edges[s] - sync_edges[s - 1]) % period != 0) out_of_phase = 1'b1;
        if (!out_of_phase && change - previous != period)
          fail($sformatf("%s: %0d cycles between transfers with valid and ready held high", port,
                         change - previous));
        if (out_of_phase) begin
          if (change - previous > 2 * period - 1)
            fail($sformatf("%s: gap of %0d cycles across an out-of-phase div_sync", port, change - previous));
          shifted++;
        end
      end
      previous = change;
    end
    note($sformatf("%s: %0d changes on k+1+%0d*i edges, %0d across out-of-phase pulses", port, changes.size(),
                   period, shifted));
  endtask

  task automatic div_sync_offset(int offset);
    longint target = cycle + 10;
    target += (offset - (target - sync_edge) % 4 + 4) % 4;
    div_sync_at = target;
    while (cycle < target + 1) wait_cycles(1);
  endtask

  function automatic void start_change_log();
    change_logging = 1'b1;
    sync_edges.delete();
    eth_change_edges.delete();
    eth_change_valid.delete();
    event_change_edges.delete();
    event_change_valid.delete();
    sync_edges.push_back(sync_edge);
  endfunction

  task automatic test_divider();
    logic [9:0] whole0 = lane_handle(0, 80);
    logic [9:0] whole1 = lane_handle(1, 81);
    int         offsets[6] = '{0, 1, 2, 3, 0, 2};

    configure_handle(whole0, 0, 0, routing_value(8'h01, 1, 0, 1, whole0));
    configure_handle(whole1, 0, 0, routing_value(8'h02, 1, 0, 1, whole1));
    set_register(ADDRESS_FORWARD_THRESHOLD, 4);
    set_register(ADDRESS_FRAME_TIMEOUT, 0);

    // a continuous Ethernet stream with div_sync in and out of phase
    eth_ready_mode = READY_LOW;
    for (int i = 0; i < 28; i++) send_one(model.make_pdu(i % 2 ? whole1 : whole0, 64, 0, random));
    wait_cycles(700);
    change_mode = 1'b1;
    eth_ready_mode = READY_HIGH;
    start_change_log();
    wait_cycles(30);
    foreach (offsets[i]) begin
      div_sync_offset(offsets[i]);
      wait_cycles(40);
    end
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_quiet(8000);
    check_divided_edges(eth_change_edges, eth_change_valid, 2, "Ethernet stream", 1'b1);

    // eth_ready high one cycle in three, so that transfers show where clk_half rises
    start_change_log();
    eth_ready_mode = READY_LOW;
    for (int i = 0; i < 10; i++) send_one(model.make_pdu(i % 2 ? whole1 : whole0, 64, 0, random));
    wait_cycles(400);
    ready_pattern_length = 3;
    eth_ready_pattern = 16'b001;
    eth_ready_mode = READY_PATTERN;
    wait_cycles(40);
    div_sync_offset(1);
    wait_cycles(40);
    div_sync_offset(3);
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_quiet(8000);
    eth_ready_mode = READY_HIGH;
    check_divided_edges(eth_change_edges, eth_change_valid, 2, "Ethernet, ready one cycle in three", 1'b0);

    // a continuous event stream
    event_ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      pdu_item pdus[$];
      for (int j = 0; j < 4; j++)
        pdus.push_back(model.make_pdu(lane_handle(j % 2, 300 + (4 * i + j) % 64), 12, 0, random));
      send(pdus);
    end
    wait_cycles(300);
    event_ready_mode = READY_HIGH;
    start_change_log();
    wait_cycles(30);
    foreach (offsets[i]) begin
      div_sync_offset(offsets[i]);
      wait_cycles(40);
    end
    wait_quiet(8000);
    check_divided_edges(event_change_edges, event_change_valid, 4, "event stream", 1'b1);

    // event_ready high one cycle in three
    start_change_log();
    event_ready_mode = READY_PATTERN;
    event_ready_pattern = 16'b001;
    for (int i = 0; i < 10; i++) begin
      pdu_item pdus[$];
      for (int j = 0; j < 3; j++)
        pdus.push_back(model.make_pdu(lane_handle(j % 2, 400 + 3 * i + j), 12, 0, random));
      send(pdus);
    end
    wait_cycles(60);
    div_sync_offset(2);
    wait_quiet(8000);
    event_ready_mode = READY_HIGH;
    check_divided_edges(event_change_edges, event_change_valid, 4, "events, ready one cycle in three", 1'b0);

    // rst_n alone, then div_sync at a new phase
    for (int trial = 0; trial < 3; trial++) begin
      change_logging = 1'b0;
      assert_core_reset();
      #(4 * core_period);
      keep_off_edges();
      rst_n = 1'b1;
      @(core_step_done);
      request_div_sync(9 + trial);
      start_change_log();
      wait_cycles(700);
      for (int i = 0; i < 6; i++) send_one(model.make_pdu(lane_handle(i % 2, 420 + i), 4, 0, random));
      wait_quiet(4000);
      if (eth_change_edges.size() == 0 || eth_change_edges[0] > sync_edges[0] + 1 + 2 * 8)
        fail("empty Ethernet word late or missing after div_sync");
      check_divided_edges(eth_change_edges, eth_change_valid, 2, "Ethernet after rst_n", 1'b0);
      check_divided_edges(event_change_edges, event_change_valid, 4, "events after rst_n", 1'b0);
    end
    change_mode = 1'b0;
    change_logging = 1'b0;
  endtask

  // 12. One handle at full rate

  task automatic test_single_handle();
    longint cycles;
    single_handle_traffic(1024, cycles);
    $display("FIGURE single_handle_cycles %0d", cycles);
    if (cycles > 1024 + 1024 / 16 + 16)
      fail($sformatf("one handle took %0d cycles for 1024 PDUs", cycles));
    note($sformatf("1024 PDUs of one handle taken in %0d cycles", cycles));
  endtask

  // Run selection

  event run_start;

  initial begin : main
    int   seed_argument;
    real  jitter_argument;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    seed = 32'd0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + 32'(test_name[i]);
    if ($value$plusargs("seed=%d", seed_argument)) seed = 32'(seed_argument) * 32'h9E37_79B9 + 32'd7;
    random = new(seed);
    ready_random = new(seed ^ 32'h5BD1_E995);
    clock_random = new(seed + 32'd12345);
    pclk_phase = 3.3 + real'(seed % 32'd29) * 0.55;
    case (test_name)
      "apb", "resets", "events", "timeouts": pclk_jitter = 0.4;
      default: pclk_jitter = 0.0;
    endcase
    if ($value$plusargs("pclk_jitter=%f", jitter_argument)) pclk_jitter = jitter_argument;
    case (test_name)
      "checks", "spacing", "malformed", "timeouts": watchdog_cycles = 120000;
      "single_handle":                             watchdog_cycles = 20000;
      default:                                     watchdog_cycles = 60000;
    endcase
    foreach (counters[h]) counters[h] = 0;
    note($sformatf("seed %08h, pclk phase %0.2f ns, jitter %0.2f ns", seed, pclk_phase, pclk_jitter));

    load_cases();
    start_run();
    if (!(test_name inside {"workload", "latency", "checks", "spacing", "malformed", "forwarding", "events",
                            "timeouts", "apb", "resets", "divider", "single_handle"}))
      fail($sformatf("unknown test %s", test_name));
    -> run_start;
  end

  // One process per run keeps each compiled coroutine small
  initial begin @(run_start); if (test_name == "workload")      begin test_workload();      finish_run(); end end
  initial begin @(run_start); if (test_name == "latency")       begin test_latency();       finish_run(); end end
  initial begin @(run_start); if (test_name == "checks")        begin test_checks();        finish_run(); end end
  initial begin @(run_start); if (test_name == "spacing")       begin test_spacing();       finish_run(); end end
  initial begin @(run_start); if (test_name == "malformed")     begin test_malformed();     finish_run(); end end
  initial begin @(run_start); if (test_name == "forwarding")    begin test_forwarding();    finish_run(); end end
  initial begin @(run_start); if (test_name == "events")        begin test_events();        finish_run(); end end
  initial begin @(run_start); if (test_name == "timeouts")      begin test_timeouts();      finish_run(); end end
  initial begin @(run_start); if (test_name == "apb")           begin test_apb();           finish_run(); end end
  initial begin @(run_start); if (test_name == "resets")        begin test_resets();        finish_run(); end end
  initial begin @(run_start); if (test_name == "divider")       begin test_divider();       finish_run(); end end
  initial begin @(run_start); if (test_name == "single_handle") begin test_single_handle(); finish_run(); end end

endmodule
