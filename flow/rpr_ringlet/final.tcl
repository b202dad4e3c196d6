# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_stage final
report_clock_skew > $build/final.skew.rpt
check_placement
