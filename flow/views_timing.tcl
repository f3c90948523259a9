set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(CORNER)]

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip.
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$memories.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The constraints come without their input driver, whose delay would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ceq_top_$cells $::env(LIBERTY)
