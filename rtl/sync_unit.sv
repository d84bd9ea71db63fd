// ============================================================================
// sync_unit.sv    run control, match agreement and fail flag
// ============================================================================

module sync_unit (
  input  logic       clk,
  input  logic       rst_n,

  // trigger pins, asynchronous
  input  logic       start_pin,
  input  logic       halt_pin,

  // register map
  input  logic       command_start,
  input  logic       command_halt,
  input  logic [3:0] command_soft_reset,
  input  logic [3:0] run_mask,
  input  logic [3:0] sync_mask,
  input  logic       access_busy,
  input  logic       bist_busy,

  // group state, registers of the groups
  input  logic [3:0] running,
  input  logic [3:0] draining,
  input  logic [3:0] waiting,
  input  logic [3:0] match,
  input  logic [3:0] timed_out,
  input  logic [3:0] any_fail,

  // group control
  output logic [3:0] start,
  output logic [3:0] halt,
  output logic [3:0] soft_reset,
  output logic [3:0] wait_branch,
  output logic [3:0] wait_timeout,
  output logic [3:0] run_request,

  // status
  output logic       start_pending,
  output logic [3:0] soft_busy,
  output logic       fail
);

  logic       start_sync;
  logic       halt_sync;
  logic       start_last_q;
  logic       halt_last_q;
  logic       start_event_q;
  logic       halt_event_q;
  logic       pending_q;
  logic       fire_q;
  logic       hold;
  logic       fire_now;
  logic       launch;
  logic [1:0] soft_step_q [4];

  logic       all_wait;
  logic       all_match;
  logic       any_timeout;
  logic [3:0] branch_next;
  logic [3:0] timeout_next;

  // ==========================================================================
  // Trigger pins
  // ==========================================================================

  // Synchronizers and edge registers start high, so a pin that is already
  // high when reset ends gives no edge.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_pin),
    .q     (start_sync)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_halt (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (halt_pin),
    .q     (halt_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last_q  <= 1'b1;
      halt_last_q   <= 1'b1;
      start_event_q <= 1'b0;
      halt_event_q  <= 1'b0;
    end else begin
      start_last_q  <= start_sync;
      halt_last_q   <= halt_sync;
      start_event_q <= (start_sync & ~start_last_q) | command_start;
      halt_event_q  <= (halt_sync & ~halt_last_q) | command_halt;
    end
  end

  // ==========================================================================
  // Start and halt
  // ==========================================================================

  assign hold     = (|draining) | access_busy | (|soft_busy) | (|command_soft_reset);
  assign fire_now = pending_q & ~hold & ~halt_event_q;
  assign launch   = fire_q & ~hold & ~halt_event_q;

  // The hold is checked again at launch, and a start that meets it then goes
  // back to pending. A halt drops a start in the same cycle and any start
  // still pending. A start during BIST is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      fire_q    <= 1'b0;
      start     <= '0;
      halt      <= '0;
    end else begin
      pending_q <= ~halt_event_q & ((start_event_q & ~bist_busy) | (pending_q & ~fire_now) | (fire_q & hold));
      fire_q    <= fire_now;
      start     <= {4{launch}} & run_mask & ~running;
      halt      <= {4{halt_event_q}};
    end
  end

  assign start_pending = start_event_q | pending_q | fire_q | (|start);

  // ==========================================================================
  // Soft reset
  // ==========================================================================

  // The pulse goes out on the third cycle after the command, once the
  // group's gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 4; group++) begin
        soft_step_q[group] <= '0;
      end
      soft_reset <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (command_soft_reset[group]) begin
          soft_step_q[group] <= 2'd1;
        end else if (soft_step_q[group] != 2'd0) begin
          soft_step_q[group] <= soft_step_q[group] + 2'd1;
        end
        soft_reset[group] <= (soft_step_q[group] == 2'd2) & ~command_soft_reset[group];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      soft_busy[group] = soft_step_q[group] != 2'd0;
    end
  end

  // ==========================================================================
  // Group gate requests
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= '0;
    end else begin
      run_request <= (run_mask & {4{start_event_q | pending_q | fire_q}})
                   | start
                   | running
                   | draining
                   | command_soft_reset
                   | soft_busy;
    end
  end

  // ==========================================================================
  // Match agreement
  // ==========================================================================

  assign all_wait    = &(waiting | ~sync_mask);
  assign all_match   = &((waiting & match) | ~sync_mask);
  assign any_timeout = |(waiting & timed_out & sync_mask);

  // A decision needs its group waiting now, so a decision left from an old
  // wait never ends a new one. The cycle after a decision gives none, while
  // the group still shows the wait that has just ended.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (sync_mask[group]) begin
        branch_next[group]  = all_match;
        timeout_next[group] = all_wait & any_timeout & ~all_match;
      end else begin
        branch_next[group]  = match[group];
        timeout_next[group] = timed_out[group] & ~match[group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_branch  <= '0;
      wait_timeout <= '0;
    end else begin
      wait_branch  <= waiting & branch_next & ~wait_branch & ~wait_timeout;
      wait_timeout <= waiting & timeout_next & ~wait_branch & ~wait_timeout;
    end
  end

  // ==========================================================================
  // Fail pin
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= |any_fail;
    end
  end

endmodule
