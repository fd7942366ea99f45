# Endpoint slack of the final layout at SS, with its extracted parasitics, for scripts/slack_classes.py
source flow/corners.tcl
source flow/endpoint_slack.tcl
set final_dir $::env(FINAL_DIR)

read_db $final_dir/$top.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/${top}_$corner.spef
}
write_endpoint_slack $::env(REPORT_DIR)/endpoints_final.tsv $::env(ENDPOINT_SLACK) -scenes slow
