set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets of the project's constraints count from the mean clock
# arrival at the registers, which only the built tree gives. Written out, they
# name that reference register's clock pin, so the file stands alone.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

if {[info exists ::env(OUTPUT)]} {
  write_sdc -no_timestamp $::env(OUTPUT)
}
