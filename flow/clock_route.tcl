# Clock leaf routing after global route
# The router has one layer range for signals and one for clock nets that reach no register, so the
# leaf nets, which do reach registers, route with the signals up to Metal5 (128 of 1,623 leaf nets had
# guides there in run signoff-03, and 88 were routed there). They are routed once more here as a group
# of their own on Metal2 and Metal3. The router keeps the guides of every other net, but it does not see their usage in this
# pass, so the overflow that it reports covers the leaf nets alone.
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
    lappend leaf_nets $net
  }
}

set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
foreach net $leaf_nets {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 30 -verbose
utl::report "Clock: [llength $leaf_nets] leaf nets routed again on Metal2 and Metal3"
source $::env(KIVIUQ_ROOT)/flow/routing.tcl

# Guides file for the detailed router, with the leaf nets in place
# The router now holds the leaf routes alone, so timing at this point is measured on the written
# database rather than in this session.
write_guides $::env(RESULTS_DIR)/route.guide
