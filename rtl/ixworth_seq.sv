// ============================================================================
// ixworth_seq.sv    die with pad ring and core
// ============================================================================

module ixworth_seq (
  input  wire       clk,
  input  wire       rst_n,
  output wire [7:0] drive_g0,
  output wire [7:0] drive_g1,
  output wire [7:0] drive_g2,
  output wire [7:0] drive_g3,
  output wire       fclk_w,
  output wire       fclk_e,
  input  wire [3:0] sample_g0,
  input  wire [3:0] sample_g1,
  input  wire [3:0] sample_g2,
  input  wire [3:0] sample_g3,
  input  wire       rclk_w,
  input  wire       rclk_e,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       start,
  input  wire       halt,
  output wire       fail,
  input  wire       scan_en,
  input  wire       test_mode
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_scan_en;
  logic       core_test_mode;
  logic       core_start;
  logic       core_halt;
  logic       core_fail;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_fclk_w;
  logic       core_fclk_e;
  logic       core_rclk_w;
  logic       core_rclk_e;
  logic [7:0] core_drive_g0;
  logic [7:0] core_drive_g1;
  logic [7:0] core_drive_g2;
  logic [7:0] core_drive_g3;
  logic [7:0] pad_drive_g0;
  logic [7:0] pad_drive_g1;
  logic [7:0] pad_drive_g2;
  logic [7:0] pad_drive_g3;
  logic [3:0] core_sample_g0;
  logic [3:0] core_sample_g1;
  logic [3:0] core_sample_g2;
  logic [3:0] core_sample_g3;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // ==========================================================================
  // Signal pads
  // ==========================================================================

  // clock, reset and test
  pad_in  u_pad_clk             (.pad (clk),            .p2c (core_clk));
  pad_in  u_pad_rst_n           (.pad (rst_n),          .p2c (core_rst_n));
  pad_in  u_pad_scan_en         (.pad (scan_en),        .p2c (core_scan_en));
  pad_in  u_pad_test_mode       (.pad (test_mode),      .p2c (core_test_mode));

  // triggers and fail flag
  pad_in  u_pad_start           (.pad (start),          .p2c (core_start));
  pad_in  u_pad_halt            (.pad (halt),           .p2c (core_halt));
  pad_out u_pad_fail            (.pad (fail),           .c2p (core_fail));

  // SPI
  pad_in  u_pad_spi_sck         (.pad (spi_sck),        .p2c (core_spi_sck));
  pad_in  u_pad_spi_cs_n        (.pad (spi_cs_n),       .p2c (core_spi_cs_n));
  pad_in  u_pad_spi_mosi        (.pad (spi_mosi),       .p2c (core_spi_mosi));
  pad_out u_pad_spi_miso        (.pad (spi_miso),       .c2p (core_spi_miso));

  // forwarded and returned clocks
  pad_out u_pad_fclk_w          (.pad (fclk_w),         .c2p (core_fclk_w));
  pad_out u_pad_fclk_e          (.pad (fclk_e),         .c2p (core_fclk_e));
  pad_in  u_pad_rclk_w          (.pad (rclk_w),         .p2c (core_rclk_w));
  pad_in  u_pad_rclk_e          (.pad (rclk_e),         .p2c (core_rclk_e));

  // group 0 channels
  pad_out u_pad_drive_g0_0      (.pad (drive_g0[0]),    .c2p (pad_drive_g0[0]));
  pad_out u_pad_drive_g0_1      (.pad (drive_g0[1]),    .c2p (pad_drive_g0[1]));
  pad_out u_pad_drive_g0_2      (.pad (drive_g0[2]),    .c2p (pad_drive_g0[2]));
  pad_out u_pad_drive_g0_3      (.pad (drive_g0[3]),    .c2p (pad_drive_g0[3]));
  pad_out u_pad_drive_g0_4      (.pad (drive_g0[4]),    .c2p (pad_drive_g0[4]));
  pad_out u_pad_drive_g0_5      (.pad (drive_g0[5]),    .c2p (pad_drive_g0[5]));
  pad_out u_pad_drive_g0_6      (.pad (drive_g0[6]),    .c2p (pad_drive_g0[6]));
  pad_out u_pad_drive_g0_7      (.pad (drive_g0[7]),    .c2p (pad_drive_g0[7]));
  pad_in  u_pad_sample_g0_0     (.pad (sample_g0[0]),   .p2c (core_sample_g0[0]));
  pad_in  u_pad_sample_g0_1     (.pad (sample_g0[1]),   .p2c (core_sample_g0[1]));
  pad_in  u_pad_sample_g0_2     (.pad (sample_g0[2]),   .p2c (core_sample_g0[2]));
  pad_in  u_pad_sample_g0_3     (.pad (sample_g0[3]),   .p2c (core_sample_g0[3]));

  // group 1 channels
  pad_out u_pad_drive_g1_0      (.pad (drive_g1[0]),    .c2p (pad_drive_g1[0]));
  pad_out u_pad_drive_g1_1      (.pad (drive_g1[1]),    .c2p (pad_drive_g1[1]));
  pad_out u_pad_drive_g1_2      (.pad (drive_g1[2]),    .c2p (pad_drive_g1[2]));
  pad_out u_pad_drive_g1_3      (.pad (drive_g1[3]),    .c2p (pad_drive_g1[3]));
  pad_out u_pad_drive_g1_4      (.pad (drive_g1[4]),    .c2p (pad_drive_g1[4]));
  pad_out u_pad_drive_g1_5      (.pad (drive_g1[5]),    .c2p (pad_drive_g1[5]));
  pad_out u_pad_drive_g1_6      (.pad (drive_g1[6]),    .c2p (pad_drive_g1[6]));
  pad_out u_pad_drive_g1_7      (.pad (drive_g1[7]),    .c2p (pad_drive_g1[7]));
  pad_in  u_pad_sample_g1_0     (.pad (sample_g1[0]),   .p2c (core_sample_g1[0]));
  pad_in  u_pad_sample_g1_1     (.pad (sample_g1[1]),   .p2c (core_sample_g1[1]));
  pad_in  u_pad_sample_g1_2     (.pad (sample_g1[2]),   .p2c (core_sample_g1[2]));
  pad_in  u_pad_sample_g1_3     (.pad (sample_g1[3]),   .p2c (core_sample_g1[3]));

  // group 2 channels
  pad_out u_pad_drive_g2_0      (.pad (drive_g2[0]),    .c2p (pad_drive_g2[0]));
  pad_out u_pad_drive_g2_1      (.pad (drive_g2[1]),    .c2p (pad_drive_g2[1]));
  pad_out u_pad_drive_g2_2      (.pad (drive_g2[2]),    .c2p (pad_drive_g2[2]));
  pad_out u_pad_drive_g2_3      (.pad (drive_g2[3]),    .c2p (pad_drive_g2[3]));
  pad_out u_pad_drive_g2_4      (.pad (drive_g2[4]),    .c2p (pad_drive_g2[4]));
  pad_out u_pad_drive_g2_5      (.pad (drive_g2[5]),    .c2p (pad_drive_g2[5]));
  pad_out u_pad_drive_g2_6      (.pad (drive_g2[6]),    .c2p (pad_drive_g2[6]));
  pad_out u_pad_drive_g2_7      (.pad (drive_g2[7]),    .c2p (pad_drive_g2[7]));
  pad_in  u_pad_sample_g2_0     (.pad (sample_g2[0]),   .p2c (core_sample_g2[0]));
  pad_in  u_pad_sample_g2_1     (.pad (sample_g2[1]),   .p2c (core_sample_g2[1]));
  pad_in  u_pad_sample_g2_2     (.pad (sample_g2[2]),   .p2c (core_sample_g2[2]));
  pad_in  u_pad_sample_g2_3     (.pad (sample_g2[3]),   .p2c (core_sample_g2[3]));

  // group 3 channels
  pad_out u_pad_drive_g3_0      (.pad (drive_g3[0]),    .c2p (pad_drive_g3[0]));
  pad_out u_pad_drive_g3_1      (.pad (drive_g3[1]),    .c2p (pad_drive_g3[1]));
  pad_out u_pad_drive_g3_2      (.pad (drive_g3[2]),    .c2p (pad_drive_g3[2]));
  pad_out u_pad_drive_g3_3      (.pad (drive_g3[3]),    .c2p (pad_drive_g3[3]));
  pad_out u_pad_drive_g3_4      (.pad (drive_g3[4]),    .c2p (pad_drive_g3[4]));
  pad_out u_pad_drive_g3_5      (.pad (drive_g3[5]),    .c2p (pad_drive_g3[5]));
  pad_out u_pad_drive_g3_6      (.pad (drive_g3[6]),    .c2p (pad_drive_g3[6]));
  pad_out u_pad_drive_g3_7      (.pad (drive_g3[7]),    .c2p (pad_drive_g3[7]));
  pad_in  u_pad_sample_g3_0     (.pad (sample_g3[0]),   .p2c (core_sample_g3[0]));
  pad_in  u_pad_sample_g3_1     (.pad (sample_g3[1]),   .p2c (core_sample_g3[1]));
  pad_in  u_pad_sample_g3_2     (.pad (sample_g3[2]),   .p2c (core_sample_g3[2]));
  pad_in  u_pad_sample_g3_3     (.pad (sample_g3[3]),   .p2c (core_sample_g3[3]));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_3   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_4   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // ==========================================================================
  // Scan chains on channel pads
  // ==========================================================================

  // chain i enters on sample_g(i/2)[i%2] and leaves on drive_g(i/2)[i%2]
  assign scan_in = {core_sample_g3[1:0], core_sample_g2[1:0], core_sample_g1[1:0], core_sample_g0[1:0]};

  assign pad_drive_g0 = core_test_mode ? {core_drive_g0[7:2], scan_out[1:0]} : core_drive_g0;
  assign pad_drive_g1 = core_test_mode ? {core_drive_g1[7:2], scan_out[3:2]} : core_drive_g1;
  assign pad_drive_g2 = core_test_mode ? {core_drive_g2[7:2], scan_out[5:4]} : core_drive_g2;
  assign pad_drive_g3 = core_test_mode ? {core_drive_g3[7:2], scan_out[7:6]} : core_drive_g3;

  // ==========================================================================
  // Core
  // ==========================================================================

  seq_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .drive_g0  (core_drive_g0),
    .drive_g1  (core_drive_g1),
    .drive_g2  (core_drive_g2),
    .drive_g3  (core_drive_g3),
    .fclk_w    (core_fclk_w),
    .fclk_e    (core_fclk_e),
    .sample_g0 (core_sample_g0),
    .sample_g1 (core_sample_g1),
    .sample_g2 (core_sample_g2),
    .sample_g3 (core_sample_g3),
    .rclk_w    (core_rclk_w),
    .rclk_e    (core_rclk_e),
    .spi_sck   (core_spi_sck),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .start     (core_start),
    .halt      (core_halt),
    .fail      (core_fail)
  );

endmodule
