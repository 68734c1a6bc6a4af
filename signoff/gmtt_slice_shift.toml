# Gainsboro-MTT slice power in shift, with every chain toggling
include = "signoff/gmtt_slice.toml"

# The bench's shift power case, over its window after the longest chain has filled
[power]
mode = "shift"
workload = "+test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
