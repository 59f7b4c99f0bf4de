# Top-level sign-off
include = "signoff/mgt.limits.toml"
design = "design.json"

[files]
synth = "build/mgt/results/asap7/mgt/base/1_2_yosys.v"
odb = "build/mgt/results/asap7/mgt/base/6_final.odb"
gds = "build/mgt/results/asap7/mgt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mgt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "resolver_partition"
lef = "build/resolver_partition/views/resolver_partition.lef"
gds = "build/resolver_partition/results/asap7/resolver_partition/base/6_final.gds"
lib = { slow = "build/resolver_partition/views/resolver_partition_slow.lib", fast = "build/resolver_partition/views/resolver_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
