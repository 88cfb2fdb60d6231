source flow/pcc/setup.tcl

stage::open $build/route.odb $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# antennas on the routed wires
# Detailed routing moves wires away from the global routes that the first
# repair judged, so some nets break the rule again. Each round adds diodes
# and routes the changed nets.
set round 0
while {[set count [check_antennas -report_file $reports/antenna_eco_$round.txt]] > 0 && $round < 3} {
  puts "eco: antenna round $round, $count nets"
  repair_antennas
  stage::connect_supplies
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  incr round
}
puts "eco: antenna check after $round rounds, $count nets"

stage::save $build/eco.odb
