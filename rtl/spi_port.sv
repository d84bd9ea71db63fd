// ============================================================================
// spi_port.sv    SPI slave: frame reset, shift logic, register map
// ============================================================================

module spi_port (
  input  logic              clk,
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              rst_core_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // pins
  input  logic              spi_clk,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,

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

  logic        cs_high;
  logic        frame_clear_n;
  logic        frame_ready_q;
  logic        shift_rst_n;
  logic        request;
  logic [7:0]  command;
  logic [15:0] address;
  logic [63:0] write_data;
  logic        acknowledge;
  logic [3:0]  write_status;
  logic [3:0]  read_status;
  logic [63:0] read_data;

  // ==========================================================================
  // Shift logic reset
  // ==========================================================================

  // The synchronizer has no reset, so that the flag below is set while the
  // core is in reset too.
  sync_bit u_sync_cs (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  // Cleared when rst_n falls inside a frame, the clear dominant, and set once
  // spi_cs_n has been seen high, so the rest of a cut frame is ignored. A
  // reset between frames leaves the flag set, so that a frame that starts in
  // the first cycle after reset is taken. Clearing it on every reset would
  // let the lagging synchronizer set it inside that frame.
  assign frame_clear_n = rst_n | spi_cs_n;

  always_ff @(posedge clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      frame_ready_q <= 1'b0;
    end else if (cs_high) begin
      frame_ready_q <= 1'b1;
    end
  end

  // scan controls the shift logic reset from the pin
  assign shift_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n & frame_ready_q);

  // ==========================================================================
  // SPI clock side
  // ==========================================================================

  spi_shift u_shift (
    .spi_clk      (spi_clk),
    .shift_rst_n  (shift_rst_n),
    .rst_n        (rst_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .request      (request),
    .command      (command),
    .address      (address),
    .write_data   (write_data),
    .acknowledge  (acknowledge),
    .write_status (write_status),
    .read_status  (read_status),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  spi_regs u_regs (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .request            (request),
    .command            (command),
    .address            (address),
    .write_data         (write_data),
    .acknowledge        (acknowledge),
    .write_status       (write_status),
    .read_status        (read_status),
    .read_data          (read_data),
    .side_enable        (side_enable),
    .run_mask           (run_mask),
    .sync_mask          (sync_mask),
    .command_start      (command_start),
    .command_halt       (command_halt),
    .command_soft_reset (command_soft_reset),
    .bist_request       (bist_request),
    .bist_words         (bist_words),
    .cfg_start_addr     (cfg_start_addr),
    .cfg_tap            (cfg_tap),
    .fifo_offset        (fifo_offset),
    .cfg_timeset        (cfg_timeset),
    .running            (running),
    .draining           (draining),
    .error              (error),
    .start_pending      (start_pending),
    .soft_busy          (soft_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_vec_fail      (bist_vec_fail),
    .bist_log_fail      (bist_log_fail),
    .fail_pin           (fail_pin),
    .side_running       (side_running),
    .gstatus            (gstatus),
    .vec_count          (vec_count),
    .fail_count         (fail_count),
    .sec_count          (sec_count),
    .cal_delay          (cal_delay),
    .log_count          (log_count),
    .access_request     (access_request),
    .access_busy        (access_busy),
    .acc_req            (acc_req),
    .acc_kind           (acc_kind),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata)
  );

endmodule
