# ----------------------------------------------------------------------------
# timing_model.tcl    Liberty timing view of the block at one corner
# ----------------------------------------------------------------------------

foreach name {INPUT_DB CORNER LIB_FILES SDC_FUNC FINAL_SPEF OUTPUT_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_model: $name is not set (flow/settings.mk or the environment)"
  }
}

# One corner a session. With both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name kinneret_lbt_$::env(CORNER) $::env(OUTPUT_LIB)
