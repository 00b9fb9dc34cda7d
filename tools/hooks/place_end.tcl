# List the failing registers and ports with where their time goes
report_failing_paths -format tsv -max_count 400 -file $::reports/place.failing.tsv
