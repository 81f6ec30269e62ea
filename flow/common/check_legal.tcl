# LEGAL PLACEMENT
set violations [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_violations.rpt]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 903 "$violations placement violations."
}
