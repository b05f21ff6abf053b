# Power of the workload's detect pass, from the accepted command to the pass end, for the power breakdown
include = "signoff/sextans_ssb.toml"

[power]
from_ns = 3656702.0
to_ns = 5584903.0
