# Routed timing with extracted parasitics at both corners, one mode a run
set level $::env(FX_LEVEL)
set mode $::env(FX_MODE)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

utl::teeFileBegin $build/final.$mode.txt
puts "$level, $mode mode, extracted parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_design_area
utl::teeFileEnd
