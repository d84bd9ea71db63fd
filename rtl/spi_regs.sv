// ============================================================================
// spi_regs.sv    SPI register map and memory access sequencer
// ============================================================================

module spi_regs
  import seq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // held request from the SPI clock
  input  logic              request,
  input  logic [7:0]        command,
  input  logic [15:0]       address,
  input  logic [63:0]       write_data,

  // held answer to the SPI clock
  output logic              acknowledge,
  output logic [3:0]        write_status,
  output logic [3:0]        read_status,
  output logic [63:0]       read_data,

  // global registers
  output logic [1:0]        side_enable,
  output logic [3:0]        run_mask,
  output logic [3:0]        sync_mask,
  output logic              command_start,
  output logic              command_halt,
  output logic [3:0]        command_soft_reset,
  output logic              bist_request,
  output logic [10:0]       bist_words,

  // group registers
  output logic [3:0][10:0]  cfg_start_addr,
  output logic [3:0][4:0]   cfg_tap,
  output logic [3:0][3:0]   fifo_offset,
  output logic [3:0][127:0] cfg_timeset,

  // state for the busy rule and STATUS
  input  logic [3:0]        running,
  input  logic [3:0]        draining,
  input  logic [3:0]        error,
  input  logic              start_pending,
  input  logic [3:0]        soft_busy,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [3:0]        bist_vec_fail,
  input  logic [3:0]        bist_log_fail,
  input  logic              fail_pin,
  input  logic [1:0]        side_running,

  // group results
  input  logic [3:0][8:0]   gstatus,
  input  logic [3:0][27:0]  vec_count,
  input  logic [3:0][63:0]  fail_count,
  input  logic [3:0][15:0]  sec_count,
  input  logic [3:0][5:0]   cal_delay,
  input  logic [3:0][9:0]   log_count,

  // memory access
  output logic [3:0]        access_request,
  output logic              access_busy,
  output logic [3:0]        acc_req,
  output logic [1:0]        acc_kind,
  output logic [10:0]       acc_addr,
  output logic [63:0]       acc_wdata,
  input  logic [3:0]        acc_done,
  input  logic [3:0][63:0]  acc_rdata
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    EXECUTE,
    OPEN,
    ACCESS
  } state_t;

  state_t      state_q;
  logic [1:0]  settle_count_q;
  logic        request_sync;
  logic        request_seen_q;
  logic [7:0]  command_q;
  logic [15:0] address_q;
  logic [63:0] data_q;
  logic [1:0]  access_group_q;

  // decode
  logic        command_write;
  logic        memory_command;
  logic [1:0]  memory_group;
  logic [1:0]  memory_kind;
  logic        memory_address_ok;
  logic        global_register;
  logic        group_register;
  logic [1:0]  register_group;
  logic [5:0]  register_offset;
  logic        timeset_register;
  logic [3:0]  timeset_index;
  logic [3:0]  group_busy;
  logic        bist_allowed;
  logic        command_refused;
  logic        register_valid;
  logic [31:0] register_value;
  logic [31:0] group_value;
  logic [31:0] status_value;
  logic [63:0] access_value;
  logic        register_write;
  logic        group_write;

  // ==========================================================================
  // Request from the SPI clock
  // ==========================================================================

  sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ==========================================================================
  // Register clock
  // ==========================================================================

  // The request fields and the configuration registers change only while a
  // request is taken in or executed, so their clock stops between requests
  // and the always-open core branch stays small at idle. The gate is open in
  // reset, so that a two-state simulation resets them at a clock edge.
  logic regs_enable;
  logic regs_clk;

  assign regs_enable = (state_q == SETTLE) || (state_q == EXECUTE) ||
                       (request_sync != request_seen_q) || !rst_n;

  clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  // The held command, address and data are stable from the request toggle
  // until the next frame, so they are taken here without a synchronizer.
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      command_q      <= '0;
      address_q      <= '0;
      data_q         <= '0;
    end else if ((state_q == SETTLE) || ((state_q == IDLE) && (request_sync != request_seen_q))) begin
      request_seen_q <= request_sync;
      command_q      <= command;
      address_q      <= address;
      data_q         <= write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign command_write     = (command_q == CMD_REG_WRITE) | (command_q[7:3] == 5'b00010);
  assign memory_command    = command_q[7:4] == 4'h1;
  assign memory_group      = command_q[1:0];
  assign memory_kind       = command_q[3:2];
  assign memory_address_ok = (memory_kind == ACC_LOG_READ) ? (address_q[15:9] == '0) : (address_q[15:11] == '0);

  assign global_register  = address_q <= REG_BIST_WORDS;
  assign group_register   = address_q[15:8] == 8'h01;
  assign register_group   = address_q[7:6];
  assign register_offset  = address_q[5:0];
  assign timeset_register = register_offset[5:4] == 2'b01;
  assign timeset_index    = register_offset[3:0];

  // busy rule
  assign group_busy = running | draining | soft_busy | {4{start_pending | bist_busy | bist_request}};

  // BIST needs every group parked and drained and no start waiting
  assign bist_allowed = ~(|running) & ~(|draining) & ~(|soft_busy) & ~start_pending & ~bist_busy & ~bist_request;

  // A COMMAND write is refused as a whole: BIST when it may not start, and
  // soft resets during BIST or together with a BIST request.
  assign command_refused = (data_q[2] & ~bist_allowed) | ((|data_q[7:4]) & (data_q[2] | bist_busy | bist_request));

  // ==========================================================================
  // Register read
  // ==========================================================================

  assign status_value = {13'd0,
                         side_running,
                         fail_pin,
                         |{bist_log_fail, bist_vec_fail},
                         bist_done,
                         bist_busy | bist_request,
                         start_pending,
                         error,
                         draining,
                         running};

  logic [127:0] timeset_table;

  assign timeset_table = cfg_timeset[register_group];

  always_comb begin
    group_value = '0;
    if (timeset_register) begin
      group_value[7:0] = timeset_table[8*timeset_index +: 8];
    end else begin
      case (register_offset)
        GR_START_ADDR   : group_value[10:0] = cfg_start_addr[register_group];
        GR_TAP          : group_value[4:0]  = cfg_tap[register_group];
        GR_FIFO_OFFSET  : group_value[3:0]  = fifo_offset[register_group];
        GR_GSTATUS      : group_value[8:0]  = gstatus[register_group];
        GR_VEC_COUNT    : group_value[27:0] = vec_count[register_group];
        GR_FAIL_01      : group_value       = fail_count[register_group][31:0];
        GR_FAIL_23      : group_value       = fail_count[register_group][63:32];
        GR_SEC_COUNT    : group_value[15:0] = sec_count[register_group];
        GR_CAL_DELAY    : group_value[5:0]  = cal_delay[register_group];
        GR_LOG_COUNT    : group_value[9:0]  = log_count[register_group];
        default         : group_value       = '0;
      endcase
    end
  end

  always_comb begin
    register_valid = 1'b1;
    register_value = '0;
    if (global_register) begin
      case (address_q)
        REG_ID          : register_value        = CHIP_ID;
        REG_CONTROL     : register_value[11:0]  = {sync_mask, run_mask, 2'b00, side_enable};
        REG_STATUS      : register_value        = status_value;
        REG_BIST_RESULT : register_value[7:0]   = {bist_log_fail, bist_vec_fail};
        REG_BIST_WORDS  : register_value[10:0]  = bist_words;
        default         : register_value        = '0;
      endcase
    end else if (group_register && (timeset_register || (register_offset <= GR_LOG_COUNT))) begin
      register_value = group_value;
    end else begin
      register_valid = 1'b0;
    end
  end

  // The captured request is held until the access ends, so it drives the
  // groups directly.
  assign acc_kind  = memory_kind;
  assign acc_addr  = address_q[10:0];
  assign acc_wdata = data_q;

  // memory read data, fail-log records are 32 bits
  assign access_value = (acc_kind == ACC_LOG_READ) ? {32'd0, acc_rdata[access_group_q][31:0]} : acc_rdata[access_group_q];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= SETTLE;
      settle_count_q     <= '0;
      acknowledge        <= 1'b0;
      write_status       <= ST_NONE;
      read_status        <= ST_NONE;
      read_data          <= '0;
      access_request     <= '0;
      access_busy        <= 1'b0;
      access_group_q     <= '0;
      acc_req            <= '0;
    end else begin
      case (state_q)
        // A request sent while this side was in reset is acknowledged
        // without effect once the synchronizer shows it, and reported as
        // NOT_READY.
        SETTLE : begin
          settle_count_q <= settle_count_q + 2'd1;
          acknowledge    <= request_sync;
          if (request_sync != request_seen_q) begin
            write_status <= ST_NOT_READY;
            read_status  <= ST_NOT_READY;
            read_data    <= '0;
          end
          if (settle_count_q == 2'd3) begin
            state_q <= IDLE;
          end
        end

        IDLE : begin
          if (request_sync != request_seen_q) begin
            state_q <= EXECUTE;
          end
        end

        EXECUTE : begin
          state_q <= IDLE;
          if (memory_command && memory_address_ok && !group_busy[memory_group]) begin
            state_q                      <= OPEN;
            access_request[memory_group] <= 1'b1;
            access_busy                  <= 1'b1;
            access_group_q               <= memory_group;
          end else if (memory_command && !memory_address_ok) begin
            acknowledge <= request_seen_q;
            if (command_write) begin
              write_status <= ST_BAD;
            end else begin
              read_status <= ST_BAD;
              read_data   <= '0;
            end
          end else if (memory_command) begin
            acknowledge <= request_seen_q;
            if (command_write) begin
              write_status <= ST_BUSY;
            end else begin
              read_status <= ST_BUSY;
              read_data   <= '0;
            end
          end else if (command_q == CMD_REG_READ) begin
            acknowledge <= request_seen_q;
            read_status <= register_valid ? ST_OK : ST_BAD;
            read_data   <= {32'd0, register_value};
          end else if (command_q == CMD_REG_WRITE) begin
            acknowledge <= request_seen_q;
            if (address_q == REG_CONTROL) begin
              write_status <= ST_OK;
            end else if (address_q == REG_COMMAND) begin
              write_status <= command_refused ? ST_BUSY : ST_OK;
            end else if (address_q == REG_BIST_WORDS) begin
              write_status <= (bist_busy || bist_request) ? ST_BUSY : ST_OK;
            end else if (group_register && (timeset_register || (register_offset <= GR_FIFO_OFFSET))) begin
              write_status <= group_busy[register_group] ? ST_BUSY : ST_OK;
            end else begin
              write_status <= ST_BAD;
            end
          end else begin
            acknowledge <= request_seen_q;
            read_status <= ST_BAD;
            read_data   <= '0;
          end
        end

        // the group gate opens at the next edge, so the group sees acc_req
        // at its first clock edge
        OPEN : begin
          state_q                 <= ACCESS;
          acc_req[access_group_q] <= 1'b1;
        end

        ACCESS : begin
          if (acc_done[access_group_q]) begin
            state_q        <= IDLE;
            acc_req        <= '0;
            access_request <= '0;
            access_busy    <= 1'b0;
            acknowledge    <= request_seen_q;
            if (acc_kind == ACC_VEC_WRITE || acc_kind == ACC_VEC_RAW) begin
              write_status <= ST_OK;
            end else begin
              read_status <= ST_OK;
              read_data   <= access_value;
            end
          end
        end

        default : begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  assign register_write = (state_q == EXECUTE) && (command_q == CMD_REG_WRITE);
  assign group_write    = register_write && group_register && !group_busy[register_group];

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_enable <= '0;
      run_mask    <= '0;
      sync_mask   <= '0;
    end else if (register_write && (address_q == REG_CONTROL)) begin
      side_enable <= data_q[1:0];
      run_mask    <= data_q[7:4];
      sync_mask   <= data_q[11:8];
    end
  end

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_words <= 11'd2047;
    end else if (register_write && (address_q == REG_BIST_WORDS) && !bist_busy && !bist_request) begin
      bist_words <= data_q[10:0];
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start      <= 1'b0;
      command_halt       <= 1'b0;
      command_soft_reset <= '0;
    end else if (register_write && (address_q == REG_COMMAND) && !command_refused) begin
      command_start      <= data_q[0];
      command_halt       <= data_q[1];
      command_soft_reset <= data_q[7:4];
    end else begin
      command_start      <= 1'b0;
      command_halt       <= 1'b0;
      command_soft_reset <= '0;
    end
  end

  // held until mbist shows that it runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (register_write && (address_q == REG_COMMAND) && data_q[2] && !command_refused) begin
      bist_request <= 1'b1;
    end else if (bist_busy) begin
      bist_request <= 1'b0;
    end
  end

  // group configuration
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 4; group++) begin
        cfg_start_addr[group] <= '0;
        cfg_tap[group]        <= 5'd8;
        fifo_offset[group]    <= 4'd8;
        cfg_timeset[group]    <= '0;
      end
    end else if (group_write) begin
      if (timeset_register) begin
        // Constant slices only: a write at two run-time indexes was read
        // differently by one of the netlist tools.
        for (int group = 0; group < 4; group++) begin
          for (int entry = 0; entry < 16; entry++) begin
            if (register_group == 2'(group) && timeset_index == 4'(entry)) begin
              cfg_timeset[group][8*entry +: 8] <= data_q[7:0];
            end
          end
        end
      end else if (register_offset == GR_START_ADDR) begin
        cfg_start_addr[register_group] <= data_q[10:0];
      end else if (register_offset == GR_TAP) begin
        cfg_tap[register_group] <= data_q[4:0];
      end else if (register_offset == GR_FIFO_OFFSET) begin
        fifo_offset[register_group] <= data_q[3:0];
      end
    end
  end

endmodule
