# late paths by register, with the shares of logic, wire and clock skew
report_failing_paths -format tsv -slack_max 50 -file $::env(LAYOUT_DIR)/4_place_late_paths.tsv
