# Late paths by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -max_count 400 -file $::reports/failing_paths.tsv
