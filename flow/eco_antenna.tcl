# Last antenna repair of an ECO round, in a session of its own, on the
# round's routed and filled database (ECO_OUT/final.odb)
#
# The round's own antenna rounds put diodes beside the sink of a net over the
# rule, but the detailed router may join them to the net above the layer that
# breaks it: on the clean build's 140 MHz round, u_core/u_pass/pass_addr[81]
# kept a Metal3 ratio of 469.65 against 200 at the B pin of a port's nand2
# after three rounds, with four diodes within 20 um of that pin, all joined
# to the net through Metal4 (the sign-off's antenna check then failed). Here
# each net still over the rule loses its wire and its diodes from the rounds
# are left as they are; the net is routed again globally, the global
# router's antenna repair puts jumpers (and diodes where a jumper can't serve)
# on its new route, and the detailed router routes only the nets without
# wires. The stage fails unless no net breaks the rule afterwards. The fill
# comes out first and goes back in at the end, as in the round.
#
# Not run by any build. Its one trial (make -f flow/Makefile eco_antenna on a
# copy of the clean build's rev140 final.odb, 4 threads, 43 minutes) failed:
# the global router found no violation on the net's new global route, the
# detailed router gave pass_addr[81] a route within the rule, but two clock
# nets, clktree_core_1_0_1_net and clktree_gate11_0_1_0_net, came out over
# the rule, and stayed over it in attempts 2 and 3 (runs/clean-build-1.rst).
#
#   ECO_OUT                the round's folder, final.odb read and written
#   ECO_ANTENNA_ATTEMPTS   how many times to take the wires off and route again

source $::env(SCRIPTS_DIR)/util.tcl
set out $::env(ECO_OUT)
set started [clock seconds]
proc step {text} {
  puts "eco_antenna: $text ([expr {[clock seconds] - $::started}] s)"
}

read_db $out/final.odb
set block [ord::get_db_block]

# Nets over the rule, from check_antennas' report
proc nets_over_rule {report} {
  set count [check_antennas -report_file $report]
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  set names [lsort -unique $names]
  if {$count > 0 && [llength $names] == 0} {
    puts "eco_antenna: FAIL check_antennas found $count violations but its report $report names no net"
    exit 1
  }
  return $names
}

set names [nets_over_rule $out/antenna_stage_before.rpt]
if {[llength $names] == 0} {
  puts "eco_antenna: no net over the antenna rule in $out/final.odb, nothing to do"
  exit 0
}
step "[llength $names] nets over the antenna rule: [join $names {, }]"

set route_args [list -output_drc $out/antenna_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(NUM_CORES)

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set attempts [expr {[info exists ::env(ECO_ANTENNA_ATTEMPTS)] ? $::env(ECO_ANTENNA_ATTEMPTS) : 3}]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco_antenna: FAIL no net $name in the database"
      exit 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
  set names [nets_over_rule $out/antenna_stage_$attempt.rpt]
  step "attempt $attempt: [llength $names] nets over the antenna rule afterwards[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
  if {[llength $names] == 0} {
    break
  }
}
if {[llength $names] > 0} {
  puts "eco_antenna: FAIL [llength $names] nets still over the antenna rule after $attempts attempts"
  exit 1
}
if {![design_is_routed]} {
  puts "eco_antenna: FAIL the design has unrouted nets"
  exit 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $out/final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
step "wrote $out/final.odb"
