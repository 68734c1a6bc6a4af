# Overflow from the router's own summary

# Read it from the summary line, which an incremental route prints without the congestion table
if {![regexp {exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow] && $overflow eq ""} {
  set overflow 0
}
