// ============================================================================
// mbist.sv    March C- test of all eight memories
// ============================================================================

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [10:0] bist_words,
  output logic        busy,
  output logic        done,

  // BIST ports of every group
  output logic        bist_en,
  output logic        bist_vec_men,
  output logic        bist_vec_wen,
  output logic        bist_vec_ren,
  output logic [10:0] bist_vec_addr,
  output logic [63:0] bist_vec_din,
  output logic        bist_log_men,
  output logic        bist_log_wen,
  output logic        bist_log_ren,
  output logic [8:0]  bist_log_addr,
  output logic [31:0] bist_log_din,
  output logic        bist_clear,
  output logic        bist_vec_check,
  output logic        bist_log_check,
  output logic        bist_expect
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    ENABLE,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE,
    GUARD
  } state_t;

  state_t      state_q;
  logic        bist_en_q;
  logic [2:0]  element_q;
  logic        write_phase_q;
  logic [10:0] address_q;
  logic        read_value_q;

  logic [10:0] log_last;
  logic        log_in_range;
  logic        element_read;
  logic        element_write;
  logic        element_down;
  logic        read_value;
  logic        write_value;
  logic        last_address;
  logic        last_element;
  logic [2:0]  next_element;
  logic        next_down;
  logic        next_read;

  assign bist_en = bist_en_q;

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0,
  // 5: down r0
  assign element_read  = element_q != 3'd0;
  assign element_write = element_q != 3'd5;
  assign element_down  = element_q >= 3'd3;
  assign read_value    = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value   = (element_q == 3'd1) || (element_q == 3'd3);
  assign last_address  = element_down ? (address_q == 11'd0) : (address_q == bist_words);
  assign last_element  = element_q == 3'd5;
  assign next_element  = element_q + 3'd1;
  assign next_down     = next_element >= 3'd3;
  assign next_read     = next_element != 3'd0;

  // the fail logs hold 512 records
  assign log_last     = (bist_words > 11'd511) ? 11'd511 : bist_words;
  assign log_in_range = address_q <= log_last;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A_BIST_EN changes only with every memory enable low in the cycles
  // before and after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      bist_en_q     <= 1'b0;
      bist_clear    <= 1'b0;
      element_q     <= '0;
      write_phase_q <= 1'b1;
      address_q     <= '0;
    end else begin
      case (state_q)
        IDLE : begin
          if (request) begin
            state_q <= WAKE;
            busy    <= 1'b1;
            done    <= 1'b0;
          end
        end

        // group gates open during this cycle
        WAKE : begin
          state_q    <= ENABLE;
          bist_clear <= 1'b1;
        end

        ENABLE : begin
          state_q       <= SETTLE;
          bist_clear    <= 1'b0;
          bist_en_q     <= 1'b1;
          element_q     <= '0;
          write_phase_q <= 1'b1;
          address_q     <= '0;
        end

        SETTLE : begin
          state_q <= MARCH;
        end

        MARCH : begin
          if (element_read && element_write && !write_phase_q) begin
            write_phase_q <= 1'b1;
          end else if (!last_address) begin
            write_phase_q <= !element_read;
            address_q     <= element_down ? address_q - 11'd1 : address_q + 11'd1;
          end else if (!last_element) begin
            element_q     <= next_element;
            write_phase_q <= !next_read;
            address_q     <= next_down ? bist_words : 11'd0;
          end else begin
            state_q <= DRAIN;
          end
        end

        // the last read is checked in this cycle
        DRAIN : begin
          state_q <= DISABLE;
        end

        DISABLE : begin
          state_q   <= GUARD;
          bist_en_q <= 1'b0;
        end

        GUARD : begin
          state_q <= IDLE;
          busy    <= 1'b0;
          done    <= 1'b1;
        end

        default : begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory operations
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_vec_men <= 1'b0;
      bist_vec_wen <= 1'b0;
      bist_vec_ren <= 1'b0;
      bist_log_men <= 1'b0;
      bist_log_wen <= 1'b0;
      bist_log_ren <= 1'b0;
      read_value_q <= 1'b0;
    end else if (state_q == MARCH) begin
      bist_vec_men <= 1'b1;
      bist_vec_wen <= write_phase_q;
      bist_vec_ren <= !write_phase_q;
      bist_log_men <= log_in_range;
      bist_log_wen <= log_in_range && write_phase_q;
      bist_log_ren <= log_in_range && !write_phase_q;
      read_value_q <= read_value;
    end else begin
      bist_vec_men <= 1'b0;
      bist_vec_wen <= 1'b0;
      bist_vec_ren <= 1'b0;
      bist_log_men <= 1'b0;
      bist_log_wen <= 1'b0;
      bist_log_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_vec_addr <= '0;
      bist_log_addr <= '0;
      bist_vec_din  <= '0;
      bist_log_din  <= '0;
    end else if (state_q == MARCH) begin
      bist_vec_addr <= address_q;
      bist_log_addr <= address_q[8:0];
      bist_vec_din  <= {64{write_value}};
      bist_log_din  <= {32{write_value}};
    end
  end

  // compare one cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_vec_check <= 1'b0;
      bist_log_check <= 1'b0;
      bist_expect    <= 1'b0;
    end else begin
      bist_vec_check <= bist_vec_ren;
      bist_log_check <= bist_log_ren;
      bist_expect    <= read_value_q;
    end
  end

endmodule
