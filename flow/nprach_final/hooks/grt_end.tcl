# NPRACH final revision clock rules after the global-route repairs

# Give the clock nets their rule back and route every net again from scratch, so that the clock nets'
# guides follow the rule into detailed routing
dict for {name rule} $clock_rules {
  [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion_rule.rpt -verbose
puts "grt: [dict size $clock_rules] clock nets routed again under their rule"
