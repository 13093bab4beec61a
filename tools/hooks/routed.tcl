# markers that the detailed router left
puts "router markers left: [finish_route]"
puts "wiring faults: [check_wiring]"
