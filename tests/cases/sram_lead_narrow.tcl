# ============================================================================
# sram_lead_narrow.tcl    grade settings with too narrow a lead window
# ============================================================================

source [file join [file dirname [info script]] ../../flow/settings_100.tcl]

# group 3's lead of 0.485 ns lies outside
set sram_lead_window {0.42 0.46}
