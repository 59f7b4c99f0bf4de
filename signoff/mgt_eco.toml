# Top-level sign-off, ECO revision
include = ["signoff/mgt_eco.targets.toml", "signoff/mgt.limits.toml", "signoff/mgt.bumps.toml"]
design = "design.json"

# The top's checks read four partitions flat, so every tool gets twice its time.
patience = 2

# The ECO is proved equivalent to the frozen design's synthesized netlist.
[files]
synth = "build/mgt/results/asap7/mgt/base/1_2_yosys.v"
odb = "build/mgt/results/asap7/mgt/eco/6_final.odb"
gds = "build/mgt/results/asap7/mgt/eco/6_final.gds"

[frozen]
start = "build/mgt/results/asap7/mgt/base/6_final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mgt_eco.func.sdc"]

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
gds = "build/resolver_partition/results/asap7/resolver_partition/eco/6_final.gds"
report = "build/signoff/resolver_partition_eco/report.json"
lib = { slow = "build/resolver_partition/views/resolver_partition_slow.lib", typical = "build/resolver_partition/views/resolver_partition_typ.lib", fast = "build/resolver_partition/views/resolver_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Ports that the specification leaves to this level
[[timing.port]]
name = ["link_up*"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.04]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.04]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["lookup_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["mask_*"]
modes = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_status.captured"]
reason = "each link_up bit is captured at its pin in link_clk and then passes a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.u_sync.first_stage", "u_link_reset_core.u_sync.first_stage"]
reason = "the link reset pin is synchronized into each domain before it is used"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_config_reset.u_sync.first_stage"]
reason = "the core reset pin is synchronized before it is used"

# Hash bits that no resolver reads
[[allow]]
what = "unread_input"
names = [
  "lookup_hash[7]", "lookup_hash[8]", "lookup_hash[9]", "lookup_hash[10]", "lookup_hash[11]",
  "lookup_hash[19]", "lookup_hash[20]", "lookup_hash[21]", "lookup_hash[22]", "lookup_hash[23]",
  "lookup_hash[31]", "lookup_hash[32]", "lookup_hash[33]", "lookup_hash[34]", "lookup_hash[35]",
  "lookup_hash[43]", "lookup_hash[44]", "lookup_hash[45]", "lookup_hash[46]", "lookup_hash[47]",
]
reason = "a lookup carries a 12-bit flow hash, and a resolver takes the first link at or after its low seven bits, so bits 11 to 7 of each pipe are unread"

[[coverage.exclude]]
module = "config_decoder"
text = ["default: begin"]
reason = "the state register holds only the seven named states from reset on, so no input reaches the eighth code"
