# Power of the workload's accumulation stretch, from the first sample to the 27,136th, for the power breakdown
include = "signoff/sextans_ssb.toml"

[power]
from_ns = 8466.62
to_ns = 3541693.0
