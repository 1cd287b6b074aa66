# Flat timing of the top with its four lanes

source [file join [file dirname [info script]] flat_load.tcl]

# Parasitic annotation
report_parasitic_annotation -report_unannotated

# Slack
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/hold_${mode}_${corner}.rpt
report_check_types -violators > $report_dir/violators_${mode}_${corner}.rpt
puts [format "RESULT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
  [expr {$setup_slack * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_slack * 1e12}] [expr {$hold_tns * 1e12}]]
