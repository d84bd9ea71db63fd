// ============================================================================
// seq_core.sv    core: common units and four groups
// ============================================================================

module seq_core #(
  parameter int REALIGN_DEPTH = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // channels
  output logic [7:0] drive_g0,
  output logic [7:0] drive_g1,
  output logic [7:0] drive_g2,
  output logic [7:0] drive_g3,
  output logic       fclk_w,
  output logic       fclk_e,
  input  logic [3:0] sample_g0,
  input  logic [3:0] sample_g1,
  input  logic [3:0] sample_g2,
  input  logic [3:0] sample_g3,
  input  logic       rclk_w,
  input  logic       rclk_e,

  // SPI
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  // triggers and fail flag
  input  logic       start,
  input  logic       halt,
  output logic       fail
);

  // clocks and resets
  logic [3:0]        clk_group;
  logic              clk_core;
  logic              clk_bist;
  logic              returned_clk_w;
  logic              returned_clk_e;
  logic              spi_clk;
  logic              rst_core_n;
  logic              rst_returned_w_n;
  logic              rst_returned_e_n;

  // run control
  logic [3:0]        run_request;
  logic [3:0]        group_start;
  logic [3:0]        group_halt;
  logic [3:0]        group_soft_reset;
  logic [3:0]        group_running;
  logic [3:0]        group_draining;
  logic [3:0]        group_error;
  logic [3:0]        group_waiting;
  logic [3:0]        group_match;
  logic [3:0]        group_timed_out;
  logic [3:0]        wait_branch;
  logic [3:0]        wait_timeout;
  logic [3:0]        any_fail;
  logic              start_pending;
  logic [3:0]        soft_busy;

  // registers
  logic [1:0]        side_enable;
  logic [3:0]        run_mask;
  logic [3:0]        sync_mask;
  logic              command_start;
  logic              command_halt;
  logic [3:0]        command_soft_reset;
  logic [3:0][10:0]  cfg_start_addr;
  logic [3:0][4:0]   cfg_tap;
  logic [3:0][3:0]   fifo_offset;
  logic [3:0][127:0] cfg_timeset;

  // samples
  logic [1:0][3:0]   sample_w;
  logic [1:0][3:0]   sample_e;
  logic [1:0]        side_running;

  // results
  logic [3:0][8:0]   gstatus;
  logic [3:0][27:0]  vec_count;
  logic [3:0][63:0]  fail_count;
  logic [3:0][15:0]  sec_count;
  logic [3:0][5:0]   cal_delay;
  logic [3:0][9:0]   log_count;

  // memory access
  logic [3:0]        access_request;
  logic              access_busy;
  logic [3:0]        acc_req;
  logic [1:0]        acc_kind;
  logic [10:0]       acc_addr;
  logic [63:0]       acc_wdata;
  logic [3:0]        acc_done;
  logic [3:0][63:0]  acc_rdata;

  // BIST
  logic              bist_request;
  logic [10:0]       bist_words;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_en;
  logic              bist_vec_men;
  logic              bist_vec_wen;
  logic              bist_vec_ren;
  logic [10:0]       bist_vec_addr;
  logic [63:0]       bist_vec_din;
  logic              bist_log_men;
  logic              bist_log_wen;
  logic              bist_log_ren;
  logic [8:0]        bist_log_addr;
  logic [31:0]       bist_log_din;
  logic              bist_clear;
  logic              bist_vec_check;
  logic              bist_log_check;
  logic              bist_expect;
  logic [3:0]        bist_vec_fail;
  logic [3:0]        bist_log_fail;

  // The chains are stitched after placement, which drives these nets.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clk_rst u_clk_rst (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .rclk_w             (rclk_w),
    .rclk_e             (rclk_e),
    .spi_sck            (spi_sck),
    .run_request        (run_request),
    .access_request     (access_request),
    .bist_start_request (bist_request),
    .bist_active        (bist_busy),
    .clk_group          (clk_group),
    .clk_core           (clk_core),
    .clk_bist           (clk_bist),
    .fclk_w             (fclk_w),
    .fclk_e             (fclk_e),
    .returned_clk_w     (returned_clk_w),
    .returned_clk_e     (returned_clk_e),
    .spi_clk            (spi_clk),
    .rst_core_n         (rst_core_n),
    .rst_returned_w_n   (rst_returned_w_n),
    .rst_returned_e_n   (rst_returned_e_n)
  );

  // ==========================================================================
  // Sample paths
  // ==========================================================================

  sample_sync u_sample_w (
    .returned_clk   (returned_clk_w),
    .rst_returned_n (rst_returned_w_n),
    .scan_en        (scan_en),
    .sample_pins    ({sample_g1, sample_g0}),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .side_enable    (side_enable[0]),
    .fifo_offset    (fifo_offset[1:0]),
    .sample         (sample_w),
    .running        (side_running[0])
  );

  sample_sync u_sample_e (
    .returned_clk   (returned_clk_e),
    .rst_returned_n (rst_returned_e_n),
    .scan_en        (scan_en),
    .sample_pins    ({sample_g3, sample_g2}),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .side_enable    (side_enable[1]),
    .fifo_offset    (fifo_offset[3:2]),
    .sample         (sample_e),
    .running        (side_running[1])
  );

  // ==========================================================================
  // Sync unit
  // ==========================================================================

  sync_unit u_sync (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .start_pin          (start),
    .halt_pin           (halt),
    .command_start      (command_start),
    .command_halt       (command_halt),
    .command_soft_reset (command_soft_reset),
    .run_mask           (run_mask),
    .sync_mask          (sync_mask),
    .access_busy        (access_busy),
    .bist_busy          (bist_busy | bist_request),
    .running            (group_running),
    .draining           (group_draining),
    .waiting            (group_waiting),
    .match              (group_match),
    .timed_out          (group_timed_out),
    .any_fail           (any_fail),
    .start              (group_start),
    .halt               (group_halt),
    .soft_reset         (group_soft_reset),
    .wait_branch        (wait_branch),
    .wait_timeout       (wait_timeout),
    .run_request        (run_request),
    .start_pending      (start_pending),
    .soft_busy          (soft_busy),
    .fail               (fail)
  );

  // ==========================================================================
  // SPI port
  // ==========================================================================

  spi_port u_spi (
    .clk                (clk),
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .spi_clk            (spi_clk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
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
    .running            (group_running),
    .draining           (group_draining),
    .error              (group_error),
    .start_pending      (start_pending),
    .soft_busy          (soft_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_vec_fail      (bist_vec_fail),
    .bist_log_fail      (bist_log_fail),
    .fail_pin           (fail),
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

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist u_mbist (
    .clk            (clk_bist),
    .rst_n          (rst_core_n),
    .request        (bist_request),
    .bist_words     (bist_words),
    .busy           (bist_busy),
    .done           (bist_done),
    .bist_en        (bist_en),
    .bist_vec_men   (bist_vec_men),
    .bist_vec_wen   (bist_vec_wen),
    .bist_vec_ren   (bist_vec_ren),
    .bist_vec_addr  (bist_vec_addr),
    .bist_vec_din   (bist_vec_din),
    .bist_log_men   (bist_log_men),
    .bist_log_wen   (bist_log_wen),
    .bist_log_ren   (bist_log_ren),
    .bist_log_addr  (bist_log_addr),
    .bist_log_din   (bist_log_din),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect)
  );

  // ==========================================================================
  // Groups
  // ==========================================================================

  seq_group #(
    .REALIGN_DEPTH (REALIGN_DEPTH)
  ) u_group0 (
    .clk            (clk_group[0]),
    .rst_n          (rst_core_n),
    .start          (group_start[0]),
    .halt           (group_halt[0]),
    .soft_reset     (group_soft_reset[0]),
    .running        (group_running[0]),
    .draining       (group_draining[0]),
    .error          (group_error[0]),
    .waiting        (group_waiting[0]),
    .match          (group_match[0]),
    .timed_out      (group_timed_out[0]),
    .wait_branch    (wait_branch[0]),
    .wait_timeout   (wait_timeout[0]),
    .sample         (sample_w[0]),
    .drive          (drive_g0),
    .cfg_start_addr (cfg_start_addr[0]),
    .cfg_tap        (cfg_tap[0]),
    .cfg_timeset    (cfg_timeset[0]),
    .vec_count      (vec_count[0]),
    .fail_count     (fail_count[0]),
    .sec_count      (sec_count[0]),
    .cal_delay      (cal_delay[0]),
    .log_count      (log_count[0]),
    .gstatus        (gstatus[0]),
    .any_fail       (any_fail[0]),
    .acc_req        (acc_req[0]),
    .acc_kind       (acc_kind),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done[0]),
    .acc_rdata      (acc_rdata[0]),
    .bist_en        (bist_en),
    .bist_vec_men   (bist_vec_men),
    .bist_vec_wen   (bist_vec_wen),
    .bist_vec_ren   (bist_vec_ren),
    .bist_vec_addr  (bist_vec_addr),
    .bist_vec_din   (bist_vec_din),
    .bist_log_men   (bist_log_men),
    .bist_log_wen   (bist_log_wen),
    .bist_log_ren   (bist_log_ren),
    .bist_log_addr  (bist_log_addr),
    .bist_log_din   (bist_log_din),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect),
    .bist_vec_fail  (bist_vec_fail[0]),
    .bist_log_fail  (bist_log_fail[0])
  );

  seq_group #(
    .REALIGN_DEPTH (REALIGN_DEPTH)
  ) u_group1 (
    .clk            (clk_group[1]),
    .rst_n          (rst_core_n),
    .start          (group_start[1]),
    .halt           (group_halt[1]),
    .soft_reset     (group_soft_reset[1]),
    .running        (group_running[1]),
    .draining       (group_draining[1]),
    .error          (group_error[1]),
    .waiting        (group_waiting[1]),
    .match          (group_match[1]),
    .timed_out      (group_timed_out[1]),
    .wait_branch    (wait_branch[1]),
    .wait_timeout   (wait_timeout[1]),
    .sample         (sample_w[1]),
    .drive          (drive_g1),
    .cfg_start_addr (cfg_start_addr[1]),
    .cfg_tap        (cfg_tap[1]),
    .cfg_timeset    (cfg_timeset[1]),
    .vec_count      (vec_count[1]),
    .fail_count     (fail_count[1]),
    .sec_count      (sec_count[1]),
    .cal_delay      (cal_delay[1]),
    .log_count      (log_count[1]),
    .gstatus        (gstatus[1]),
    .any_fail       (any_fail[1]),
    .acc_req        (acc_req[1]),
    .acc_kind       (acc_kind),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done[1]),
    .acc_rdata      (acc_rdata[1]),
    .bist_en        (bist_en),
    .bist_vec_men   (bist_vec_men),
    .bist_vec_wen   (bist_vec_wen),
    .bist_vec_ren   (bist_vec_ren),
    .bist_vec_addr  (bist_vec_addr),
    .bist_vec_din   (bist_vec_din),
    .bist_log_men   (bist_log_men),
    .bist_log_wen   (bist_log_wen),
    .bist_log_ren   (bist_log_ren),
    .bist_log_addr  (bist_log_addr),
    .bist_log_din   (bist_log_din),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect),
    .bist_vec_fail  (bist_vec_fail[1]),
    .bist_log_fail  (bist_log_fail[1])
  );

  seq_group #(
    .REALIGN_DEPTH (REALIGN_DEPTH)
  ) u_group2 (
    .clk            (clk_group[2]),
    .rst_n          (rst_core_n),
    .start          (group_start[2]),
    .halt           (group_halt[2]),
    .soft_reset     (group_soft_reset[2]),
    .running        (group_running[2]),
    .draining       (group_draining[2]),
    .error          (group_error[2]),
    .waiting        (group_waiting[2]),
    .match          (group_match[2]),
    .timed_out      (group_timed_out[2]),
    .wait_branch    (wait_branch[2]),
    .wait_timeout   (wait_timeout[2]),
    .sample         (sample_e[0]),
    .drive          (drive_g2),
    .cfg_start_addr (cfg_start_addr[2]),
    .cfg_tap        (cfg_tap[2]),
    .cfg_timeset    (cfg_timeset[2]),
    .vec_count      (vec_count[2]),
    .fail_count     (fail_count[2]),
    .sec_count      (sec_count[2]),
    .cal_delay      (cal_delay[2]),
    .log_count      (log_count[2]),
    .gstatus        (gstatus[2]),
    .any_fail       (any_fail[2]),
    .acc_req        (acc_req[2]),
    .acc_kind       (acc_kind),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done[2]),
    .acc_rdata      (acc_rdata[2]),
    .bist_en        (bist_en),
    .bist_vec_men   (bist_vec_men),
    .bist_vec_wen   (bist_vec_wen),
    .bist_vec_ren   (bist_vec_ren),
    .bist_vec_addr  (bist_vec_addr),
    .bist_vec_din   (bist_vec_din),
    .bist_log_men   (bist_log_men),
    .bist_log_wen   (bist_log_wen),
    .bist_log_ren   (bist_log_ren),
    .bist_log_addr  (bist_log_addr),
    .bist_log_din   (bist_log_din),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect),
    .bist_vec_fail  (bist_vec_fail[2]),
    .bist_log_fail  (bist_log_fail[2])
  );

  seq_group #(
    .REALIGN_DEPTH (REALIGN_DEPTH)
  ) u_group3 (
    .clk            (clk_group[3]),
    .rst_n          (rst_core_n),
    .start          (group_start[3]),
    .halt           (group_halt[3]),
    .soft_reset     (group_soft_reset[3]),
    .running        (group_running[3]),
    .draining       (group_draining[3]),
    .error          (group_error[3]),
    .waiting        (group_waiting[3]),
    .match          (group_match[3]),
    .timed_out      (group_timed_out[3]),
    .wait_branch    (wait_branch[3]),
    .wait_timeout   (wait_timeout[3]),
    .sample         (sample_e[1]),
    .drive          (drive_g3),
    .cfg_start_addr (cfg_start_addr[3]),
    .cfg_tap        (cfg_tap[3]),
    .cfg_timeset    (cfg_timeset[3]),
    .vec_count      (vec_count[3]),
    .fail_count     (fail_count[3]),
    .sec_count      (sec_count[3]),
    .cal_delay      (cal_delay[3]),
    .log_count      (log_count[3]),
    .gstatus        (gstatus[3]),
    .any_fail       (any_fail[3]),
    .acc_req        (acc_req[3]),
    .acc_kind       (acc_kind),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done[3]),
    .acc_rdata      (acc_rdata[3]),
    .bist_en        (bist_en),
    .bist_vec_men   (bist_vec_men),
    .bist_vec_wen   (bist_vec_wen),
    .bist_vec_ren   (bist_vec_ren),
    .bist_vec_addr  (bist_vec_addr),
    .bist_vec_din   (bist_vec_din),
    .bist_log_men   (bist_log_men),
    .bist_log_wen   (bist_log_wen),
    .bist_log_ren   (bist_log_ren),
    .bist_log_addr  (bist_log_addr),
    .bist_log_din   (bist_log_din),
    .bist_clear     (bist_clear),
    .bist_vec_check (bist_vec_check),
    .bist_log_check (bist_log_check),
    .bist_expect    (bist_expect),
    .bist_vec_fail  (bist_vec_fail[3]),
    .bist_log_fail  (bist_log_fail[3])
  );

endmodule
