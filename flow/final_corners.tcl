# The final report reads its one extraction at every corner, while the signoff extraction scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Each corner therefore gets its
# own scaled copy, and the figures are reported again. adjust_rc scales the extraction as it came
# from the rules, not the last scaled copy.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/6_final_fast.spef

read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef
report_metrics 6 "finish"
