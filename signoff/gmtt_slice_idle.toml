# Gainsboro-MTT slice power with no requests
include = "signoff/gmtt_slice.toml"

# Idle window of the workload run
[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
