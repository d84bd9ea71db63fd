// ============================================================================
// seq_group.sv    one sequencer group with its two memories
// ============================================================================

module seq_group
  import seq_pkg::*;
#(
  parameter int REALIGN_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // run control
  input  logic         start,
  input  logic         halt,
  input  logic         soft_reset,
  output logic         running,
  output logic         draining,
  output logic         error,

  // match-wait
  output logic         waiting,
  output logic         match,
  output logic         timed_out,
  input  logic         wait_branch,
  input  logic         wait_timeout,

  // pins
  input  logic [3:0]   sample,
  output logic [7:0]   drive,

  // configuration
  input  logic [10:0]  cfg_start_addr,
  input  logic [4:0]   cfg_tap,
  input  logic [127:0] cfg_timeset,

  // results
  output logic [27:0]  vec_count,
  output logic [63:0]  fail_count,
  output logic [15:0]  sec_count,
  output logic [5:0]   cal_delay,
  output logic [9:0]   log_count,
  output logic [8:0]   gstatus,
  output logic         any_fail,

  // memory access from the SPI port
  input  logic         acc_req,
  input  logic [1:0]   acc_kind,
  input  logic [10:0]  acc_addr,
  input  logic [63:0]  acc_wdata,
  output logic         acc_done,
  output logic [63:0]  acc_rdata,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_vec_men,
  input  logic         bist_vec_wen,
  input  logic         bist_vec_ren,
  input  logic [10:0]  bist_vec_addr,
  input  logic [63:0]  bist_vec_din,
  input  logic         bist_log_men,
  input  logic         bist_log_wen,
  input  logic         bist_log_ren,
  input  logic [8:0]   bist_log_addr,
  input  logic [31:0]  bist_log_din,
  input  logic         bist_clear,
  input  logic         bist_vec_check,
  input  logic         bist_log_check,
  input  logic         bist_expect,
  output logic         bist_vec_fail,
  output logic         bist_log_fail
);

  localparam int DRAIN_CYCLES = REALIGN_DEPTH + 4;
  localparam int DRAIN_BITS   = $clog2(DRAIN_CYCLES);

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  logic                   parked;
  logic                   launch;
  logic                   stop;
  logic                   stop_error;
  logic [DRAIN_BITS-1:0]  drain_left;

  assign parked = !running && !draining;
  assign launch = start && parked && !bist_en && !soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (soft_reset) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      drain_left <= '0;
    end else if (soft_reset) begin
      draining   <= 1'b0;
      drain_left <= '0;
    end else if (stop) begin
      draining   <= 1'b1;
      drain_left <= DRAIN_BITS'(DRAIN_CYCLES - 1);
    end else if (draining) begin
      draining   <= (drain_left != '0);
      drain_left <= drain_left - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (launch || soft_reset) begin
      error <= 1'b0;
    end else if (stop_error) begin
      error <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_CAPTURE,
    ACCESS_COPY,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t  access_state;
  logic           access_vector;
  logic           access_issue;
  logic           vec_capture;
  logic           log_capture;
  logic [63:0]    access_data;

  assign access_vector = (acc_kind != ACC_LOG_READ);
  assign access_issue  = (access_state == ACCESS_ISSUE);
  assign vec_capture   = bist_vec_check || ((access_state == ACCESS_CAPTURE) && (acc_kind == ACC_VEC_READ));
  assign log_capture   = bist_log_check || ((access_state == ACCESS_CAPTURE) && (acc_kind == ACC_LOG_READ));
  assign access_data   = (acc_kind == ACC_VEC_WRITE) ? {secded_check(acc_wdata[55:0]), acc_wdata[55:0]} : acc_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (acc_req && parked && !bist_en && !start) begin
            access_state <= ACCESS_ISSUE;
          end
        end
        ACCESS_ISSUE:   access_state <= ACCESS_CAPTURE;
        ACCESS_CAPTURE: access_state <= ACCESS_COPY;
        ACCESS_COPY:    access_state <= ACCESS_RELEASE;
        default: begin
          if (!acc_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (access_state == ACCESS_COPY);
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic [19:0]  line_fields;
  logic         emit;
  logic         emit_wait;
  logic         emit_mark;
  logic         wait_end;
  logic         vec_enable;
  logic         vec_write;
  logic [10:0]  vec_address;
  logic [63:0]  vec_read_data;
  logic [63:0]  line_raw;
  logic         double_error;
  logic         illegal_opcode;
  logic         call_nested;
  logic         wait_expired;

  seq_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (running),
    .launch         (launch),
    .halt           (halt),
    .soft_reset     (soft_reset),
    .start_address  (cfg_start_addr),
    .stop           (stop),
    .stop_error     (stop_error),
    .wait_branch    (wait_branch),
    .wait_timeout   (wait_timeout),
    .waiting        (waiting),
    .timed_out      (timed_out),
    .wait_end       (wait_end),
    .line_fields    (line_fields),
    .emit           (emit),
    .emit_wait      (emit_wait),
    .emit_mark      (emit_mark),
    .memory_enable  (vec_enable),
    .memory_write   (vec_write),
    .memory_address (vec_address),
    .memory_data    (vec_read_data),
    .capture        (vec_capture),
    .line_raw       (line_raw),
    .access_issue   (access_issue && access_vector),
    .access_write   (acc_kind == ACC_VEC_WRITE || acc_kind == ACC_VEC_RAW),
    .access_address (acc_addr),
    .sec_count      (sec_count),
    .double_error   (double_error),
    .illegal_opcode (illegal_opcode),
    .call_nested    (call_nested),
    .wait_expired   (wait_expired)
  );

  // --------------------------------------------------------------------------
  // Vector pipeline and delay line
  // --------------------------------------------------------------------------

  logic        out_valid;
  logic        out_wait;
  logic        out_eligible;
  logic        out_mark;
  logic [3:0]  out_expect;
  logic [3:0]  out_compare;

  vec_pipe u_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .line_fields   (line_fields),
    .emit          (emit),
    .emit_wait     (emit_wait),
    .emit_mark     (emit_mark),
    .wait_end      (wait_end),
    .timeset_table (cfg_timeset),
    .drive         (drive),
    .out_valid     (out_valid),
    .out_wait      (out_wait),
    .out_eligible  (out_eligible),
    .out_mark      (out_mark),
    .out_expect    (out_expect),
    .out_compare   (out_compare)
  );

  logic        tap_valid;
  logic        tap_wait;
  logic        tap_eligible;
  logic [3:0]  tap_expect;
  logic [3:0]  tap_compare;

  realign #(
    .DEPTH (REALIGN_DEPTH)
  ) u_realign (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (soft_reset),
    .wait_end     (wait_end),
    .tap          (cfg_tap),
    .in_valid     (out_valid),
    .in_wait      (out_wait),
    .in_eligible  (out_eligible),
    .in_expect    (out_expect),
    .in_compare   (out_compare),
    .tap_valid    (tap_valid),
    .tap_wait     (tap_wait),
    .tap_eligible (tap_eligible),
    .tap_expect   (tap_expect),
    .tap_compare  (tap_compare)
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic         log_overflow;
  logic         cal_done;
  logic         log_write;
  logic [8:0]   log_address;
  logic [31:0]  log_data;
  logic [31:0]  log_read_data;
  logic [31:0]  log_word;

  cmp_unit u_cmp (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (launch),
    .clear          (soft_reset),
    .busy           (!parked),
    .sample         (sample),
    .tap_valid      (tap_valid),
    .tap_wait       (tap_wait),
    .tap_eligible   (tap_eligible),
    .tap_expect     (tap_expect),
    .tap_compare    (tap_compare),
    .wait_end       (wait_end),
    .out_mark       (out_mark),
    .match          (match),
    .vec_count      (vec_count),
    .fail_count     (fail_count),
    .any_fail       (any_fail),
    .log_count      (log_count),
    .log_overflow   (log_overflow),
    .cal_delay      (cal_delay),
    .cal_done       (cal_done),
    .log_write      (log_write),
    .log_address    (log_address),
    .log_data       (log_data),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect),
    .vec_word       (line_raw),
    .log_word       (log_word),
    .bist_vec_fail  (bist_vec_fail),
    .bist_log_fail  (bist_log_fail)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  mem_vector u_mem_vector (
    .clk             (clk),
    .enable          (vec_enable && !bist_en),
    .write           (vec_write),
    .address         (vec_address),
    .write_data      (access_data),
    .read_data       (vec_read_data),
    .bist_en         (bist_en),
    .bist_enable     (bist_vec_men),
    .bist_write      (bist_vec_wen),
    .bist_read       (bist_vec_ren),
    .bist_address    (bist_vec_addr),
    .bist_write_data (bist_vec_din)
  );

  logic        log_issue;
  logic        log_enable;
  logic [8:0]  log_port_address;

  assign log_issue        = access_issue && !access_vector;
  assign log_enable       = (log_write || log_issue) && !bist_en;
  assign log_port_address = log_issue ? acc_addr[8:0] : log_address;

  mem_faillog u_mem_faillog (
    .clk             (clk),
    .enable          (log_enable),
    .write           (log_write),
    .address         (log_port_address),
    .write_data      (log_data),
    .read_data       (log_read_data),
    .bist_en         (bist_en),
    .bist_enable     (bist_log_men),
    .bist_write      (bist_log_wen),
    .bist_read       (bist_log_ren),
    .bist_address    (bist_log_addr),
    .bist_write_data (bist_log_din)
  );

  // Read data of both macros is registered at their pins (line_raw and
  // log_word) before it is compared or sent on, because the access time
  // leaves little of the cycle.
  always_ff @(posedge clk) begin
    if (log_capture) begin
      log_word <= log_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= 64'd0;
    end else if (access_state == ACCESS_COPY) begin
      if (acc_kind == ACC_VEC_READ) begin
        acc_rdata <= line_raw;
      end else if (acc_kind == ACC_LOG_READ) begin
        acc_rdata <= {32'd0, log_word};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign gstatus = {cal_done, log_overflow, wait_expired, call_nested,
                    illegal_opcode, double_error, waiting, draining, running};

endmodule
