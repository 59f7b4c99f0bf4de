# Resolver partition sign-off
include = ["signoff/resolver_partition.budgets.toml", "signoff/resolver_partition.limits.toml"]
design = "designs/resolver_partition.json"

[files]
synth = "build/resolver_partition/results/asap7/resolver_partition/base/1_2_yosys.v"
odb = "build/resolver_partition/results/asap7/resolver_partition/base/6_final.odb"
gds = "build/resolver_partition/results/asap7/resolver_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/resolver_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/resolver_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The top's group table banks, which the top's testbench needs around the partition
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
