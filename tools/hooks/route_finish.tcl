# Markers left by the detailed route

# Mend them with the router's own finishing step, which returns the count that remains
if {$markers > 0} {
  set markers [finish_route]
}
