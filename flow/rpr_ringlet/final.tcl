# EXTRACTED TIMING
extract_routed $tech_lef $platform/IHP_rcx_patterns.rules
report_stage final
report_clock_skew > $build/final.skew.rpt
check_placement
