# markers that the detailed route left are mended by the router's own finishing pass
set remaining [finish_route]
puts "markers after finish_route: $remaining"
