# ============================================================================
# ixworth_seq_r32.toml    sign-off of release 3.2, the 1024-line part
# ============================================================================

# The limits of the 1024-line part. The design description names the 1.4
# patched copies of the part's RTL, model and bench, with the clocks at
# 10.0 ns and the constraints of the 100 MHz die of release 2.2. The die is
# the one that the flow laid out, with the supply straps drawn on it in the
# folder straps/ (flow/relayout.mk).
include = "signoff/ixworth_seq_1k.limits.toml"
design  = "build/ixworth_seq_r32/src/design.json"

[vars]
stage = "build/ixworth_seq_r32/straps"

[files]
synth = "build/ixworth_seq_r32/synth.v"
def   = "$stage/final.def"
gds   = "$stage/final.gds"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# kit views as the layout reads them, with pads and bond pads
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# the kit's corners, with the pads' Liberty added
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/release_2_2/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/release_2_2/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/release_2_2/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.macro_pin]]
name   = ["u_pad_drive_g*.u_cell/pad", "u_pad_fclk_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_fail.u_cell/pad"]
reason = "the 5 pF board load lies above every output pad's Liberty limit, though inside its delay tables"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["start", "halt"]
to     = ["u_core.u_sync.u_sync_start.stage1_q", "u_core.u_sync.u_sync_halt.stage1_q"]
reason = "run trigger pins, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.u_sync_cs.stage1_q"]
reason = "chip select seen high in clk, so that the shift logic leaves reset only at a falling edge of spi_cs_n"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_w.write_gray_q", "u_core.u_sample_e.write_gray_q"]
reason = "Gray-coded write pointers of the sample FIFOs, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.u_regs.side_enable"]
reason = "static side enables, into the returned clocks, where they open the sample FIFO gates"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.u_shift.request", "u_core.u_spi.u_regs.acknowledge"]
reason = "request and acknowledge toggles between spi_sck and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_w.fifo_q", "u_core.u_sample_e.fifo_q"]
reason = "sample FIFO entries, read at a fixed offset behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.u_shift.command", "u_core.u_spi.u_shift.address", "u_core.u_spi.u_shift.write_data"]
reason = "request fields, held from the request toggle until the next frame"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.u_regs.read_data", "u_core.u_spi.u_regs.read_status", "u_core.u_spi.u_regs.write_status"]
reason = "answer fields, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n", "u_core.u_spi.frame_ready_q"]
to     = ["u_core.u_spi.u_shift.bit_count_q", "u_core.u_spi.u_shift.shift_q", "u_core.u_spi.u_shift.out_q",
          "u_core.u_spi.u_shift.read_sent_q"]
reason = "reset of the SPI shift logic, released at a falling edge of spi_cs_n ahead of the frame's first rising spi_sck edge; frame_ready_q changes only while spi_cs_n is high and holds the logic in reset"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.frame_ready_q"]
reason = "the flag that lets the SPI shift logic leave reset is cleared only while rst_n and spi_cs_n are both low, and set on clk from the synchronized chip select, so it changes only while the shift logic is held in reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.u_shift.command", "u_core.u_spi.u_shift.address", "u_core.u_spi.u_shift.write_data",
          "u_core.u_spi.u_shift.request", "u_core.u_spi.u_shift.last_write_q", "u_core.u_spi.u_shift.bit_count_q",
          "u_core.u_spi.u_shift.shift_q", "u_core.u_spi.u_shift.out_q", "u_core.u_spi.u_shift.u_sync_acknowledge.stage*",
          "u_core.u_spi.u_shift.read_sent_q", "u_core.u_spi.u_shift.write_lost_q", "u_core.u_spi.frame_ready_q"]
modes  = ["func", "bist"]
reason = "SPI flops on the pad reset; while rst_n is low the shift logic is held in reset, so none of them loads a new value at the release, and the two synchronizers absorb it"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, asserted at once and released through a reset_sync in each domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains borrow channel pads behind the test-mode multiplexers at the pads,
# so holding test_mode low compares every channel pin as the RTL has it.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock tree branches"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Every core supply pad feeds the ring over a strap of its own, and each
# source stands at the pad end of that strap, on the pad's core-side supply
# shape: on TopMetal2 over the vdd rectangle of each VDD pad, on TopMetal1
# over the vss rail of each south and north VSS pad, and on TopMetal2 over
# the vss rail of the west and east VSS pads, whose straps the grid drew.
# The other straps are drawn by the strap stage (eco/strap_edit.tcl), and
# the points are those of its report reports/strap_sources.txt. The supply
# source check (make supply_sources) holds each point to its strap, the
# strap to its pad's core-side shape and to the ring, one source a pad.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

sources.VDD = [
  ["TopMetal2",   289.00,  1113.75],   # u_pad_vdd_0, west, pad end of its strap
  ["TopMetal2",  2307.00,  1113.75],   # u_pad_vdd_1, east, pad end of its strap
  ["TopMetal2",  1095.00,   289.00],   # u_pad_vdd_2, south, pad end of its strap
  ["TopMetal2",  1500.00,   289.00],   # u_pad_vdd_3, south, pad end of its strap
  ["TopMetal2",   852.00,  2307.00],   # u_pad_vdd_4, north, pad end of its strap
]

sources.VSS = [
  ["TopMetal2",   309.00,   858.65],   # u_pad_vss_0, west, pad end of the grid's strap
  ["TopMetal2",  2287.00,   858.65],   # u_pad_vss_1, east, pad end of the grid's strap
  ["TopMetal1",  1039.00,   309.00],   # u_pad_vss_2, south, pad end of its strap
  ["TopMetal1",  1587.10,   309.00],   # u_pad_vss_3, south, pad end of its strap
  ["TopMetal1",  1739.20,  2287.00],   # u_pad_vss_4, north, pad end of its strap
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules take most of an hour on a 2.6 mm die, and a release run
# leaves them out at this size. They run in a drc run of their own (make
# drc_extra, runs/drc_extra_rules.rst).
[decks]
extra_rules = false
