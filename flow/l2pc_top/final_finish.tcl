# ---------------------------------------------------------------------------
# final_finish.tcl : extracted top timing at each corner
# ---------------------------------------------------------------------------
# The stock report reads the SPEF once for all corners, which leaves the
# fast corner's hold a few ps off; each corner reads it for itself.
source $::env(TOP_FLOW_DIR)/report.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

stage_summary final
top_clock_summary final
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

# The stock report goes on to save pictures through the GUI, whose clock
# tree viewer stopped the stage with signal 11 (gui::ClockWidget::populate)
# on the top with its clock spines, after every result above had been
# written (run top_final_spine2). The layout pictures come from make
# pictures, so the session ends here.
exit
