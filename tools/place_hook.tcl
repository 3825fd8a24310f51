# Failing registers after placement repair, by the router's own breakdown into logic, wire and skew.
report_failing_paths -format tsv -bits -max_count 500 -file $::env(FLOW_DIR)/4_place_failing.tsv
