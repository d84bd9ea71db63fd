# ============================================================================
# metal_views.tcl    physical views for the sessions that read a DEF
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
