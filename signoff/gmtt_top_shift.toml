# Gainsboro-MTT top power in shift, with every chain toggling
include = "signoff/gmtt_top.toml"

# The bench's shift power case, over its window after the longest chain has filled. Each slice counts with
# its own shift power, 59.14 mW from signoff/gmtt_slice_shift.toml on the slice of slice_route_3, instead
# of the functional run's; take it again when the slice changes.
[power]
mode = "shift"
workload = "+test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw = { gmtt_slice = 59.14 }
