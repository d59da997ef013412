include = ["signoff/grebe_auth_narrow.limits.toml", "signoff/grebe_auth_narrow.sources.toml"]
design = "designs/grebe_auth.json"

[vars]
port_views = "build/auth_port_narrow/results"

[files]
synth = "build/synth/grebe_auth/synth.v"
def = "build/grebe_auth_narrow/results/6_final.def"
gds = "build/grebe_auth_narrow/results/6_final.gds"

[power]
# Traffic phase of test=workload only: the bench's "installs took" line to its
# "traffic done" line, each cycle times the period (cycles 4130 and 8234 at 888 ps)
from_ns = 3667.4
to_ns = 7311.8

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "auth_port"
lef = "$port_views/auth_port.lef"
gds = "build/auth_port_narrow/results/6_final.gds"
lib = { slow = "$port_views/auth_port_slow.lib", typical = "$port_views/auth_port_typical.lib", fast = "$port_views/auth_port_fast.lib" }
report = "build/signoff/auth_port_narrow/report.json"

[[macro]]
name = "fakeram_256x64"

# The constraints bound the scan_en route by the memory clock latency of
# the narrow partition's views, not the strip's, from the folder of the
# views in use, so that CI's early check can read the views of its own
# placement
[[mode]]
name = "func"
sdc = ["constraints/grebe_auth.func.sdc"]
vars = { PORT_CLOCK_SLOW = "$port_views/auth_port_slow.clock" }

[[mode]]
name = "shift"
sdc = ["constraints/grebe_auth.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["ahb_burst*", "ahb_prot*", "ahb_mastlock", "ahb_trans[0]"]
reason = "the register slave ignores burst type, protection and lock, as the interface specifies, and takes a transfer on ahb_trans[1] alone, since BUSY is answered as IDLE; these AHB-Lite inputs reach no logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request", "u_cdc_handshake.acknowledge", "u_install_engine.busy", "u_cdc_handshake.core_in_reset"]
reason = "the handshake's request and acknowledge, the install engine's busy flag and the core reset's status bit, each a single register into a two-flop sync_2ff of the other clock (specification, top, crossing protocol)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2"]
reason = "the fabric reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.g_key[*].key_stored", "u_ahb_slave.access_port", "u_ahb_slave.access_index", "u_ahb_slave.access_kind"]
reason = "command words that the fabric side holds while its request is high; the core side takes them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.response_hold"]
reason = "response words that the core side holds until the request falls; the fabric side captures them only once the synchronized acknowledge is high"
