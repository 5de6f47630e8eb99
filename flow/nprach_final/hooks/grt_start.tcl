# NPRACH final revision clock rules during the global-route repairs

# Take the tree builder's rule off the clock nets while the repairs run inside the incremental router.
# Rerouting a net under that rule, the router takes its usage off at another cost than it added it, and
# here the count wrapped below zero (GRT-0229, a vertical edge usage of 65534).
set clock_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set clock_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "grt: [dict size $clock_rules] clock nets under the default rule during the repairs"
