// ============================================================================
// sample_sync.sv    sample capture and FIFO into the core clock
// ============================================================================

module sample_sync (
  // returned clock side
  input  logic            returned_clk,
  input  logic            rst_returned_n,
  input  logic            scan_en,
  input  logic [7:0]      sample_pins,

  // core clock side
  input  logic            clk,
  input  logic            rst_n,
  input  logic            side_enable,
  input  logic [1:0][3:0] fifo_offset,
  output logic [1:0][3:0] sample,
  output logic            running
);

  localparam int DEPTH = 16;

  // writes done by the first read, counted from the start
  localparam logic [3:0] START_LEAD = 4'd5;

  logic             enable_returned;
  logic             write_clk;
  logic             write_active_q;
  logic [7:0]       capture_q;
  logic [3:0]       write_count_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       write_next;
  logic [7:0]       fifo_q [DEPTH];

  logic [3:0]       write_gray_sync;
  logic [3:0]       write_count_sync;
  logic [3:0]       write_seen_q;
  logic [3:0]       write_last_q;
  logic             side_start;
  logic [1:0][3:0]  read_count_q;

  // ==========================================================================
  // Returned clock gate
  // ==========================================================================

  sync_bit u_sync_enable (
    .clk   (returned_clk),
    .rst_n (rst_returned_n),
    .d     (side_enable),
    .q     (enable_returned)
  );

  // The gate stays open for one more edge after the enable falls, so that the
  // write pointer returns to 0 before the clock stops. It is also open in
  // reset, so that the write side takes its reset at a clock edge in a
  // two-state simulation.
  clock_gate u_gate_rclk (
    .clk       (returned_clk),
    .enable    (enable_returned | write_active_q | ~rst_returned_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // ==========================================================================
  // Capture and write
  // ==========================================================================

  assign write_next = write_count_q + 4'd1;

  always_ff @(posedge write_clk or negedge rst_returned_n) begin
    if (!rst_returned_n) begin
      capture_q      <= '0;
      write_active_q <= 1'b0;
      write_count_q  <= '0;
      write_gray_q   <= '0;
    end else begin
      capture_q <= sample_pins;
      if (enable_returned) begin
        write_active_q <= 1'b1;
        write_count_q  <= write_next;
        write_gray_q   <= write_next ^ (write_next >> 1);
      end else begin
        write_active_q <= 1'b0;
        write_count_q  <= '0;
        write_gray_q   <= '0;
      end
    end
  end

  // Each entry sits behind its own clock gate, so that only the entry being
  // written is clocked. Synthesis infers no gate here because the test clock
  // multiplexer puts clk on this branch too.
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gate

    clock_gate u_gate_entry (
      .clk       (write_clk),
      .enable    (enable_returned && (write_count_q == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_returned_n) begin
      if (!rst_returned_n) begin
        fifo_q[entry] <= '0;
      end else begin
        fifo_q[entry] <= capture_q;
      end
    end

  end

  // ==========================================================================
  // Write pointer into the core clock
  // ==========================================================================

  sync_bit #(
    .WIDTH (4)
  ) u_sync_write_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  assign write_count_sync[3] = write_gray_sync[3];
  assign write_count_sync[2] = ^write_gray_sync[3:2];
  assign write_count_sync[1] = ^write_gray_sync[3:1];
  assign write_count_sync[0] = ^write_gray_sync[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen_q <= '0;
      write_last_q <= '0;
    end else begin
      write_seen_q <= write_count_sync;
      write_last_q <= write_seen_q;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The side starts at the first write after the enable was set, seen as the
  // synchronized pointer stepping from 0 to 1. A normal wrap of a writer that
  // never stopped gives the same step and the same alignment.
  assign side_start = side_enable & ~running & (write_seen_q == 4'd1) & (write_last_q == 4'd0);

  // The first read comes five writes after the first write, so reads trail
  // the writer by FIFO_OFFSET entries, or by one more where the returned clock
  // edge falls in the sampling window at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      read_count_q <= '0;
    end else if (!side_enable) begin
      running      <= 1'b0;
      read_count_q <= '0;
    end else if (side_start) begin
      running         <= 1'b1;
      read_count_q[0] <= START_LEAD - fifo_offset[0];
      read_count_q[1] <= START_LEAD - fifo_offset[1];
    end else if (running) begin
      read_count_q[0] <= read_count_q[0] + 4'd1;
      read_count_q[1] <= read_count_q[1] + 4'd1;
    end
  end

  // sample registers, zero until the side runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (running) begin
      sample[0] <= fifo_q[read_count_q[0]][3:0];
      sample[1] <= fifo_q[read_count_q[1]][7:4];
    end else begin
      sample <= '0;
    end
  end

endmodule
