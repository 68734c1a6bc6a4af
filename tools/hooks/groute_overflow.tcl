# Overflow from the router's own summary

# Read it from the summary line, which an incremental route prints without the congestion table
# A route whose log holds neither gives no figure, and the stage stops rather than count it as none.
if {![regexp {exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow] && $overflow eq ""} {
  error "groute_overflow: the route log holds neither the congestion table nor the overflow summary"
}
