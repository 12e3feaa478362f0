# Markers that the detailed route leaves are mended in place, without a new route.
puts "router markers left: [finish_route]"
