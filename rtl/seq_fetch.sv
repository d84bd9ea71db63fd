// ============================================================================
// seq_fetch.sv    program counter, loops, match-wait and SEC-DED
// ============================================================================

module seq_fetch
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // run control
  input  logic         running,
  input  logic         launch,
  input  logic         halt,
  input  logic         soft_reset,
  input  logic [10:0]  start_address,
  output logic         stop,
  output logic         stop_error,

  // match-wait
  input  logic         wait_branch,
  input  logic         wait_timeout,
  output logic         waiting,
  output logic         timed_out,
  output logic         wait_end,

  // decoded line
  output logic [19:0]  line_fields,
  output logic         emit,
  output logic         emit_wait,
  output logic         emit_mark,

  // vector memory, functional side
  output logic         memory_enable,
  output logic         memory_write,
  output logic [10:0]  memory_address,
  input  logic [63:0]  memory_data,
  input  logic         capture,
  output logic [63:0]  line_raw,

  // memory access from the SPI port
  input  logic         access_issue,
  input  logic         access_write,
  input  logic [10:0]  access_address,

  // status
  output logic [15:0]  sec_count,
  output logic         double_error,
  output logic         illegal_opcode,
  output logic         call_nested,
  output logic         wait_expired
);

  localparam int LOOPS = 4;

  // --------------------------------------------------------------------------
  // Line register and fetch state
  // --------------------------------------------------------------------------

  logic         line_valid;
  logic [10:0]  line_next;
  logic [10:0]  fetch_address;
  logic [10:0]  fetch_next;
  logic [19:0]  held_fields;

  logic         repeat_active;
  logic         repeat_done;
  logic [15:0]  repeat_left;

  logic [15:0]  wait_left;
  logic [10:0]  wait_target;

  logic         halt_pending;
  logic [10:0]  return_address;
  logic         return_armed;

  logic [15:0]  loop_count [LOOPS];
  logic [10:0]  loop_start [LOOPS];
  logic [LOOPS-1:0] loop_zero;

  // --------------------------------------------------------------------------
  // SEC-DED check and correction
  // --------------------------------------------------------------------------

  // Check bit 7 of the recomputed code is unused because the parity is
  // taken over the raw line.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   check_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]   syndrome;
  logic         parity_error;
  logic         uncorrectable;
  // Operand bits 29:28 are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0]  line_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign check_bits    = secded_check(line_raw[55:0]);
  assign syndrome      = check_bits[6:0] ^ line_raw[62:56];
  assign parity_error  = ^line_raw;
  assign uncorrectable = (syndrome != 7'd0) && !parity_error;

  always_comb begin : correct
    int position;
    position = 3;
    for (int j = 0; j < DATA_BITS; j++) begin
      line_data[j] = line_raw[j] ^ (parity_error && (syndrome == position[6:0]));
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [3:0]   opcode;
  logic [10:0]  target;
  logic [15:0]  count;
  logic [15:0]  timeout;
  logic [1:0]   loop_index;
  logic         count_zero;
  logic         timeout_one;
  logic         is_rpt;
  logic         is_jmp;
  logic         is_lbeg;
  logic         is_lend;
  logic         is_call;
  logic         is_ret;
  logic         is_mwait;
  logic         is_halt;
  logic         is_mark;

  assign opcode      = line_data[23:20];
  assign target      = line_data[34:24];
  assign count       = line_data[39:24];
  assign timeout     = line_data[51:36];
  assign loop_index  = line_data[55:54];
  assign count_zero  = (count == 16'd0);
  assign timeout_one = (timeout == 16'd1);

  assign is_rpt   = (opcode == OP_RPT);
  assign is_jmp   = (opcode == OP_JMP);
  assign is_lbeg  = (opcode == OP_LBEG);
  assign is_lend  = (opcode == OP_LEND);
  assign is_call  = (opcode == OP_CALL);
  assign is_ret   = (opcode == OP_RET);
  assign is_mwait = (opcode == OP_MWAIT);
  assign is_halt  = (opcode == OP_HALT);
  assign is_mark  = (opcode == OP_MARK);

  // --------------------------------------------------------------------------
  // Line control
  // --------------------------------------------------------------------------

  logic first_decode;
  logic line_error;
  logic hold_line;
  logic proceed;
  logic execute;
  logic advance;
  logic fetch;
  logic finish;

  assign first_decode = running && line_valid && !waiting && !repeat_active;
  assign line_error   = first_decode && (uncorrectable || (opcode > OP_MARK));
  assign hold_line    = is_mwait || (is_rpt && !count_zero);
  assign proceed      = running && !halt && !soft_reset;
  assign execute      = proceed && first_decode && !line_error;

  // A held line (repeat or wait) decides from registered state only, so the
  // late decision wires pass few gates before the memory pins.
  always_comb begin
    if (waiting) begin
      advance = wait_branch || wait_timeout;
    end else if (repeat_active) begin
      advance = repeat_done;
    end else if (line_valid) begin
      advance = !hold_line;
    end else begin
      advance = 1'b1;
    end
  end

  assign fetch  = proceed && advance && !halt_pending && !line_error && !(first_decode && is_halt);
  assign finish = proceed && advance && halt_pending;

  assign stop       = running && (halt || finish || line_error);
  assign stop_error = running && line_error && !soft_reset;

  // A held line is output from held_fields, since line_raw already holds
  // the delay-slot line by then.
  assign emit        = running && line_valid && !line_error && !soft_reset;
  assign emit_wait   = emit && (waiting || (first_decode && is_mwait));
  assign emit_mark   = emit && first_decode && is_mark;
  assign line_fields = first_decode ? line_data[19:0] : held_fields;

  // --------------------------------------------------------------------------
  // Next address
  // --------------------------------------------------------------------------

  logic         take_branch;
  logic [10:0]  address_other;

  always_comb begin
    if (!running) begin
      address_other = access_issue ? access_address : start_address;
    end else if (!first_decode) begin
      address_other = fetch_next;
    end else if (is_jmp || is_call) begin
      address_other = target;
    end else if (is_lend && !loop_zero[loop_index]) begin
      address_other = loop_start[loop_index];
    end else if (is_ret) begin
      address_other = return_address;
    end else begin
      address_other = fetch_next;
    end
  end

  assign take_branch    = waiting && wait_branch;
  assign memory_address = take_branch ? wait_target : address_other;
  assign memory_enable  = fetch || launch || access_issue;
  assign memory_write   = access_issue && access_write;

  // F+1 is formed from the registered fetch address at the start of the
  // next cycle, in parallel with the correction, not behind the address mux.
  always_ff @(posedge clk) begin
    if (fetch || launch) begin
      fetch_address <= memory_address;
    end
  end

  assign fetch_next = fetch_address + 11'd1;

  // --------------------------------------------------------------------------
  // Line register
  // --------------------------------------------------------------------------

  // The line register follows the memory output in every running cycle. A
  // repeat or wait reads nothing, so the memory output and the line register
  // keep the delay-slot line until the held line is done, and the enable
  // carries no decode logic.
  always_ff @(posedge clk) begin
    if (running || capture) begin
      line_raw <= memory_data;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      line_next <= fetch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (first_decode) begin
      held_fields <= line_data[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (launch || soft_reset) begin
      line_valid <= 1'b0;
    end else if (running) begin
      line_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_pending <= 1'b0;
    end else if (launch || soft_reset) begin
      halt_pending <= 1'b0;
    end else if (execute && is_halt) begin
      halt_pending <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Repeat counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_active <= 1'b0;
    end else if (launch || soft_reset) begin
      repeat_active <= 1'b0;
    end else if (proceed && repeat_active && repeat_done) begin
      repeat_active <= 1'b0;
    end else if (execute && is_rpt && !count_zero) begin
      repeat_active <= 1'b1;
    end
  end

  // The count is loaded as decoded and compared one step early, which keeps
  // a subtractor off the path behind the correction.
  always_ff @(posedge clk) begin
    if (first_decode && is_rpt) begin
      repeat_left <= count;
      repeat_done <= (count == 16'd1);
    end else if (proceed && repeat_active && !repeat_done) begin
      repeat_left <= repeat_left - 16'd1;
      repeat_done <= (repeat_left == 16'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Loop counters
  // --------------------------------------------------------------------------

  // Loop and return registers load without the error and halt terms, which
  // end the run anyway, to keep them off the path behind the correction.

  for (genvar k = 0; k < LOOPS; k++) begin : loop

    logic load_count;
    logic step_count;

    assign load_count = first_decode && is_lbeg && (loop_index == k);
    assign step_count = first_decode && is_lend && (loop_index == k) && !loop_zero[k];

    always_ff @(posedge clk) begin
      if (load_count) begin
        loop_count[k] <= count;
        loop_start[k] <= line_next;
      end else if (step_count) begin
        loop_count[k] <= loop_count[k] - 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_zero[k] <= 1'b1;
      end else if (load_count) begin
        loop_zero[k] <= count_zero;
      end else if (step_count) begin
        loop_zero[k] <= (loop_count[k] == 16'd1);
      end
    end

  end

  // --------------------------------------------------------------------------
  // Call return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (first_decode && is_call) begin
      return_address <= fetch_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_armed <= 1'b0;
    end else if (launch || soft_reset) begin
      return_armed <= 1'b0;
    end else if (execute && is_call) begin
      return_armed <= 1'b1;
    end else if (execute && is_ret) begin
      return_armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Match-wait
  // --------------------------------------------------------------------------

  logic wait_begin;
  logic wait_over;

  assign wait_begin = execute && is_mwait;
  assign wait_over  = waiting && (wait_branch || wait_timeout || halt || soft_reset);
  assign wait_end   = (waiting && (wait_branch || wait_timeout)) || halt || soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (launch || wait_over) begin
      waiting <= 1'b0;
    end else if (wait_begin) begin
      waiting <= 1'b1;
    end
  end

  // The timeout is counted from the decode cycle, so the flag rises T edges
  // after it and the decision register adds the second extra wait vector.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out <= 1'b0;
    end else if (launch || wait_over) begin
      timed_out <= 1'b0;
    end else if (wait_begin) begin
      timed_out <= timeout_one;
    end else if (waiting && (wait_left == 16'd2)) begin
      timed_out <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_decode && is_mwait) begin
      wait_left   <= timeout;
      wait_target <= target;
    end else if (waiting && (wait_left != 16'd0)) begin
      wait_left <= wait_left - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_count <= 16'd0;
    end else if (launch || soft_reset) begin
      sec_count <= 16'd0;
    end else if (emit && first_decode && parity_error && (sec_count != 16'hffff)) begin
      sec_count <= sec_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      double_error   <= 1'b0;
      illegal_opcode <= 1'b0;
      call_nested    <= 1'b0;
      wait_expired   <= 1'b0;
    end else if (launch || soft_reset) begin
      double_error   <= 1'b0;
      illegal_opcode <= 1'b0;
      call_nested    <= 1'b0;
      wait_expired   <= 1'b0;
    end else begin
      if (running && line_error && uncorrectable) begin
        double_error <= 1'b1;
      end
      if (running && line_error && !uncorrectable) begin
        illegal_opcode <= 1'b1;
      end
      if (execute && is_call && return_armed) begin
        call_nested <= 1'b1;
      end
      if (proceed && waiting && wait_timeout && !wait_branch) begin
        wait_expired <= 1'b1;
      end
    end
  end

endmodule
