// ============================================================================
// bench_pkg.sv    SPI request queue, result checks and test lines
// ============================================================================

package bench_pkg;

  import seq_model_pkg::*;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s (%0.1f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // ==========================================================================
  // One SPI frame and what its status and data must be
  // ==========================================================================

  class spi_request;
    bit [7:0]   command;
    bit [15:0]  address;
    bit [63:0]  data;
    bit [207:0] stream;
    int         bits;
    bit [15:0]  write_allowed;
    bit [15:0]  read_allowed;
    bit [63:0]  expected;
    bit [63:0]  mask;
    bit         counts_as_write;
    bit         unchecked;
    string      label;
  endclass

  // ==========================================================================
  // Request queue with the model's view of every register and memory
  // ==========================================================================

  // The testbench's SPI process sends the queued frames in order and hands
  // each status byte back here. Writes are mirrored into the model when
  // they are queued, which is safe because the groups concerned are parked.
  class spi_agent;

    seq_model   model;
    spi_request requests [$];
    longint     posted;
    longint     done;
    bit         write_pending;
    bit [15:0]  write_allowed;
    string      write_label;
    bit [3:0]   last_write_status;
    bit [3:0]   last_read_status;
    bit [63:0]  last_read_data;
    bit         write_check_relaxed;

    function new(seq_model design_model);
      model               = design_model;
      posted              = 0;
      done                = 0;
      write_pending       = 1'b0;
      write_allowed       = 16'(1 << ST_OK);
      write_label         = "";
      last_write_status   = ST_NONE;
      write_check_relaxed = 1'b0;
    endfunction

    static function bit is_write(bit [7:0] command);
      return command == CMD_REG_WRITE || (command >= CMD_VEC_WRITE && command < CMD_VEC_READ);
    endfunction

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    function spi_request make(bit [7:0] command, bit [15:0] address, bit [63:0] data, string label);
      spi_request request;
      request                 = new();
      request.command         = command;
      request.address         = address;
      request.data            = data;
      request.stream          = {command, address, 16'h0000, data, 104'd0};
      request.bits            = 104;
      request.write_allowed   = 16'(1 << ST_OK);
      request.read_allowed    = is_write(command) ? 16'(1 << ST_NONE) : 16'(1 << ST_OK);
      request.expected        = 64'd0;
      request.mask            = 64'd0;
      request.counts_as_write = 1'b0;
      request.unchecked       = 1'b0;
      request.label           = label;
      return request;
    endfunction

    function longint post(spi_request request);
      requests.push_back(request);
      posted++;
      return posted;
    endfunction

    function void write(bit [7:0] command, bit [15:0] address, bit [63:0] data,
                        bit [15:0] allowed = 16'h0002);
      spi_request request;
      request = make(command, address, data, $sformatf("write %02h %04h", command, address));
      request.write_allowed = allowed;
      void'(post(request));
    endfunction

    function void read(bit [7:0] command, bit [15:0] address, bit [3:0] status, bit [63:0] expected,
                       bit [63:0] mask, string label);
      spi_request request;
      request = make(command, address, 64'd0, label);
      request.read_allowed = 16'(1 << status);
      request.expected     = expected;
      request.mask         = mask;
      void'(post(request));
    endfunction

    // ------------------------------------------------------------------------
    // Status of a finished frame
    // ------------------------------------------------------------------------

    function void frame_done(spi_request request, bit [7:0] status, bit [63:0] data);
      bit [63:0] variant;
      done++;
      last_read_status = status[3:0];
      last_read_data   = data;
      if (request.bits < 104) return;

      // the write of the previous complete frame
      if (write_check_relaxed) begin
        write_check_relaxed = 1'b0;
      end else if (write_pending) begin
        last_write_status = status[7:4];
        if (!write_allowed[status[7:4]]) begin
          bench_fail($sformatf("%s: write status %0d, allowed %04h", write_label, status[7:4], write_allowed));
        end
      end else if (status[7:4] != ST_NONE) begin
        bench_fail($sformatf("%s: write status %0d after a frame that was no write", request.label, status[7:4]));
      end
      write_pending = is_write(request.command) || request.counts_as_write;
      write_allowed = request.write_allowed;
      write_label   = request.label;
      if (request.unchecked) return;

      // this frame's read
      if (!request.read_allowed[status[3:0]]) bench_fail($sformatf("%s: read status %0d", request.label, status[3:0]));
      if (status[3:0] != ST_OK && data != 64'd0) bench_fail($sformatf("%s: read data %016h without OK", request.label, data));
      if (status[3:0] == ST_OK && ((data ^ request.expected) & request.mask) != 0) begin
        variant = line_code::encode_variant(request.expected[55:0], 1);
        if ((request.command & 8'hFC) == CMD_VEC_READ && data == variant) begin
          bench_fail($sformatf("%s: the check bits place data bit 55 at position 63", request.label));
        end
        bench_fail($sformatf("%s reads %016h, expected %016h", request.label, data & request.mask,
                             request.expected & request.mask));
      end
    endfunction

    // after rst_n the previous write status is not defined
    function void chip_reset();
      write_pending       = 1'b0;
      write_check_relaxed = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Registers and memories
    // ------------------------------------------------------------------------

    function void reg_write(bit [15:0] address, bit [31:0] value);
      int        g;
      bit [15:0] offset;
      write(CMD_REG_WRITE, address, {32'd0, value});
      if (address == REG_CONTROL) model.write_control(value);
      if (address == REG_BIST_WORDS) model.bist_words = value[10:0];
      if (address >= GROUP_BASE && address < GROUP_BASE + GROUPS * GROUP_STRIDE) begin
        g      = (address - GROUP_BASE) / GROUP_STRIDE;
        offset = (address - GROUP_BASE) % GROUP_STRIDE;
        if (offset == REG_START_ADDR) model.group[g].start_address = value[10:0];
        if (offset == REG_TAP) model.group[g].tap = value[4:0];
        if (offset == REG_FIFO_OFFSET) model.group[g].fifo_offset = value[3:0];
        if (offset >= REG_TIMESET && offset < REG_TIMESET + 16) model.group[g].timeset[offset - REG_TIMESET] = value[7:0];
      end
    endfunction

    function void reg_expect(bit [15:0] address, bit [31:0] expected, string name);
      read(CMD_REG_READ, address, ST_OK, {32'd0, expected}, 64'hFFFF_FFFF_FFFF_FFFF, name);
    endfunction

    function void line_write(int g, int address, bit [55:0] data);
      write(CMD_VEC_WRITE + 8'(g), 16'(address), {8'd0, data});
      model.group[g].write_line(address, encode_line(data));
    endfunction

    function void line_write_raw(int g, int address, bit [63:0] word);
      write(CMD_VEC_WRITE_RAW + 8'(g), 16'(address), word);
      model.group[g].write_line(address, word);
    endfunction

    function void line_expect(int g, int address);
      read(CMD_VEC_READ + 8'(g), 16'(address), ST_OK, model.group[g].memory[address], 64'hFFFF_FFFF_FFFF_FFFF,
           $sformatf("group %0d line %0d", g, address));
    endfunction

    function void log_expect(int g, int record);
      if (!model.group[g].log_known[record]) bench_fail("the bench read a log record that it does not know");
      read(CMD_LOG_READ + 8'(g), 16'(record), ST_OK, {32'd0, model.group[g].log_memory[record]},
           64'hFFFF_FFFF_FFFF_FFFF, $sformatf("group %0d log record %0d", g, record));
    endfunction

    // ------------------------------------------------------------------------
    // Results against the model
    // ------------------------------------------------------------------------

    function void check_counts(int g);
      seq_group_model group;
      group = model.group[g];
      reg_expect(group_register(g, REG_VEC_COUNT), {4'd0, group.vector_count}, $sformatf("VEC_COUNT %0d", g));
      reg_expect(group_register(g, REG_FAIL_01), {group.fail_count[1], group.fail_count[0]}, $sformatf("FAIL_01 %0d", g));
      reg_expect(group_register(g, REG_FAIL_23), {group.fail_count[3], group.fail_count[2]}, $sformatf("FAIL_23 %0d", g));
      reg_expect(group_register(g, REG_LOG_COUNT), {22'd0, group.log_count}, $sformatf("LOG_COUNT %0d", g));
    endfunction

    function void check_gstatus(int g);
      reg_expect(group_register(g, REG_GSTATUS), model.group[g].gstatus(), $sformatf("GSTATUS %0d", g));
    endfunction

    // every group register but the timesets
    function void check_group(int g);
      seq_group_model group;
      group = model.group[g];
      reg_expect(group_register(g, REG_START_ADDR), {21'd0, group.start_address}, $sformatf("START_ADDR %0d", g));
      reg_expect(group_register(g, REG_TAP), {27'd0, group.tap}, $sformatf("TAP %0d", g));
      reg_expect(group_register(g, REG_FIFO_OFFSET), {28'd0, group.fifo_offset}, $sformatf("FIFO_OFFSET %0d", g));
      check_gstatus(g);
      check_counts(g);
      reg_expect(group_register(g, REG_SEC_COUNT), {16'd0, group.sec_count}, $sformatf("SEC_COUNT %0d", g));
      reg_expect(group_register(g, REG_CAL_DELAY), {26'd0, group.cal_delay}, $sformatf("CAL_DELAY %0d", g));
    endfunction

    function void check_status();
      reg_expect(REG_STATUS, model.status(), "STATUS");
    endfunction

  endclass

  // ==========================================================================
  // Test lines
  // ==========================================================================

  class line_source;

    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      state = state * 32'd1664525 + 32'd1013904223;
      return state;
    endfunction

    // pin codes drawn from 0, 1, L, H and two X codes
    function bit [15:0] pins();
      bit [15:0] value;
      bit [31:0] draw;
      draw = next();
      for (int c = 0; c < CHANNELS; c++) begin
        case (draw[8*c+24 +: 3] % 6)
          0, 1:    value[4*c +: 4] = PIN_0 + 4'(draw[4*c]);
          2:       value[4*c +: 4] = PIN_L;
          3:       value[4*c +: 4] = PIN_H;
          4:       value[4*c +: 4] = PIN_X;
          default: value[4*c +: 4] = 4'd15;
        endcase
      end
      return value;
    endfunction

    function bit [55:0] line(bit [3:0] opcode = OP_VEC, bit [31:0] operand = 32'd0);
      bit [31:0] draw;
      bit [15:0] codes;
      codes = pins();
      draw  = next();
      return make_line(codes, opcode, operand, 4'(draw[29:28] % 3));
    endfunction

    // Channels 1 and 3 compare what channels 0 and 2 drive, or the reverse,
    // through an echo device, so a vector passes only if its own levels
    // come back.
    function bit [55:0] echo(int index, bit [3:0] opcode = OP_VEC, bit [31:0] operand = 32'd0);
      bit [31:0] draw;
      bit [3:0]  low;
      bit [3:0]  high;
      bit [15:0] value;
      draw = next();
      low  = PIN_0 + 4'(draw[1]);
      high = PIN_0 + 4'(draw[2]);
      if (index % 2 == 0) value = {draw[2] ? PIN_H : PIN_L, high, draw[1] ? PIN_H : PIN_L, low};
      else                value = {high, draw[2] ? PIN_H : PIN_L, low, draw[1] ? PIN_H : PIN_L};
      return make_line(value, opcode, operand, 4'(draw[5:4] == 2'b11));
    endfunction

    // compare codes for the counter device's nibble of a value
    static function bit [15:0] value_pins(int g, bit [7:0] value);
      bit [3:0]  nibble;
      bit [15:0] codes;
      nibble = (g < 2) ? value[3:0] : value[7:4];
      for (int c = 0; c < CHANNELS; c++) codes[4*c +: 4] = nibble[c] ? PIN_H : PIN_L;
      return codes;
    endfunction

  endclass

endpackage
