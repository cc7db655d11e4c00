# txeq_tile, 34 Gbps grade at 882 ps: one hardened tile, placed eight times by the grade's top
# The same RTL, bench, outline, pins and settings as the 32 Gbps grade's signoff/txeq_tile.toml;
# what differs is marked.
include = "signoff/txeq_tile_g34.limits.toml"
design = "designs/txeq_tile_g34.json"

[files]
synth = "build/txeq_tile_g34/synth.v"
def = "build/txeq_tile_g34/final.def"
gds = "build/txeq_tile_g34/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_tile_g34.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_tile_g34.shift.sdc"]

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

# Neighbour windows across a channel of about 2 um. Changed: a window must be at the side pin
# 150 ps after the clock, as in the 32 Gbps grade, which leaves 704 ps of the 882 ps cycle.
[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0.0, 0.170]
output_ns = [0.0, 0.704]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Codes to the serializers: the top's 360 ps and 10 ps of wire to its own pins
[[timing.port]]
name = ["code_*"]
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 4

# Scan ports, idle in the functional mode. Changed: the output budget is 59 ps shorter, with the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.411]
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

# Functional ports while the chains shift. Changed: the outputs keep the grade's functional budget.
[[timing.port]]
name = ["sym_*", "coef_*", "rst_n", "nbr_*", "code_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.704]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The flow swaps every flop for a scan flop and stitches the chains after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the placed tile"

# The top's M6 mesh (a VDD and VSS pair every 5.4 um) lands on every M5 strap of the tile, so each
# strap is fed where one of the 20 pairs over the tile crosses it.
[power]
mode = "func"
sources.VDD = [
  ["M5", 1.692, 2.7], ["M5", 1.692, 8.1], ["M5", 1.692, 13.5], ["M5", 1.692, 18.9], ["M5", 1.692, 24.3], ["M5", 1.692, 29.7], ["M5", 1.692, 35.1], ["M5", 1.692, 40.5], ["M5", 1.692, 45.9], ["M5", 1.692, 51.3], ["M5", 1.692, 56.7], ["M5", 1.692, 62.1], ["M5", 1.692, 67.5], ["M5", 1.692, 72.9], ["M5", 1.692, 78.3], ["M5", 1.692, 83.7], ["M5", 1.692, 89.1], ["M5", 1.692, 94.5], ["M5", 1.692, 99.9], ["M5", 1.692, 105.3],
  ["M5", 5.58, 2.7], ["M5", 5.58, 8.1], ["M5", 5.58, 13.5], ["M5", 5.58, 18.9], ["M5", 5.58, 24.3], ["M5", 5.58, 29.7], ["M5", 5.58, 35.1], ["M5", 5.58, 40.5], ["M5", 5.58, 45.9], ["M5", 5.58, 51.3], ["M5", 5.58, 56.7], ["M5", 5.58, 62.1], ["M5", 5.58, 67.5], ["M5", 5.58, 72.9], ["M5", 5.58, 78.3], ["M5", 5.58, 83.7], ["M5", 5.58, 89.1], ["M5", 5.58, 94.5], ["M5", 5.58, 99.9], ["M5", 5.58, 105.3],
  ["M5", 9.468, 2.7], ["M5", 9.468, 8.1], ["M5", 9.468, 13.5], ["M5", 9.468, 18.9], ["M5", 9.468, 24.3], ["M5", 9.468, 29.7], ["M5", 9.468, 35.1], ["M5", 9.468, 40.5], ["M5", 9.468, 45.9], ["M5", 9.468, 51.3], ["M5", 9.468, 56.7], ["M5", 9.468, 62.1], ["M5", 9.468, 67.5], ["M5", 9.468, 72.9], ["M5", 9.468, 78.3], ["M5", 9.468, 83.7], ["M5", 9.468, 89.1], ["M5", 9.468, 94.5], ["M5", 9.468, 99.9], ["M5", 9.468, 105.3],
  ["M5", 13.356, 2.7], ["M5", 13.356, 8.1], ["M5", 13.356, 13.5], ["M5", 13.356, 18.9], ["M5", 13.356, 24.3], ["M5", 13.356, 29.7], ["M5", 13.356, 35.1], ["M5", 13.356, 40.5], ["M5", 13.356, 45.9], ["M5", 13.356, 51.3], ["M5", 13.356, 56.7], ["M5", 13.356, 62.1], ["M5", 13.356, 67.5], ["M5", 13.356, 72.9], ["M5", 13.356, 78.3], ["M5", 13.356, 83.7], ["M5", 13.356, 89.1], ["M5", 13.356, 94.5], ["M5", 13.356, 99.9], ["M5", 13.356, 105.3],
  ["M5", 17.244, 2.7], ["M5", 17.244, 8.1], ["M5", 17.244, 13.5], ["M5", 17.244, 18.9], ["M5", 17.244, 24.3], ["M5", 17.244, 29.7], ["M5", 17.244, 35.1], ["M5", 17.244, 40.5], ["M5", 17.244, 45.9], ["M5", 17.244, 51.3], ["M5", 17.244, 56.7], ["M5", 17.244, 62.1], ["M5", 17.244, 67.5], ["M5", 17.244, 72.9], ["M5", 17.244, 78.3], ["M5", 17.244, 83.7], ["M5", 17.244, 89.1], ["M5", 17.244, 94.5], ["M5", 17.244, 99.9], ["M5", 17.244, 105.3],
  ["M5", 21.132, 2.7], ["M5", 21.132, 8.1], ["M5", 21.132, 13.5], ["M5", 21.132, 18.9], ["M5", 21.132, 24.3], ["M5", 21.132, 29.7], ["M5", 21.132, 35.1], ["M5", 21.132, 40.5], ["M5", 21.132, 45.9], ["M5", 21.132, 51.3], ["M5", 21.132, 56.7], ["M5", 21.132, 62.1], ["M5", 21.132, 67.5], ["M5", 21.132, 72.9], ["M5", 21.132, 78.3], ["M5", 21.132, 83.7], ["M5", 21.132, 89.1], ["M5", 21.132, 94.5], ["M5", 21.132, 99.9], ["M5", 21.132, 105.3],
  ["M5", 25.02, 2.7], ["M5", 25.02, 8.1], ["M5", 25.02, 13.5], ["M5", 25.02, 18.9], ["M5", 25.02, 24.3], ["M5", 25.02, 29.7], ["M5", 25.02, 35.1], ["M5", 25.02, 40.5], ["M5", 25.02, 45.9], ["M5", 25.02, 51.3], ["M5", 25.02, 56.7], ["M5", 25.02, 62.1], ["M5", 25.02, 67.5], ["M5", 25.02, 72.9], ["M5", 25.02, 78.3], ["M5", 25.02, 83.7], ["M5", 25.02, 89.1], ["M5", 25.02, 94.5], ["M5", 25.02, 99.9], ["M5", 25.02, 105.3],
  ["M5", 28.908, 2.7], ["M5", 28.908, 8.1], ["M5", 28.908, 13.5], ["M5", 28.908, 18.9], ["M5", 28.908, 24.3], ["M5", 28.908, 29.7], ["M5", 28.908, 35.1], ["M5", 28.908, 40.5], ["M5", 28.908, 45.9], ["M5", 28.908, 51.3], ["M5", 28.908, 56.7], ["M5", 28.908, 62.1], ["M5", 28.908, 67.5], ["M5", 28.908, 72.9], ["M5", 28.908, 78.3], ["M5", 28.908, 83.7], ["M5", 28.908, 89.1], ["M5", 28.908, 94.5], ["M5", 28.908, 99.9], ["M5", 28.908, 105.3],
  ["M5", 32.796, 2.7], ["M5", 32.796, 8.1], ["M5", 32.796, 13.5], ["M5", 32.796, 18.9], ["M5", 32.796, 24.3], ["M5", 32.796, 29.7], ["M5", 32.796, 35.1], ["M5", 32.796, 40.5], ["M5", 32.796, 45.9], ["M5", 32.796, 51.3], ["M5", 32.796, 56.7], ["M5", 32.796, 62.1], ["M5", 32.796, 67.5], ["M5", 32.796, 72.9], ["M5", 32.796, 78.3], ["M5", 32.796, 83.7], ["M5", 32.796, 89.1], ["M5", 32.796, 94.5], ["M5", 32.796, 99.9], ["M5", 32.796, 105.3],
  ["M5", 36.684, 2.7], ["M5", 36.684, 8.1], ["M5", 36.684, 13.5], ["M5", 36.684, 18.9], ["M5", 36.684, 24.3], ["M5", 36.684, 29.7], ["M5", 36.684, 35.1], ["M5", 36.684, 40.5], ["M5", 36.684, 45.9], ["M5", 36.684, 51.3], ["M5", 36.684, 56.7], ["M5", 36.684, 62.1], ["M5", 36.684, 67.5], ["M5", 36.684, 72.9], ["M5", 36.684, 78.3], ["M5", 36.684, 83.7], ["M5", 36.684, 89.1], ["M5", 36.684, 94.5], ["M5", 36.684, 99.9], ["M5", 36.684, 105.3],
  ["M5", 40.572, 2.7], ["M5", 40.572, 8.1], ["M5", 40.572, 13.5], ["M5", 40.572, 18.9], ["M5", 40.572, 24.3], ["M5", 40.572, 29.7], ["M5", 40.572, 35.1], ["M5", 40.572, 40.5], ["M5", 40.572, 45.9], ["M5", 40.572, 51.3], ["M5", 40.572, 56.7], ["M5", 40.572, 62.1], ["M5", 40.572, 67.5], ["M5", 40.572, 72.9], ["M5", 40.572, 78.3], ["M5", 40.572, 83.7], ["M5", 40.572, 89.1], ["M5", 40.572, 94.5], ["M5", 40.572, 99.9], ["M5", 40.572, 105.3],
  ["M5", 44.46, 2.7], ["M5", 44.46, 8.1], ["M5", 44.46, 13.5], ["M5", 44.46, 18.9], ["M5", 44.46, 24.3], ["M5", 44.46, 29.7], ["M5", 44.46, 35.1], ["M5", 44.46, 40.5], ["M5", 44.46, 45.9], ["M5", 44.46, 51.3], ["M5", 44.46, 56.7], ["M5", 44.46, 62.1], ["M5", 44.46, 67.5], ["M5", 44.46, 72.9], ["M5", 44.46, 78.3], ["M5", 44.46, 83.7], ["M5", 44.46, 89.1], ["M5", 44.46, 94.5], ["M5", 44.46, 99.9], ["M5", 44.46, 105.3],
  ["M5", 48.348, 2.7], ["M5", 48.348, 8.1], ["M5", 48.348, 13.5], ["M5", 48.348, 18.9], ["M5", 48.348, 24.3], ["M5", 48.348, 29.7], ["M5", 48.348, 35.1], ["M5", 48.348, 40.5], ["M5", 48.348, 45.9], ["M5", 48.348, 51.3], ["M5", 48.348, 56.7], ["M5", 48.348, 62.1], ["M5", 48.348, 67.5], ["M5", 48.348, 72.9], ["M5", 48.348, 78.3], ["M5", 48.348, 83.7], ["M5", 48.348, 89.1], ["M5", 48.348, 94.5], ["M5", 48.348, 99.9], ["M5", 48.348, 105.3],
  ["M5", 52.236, 2.7], ["M5", 52.236, 8.1], ["M5", 52.236, 13.5], ["M5", 52.236, 18.9], ["M5", 52.236, 24.3], ["M5", 52.236, 29.7], ["M5", 52.236, 35.1], ["M5", 52.236, 40.5], ["M5", 52.236, 45.9], ["M5", 52.236, 51.3], ["M5", 52.236, 56.7], ["M5", 52.236, 62.1], ["M5", 52.236, 67.5], ["M5", 52.236, 72.9], ["M5", 52.236, 78.3], ["M5", 52.236, 83.7], ["M5", 52.236, 89.1], ["M5", 52.236, 94.5], ["M5", 52.236, 99.9], ["M5", 52.236, 105.3],
]
sources.VSS = [
  ["M5", 1.5, 3.084], ["M5", 1.5, 8.484], ["M5", 1.5, 13.884], ["M5", 1.5, 19.284], ["M5", 1.5, 24.684], ["M5", 1.5, 30.084], ["M5", 1.5, 35.484], ["M5", 1.5, 40.884], ["M5", 1.5, 46.284], ["M5", 1.5, 51.684], ["M5", 1.5, 57.084], ["M5", 1.5, 62.484], ["M5", 1.5, 67.884], ["M5", 1.5, 73.284], ["M5", 1.5, 78.684], ["M5", 1.5, 84.084], ["M5", 1.5, 89.484], ["M5", 1.5, 94.884], ["M5", 1.5, 100.284], ["M5", 1.5, 105.684],
  ["M5", 5.388, 3.084], ["M5", 5.388, 8.484], ["M5", 5.388, 13.884], ["M5", 5.388, 19.284], ["M5", 5.388, 24.684], ["M5", 5.388, 30.084], ["M5", 5.388, 35.484], ["M5", 5.388, 40.884], ["M5", 5.388, 46.284], ["M5", 5.388, 51.684], ["M5", 5.388, 57.084], ["M5", 5.388, 62.484], ["M5", 5.388, 67.884], ["M5", 5.388, 73.284], ["M5", 5.388, 78.684], ["M5", 5.388, 84.084], ["M5", 5.388, 89.484], ["M5", 5.388, 94.884], ["M5", 5.388, 100.284], ["M5", 5.388, 105.684],
  ["M5", 9.276, 3.084], ["M5", 9.276, 8.484], ["M5", 9.276, 13.884], ["M5", 9.276, 19.284], ["M5", 9.276, 24.684], ["M5", 9.276, 30.084], ["M5", 9.276, 35.484], ["M5", 9.276, 40.884], ["M5", 9.276, 46.284], ["M5", 9.276, 51.684], ["M5", 9.276, 57.084], ["M5", 9.276, 62.484], ["M5", 9.276, 67.884], ["M5", 9.276, 73.284], ["M5", 9.276, 78.684], ["M5", 9.276, 84.084], ["M5", 9.276, 89.484], ["M5", 9.276, 94.884], ["M5", 9.276, 100.284], ["M5", 9.276, 105.684],
  ["M5", 13.164, 3.084], ["M5", 13.164, 8.484], ["M5", 13.164, 13.884], ["M5", 13.164, 19.284], ["M5", 13.164, 24.684], ["M5", 13.164, 30.084], ["M5", 13.164, 35.484], ["M5", 13.164, 40.884], ["M5", 13.164, 46.284], ["M5", 13.164, 51.684], ["M5", 13.164, 57.084], ["M5", 13.164, 62.484], ["M5", 13.164, 67.884], ["M5", 13.164, 73.284], ["M5", 13.164, 78.684], ["M5", 13.164, 84.084], ["M5", 13.164, 89.484], ["M5", 13.164, 94.884], ["M5", 13.164, 100.284], ["M5", 13.164, 105.684],
  ["M5", 17.052, 3.084], ["M5", 17.052, 8.484], ["M5", 17.052, 13.884], ["M5", 17.052, 19.284], ["M5", 17.052, 24.684], ["M5", 17.052, 30.084], ["M5", 17.052, 35.484], ["M5", 17.052, 40.884], ["M5", 17.052, 46.284], ["M5", 17.052, 51.684], ["M5", 17.052, 57.084], ["M5", 17.052, 62.484], ["M5", 17.052, 67.884], ["M5", 17.052, 73.284], ["M5", 17.052, 78.684], ["M5", 17.052, 84.084], ["M5", 17.052, 89.484], ["M5", 17.052, 94.884], ["M5", 17.052, 100.284], ["M5", 17.052, 105.684],
  ["M5", 20.94, 3.084], ["M5", 20.94, 8.484], ["M5", 20.94, 13.884], ["M5", 20.94, 19.284], ["M5", 20.94, 24.684], ["M5", 20.94, 30.084], ["M5", 20.94, 35.484], ["M5", 20.94, 40.884], ["M5", 20.94, 46.284], ["M5", 20.94, 51.684], ["M5", 20.94, 57.084], ["M5", 20.94, 62.484], ["M5", 20.94, 67.884], ["M5", 20.94, 73.284], ["M5", 20.94, 78.684], ["M5", 20.94, 84.084], ["M5", 20.94, 89.484], ["M5", 20.94, 94.884], ["M5", 20.94, 100.284], ["M5", 20.94, 105.684],
  ["M5", 24.828, 3.084], ["M5", 24.828, 8.484], ["M5", 24.828, 13.884], ["M5", 24.828, 19.284], ["M5", 24.828, 24.684], ["M5", 24.828, 30.084], ["M5", 24.828, 35.484], ["M5", 24.828, 40.884], ["M5", 24.828, 46.284], ["M5", 24.828, 51.684], ["M5", 24.828, 57.084], ["M5", 24.828, 62.484], ["M5", 24.828, 67.884], ["M5", 24.828, 73.284], ["M5", 24.828, 78.684], ["M5", 24.828, 84.084], ["M5", 24.828, 89.484], ["M5", 24.828, 94.884], ["M5", 24.828, 100.284], ["M5", 24.828, 105.684],
  ["M5", 28.716, 3.084], ["M5", 28.716, 8.484], ["M5", 28.716, 13.884], ["M5", 28.716, 19.284], ["M5", 28.716, 24.684], ["M5", 28.716, 30.084], ["M5", 28.716, 35.484], ["M5", 28.716, 40.884], ["M5", 28.716, 46.284], ["M5", 28.716, 51.684], ["M5", 28.716, 57.084], ["M5", 28.716, 62.484], ["M5", 28.716, 67.884], ["M5", 28.716, 73.284], ["M5", 28.716, 78.684], ["M5", 28.716, 84.084], ["M5", 28.716, 89.484], ["M5", 28.716, 94.884], ["M5", 28.716, 100.284], ["M5", 28.716, 105.684],
  ["M5", 32.604, 3.084], ["M5", 32.604, 8.484], ["M5", 32.604, 13.884], ["M5", 32.604, 19.284], ["M5", 32.604, 24.684], ["M5", 32.604, 30.084], ["M5", 32.604, 35.484], ["M5", 32.604, 40.884], ["M5", 32.604, 46.284], ["M5", 32.604, 51.684], ["M5", 32.604, 57.084], ["M5", 32.604, 62.484], ["M5", 32.604, 67.884], ["M5", 32.604, 73.284], ["M5", 32.604, 78.684], ["M5", 32.604, 84.084], ["M5", 32.604, 89.484], ["M5", 32.604, 94.884], ["M5", 32.604, 100.284], ["M5", 32.604, 105.684],
  ["M5", 36.492, 3.084], ["M5", 36.492, 8.484], ["M5", 36.492, 13.884], ["M5", 36.492, 19.284], ["M5", 36.492, 24.684], ["M5", 36.492, 30.084], ["M5", 36.492, 35.484], ["M5", 36.492, 40.884], ["M5", 36.492, 46.284], ["M5", 36.492, 51.684], ["M5", 36.492, 57.084], ["M5", 36.492, 62.484], ["M5", 36.492, 67.884], ["M5", 36.492, 73.284], ["M5", 36.492, 78.684], ["M5", 36.492, 84.084], ["M5", 36.492, 89.484], ["M5", 36.492, 94.884], ["M5", 36.492, 100.284], ["M5", 36.492, 105.684],
  ["M5", 40.38, 3.084], ["M5", 40.38, 8.484], ["M5", 40.38, 13.884], ["M5", 40.38, 19.284], ["M5", 40.38, 24.684], ["M5", 40.38, 30.084], ["M5", 40.38, 35.484], ["M5", 40.38, 40.884], ["M5", 40.38, 46.284], ["M5", 40.38, 51.684], ["M5", 40.38, 57.084], ["M5", 40.38, 62.484], ["M5", 40.38, 67.884], ["M5", 40.38, 73.284], ["M5", 40.38, 78.684], ["M5", 40.38, 84.084], ["M5", 40.38, 89.484], ["M5", 40.38, 94.884], ["M5", 40.38, 100.284], ["M5", 40.38, 105.684],
  ["M5", 44.268, 3.084], ["M5", 44.268, 8.484], ["M5", 44.268, 13.884], ["M5", 44.268, 19.284], ["M5", 44.268, 24.684], ["M5", 44.268, 30.084], ["M5", 44.268, 35.484], ["M5", 44.268, 40.884], ["M5", 44.268, 46.284], ["M5", 44.268, 51.684], ["M5", 44.268, 57.084], ["M5", 44.268, 62.484], ["M5", 44.268, 67.884], ["M5", 44.268, 73.284], ["M5", 44.268, 78.684], ["M5", 44.268, 84.084], ["M5", 44.268, 89.484], ["M5", 44.268, 94.884], ["M5", 44.268, 100.284], ["M5", 44.268, 105.684],
  ["M5", 48.156, 3.084], ["M5", 48.156, 8.484], ["M5", 48.156, 13.884], ["M5", 48.156, 19.284], ["M5", 48.156, 24.684], ["M5", 48.156, 30.084], ["M5", 48.156, 35.484], ["M5", 48.156, 40.884], ["M5", 48.156, 46.284], ["M5", 48.156, 51.684], ["M5", 48.156, 57.084], ["M5", 48.156, 62.484], ["M5", 48.156, 67.884], ["M5", 48.156, 73.284], ["M5", 48.156, 78.684], ["M5", 48.156, 84.084], ["M5", 48.156, 89.484], ["M5", 48.156, 94.884], ["M5", 48.156, 100.284], ["M5", 48.156, 105.684],
  ["M5", 52.044, 3.084], ["M5", 52.044, 8.484], ["M5", 52.044, 13.884], ["M5", 52.044, 19.284], ["M5", 52.044, 24.684], ["M5", 52.044, 30.084], ["M5", 52.044, 35.484], ["M5", 52.044, 40.884], ["M5", 52.044, 46.284], ["M5", 52.044, 51.684], ["M5", 52.044, 57.084], ["M5", 52.044, 62.484], ["M5", 52.044, 67.884], ["M5", 52.044, 73.284], ["M5", 52.044, 78.684], ["M5", 52.044, 84.084], ["M5", 52.044, 89.484], ["M5", 52.044, 94.884], ["M5", 52.044, 100.284], ["M5", 52.044, 105.684],
]

# New in the grade: the outline, the ports, the pins and their order are the 32 Gbps grade's tile's,
# as make builds it from the same checkout
[frozen]
start = "build/txeq_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is the same tile at a shorter period: its outline and pins are those of the base grade, so that both grades' tops place it alike"

# Views for the level above and for test, as make handoff packages them
[[rebuilt]]
committed = "views/g34/txeq_tile.lef"
built = "build/handoff_g34/txeq_tile_g34/txeq_tile.lef"

[[rebuilt]]
committed = "views/g34/txeq_tile.scan.txt"
built = "build/handoff_g34/txeq_tile_g34/txeq_tile.scan.txt"

[[rebuilt]]
committed = "views/g34/txeq_tile_*.lib"
built = "build/handoff_g34/txeq_tile_g34/txeq_tile_*.lib"
