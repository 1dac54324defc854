# Piedmont-RFPWM sign-off configuration

include = "signoff/piedmont.limits.toml"
design = "design.json"

# SRAM simulation models of the project's own
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Power from the sustained stream of the workload run, LUT loading left out
[power]
workload = "test=workload,seed=1"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
