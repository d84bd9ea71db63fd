// ============================================================================
// seq_model.sv    reference model of the sequencer core
// ============================================================================

package seq_model_pkg;

  // ==========================================================================
  // Sizes and latencies
  // ==========================================================================

  localparam int GROUPS        = 4;
  localparam int CHANNELS      = 4;
  localparam int LINES         = 2048;
  localparam int LOG_RECORDS   = 512;
  localparam int REALIGN_DEPTH = 24;
  localparam int DRAIN_CYCLES  = REALIGN_DEPTH + 4;
  localparam int START_LATENCY = 8;
  localparam int HALT_LATENCY  = 4;
  localparam int MATCH_LATENCY = 5;
  localparam int RING          = 64;

  // ==========================================================================
  // Line fields and codes
  // ==========================================================================

  // opcodes
  localparam bit [3:0] OP_VEC   = 4'd0;
  localparam bit [3:0] OP_RPT   = 4'd1;
  localparam bit [3:0] OP_JMP   = 4'd2;
  localparam bit [3:0] OP_LBEG  = 4'd3;
  localparam bit [3:0] OP_LEND  = 4'd4;
  localparam bit [3:0] OP_CALL  = 4'd5;
  localparam bit [3:0] OP_RET   = 4'd6;
  localparam bit [3:0] OP_MWAIT = 4'd7;
  localparam bit [3:0] OP_HALT  = 4'd8;
  localparam bit [3:0] OP_MARK  = 4'd9;

  // pin codes
  localparam bit [3:0] PIN_0 = 4'd0;
  localparam bit [3:0] PIN_1 = 4'd1;
  localparam bit [3:0] PIN_L = 4'd2;
  localparam bit [3:0] PIN_H = 4'd3;
  localparam bit [3:0] PIN_X = 4'd4;

  // timeset formats
  localparam bit [1:0] FORMAT_NRZ      = 2'd0;
  localparam bit [1:0] FORMAT_RZ       = 2'd1;
  localparam bit [1:0] FORMAT_INVERTED = 2'd2;
  localparam bit [1:0] FORMAT_OFF      = 2'd3;

  // drive codes
  localparam bit [1:0] DRIVE_LOW   = 2'b00;
  localparam bit [1:0] DRIVE_HIGH  = 2'b01;
  localparam bit [1:0] DRIVE_OFF   = 2'b10;
  localparam bit [1:0] DRIVE_PULSE = 2'b11;
  localparam bit [7:0] ALL_OFF     = 8'hAA;

  // ==========================================================================
  // SPI port
  // ==========================================================================

  localparam bit [7:0] CMD_REG_WRITE     = 8'h01;
  localparam bit [7:0] CMD_REG_READ      = 8'h02;
  localparam bit [7:0] CMD_VEC_WRITE     = 8'h10;
  localparam bit [7:0] CMD_VEC_WRITE_RAW = 8'h14;
  localparam bit [7:0] CMD_VEC_READ      = 8'h18;
  localparam bit [7:0] CMD_LOG_READ      = 8'h1C;

  localparam bit [3:0] ST_NONE      = 4'd0;
  localparam bit [3:0] ST_OK        = 4'd1;
  localparam bit [3:0] ST_BUSY      = 4'd2;
  localparam bit [3:0] ST_NOT_READY = 4'd3;
  localparam bit [3:0] ST_BAD       = 4'd4;

  // global registers
  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_CONTROL     = 16'h0001;
  localparam bit [15:0] REG_COMMAND     = 16'h0002;
  localparam bit [15:0] REG_STATUS      = 16'h0003;
  localparam bit [15:0] REG_BIST_RESULT = 16'h0004;
  localparam bit [15:0] REG_BIST_WORDS  = 16'h0005;

  // group registers, offsets from the group base
  localparam bit [15:0] GROUP_BASE      = 16'h0100;
  localparam bit [15:0] GROUP_STRIDE    = 16'h0040;
  localparam bit [15:0] REG_START_ADDR  = 16'h0000;
  localparam bit [15:0] REG_TAP         = 16'h0001;
  localparam bit [15:0] REG_FIFO_OFFSET = 16'h0002;
  localparam bit [15:0] REG_GSTATUS     = 16'h0003;
  localparam bit [15:0] REG_VEC_COUNT   = 16'h0004;
  localparam bit [15:0] REG_FAIL_01     = 16'h0005;
  localparam bit [15:0] REG_FAIL_23     = 16'h0006;
  localparam bit [15:0] REG_SEC_COUNT   = 16'h0007;
  localparam bit [15:0] REG_CAL_DELAY   = 16'h0008;
  localparam bit [15:0] REG_LOG_COUNT   = 16'h0009;
  localparam bit [15:0] REG_TIMESET     = 16'h0010;

  localparam bit [31:0] CHIP_ID = 32'h49585351;

  // COMMAND bits
  localparam bit [31:0] COMMAND_START = 32'h0000_0001;
  localparam bit [31:0] COMMAND_HALT  = 32'h0000_0002;
  localparam bit [31:0] COMMAND_BIST  = 32'h0000_0004;

  // group states
  localparam int PARKED   = 0;
  localparam int RUNNING  = 1;
  localparam int DRAINING = 2;

  // fetch modes
  localparam int MODE_DECODE = 0;
  localparam int MODE_REPEAT = 1;
  localparam int MODE_WAIT   = 2;

  // wait endings
  localparam int END_NONE    = 0;
  localparam int END_MATCH   = 1;
  localparam int END_TIMEOUT = 2;

  function automatic bit [15:0] group_register(int group, bit [15:0] offset);
    return GROUP_BASE + GROUP_STRIDE * group + offset;
  endfunction

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  // Variant 1 puts data bit 55 at position 63 instead of 62. It only names
  // the code that a design follows when its check bits disagree. The loops
  // sit in a class so that simulators call them rather than copy them.
  class line_code;

    static function int position(int data_bit, int variant = 0);
      int count;
      count = -1;
      if (variant == 1 && data_bit == 55) return 63;
      for (int place = 1; place < 128; place++) begin
        if ((place & (place - 1)) != 0) begin
          count++;
          if (count == data_bit) return place;
        end
      end
      return 0;
    endfunction

    static function bit [63:0] encode_variant(bit [55:0] data, int variant);
      bit [6:0] check;
      check = '0;
      for (int data_bit = 0; data_bit < 56; data_bit++) begin
        if (data[data_bit]) check ^= 7'(position(data_bit, variant));
      end
      return {(^data) ^ (^check), check, data};
    endfunction

    static function int data_bit_at(int place);
      for (int data_bit = 0; data_bit < 56; data_bit++) begin
        if (position(data_bit) == place) return data_bit;
      end
      return -1;
    endfunction

  endclass

  function automatic bit [55:0] check_mask(int check_bit);
    bit [55:0] mask;
    int        data_bit;
    mask     = '0;
    data_bit = 0;
    for (int place = 1; place < 128 && data_bit < 56; place++) begin
      if ((place & (place - 1)) != 0) begin
        if (((place >> check_bit) & 1) != 0) mask[data_bit] = 1'b1;
        data_bit++;
      end
    end
    return mask;
  endfunction

  localparam bit [55:0] CHECK_MASK_0 = check_mask(0);
  localparam bit [55:0] CHECK_MASK_1 = check_mask(1);
  localparam bit [55:0] CHECK_MASK_2 = check_mask(2);
  localparam bit [55:0] CHECK_MASK_3 = check_mask(3);
  localparam bit [55:0] CHECK_MASK_4 = check_mask(4);
  localparam bit [55:0] CHECK_MASK_5 = check_mask(5);
  localparam bit [55:0] CHECK_MASK_6 = check_mask(6);

  function automatic bit [63:0] encode_line(bit [55:0] data);
    bit [6:0] check;
    check[0] = ^(data & CHECK_MASK_0);
    check[1] = ^(data & CHECK_MASK_1);
    check[2] = ^(data & CHECK_MASK_2);
    check[3] = ^(data & CHECK_MASK_3);
    check[4] = ^(data & CHECK_MASK_4);
    check[5] = ^(data & CHECK_MASK_5);
    check[6] = ^(data & CHECK_MASK_6);
    return {(^data) ^ (^check), check, data};
  endfunction

  function automatic void decode_line(input bit [63:0] word, output bit [55:0] data,
                                      output bit single_error, output bit double_error);
    bit [63:0] fresh;
    bit [6:0]  syndrome;
    int        data_bit;
    fresh        = encode_line(word[55:0]);
    syndrome     = fresh[62:56] ^ word[62:56];
    data         = word[55:0];
    single_error = 1'b0;
    double_error = 1'b0;
    if (^word) begin
      single_error = 1'b1;
      data_bit     = line_code::data_bit_at(int'(syndrome));
      if (data_bit >= 0) data[data_bit] = ~data[data_bit];
    end else if (syndrome != 0) begin
      double_error = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Line building
  // ==========================================================================

  function automatic bit [55:0] make_line(bit [15:0] pins, bit [3:0] opcode = OP_VEC,
                                          bit [31:0] operand = 32'd0, bit [3:0] timeset = 4'd0);
    return {operand, opcode, timeset, pins};
  endfunction

  function automatic bit [31:0] loop_operand(int counter, int count);
    bit [31:0] operand;
    operand        = 32'd0;
    operand[31:30] = counter[1:0];
    operand[15:0]  = count[15:0];
    return operand;
  endfunction

  function automatic bit [31:0] wait_operand(int target, int timeout);
    bit [31:0] operand;
    operand        = 32'd0;
    operand[27:12] = timeout[15:0];
    operand[10:0]  = target[10:0];
    return operand;
  endfunction

  function automatic bit [1:0] drive_code(bit [3:0] pin, bit [1:0] format);
    if (pin == PIN_0) begin
      case (format)
        FORMAT_NRZ:      return DRIVE_LOW;
        FORMAT_RZ:       return DRIVE_LOW;
        FORMAT_INVERTED: return DRIVE_HIGH;
        default:         return DRIVE_OFF;
      endcase
    end
    if (pin == PIN_1) begin
      case (format)
        FORMAT_NRZ:      return DRIVE_HIGH;
        FORMAT_RZ:       return DRIVE_PULSE;
        FORMAT_INVERTED: return DRIVE_LOW;
        default:         return DRIVE_OFF;
      endcase
    end
    return DRIVE_OFF;
  endfunction

  function automatic void expand_pins(input bit [15:0] pins, input bit [7:0] formats,
                                      output bit [7:0] codes, output bit [3:0] compare,
                                      output bit [3:0] expected);
    bit [3:0] pin;
    for (int c = 0; c < CHANNELS; c++) begin
      pin             = pins[4*c +: 4];
      codes[2*c +: 2] = drive_code(pin, formats[2*c +: 2]);
      compare[c]      = (pin == PIN_L) || (pin == PIN_H);
      expected[c]     = (pin == PIN_H);
    end
  endfunction

  // ==========================================================================
  // Realignment slot
  // ==========================================================================

  typedef struct packed {
    bit [63:0] cycle;
    bit        valid;
    bit        flagged;
    bit [31:0] wait_id;
    bit [3:0]  compare;
    bit [3:0]  expected;
    bit [3:0]  level;
  } slot_t;

  // ==========================================================================
  // One group
  // ==========================================================================

  class seq_group_model;

    // memories and registers
    bit [63:0] memory [LINES];
    bit        memory_known [LINES];
    bit [31:0] log_memory [LOG_RECORDS];
    bit        log_known [LOG_RECORDS];
    bit [10:0] start_address;
    bit [4:0]  tap;
    bit [3:0]  fifo_offset;
    bit [7:0]  timeset [16];
    bit        side_running;
    int        round_trip;

    // run state
    int        state;
    int        mode;
    bit [10:0] current;
    bit [10:0] fetch;
    int        repeat_left;
    bit [15:0] loop_count [4];
    bit [10:0] loop_start [4];
    bit [10:0] return_address;
    bit        call_active;
    int        halt_stage;
    longint    last_vector;
    longint    drain_end;

    // held line for repeats and waits
    bit [10:0] held_address;
    bit [7:0]  held_codes;
    bit [3:0]  held_compare;
    bit [3:0]  held_expected;

    // match-wait
    bit        waiting;
    bit [31:0] wait_id;
    bit [15:0] wait_timeout;
    bit [10:0] wait_target;
    longint    wait_start;
    int        wait_end;
    longint    wait_end_edge;
    bit        match_now;
    bit        match_next;
    bit        waiting_registered;
    bit        timeout_registered;

    // compare results
    bit [27:0] vector_count;
    bit [15:0] fail_count [CHANNELS];
    bit [9:0]  log_count;
    bit [15:0] sec_count;
    bit [5:0]  cal_delay;
    bit        calibration_active;
    bit        calibration_done;
    longint    calibration_start;
    bit        calibration_known;
    bit        error_double;
    bit        error_illegal;
    bit        call_nested;
    bit        timeout_seen;
    bit        log_overflow;

    // this cycle
    bit [7:0]  codes;
    bit [10:0] address_out;
    slot_t     ring [RING];

    // wait endings seen by the model
    int        match_count;
    int        timeout_count;

    function new();
      foreach (memory_known[i]) memory_known[i] = 1'b0;
      foreach (log_known[i]) log_known[i] = 1'b0;
      hard_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void hard_reset();
      start_address = 11'd0;
      tap           = 5'd8;
      fifo_offset   = 4'd8;
      foreach (timeset[i]) timeset[i] = 8'd0;
      side_running  = 1'b0;
      round_trip    = 0;
      calibration_known     = 1'b1;
      clear_counters();
      park_now();
      drain_end     = -1;
      codes         = ALL_OFF;
    endfunction

    function void clear_counters();
      vector_count  = '0;
      foreach (fail_count[c]) fail_count[c] = '0;
      log_count     = '0;
      sec_count     = '0;
      cal_delay     = '0;
      calibration_active    = 1'b0;
      calibration_done      = 1'b0;
      error_double  = 1'b0;
      error_illegal = 1'b0;
      call_nested   = 1'b0;
      timeout_seen  = 1'b0;
      log_overflow  = 1'b0;
      match_count   = 0;
      timeout_count = 0;
    endfunction

    function void clear_fetch();
      mode           = MODE_DECODE;
      repeat_left    = 0;
      foreach (loop_count[k]) loop_count[k] = '0;
      foreach (loop_start[k]) loop_start[k] = '0;
      return_address = '0;
      call_active    = 1'b0;
      halt_stage     = 0;
      waiting        = 1'b0;
      wait_end       = END_NONE;
      match_now      = 1'b0;
      match_next     = 1'b0;

      waiting_registered = 1'b0;
      timeout_registered = 1'b0;
    endfunction

    function void park_now();
      state              = PARKED;
      calibration_active = 1'b0;
      clear_fetch();
      foreach (ring[i]) ring[i] = '0;
    endfunction

    // soft reset drops the vectors in flight, without a drain
    function void soft_reset();
      clear_counters();
      park_now();
      drain_end = -1;
    endfunction

    function void start_run();
      clear_counters();
      clear_fetch();
      wait_id = wait_id + 1;
      state   = RUNNING;
      current = start_address;
      fetch   = start_address + 11'd1;
    endfunction

    function void begin_drain();
      state     = DRAINING;
      drain_end = last_vector + DRAIN_CYCLES;
      waiting   = 1'b0;
      wait_end  = END_NONE;
      mode      = MODE_DECODE;
    endfunction

    function int effective_tap();
      if (tap == 0) return 1;
      if (tap > REALIGN_DEPTH) return REALIGN_DEPTH;
      return tap;
    endfunction

    // ------------------------------------------------------------------------
    // Output stage, the codes in the output register after edge t
    // ------------------------------------------------------------------------

    function void emit(longint t, bit [7:0] line_codes, bit [3:0] compare, bit [3:0] expected,
                       bit flagged, bit [10:0] address);
      slot_t slot;
      codes          = line_codes;
      address_out    = address;
      last_vector    = t;
      slot           = '0;
      slot.cycle     = t;
      slot.valid     = 1'b1;
      slot.flagged   = flagged;
      slot.wait_id   = wait_id;
      slot.compare   = compare;
      slot.expected  = expected;
      ring[t % RING] = slot;
    endfunction

    function void emit_idle(longint t);
      slot_t slot;
      codes          = ALL_OFF;
      slot           = '0;
      slot.cycle     = t;
      ring[t % RING] = slot;
    endfunction

    function void output_stage(longint t);
      bit [55:0] data;
      bit        single_error;
      bit        double_error;
      bit [3:0]  opcode;
      bit [31:0] operand;
      bit [7:0]  line_codes;
      bit [3:0]  compare;
      bit [3:0]  expected;
      int        counter;

      // the calibration count stops when the group parks
      if (state == DRAINING && t > drain_end) begin
        state              = PARKED;
        calibration_active = 1'b0;
      end
      if (state != RUNNING) begin
        emit_idle(t);
        return;
      end

      // repeat and wait hold the line
      if (mode == MODE_REPEAT) begin
        emit(t, held_codes, held_compare, held_expected, 1'b0, held_address);
        repeat_left--;
        if (repeat_left == 0) begin
          mode    = MODE_DECODE;
          current = fetch;
          fetch   = fetch + 11'd1;
        end
        return;
      end
      if (mode == MODE_WAIT) begin
        emit(t, held_codes, held_compare, held_expected, 1'b1, held_address);
        if (wait_end != END_NONE && t > wait_end_edge) begin
          mode     = MODE_DECODE;
          current  = fetch;
          fetch    = (wait_end == END_MATCH) ? wait_target : fetch + 11'd1;
          wait_end = END_NONE;
        end
        return;
      end

      // HALT parks after its delay slot
      if (halt_stage == 2) begin
        emit_idle(t);
        begin_drain();
        return;
      end

      // decode
      decode_line(memory[current], data, single_error, double_error);
      if (double_error) begin
        error_double = 1'b1;
        emit_idle(t);
        begin_drain();
        return;
      end
      if (single_error && sec_count != 16'hFFFF) sec_count++;
      opcode  = data[23:20];
      operand = data[55:24];
      if (opcode > OP_MARK) begin
        error_illegal = 1'b1;
        emit_idle(t);
        begin_drain();
        return;
      end
      expand_pins(data[15:0], timeset[data[19:16]], line_codes, compare, expected);
      held_address  = current;
      held_codes    = line_codes;
      held_compare  = compare;
      held_expected = expected;
      if (halt_stage == 1) halt_stage = 2;
      counter = operand[31:30];

      case (opcode)
        OP_RPT: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          if (operand[15:0] != 0) begin
            mode        = MODE_REPEAT;
            repeat_left = operand[15:0];
          end else begin
            current = fetch;
            fetch   = fetch + 11'd1;
          end
        end
        OP_JMP: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          current = fetch;
          fetch   = operand[10:0];
        end
        OP_LBEG: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          loop_count[counter] = operand[15:0];
          loop_start[counter] = current + 11'd1;
          current             = fetch;
          fetch               = fetch + 11'd1;
        end
        OP_LEND: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          current = fetch;
          if (loop_count[counter] != 0) begin
            loop_count[counter]--;
            fetch = loop_start[counter];
          end else begin
            fetch = fetch + 11'd1;
          end
        end
        OP_CALL: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          if (call_active) call_nested = 1'b1;
          call_active    = 1'b1;
          return_address = fetch + 11'd1;
          current        = fetch;
          fetch          = operand[10:0];
        end
        OP_RET: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          call_active = 1'b0;
          current     = fetch;
          fetch       = return_address;
        end
        OP_MWAIT: begin
          wait_id      = wait_id + 1;
          emit(t, line_codes, compare, expected, 1'b1, current);
          mode         = MODE_WAIT;
          waiting      = 1'b1;
          wait_end     = END_NONE;
          wait_start   = t;
          wait_timeout = operand[27:12];
          wait_target  = operand[10:0];
        end
        OP_HALT: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          halt_stage = 1;
          current    = fetch;
          fetch      = fetch + 11'd1;
        end
        OP_MARK: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          calibration_active = 1'b1;
          calibration_done   = 1'b0;
          calibration_start  = t;
          current            = fetch;
          fetch              = fetch + 11'd1;
        end
        default: begin
          emit(t, line_codes, compare, expected, 1'b0, current);
          current = fetch;
          fetch   = fetch + 11'd1;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Compare stage. The sample register after edge t holds the levels of
    // cycle t - round_trip, and the compare takes the vector of cycle
    // t - tap. Without a known round trip the two are taken as equal.
    // ------------------------------------------------------------------------

    function void compare_stage(longint t, bit [3:0] level);
      slot_t    slot;
      bit [3:0] sample;
      bit [3:0] fails;
      longint   source;
      longint   level_source;
      bit       match;

      ring[t % RING].level = level;
      source       = t - effective_tap();
      level_source = (round_trip > 0) ? t - round_trip : source;
      match        = 1'b0;
      sample       = 4'd0;
      if (level_source >= 0 && side_running) begin
        slot = ring[level_source % RING];
        if (slot.cycle == level_source) sample = slot.level;
      end
      if (source >= 0) begin
        slot = ring[source % RING];
        if (slot.cycle == source && slot.valid) begin
          fails = slot.compare & (sample ^ slot.expected);
          if (slot.flagged) begin
            match = waiting && (slot.wait_id == wait_id) && (fails == 4'd0);
          end else begin
            if (fails != 0) record_fail(fails);
            vector_count++;
          end
        end
      end

      // calibration count
      if (calibration_active && calibration_known && t >= calibration_start && sample[0]) begin
        cal_delay          = (t - calibration_start > 63) ? 6'd63 : 6'(t - calibration_start);
        calibration_done   = 1'b1;
        calibration_active = 1'b0;
      end

      match_now  = match_next;
      match_next = match;
    endfunction

    function void record_fail(bit [3:0] fails);
      for (int c = 0; c < CHANNELS; c++) begin
        if (fails[c] && fail_count[c] != 16'hFFFF) fail_count[c]++;
      end
      if (log_count < LOG_RECORDS) begin
        log_memory[log_count] = {vector_count, fails};
        log_known[log_count]  = 1'b1;
        log_count++;
      end else begin
        log_overflow = 1'b1;
      end
    endfunction

    // registered wait state for the next agreement
    function void register_wait(longint t);
      waiting_registered = (state == RUNNING) && waiting;
      timeout_registered = waiting_registered && (wait_timeout != 0) &&
                           (t - wait_start >= longint'(wait_timeout) - 1);
    endfunction

    function void end_wait(int kind, longint t);
      waiting       = 1'b0;
      wait_end      = kind;
      wait_end_edge = t;
      if (kind == END_TIMEOUT) begin
        timeout_seen = 1'b1;
        timeout_count++;
      end else begin
        match_count++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit failed();
      foreach (fail_count[c]) if (fail_count[c] != 0) return 1'b1;
      return 1'b0;
    endfunction

    function bit [31:0] gstatus();
      bit [31:0] value;
      value      = 32'd0;
      value[1:0] = state[1:0];
      value[2]   = (state == RUNNING) && waiting;
      value[3]   = error_double;
      value[4]   = error_illegal;
      value[5]   = call_nested;
      value[6]   = timeout_seen;
      value[7]   = log_overflow;
      value[8]   = calibration_done;
      return value;
    endfunction

    function void write_line(bit [10:0] address, bit [63:0] word);
      memory[address]       = word;
      memory_known[address] = 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Whole core with four groups and the sync unit
  // ==========================================================================

  class seq_model;

    seq_group_model group [GROUPS];

    bit [3:0]  run_mask;
    bit [3:0]  sync_mask;
    bit [1:0]  side_enable;
    bit [10:0] bist_words;
    bit        bist_done;

    longint    start_edge;
    longint    halt_edge;
    longint    drain_seen;

    function new();
      for (int g = 0; g < GROUPS; g++) group[g] = new();
      hard_reset();
    endfunction

    function void hard_reset();
      foreach (group[g]) group[g].hard_reset();
      run_mask        = 4'd0;
      sync_mask       = 4'd0;
      side_enable     = 2'd0;
      bist_words      = 11'd2047;
      bist_done       = 1'b0;
      start_edge      = -1;
      halt_edge       = -1;
      drain_seen      = -1;
    endfunction

    function void set_side_enable(bit [1:0] enable);
      side_enable = enable;
      foreach (group[g]) group[g].side_running = enable[g / 2];
    endfunction

    // ------------------------------------------------------------------------
    // Run control events
    // ------------------------------------------------------------------------

    // A pin edge first sampled at edge e starts the groups at e + 8
    function void pin_start(longint e);
      start_edge = e + START_LATENCY;
    endfunction

    function void pin_halt(longint e);
      halt_edge = e + HALT_LATENCY + 1;
    endfunction

    function bit any_draining();
      foreach (group[g]) if (group[g].state == DRAINING) return 1'b1;
      return 1'b0;
    endfunction

    // A drain near the start may hold it, and the bench then finds the
    // start at the pins.
    function bit start_may_wait(longint t);
      return drain_seen >= t - START_LATENCY || any_draining();
    endfunction

    function longint latest_drain_end();
      longint latest;
      latest = -1;
      foreach (group[g]) if (group[g].drain_end > latest) latest = group[g].drain_end;
      return latest;
    endfunction

    function void start_groups();
      foreach (group[g]) begin
        if (run_mask[g] && group[g].state == PARKED) group[g].start_run();
      end
    endfunction

    function void halt_groups(longint t);
      foreach (group[g]) begin
        if (group[g].state == RUNNING) begin
          group[g].emit_idle(t);
          group[g].begin_drain();
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sync unit, whose agreement at edge t comes from the group registers
    // after edge t - 1
    // ------------------------------------------------------------------------

    function void agree(longint t);
      bit all_wait;
      bit all_match;
      bit any_timeout;
      bit taking_part;
      all_wait    = 1'b1;
      all_match   = 1'b1;
      any_timeout = 1'b0;
      taking_part = 1'b0;
      foreach (group[g]) begin
        if (sync_mask[g]) begin
          taking_part = 1'b1;
          all_wait    &= group[g].waiting_registered;
          all_match   &= group[g].match_now;
          any_timeout |= group[g].timeout_registered;
        end
      end
      if (taking_part && all_wait) begin
        foreach (group[g]) begin
          if (sync_mask[g]) begin
            if (all_match) group[g].end_wait(END_MATCH, t);
            else if (any_timeout) group[g].end_wait(END_TIMEOUT, t);
          end
        end
      end
      foreach (group[g]) begin
        if (!sync_mask[g] && group[g].waiting_registered) begin
          if (group[g].match_now) group[g].end_wait(END_MATCH, t);
          else if (group[g].timeout_registered) group[g].end_wait(END_TIMEOUT, t);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // One clk edge in two halves, outputs and then returned levels
    // ------------------------------------------------------------------------

    function void step_outputs(longint t);
      agree(t);
      if (t == start_edge) begin
        start_edge = -1;
        start_groups();
      end
      if (t == halt_edge) begin
        halt_edge = -1;
        halt_groups(t);
      end
      foreach (group[g]) group[g].output_stage(t);
      if (any_draining()) drain_seen = t;
    endfunction

    function void step_levels(longint t, bit [3:0] level [GROUPS]);
      foreach (group[g]) begin
        group[g].compare_stage(t, level[g]);
        group[g].register_wait(t);
      end
    endfunction

    // the bench saw a start or halt at the pins, before step_outputs(t)
    function void force_start(longint t);
      start_edge = t;
    endfunction

    function void force_halt(longint t);
      halt_edge = t;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit fail_pin();
      foreach (group[g]) if (group[g].failed()) return 1'b1;
      return 1'b0;
    endfunction

    function bit all_parked();
      foreach (group[g]) if (group[g].state != PARKED) return 1'b0;
      return 1'b1;
    endfunction

    function bit [31:0] status();
      bit [31:0] value;
      value = 32'd0;
      foreach (group[g]) begin
        value[g]     = group[g].state == RUNNING;
        value[4 + g] = group[g].state == DRAINING;
        value[8 + g] = group[g].error_double || group[g].error_illegal;
      end
      value[14] = bist_done;
      value[16] = fail_pin();
      value[17] = side_enable[0];
      value[18] = side_enable[1];
      return value;
    endfunction

    function void write_control(bit [31:0] value);
      run_mask  = value[7:4];
      sync_mask = value[11:8];
      set_side_enable(value[1:0]);
    endfunction

    // BIST leaves every tested word 0
    function void bist_clear();
      foreach (group[g]) begin
        for (int a = 0; a <= bist_words; a++) group[g].write_line(a, 64'd0);
        for (int a = 0; a <= bist_words && a < LOG_RECORDS; a++) begin
          group[g].log_memory[a] = 32'd0;
          group[g].log_known[a]  = 1'b1;
        end
      end
      bist_done = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Self-check of the code
    // ------------------------------------------------------------------------

    static function int self_check();
      int        problems;
      bit [55:0] data;
      bit [63:0] word;
      bit [55:0] decoded;
      bit        single_error;
      bit        double_error;
      problems = 0;

      if (line_code::position(0) != 3 || line_code::position(1) != 5 || line_code::position(55) != 62) problems++;
      for (int trial = 0; trial < 8; trial++) begin
        data = {8'(trial * 29), 48'h1357_9BDF_2468} << (trial * 5);
        if (line_code::encode_variant(data, 0) != encode_line(data)) problems++;
      end
      for (int trial = 0; trial < 40; trial++) begin
        data = {trial[7:0] * 8'd37, 48'hA5F0_1234_9876 ^ (48'd1 << trial)};
        word = encode_line(data);
        if (^word) problems++;
        decode_line(word, decoded, single_error, double_error);
        if (decoded != data || single_error || double_error) problems++;
        for (int flip = 0; flip < 64; flip += 7) begin
          decode_line(word ^ (64'd1 << flip), decoded, single_error, double_error);
          if (decoded != data || !single_error || double_error) problems++;
          decode_line(word ^ (64'd1 << flip) ^ (64'd1 << ((flip + 11) % 64)), decoded,
                      single_error, double_error);
          if (!double_error || single_error) problems++;
        end
      end
      return problems;
    endfunction

  endclass

endpackage
