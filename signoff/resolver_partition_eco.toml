# Resolver partition sign-off, ECO revision
# The top alone meets the ECO's budgets, so the partition's ECO revision is its base database,
# signed off with the budgets that the top's change implies (signoff/resolver_partition_eco.targets.toml).
include = ["signoff/resolver_partition_eco.targets.toml", "signoff/resolver_partition.budgets.toml", "signoff/resolver_partition.limits.toml"]
design = "designs/resolver_partition.json"

[files]
synth = "build/resolver_partition/results/asap7/resolver_partition/base/1_2_yosys.v"
odb = "build/resolver_partition/results/asap7/resolver_partition/eco/6_final.odb"
gds = "build/resolver_partition/results/asap7/resolver_partition/eco/6_final.gds"

# The comparison starts from the base's final database as the flow wrote it in DEF: given the same
# .odb file as its start and its layout, the check refuses to run.
[frozen]
start = "build/resolver_partition/results/asap7/resolver_partition/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]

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
