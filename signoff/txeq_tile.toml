# txeq_tile: one hardened tile, placed eight times by the top
include = "signoff/txeq_tile.limits.toml"
design = "designs/txeq_tile.json"

[files]
synth = "build/txeq_tile/synth.v"
def = "build/txeq_tile/final.def"
gds = "build/txeq_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_tile.shift.sdc"]

# Port budgets, from the top's floorplan (reasons in the constraints)

# Clock from the top's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

# Symbols and coefficient rows from the feeder strip just north of the tile
[[timing.port]]
name = ["sym_*", "coef_*"]
modes = ["func"]
input_ns = [0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"

# The top's one reset relay reaches all eight tiles
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"

# Neighbour windows across a channel of about 2 um
[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0.0, 0.170]
output_ns = [0.0, 0.763]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Codes to the serializers: the top's 360 ps and 10 ps of wire to its own pins
[[timing.port]]
name = ["code_*"]
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 4

# Scan ports, idle in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains to the top's west edge, in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional ports while the chains shift
[[timing.port]]
name = ["sym_*", "coef_*", "rst_n", "nbr_*", "code_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.763]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The flow swaps every flop for a scan flop and stitches the chains after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the placed tile"
