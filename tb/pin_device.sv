// ============================================================================
// pin_device.sv    device under test seen by the pin electronics
// ============================================================================

package pin_device_pkg;

  localparam int DEVICE_FIXED   = 0;
  localparam int DEVICE_KEEPER  = 1;
  localparam int DEVICE_COUNTER = 2;
  localparam int DEVICE_ECHO    = 3;
  localparam int DEVICE_DELAYED = 4;

  localparam int HISTORY = 256;

  // The level of each channel in one cycle. A driven channel shows its
  // driven level, and an undriven one shows what the device puts on it:
  //   fixed    a constant per channel
  //   keeper   the last level on the channel
  //   counter  the cycle number, low nibble on groups 0 and 1, high nibble
  //            on groups 2 and 3
  //   echo     the level of the neighbouring channel (0 with 1, 2 with 3)
  //   delayed  channel 3 repeats channel 0 some cycles later, channel 1 is
  //            high and channels 0 and 2 are low
  class pin_device;

    int       mode [4];
    bit [3:0] fixed_level [4];
    int       delay;
    bit [3:0] keeper [4];
    bit       history [4][HISTORY];

    function new();
      foreach (mode[g]) begin
        mode[g]        = DEVICE_FIXED;
        fixed_level[g] = 4'd0;
        keeper[g]      = 4'd0;
        for (int i = 0; i < HISTORY; i++) history[g][i] = 1'b0;
      end
      delay = 30;
    endfunction

    function void set_mode(int group, int device_mode);
      mode[group] = device_mode;
    endfunction

    function bit [3:0] cycle_levels(int group, longint t, logic [7:0] codes);
      bit [3:0] driven;
      bit [3:0] driven_level;
      bit [3:0] own;
      bit [3:0] level;
      bit [7:0] value;
      for (int c = 0; c < 4; c++) begin
        driven[c]       = (codes[2*c +: 2] !== 2'b10);
        driven_level[c] = (codes[2*c +: 2] === 2'b01) || (codes[2*c +: 2] === 2'b11);
      end
      case (mode[group])
        DEVICE_KEEPER: own = keeper[group];
        DEVICE_COUNTER: begin
          value = t[7:0];
          own   = (group < 2) ? value[3:0] : value[7:4];
        end
        DEVICE_ECHO: own = {driven_level[2] & driven[2], driven_level[3] & driven[3],
                            driven_level[0] & driven[0], driven_level[1] & driven[1]};
        DEVICE_DELAYED: begin
          own    = 4'b0010;
          own[3] = (t >= delay) ? history[group][(t - delay) % HISTORY] : 1'b0;
        end
        default: own = fixed_level[group];
      endcase
      level = (driven_level & driven) | (own & ~driven);
      keeper[group] = level;
      history[group][t % HISTORY] = level[0];
      return level;
    endfunction

  endclass

endpackage
