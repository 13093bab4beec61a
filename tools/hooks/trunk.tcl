# The clock trunk's nets, known by their routing rule, keep to its layers in
# both routers.
if {[info exists ::trunk_rule] && [info exists ::trunk_layers]} {
  set trunk_names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule} {
      lappend trunk_names [$net getName]
    }
  }
  if {[llength $trunk_names]} {
    set_net_routing -layers $::trunk_layers $trunk_names
  }
  puts "trunk nets kept to $::trunk_layers: [llength $trunk_names]"
}
