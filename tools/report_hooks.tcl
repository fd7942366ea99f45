# Placed-timing extras of laypnr, sourced at the end of flow/report.tcl

# Where each failing register loses its time: logic, wire or skew
report_failing_paths -format tsv -slack_max 0 -file $reports/failing_paths.tsv
