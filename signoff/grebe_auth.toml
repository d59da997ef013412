include = ["signoff/grebe_auth.limits.toml", "signoff/grebe_auth.sources.toml"]
design = "designs/grebe_auth.json"

[vars]
port_views = "build/auth_port/results"

[files]
synth = "build/synth/grebe_auth/synth.v"
def = "build/grebe_auth/results/6_final.def"
gds = "build/grebe_auth/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "auth_port"
lef = "$port_views/auth_port.lef"
gds = "build/auth_port/results/6_final.gds"
lib = { slow = "$port_views/auth_port_slow.lib", typical = "$port_views/auth_port_typical.lib", fast = "$port_views/auth_port_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/grebe_auth.func.sdc"]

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
