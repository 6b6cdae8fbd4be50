// APB registers in the core clock domain, the core half of the register handshake.
// When the synchronized request rises, we capture address, data and direction and run the access in
// one cycle. A write to MEMORY_ACCESS holds memory_request on the addressed lane until memory_done, so
// its acknowledge waits for the lane. acknowledge then stays high until the request falls, and an
// access whose request falls early finishes without acknowledge.
module apb_regs
  import gateway_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // bridge handshake
  input  logic                  request,
  input  logic                  request_write,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_wdata,
  output logic                  acknowledge,
  output logic [31:0]           response_rdata,
  output logic                  response_error,
  output logic                  core_busy,

  // controls
  input  logic [1:0]            clear_done,
  input  logic [13:0]           time_now,
  output profile_t [7:0]        profile_table,
  output logic [15:0]           tick_divider,
  output logic [8:0]            forward_threshold,
  output logic [15:0]           frame_timeout,
  output logic                  flush,

  // lane memory accesses
  output logic [1:0]            memory_request,
  output logic                  memory_write,
  output logic [1:0]            memory_select,
  output logic [8:0]            memory_index,
  output logic [31:0]           memory_wdata,
  input  logic [1:0]            memory_done,
  input  logic [1:0][31:0]      memory_rdata,

  // statistics
  input  logic                  frame_closed,
  input  logic                  pdu_received,
  input  logic                  words_discarded,
  input  logic                  container_malformed,
  input  logic [1:0]            pdu_passed,
  input  logic [1:0]            pdu_failed
);

  localparam logic [11:0] ADDRESS_ID                = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL           = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h008;
  localparam logic [11:0] ADDRESS_FORWARD_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_TIMEOUT     = 12'h010;
  localparam logic [11:0] ADDRESS_TICK_DIVIDER      = 12'h014;
  localparam logic [11:0] ADDRESS_TIME_NOW          = 12'h018;
  localparam logic [11:0] ADDRESS_MEMORY_ACCESS     = 12'h020;
  localparam logic [11:0] ADDRESS_MEMORY_WDATA      = 12'h024;
  localparam logic [11:0] ADDRESS_MEMORY_RDATA      = 12'h028;
  localparam logic [11:0] ADDRESS_PDUS_RECEIVED     = 12'h030;
  localparam logic [11:0] ADDRESS_PDUS_PASSED       = 12'h034;
  localparam logic [11:0] ADDRESS_PDUS_FAILED       = 12'h038;
  localparam logic [11:0] ADDRESS_WORDS_DISCARDED   = 12'h03C;
  localparam logic [11:0] ADDRESS_MALFORMED         = 12'h040;
  localparam logic [11:0] ADDRESS_FRAMES_CLOSED     = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h4757_0100;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  // Request synchronizer
  // The request is synchronized inverted, so after a core reset it reads as high until its true level
  // has arrived. SETTLE waits for it to be low, and a request left high from before the reset is never
  // taken for a new one.
  logic request_low;

  sync_cell u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (!request),
    .data_out (request_low)
  );

  // Request capture
  logic        capture;
  logic        capture_clock;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;

  assign capture = state == IDLE && !request_low;

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write   <= request_write;
    access_address <= request_address;
    access_wdata   <= request_wdata;
  end

  // Address decode
  logic       execute;
  logic       register_write;
  logic       profile_hit;
  logic [2:0] profile_number;
  logic       memory_start;
  logic       memory_refused;

  assign execute        = state == EXECUTE;
  assign register_write = execute && access_write;
  assign profile_hit    = access_address[11:6] == 6'b000010 && access_address[1:0] == 2'b00;
  assign profile_number = access_address[5:3];
  assign memory_start   = register_write && access_address == ADDRESS_MEMORY_ACCESS && access_wdata[13:12] != 2'd3;
  assign memory_refused = register_write && access_address == ADDRESS_MEMORY_ACCESS && access_wdata[13:12] == 2'd3;

  // Control registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      forward_threshold <= 9'd16;
      frame_timeout     <= 16'd1024;
      tick_divider      <= 16'd833;
      flush             <= 1'b0;
    end else begin
      flush <= register_write && access_address == ADDRESS_CONTROL && access_wdata[0];
      if (register_write && access_address == ADDRESS_FORWARD_THRESHOLD) begin
        forward_threshold <= access_wdata[8:0];
      end
      if (register_write && access_address == ADDRESS_FRAME_TIMEOUT) begin
        frame_timeout <= access_wdata[15:0];
      end
      if (register_write && access_address == ADDRESS_TICK_DIVIDER) begin
        tick_divider <= access_wdata[15:0];
      end
    end
  end

  // Profile table
  for (genvar profile = 0; profile < 8; profile++) begin : g_profile
    logic        check_load;
    logic        data_load;
    logic        check_clock;
    logic        data_clock;
    logic [26:0] check_word;
    logic [14:0] data_word;

    assign check_load = register_write && profile_hit && profile_number == profile && !access_address[2];
    assign data_load  = register_write && profile_hit && profile_number == profile && access_address[2];

    clock_gate u_check_gate (
      .clock       (clock),
      .enable      (check_load),
      .test_enable (scan_en),
      .gated_clock (check_clock)
    );

    clock_gate u_data_gate (
      .clock       (clock),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge check_clock or negedge reset_n) begin
      if (!reset_n) begin
        check_word <= 27'd0;
      end else begin
        check_word <= access_wdata[26:0];
      end
    end

    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        data_word <= 15'd0;
      end else begin
        data_word <= {access_wdata[15:8], access_wdata[6:0]};
      end
    end

    assign profile_table[profile] = {data_word, check_word};
  end

  // Statistics counters
  // The pulses come from units spread over the die, so they are registered before the counters.
  logic [5:0][1:0]  statistic_step;
  logic [5:0][31:0] statistic;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      statistic_step <= '0;
    end else begin
      statistic_step[0] <= {1'b0, pdu_received};
      statistic_step[1] <= {pdu_passed[0] & pdu_passed[1], pdu_passed[0] ^ pdu_passed[1]};
      statistic_step[2] <= {pdu_failed[0] & pdu_failed[1], pdu_failed[0] ^ pdu_failed[1]};
      statistic_step[3] <= {1'b0, words_discarded};
      statistic_step[4] <= {1'b0, container_malformed};
      statistic_step[5] <= {1'b0, frame_closed};
    end
  end

  for (genvar counter = 0; counter < 6; counter++) begin : g_statistic
    logic        count_clock;
    logic [31:0] count;

    clock_gate u_count_gate (
      .clock       (clock),
      .enable      (statistic_step[counter] != 2'd0),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock or negedge reset_n) begin
      if (!reset_n) begin
        count <= 32'd0;
      end else begin
        count <= count + {30'd0, statistic_step[counter]};
      end
    end

    assign statistic[counter] = count;
  end

  // Memory access registers
  logic [9:0]  memory_handle;
  logic        memory_lane;
  logic        wdata_clock;
  logic        rdata_clock;
  logic        rdata_load;
  logic        memory_answered;
  logic [31:0] memory_read_word;

  assign memory_lane  = lane_of(memory_handle);
  assign memory_index = index_of(memory_handle);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_handle <= 10'd0;
      memory_select <= MEMORY_CONFIG;
      memory_write  <= 1'b0;
    end else if (memory_start) begin
      memory_handle <= access_wdata[9:0];
      memory_select <= access_wdata[13:12];
      memory_write  <= access_wdata[16];
    end
  end

  clock_gate u_wdata_gate (
    .clock       (clock),
    .enable      (register_write && access_address == ADDRESS_MEMORY_WDATA),
    .test_enable (scan_en),
    .gated_clock (wdata_clock)
  );

  always_ff @(posedge wdata_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_wdata <= 32'd0;
    end else begin
      memory_wdata <= access_wdata;
    end
  end

  assign memory_answered = |(memory_request & memory_done);
  assign rdata_load      = memory_answered && !memory_write;

  clock_gate u_rdata_gate (
    .clock       (clock),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_read_word <= 32'd0;
    end else begin
      memory_read_word <= memory_rdata[memory_lane];
    end
  end

  // Read multiplexer
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    case (access_address)
      ADDRESS_ID:                read_data = BLOCK_ID;
      ADDRESS_CONTROL:           read_data = 32'd0;
      ADDRESS_STATUS:            read_data = {30'd0, clear_done};
      ADDRESS_FORWARD_THRESHOLD: read_data = {23'd0, forward_threshold};
      ADDRESS_FRAME_TIMEOUT:     read_data = {16'd0, frame_timeout};
      ADDRESS_TICK_DIVIDER:      read_data = {16'd0, tick_divider};
      ADDRESS_TIME_NOW:          read_data = {18'd0, time_now};
      ADDRESS_MEMORY_ACCESS:     read_data = {15'd0, memory_write, 2'd0, memory_select, 2'd0, memory_handle};
      ADDRESS_MEMORY_WDATA:      read_data = memory_wdata;
      ADDRESS_MEMORY_RDATA:      read_data = memory_read_word;
      ADDRESS_PDUS_RECEIVED:     read_data = statistic[0];
      ADDRESS_PDUS_PASSED:       read_data = statistic[1];
      ADDRESS_PDUS_FAILED:       read_data = statistic[2];
      ADDRESS_WORDS_DISCARDED:   read_data = statistic[3];
      ADDRESS_MALFORMED:         read_data = statistic[4];
      ADDRESS_FRAMES_CLOSED:     read_data = statistic[5];
      default: begin
        if (profile_hit && !access_address[2]) begin
          read_data = {5'd0, profile_table[profile_number][26:0]};
        end else if (profile_hit) begin
          read_data = {16'd0, profile_table[profile_number].data_id_high, 1'b0, profile_table[profile_number].length};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Response registers
  logic response_clock;

  clock_gate u_response_gate (
    .clock       (clock),
    .enable      (execute && !access_write),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= read_data;
  end

  // Access sequence
  logic finished;
  logic abandoned;

  assign finished  = (execute && !memory_start) || (state == MEMORY && memory_answered);
  assign abandoned = state == MEMORY && memory_request == 2'b00 && !clear_done[memory_lane] && request_low;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= SETTLE;
      acknowledge    <= 1'b0;
      core_busy      <= 1'b0;
      response_error <= 1'b0;
      memory_request <= 2'b00;
    end else begin
      case (state)
        SETTLE: begin
          if (request_low) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (!request_low) begin
            state     <= EXECUTE;
            core_busy <= 1'b1;
          end
        end

        EXECUTE: begin
          response_error <= !mapped || memory_refused;
          if (memory_start) begin
            state <= MEMORY;
          end
        end

        MEMORY: begin
          if (memory_answered) begin
            memory_request <= 2'b00;
          end else if (memory_request == 2'b00 && clear_done[memory_lane]) begin
            memory_request[memory_lane] <= 1'b1;
          end
          if (abandoned) begin
            state     <= IDLE;
            core_busy <= 1'b0;
          end
        end

        ACKNOWLEDGE: begin
          if (request_low) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            core_busy   <= 1'b0;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase

      if (finished && !request_low) begin
        state       <= ACKNOWLEDGE;
        acknowledge <= 1'b1;
      end else if (finished) begin
        state     <= IDLE;
        core_busy <= 1'b0;
      end
    end
  end

endmodule
