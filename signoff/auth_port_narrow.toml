include = ["signoff/auth_port_narrow.limits.toml", "constraints/auth_port.ports.toml"]
design = "designs/auth_port.json"

[files]
synth = "build/synth/auth_port/synth.v"
def = "build/auth_port_narrow/results/6_final.def"
gds = "build/auth_port_narrow/results/6_final.gds"

[power]
# Traffic phase of test=workload only: the bench's "installs took" line to its
# "traffic done" line, each cycle times the period (cycles 4130 and 8234 at 888 ps)
from_ns = 3667.4
to_ns = 7311.8

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/auth_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/auth_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come synchronized and held inactive in test from the top, and its clock gates take scan_en, so test_mode reaches no logic here; the port keeps the partition's test interface the same as the top's"
