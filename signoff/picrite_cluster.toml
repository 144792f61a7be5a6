include = "signoff/picrite_cluster.limits.toml"
design = "designs/picrite_cluster.json"

[files]
synth = "build/picrite_cluster/1_synth.v"
odb = "build/picrite_cluster/6_final.odb"
gds = "build/picrite_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/picrite_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/picrite_cluster.sdc"]

[[macro]]
name = "fakeram7_256x32"

# The top's coefficient memory, which the partition's bench simulates around it
[[macro]]
name = "fakeram_256x128"

# Partition port budgets: the top's register reaches each pin within 75% of
# the period, and each output leaves its register in the remaining quarter.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.872]
output_ns = [0.0, 0.872]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

# The owner cluster field of an RGET steers the hub's read network; the
# partition takes the whole LSU slot so that every cluster sees one format.
[[allow]]
what = "unread_input"
names = ["slot_lsu[28]", "slot_lsu[29]"]
reason = "RGET owner cluster (rcl) is decoded in the hub, not in the partition"
