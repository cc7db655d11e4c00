# ECO 1 on release 1.1's top: per-pin adaptation hold and rail flags
# The same locked limits as the top. The design and bench are the patched copies that make writes
# under build/txeq_eco1/source, the tile is release 1.1's, and the layout starts from release 1.1's
# routed top as make rebuilds it.
include = "signoff/txeq.limits.toml"
design = "eco/design.json"
name = "txeq_eco1"
patience = 3

[files]
synth = "build/txeq_eco1/synth.v"
def = "build/txeq_eco1/eco1.def"
gds = "build/txeq_eco1/eco1.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq.shift.sdc"]

# History SRAMs and the accumulator register file, with the patched models (the SRAM's read follows
# the platform's model)
[[macro]]
name = "fakeram_256x128"
model = ["build/txeq_eco1/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/txeq_eco1/source/models/fakeregfile_128x64.sv"]

# Release 1.1's tile, placed eight times
[[macro]]
name = "txeq_tile"
lef = "build/txeq_tile/views/txeq_tile.lef"
gds = "build/txeq_tile/final.gds"
lib = { slow = "build/txeq_tile/views/txeq_tile_SS.lib", typical = "build/txeq_tile/views/txeq_tile_TT.lib", fast = "build/txeq_tile/views/txeq_tile_FF.lib" }

# Port budgets that the limits leave open, as constrained in constraints/txeq.func.sdc and
# constraints/txeq.shift.sdc. Every input comes from a register through a small buffer.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# The core reset comes from the memory controller with the symbols
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"

# The AXI clock phase leaves a clk register in the clock generation block beside the east edge
[[timing.port]]
name = ["aclk_en"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

# bc_ready runs back along the route of the back-channel inputs
[[timing.port]]
name = ["bc_*"]
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# The master samples the slave's outputs at the next aclk edge
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# One flop input of the abutting serializer and a few microns of wire
[[timing.port]]
name = ["code_*"]
modes = ["func"]
load_ff = 1.5

# The scan ports hold still in the functional mode, so the chains get most of the cycle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In shift the tester drives and samples every port on the 5 ns clock, half the period each side
[[timing.port]]
name = ["code_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 1.5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The register block ignores the protection bits, and no register or accumulator is wider than
# 16 bits, so the write data above bit 15 is never stored. Bits 9 to 15, unread in release 1.1, are
# read by the hold and rail registers.
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AXI4-Lite protection is unused, and every writable field is at most 16 bits wide"

# The flow swaps every flop for a scan flop and stitches the chains to these ports; the ECO's new
# flops join the same chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the placed design and by the ECO"

# Supply feed points where the chip's M8 straps, 21.6 um apart, cross the M7 mesh
# (written by scripts/power_sources.py from the top's floorplan DEF)
[power]
mode = "func"
sources.VDD = [
  ["M7", 3.752, 10.8], ["M7", 3.752, 32.4], ["M7", 3.752, 54.0], ["M7", 3.752, 75.6],
  ["M7", 3.752, 97.2], ["M7", 3.752, 118.8], ["M7", 3.752, 140.4], ["M7", 3.752, 162.0],
  ["M7", 3.752, 183.6], ["M7", 3.752, 205.2], ["M7", 14.552, 10.8], ["M7", 14.552, 32.4],
  ["M7", 14.552, 54.0], ["M7", 14.552, 75.6], ["M7", 14.552, 97.2], ["M7", 14.552, 118.8],
  ["M7", 14.552, 140.4], ["M7", 14.552, 162.0], ["M7", 14.552, 183.6], ["M7", 14.552, 205.2],
  ["M7", 25.352, 10.8], ["M7", 25.352, 32.4], ["M7", 25.352, 54.0], ["M7", 25.352, 75.6],
  ["M7", 25.352, 97.2], ["M7", 25.352, 118.8], ["M7", 25.352, 140.4], ["M7", 25.352, 162.0],
  ["M7", 25.352, 183.6], ["M7", 25.352, 205.2], ["M7", 36.152, 10.8], ["M7", 36.152, 32.4],
  ["M7", 36.152, 54.0], ["M7", 36.152, 75.6], ["M7", 36.152, 97.2], ["M7", 36.152, 118.8],
  ["M7", 36.152, 140.4], ["M7", 36.152, 162.0], ["M7", 36.152, 183.6], ["M7", 36.152, 205.2],
  ["M7", 46.952, 10.8], ["M7", 46.952, 32.4], ["M7", 46.952, 54.0], ["M7", 46.952, 75.6],
  ["M7", 46.952, 97.2], ["M7", 46.952, 118.8], ["M7", 46.952, 140.4], ["M7", 46.952, 162.0],
  ["M7", 46.952, 183.6], ["M7", 46.952, 205.2], ["M7", 57.752, 10.8], ["M7", 57.752, 32.4],
  ["M7", 57.752, 54.0], ["M7", 57.752, 75.6], ["M7", 57.752, 97.2], ["M7", 57.752, 118.8],
  ["M7", 57.752, 140.4], ["M7", 57.752, 162.0], ["M7", 57.752, 183.6], ["M7", 57.752, 205.2],
  ["M7", 68.552, 10.8], ["M7", 68.552, 32.4], ["M7", 68.552, 54.0], ["M7", 68.552, 75.6],
  ["M7", 68.552, 97.2], ["M7", 68.552, 118.8], ["M7", 68.552, 140.4], ["M7", 68.552, 162.0],
  ["M7", 68.552, 183.6], ["M7", 68.552, 205.2], ["M7", 79.352, 10.8], ["M7", 79.352, 32.4],
  ["M7", 79.352, 54.0], ["M7", 79.352, 75.6], ["M7", 79.352, 97.2], ["M7", 79.352, 118.8],
  ["M7", 79.352, 140.4], ["M7", 79.352, 162.0], ["M7", 79.352, 183.6], ["M7", 79.352, 205.2],
  ["M7", 90.152, 10.8], ["M7", 90.152, 32.4], ["M7", 90.152, 54.0], ["M7", 90.152, 75.6],
  ["M7", 90.152, 97.2], ["M7", 90.152, 118.8], ["M7", 90.152, 140.4], ["M7", 90.152, 162.0],
  ["M7", 90.152, 183.6], ["M7", 90.152, 205.2], ["M7", 100.952, 10.8], ["M7", 100.952, 32.4],
  ["M7", 100.952, 54.0], ["M7", 100.952, 75.6], ["M7", 100.952, 97.2], ["M7", 100.952, 118.8],
  ["M7", 100.952, 140.4], ["M7", 100.952, 162.0], ["M7", 100.952, 183.6], ["M7", 100.952, 205.2],
  ["M7", 111.752, 10.8], ["M7", 111.752, 32.4], ["M7", 111.752, 54.0], ["M7", 111.752, 75.6],
  ["M7", 111.752, 97.2], ["M7", 111.752, 118.8], ["M7", 111.752, 140.4], ["M7", 111.752, 162.0],
  ["M7", 111.752, 183.6], ["M7", 111.752, 205.2], ["M7", 122.552, 10.8], ["M7", 122.552, 32.4],
  ["M7", 122.552, 54.0], ["M7", 122.552, 75.6], ["M7", 122.552, 97.2], ["M7", 122.552, 118.8],
  ["M7", 122.552, 140.4], ["M7", 122.552, 162.0], ["M7", 122.552, 183.6], ["M7", 122.552, 205.2],
  ["M7", 133.352, 10.8], ["M7", 133.352, 32.4], ["M7", 133.352, 54.0], ["M7", 133.352, 75.6],
  ["M7", 133.352, 97.2], ["M7", 133.352, 118.8], ["M7", 133.352, 140.4], ["M7", 133.352, 162.0],
  ["M7", 133.352, 183.6], ["M7", 133.352, 205.2], ["M7", 144.152, 10.8], ["M7", 144.152, 32.4],
  ["M7", 144.152, 54.0], ["M7", 144.152, 75.6], ["M7", 144.152, 97.2], ["M7", 154.952, 10.8],
  ["M7", 154.952, 32.4], ["M7", 154.952, 54.0], ["M7", 154.952, 75.6], ["M7", 154.952, 97.2],
  ["M7", 165.752, 10.8], ["M7", 165.752, 32.4], ["M7", 165.752, 54.0], ["M7", 165.752, 75.6],
  ["M7", 165.752, 97.2], ["M7", 176.552, 10.8], ["M7", 176.552, 32.4], ["M7", 176.552, 54.0],
  ["M7", 176.552, 75.6], ["M7", 176.552, 97.2], ["M7", 187.352, 10.8], ["M7", 187.352, 32.4],
  ["M7", 187.352, 54.0], ["M7", 187.352, 75.6], ["M7", 187.352, 97.2], ["M7", 198.152, 10.8],
  ["M7", 198.152, 32.4], ["M7", 198.152, 54.0], ["M7", 198.152, 75.6], ["M7", 198.152, 97.2],
  ["M7", 208.952, 10.8], ["M7", 208.952, 32.4], ["M7", 208.952, 54.0], ["M7", 208.952, 75.6],
  ["M7", 208.952, 97.2], ["M7", 219.752, 10.8], ["M7", 219.752, 32.4], ["M7", 219.752, 54.0],
  ["M7", 219.752, 75.6], ["M7", 219.752, 97.2], ["M7", 230.552, 10.8], ["M7", 230.552, 32.4],
  ["M7", 230.552, 54.0], ["M7", 230.552, 75.6], ["M7", 230.552, 97.2], ["M7", 241.352, 10.8],
  ["M7", 241.352, 32.4], ["M7", 241.352, 54.0], ["M7", 241.352, 75.6], ["M7", 241.352, 97.2],
  ["M7", 252.152, 10.8], ["M7", 252.152, 32.4], ["M7", 252.152, 54.0], ["M7", 252.152, 75.6],
  ["M7", 252.152, 97.2], ["M7", 262.952, 10.8], ["M7", 262.952, 32.4], ["M7", 262.952, 54.0],
  ["M7", 262.952, 75.6], ["M7", 262.952, 97.2], ["M7", 273.752, 10.8], ["M7", 273.752, 32.4],
  ["M7", 273.752, 54.0], ["M7", 273.752, 75.6], ["M7", 273.752, 97.2], ["M7", 284.552, 10.8],
  ["M7", 284.552, 32.4], ["M7", 284.552, 54.0], ["M7", 284.552, 75.6], ["M7", 284.552, 97.2],
  ["M7", 295.352, 10.8], ["M7", 295.352, 32.4], ["M7", 295.352, 54.0], ["M7", 295.352, 75.6],
  ["M7", 295.352, 97.2], ["M7", 306.152, 10.8], ["M7", 306.152, 32.4], ["M7", 306.152, 54.0],
  ["M7", 306.152, 75.6], ["M7", 306.152, 97.2], ["M7", 316.952, 10.8], ["M7", 316.952, 32.4],
  ["M7", 316.952, 54.0], ["M7", 316.952, 75.6], ["M7", 316.952, 97.2], ["M7", 327.752, 10.8],
  ["M7", 327.752, 32.4], ["M7", 327.752, 54.0], ["M7", 327.752, 75.6], ["M7", 327.752, 97.2],
  ["M7", 338.552, 10.8], ["M7", 338.552, 32.4], ["M7", 338.552, 54.0], ["M7", 338.552, 75.6],
  ["M7", 338.552, 97.2], ["M7", 349.352, 10.8], ["M7", 349.352, 32.4], ["M7", 349.352, 54.0],
  ["M7", 349.352, 75.6], ["M7", 349.352, 97.2], ["M7", 360.152, 10.8], ["M7", 360.152, 32.4],
  ["M7", 360.152, 54.0], ["M7", 360.152, 75.6], ["M7", 360.152, 97.2], ["M7", 370.952, 10.8],
  ["M7", 370.952, 32.4], ["M7", 370.952, 54.0], ["M7", 370.952, 75.6], ["M7", 370.952, 97.2],
  ["M7", 381.752, 10.8], ["M7", 381.752, 32.4], ["M7", 381.752, 54.0], ["M7", 381.752, 75.6],
  ["M7", 381.752, 97.2], ["M7", 392.552, 10.8], ["M7", 392.552, 32.4], ["M7", 392.552, 54.0],
  ["M7", 392.552, 75.6], ["M7", 392.552, 97.2], ["M7", 403.352, 10.8], ["M7", 403.352, 32.4],
  ["M7", 403.352, 54.0], ["M7", 403.352, 75.6], ["M7", 403.352, 97.2], ["M7", 414.152, 10.8],
  ["M7", 414.152, 32.4], ["M7", 414.152, 54.0], ["M7", 414.152, 75.6], ["M7", 414.152, 97.2],
  ["M7", 424.952, 10.8], ["M7", 424.952, 32.4], ["M7", 424.952, 54.0], ["M7", 424.952, 75.6],
  ["M7", 424.952, 97.2], ["M7", 435.752, 10.8], ["M7", 435.752, 32.4], ["M7", 435.752, 54.0],
  ["M7", 435.752, 75.6], ["M7", 435.752, 97.2],
]
sources.VSS = [
  ["M7", 3.080, 10.8], ["M7", 3.080, 32.4], ["M7", 3.080, 54.0], ["M7", 3.080, 75.6],
  ["M7", 3.080, 97.2], ["M7", 3.080, 118.8], ["M7", 3.080, 140.4], ["M7", 3.080, 162.0],
  ["M7", 3.080, 183.6], ["M7", 3.080, 205.2], ["M7", 13.880, 10.8], ["M7", 13.880, 32.4],
  ["M7", 13.880, 54.0], ["M7", 13.880, 75.6], ["M7", 13.880, 97.2], ["M7", 13.880, 118.8],
  ["M7", 13.880, 140.4], ["M7", 13.880, 162.0], ["M7", 13.880, 183.6], ["M7", 13.880, 205.2],
  ["M7", 24.680, 10.8], ["M7", 24.680, 32.4], ["M7", 24.680, 54.0], ["M7", 24.680, 75.6],
  ["M7", 24.680, 97.2], ["M7", 24.680, 118.8], ["M7", 24.680, 140.4], ["M7", 24.680, 162.0],
  ["M7", 24.680, 183.6], ["M7", 24.680, 205.2], ["M7", 35.480, 10.8], ["M7", 35.480, 32.4],
  ["M7", 35.480, 54.0], ["M7", 35.480, 75.6], ["M7", 35.480, 97.2], ["M7", 35.480, 118.8],
  ["M7", 35.480, 140.4], ["M7", 35.480, 162.0], ["M7", 35.480, 183.6], ["M7", 35.480, 205.2],
  ["M7", 46.280, 10.8], ["M7", 46.280, 32.4], ["M7", 46.280, 54.0], ["M7", 46.280, 75.6],
  ["M7", 46.280, 97.2], ["M7", 46.280, 118.8], ["M7", 46.280, 140.4], ["M7", 46.280, 162.0],
  ["M7", 46.280, 183.6], ["M7", 46.280, 205.2], ["M7", 57.080, 10.8], ["M7", 57.080, 32.4],
  ["M7", 57.080, 54.0], ["M7", 57.080, 75.6], ["M7", 57.080, 97.2], ["M7", 57.080, 118.8],
  ["M7", 57.080, 140.4], ["M7", 57.080, 162.0], ["M7", 57.080, 183.6], ["M7", 57.080, 205.2],
  ["M7", 67.880, 10.8], ["M7", 67.880, 32.4], ["M7", 67.880, 54.0], ["M7", 67.880, 75.6],
  ["M7", 67.880, 97.2], ["M7", 67.880, 118.8], ["M7", 67.880, 140.4], ["M7", 67.880, 162.0],
  ["M7", 67.880, 183.6], ["M7", 67.880, 205.2], ["M7", 78.680, 10.8], ["M7", 78.680, 32.4],
  ["M7", 78.680, 54.0], ["M7", 78.680, 75.6], ["M7", 78.680, 97.2], ["M7", 78.680, 118.8],
  ["M7", 78.680, 140.4], ["M7", 78.680, 162.0], ["M7", 78.680, 183.6], ["M7", 78.680, 205.2],
  ["M7", 89.480, 10.8], ["M7", 89.480, 32.4], ["M7", 89.480, 54.0], ["M7", 89.480, 75.6],
  ["M7", 89.480, 97.2], ["M7", 89.480, 118.8], ["M7", 89.480, 140.4], ["M7", 89.480, 162.0],
  ["M7", 89.480, 183.6], ["M7", 89.480, 205.2], ["M7", 100.280, 10.8], ["M7", 100.280, 32.4],
  ["M7", 100.280, 54.0], ["M7", 100.280, 75.6], ["M7", 100.280, 97.2], ["M7", 100.280, 118.8],
  ["M7", 100.280, 140.4], ["M7", 100.280, 162.0], ["M7", 100.280, 183.6], ["M7", 100.280, 205.2],
  ["M7", 111.080, 10.8], ["M7", 111.080, 32.4], ["M7", 111.080, 54.0], ["M7", 111.080, 75.6],
  ["M7", 111.080, 97.2], ["M7", 111.080, 118.8], ["M7", 111.080, 140.4], ["M7", 111.080, 162.0],
  ["M7", 111.080, 183.6], ["M7", 111.080, 205.2], ["M7", 121.880, 10.8], ["M7", 121.880, 32.4],
  ["M7", 121.880, 54.0], ["M7", 121.880, 75.6], ["M7", 121.880, 97.2], ["M7", 121.880, 118.8],
  ["M7", 121.880, 140.4], ["M7", 121.880, 162.0], ["M7", 121.880, 183.6], ["M7", 121.880, 205.2],
  ["M7", 132.680, 10.8], ["M7", 132.680, 32.4], ["M7", 132.680, 54.0], ["M7", 132.680, 75.6],
  ["M7", 132.680, 97.2], ["M7", 132.680, 118.8], ["M7", 132.680, 140.4], ["M7", 132.680, 162.0],
  ["M7", 132.680, 183.6], ["M7", 132.680, 205.2], ["M7", 143.480, 10.8], ["M7", 143.480, 32.4],
  ["M7", 143.480, 54.0], ["M7", 143.480, 75.6], ["M7", 143.480, 97.2], ["M7", 154.280, 10.8],
  ["M7", 154.280, 32.4], ["M7", 154.280, 54.0], ["M7", 154.280, 75.6], ["M7", 154.280, 97.2],
  ["M7", 165.080, 10.8], ["M7", 165.080, 32.4], ["M7", 165.080, 54.0], ["M7", 165.080, 75.6],
  ["M7", 165.080, 97.2], ["M7", 175.880, 10.8], ["M7", 175.880, 32.4], ["M7", 175.880, 54.0],
  ["M7", 175.880, 75.6], ["M7", 175.880, 97.2], ["M7", 186.680, 10.8], ["M7", 186.680, 32.4],
  ["M7", 186.680, 54.0], ["M7", 186.680, 75.6], ["M7", 186.680, 97.2], ["M7", 197.480, 10.8],
  ["M7", 197.480, 32.4], ["M7", 197.480, 54.0], ["M7", 197.480, 75.6], ["M7", 197.480, 97.2],
  ["M7", 208.280, 10.8], ["M7", 208.280, 32.4], ["M7", 208.280, 54.0], ["M7", 208.280, 75.6],
  ["M7", 208.280, 97.2], ["M7", 219.080, 10.8], ["M7", 219.080, 32.4], ["M7", 219.080, 54.0],
  ["M7", 219.080, 75.6], ["M7", 219.080, 97.2], ["M7", 229.880, 10.8], ["M7", 229.880, 32.4],
  ["M7", 229.880, 54.0], ["M7", 229.880, 75.6], ["M7", 229.880, 97.2], ["M7", 240.680, 10.8],
  ["M7", 240.680, 32.4], ["M7", 240.680, 54.0], ["M7", 240.680, 75.6], ["M7", 240.680, 97.2],
  ["M7", 251.480, 10.8], ["M7", 251.480, 32.4], ["M7", 251.480, 54.0], ["M7", 251.480, 75.6],
  ["M7", 251.480, 97.2], ["M7", 262.280, 10.8], ["M7", 262.280, 32.4], ["M7", 262.280, 54.0],
  ["M7", 262.280, 75.6], ["M7", 262.280, 97.2], ["M7", 273.080, 10.8], ["M7", 273.080, 32.4],
  ["M7", 273.080, 54.0], ["M7", 273.080, 75.6], ["M7", 273.080, 97.2], ["M7", 283.880, 10.8],
  ["M7", 283.880, 32.4], ["M7", 283.880, 54.0], ["M7", 283.880, 75.6], ["M7", 283.880, 97.2],
  ["M7", 294.680, 10.8], ["M7", 294.680, 32.4], ["M7", 294.680, 54.0], ["M7", 294.680, 75.6],
  ["M7", 294.680, 97.2], ["M7", 305.480, 10.8], ["M7", 305.480, 32.4], ["M7", 305.480, 54.0],
  ["M7", 305.480, 75.6], ["M7", 305.480, 97.2], ["M7", 316.280, 10.8], ["M7", 316.280, 32.4],
  ["M7", 316.280, 54.0], ["M7", 316.280, 75.6], ["M7", 316.280, 97.2], ["M7", 327.080, 10.8],
  ["M7", 327.080, 32.4], ["M7", 327.080, 54.0], ["M7", 327.080, 75.6], ["M7", 327.080, 97.2],
  ["M7", 337.880, 10.8], ["M7", 337.880, 32.4], ["M7", 337.880, 54.0], ["M7", 337.880, 75.6],
  ["M7", 337.880, 97.2], ["M7", 348.680, 10.8], ["M7", 348.680, 32.4], ["M7", 348.680, 54.0],
  ["M7", 348.680, 75.6], ["M7", 348.680, 97.2], ["M7", 359.480, 10.8], ["M7", 359.480, 32.4],
  ["M7", 359.480, 54.0], ["M7", 359.480, 75.6], ["M7", 359.480, 97.2], ["M7", 370.280, 10.8],
  ["M7", 370.280, 32.4], ["M7", 370.280, 54.0], ["M7", 370.280, 75.6], ["M7", 370.280, 97.2],
  ["M7", 381.080, 10.8], ["M7", 381.080, 32.4], ["M7", 381.080, 54.0], ["M7", 381.080, 75.6],
  ["M7", 381.080, 97.2], ["M7", 391.880, 10.8], ["M7", 391.880, 32.4], ["M7", 391.880, 54.0],
  ["M7", 391.880, 75.6], ["M7", 391.880, 97.2], ["M7", 402.680, 10.8], ["M7", 402.680, 32.4],
  ["M7", 402.680, 54.0], ["M7", 402.680, 75.6], ["M7", 402.680, 97.2], ["M7", 413.480, 10.8],
  ["M7", 413.480, 32.4], ["M7", 413.480, 54.0], ["M7", 413.480, 75.6], ["M7", 413.480, 97.2],
  ["M7", 424.280, 10.8], ["M7", 424.280, 32.4], ["M7", 424.280, 54.0], ["M7", 424.280, 75.6],
  ["M7", 424.280, 97.2], ["M7", 435.080, 10.8], ["M7", 435.080, 32.4], ["M7", 435.080, 54.0],
  ["M7", 435.080, 75.6], ["M7", 435.080, 97.2],
]


# Mutant 90 of release 1.1, planted for good: with the SRAM model's read behaviour the history read
# register must take no word outside the cycle after a read
[[fault]]
patch = "eco/faults/history_read_every_cycle.patch"
build = "make LEVEL=txeq_eco1 eco-source"
fails = "bench"

# The ECO's start is release 1.1's routed top as make rebuilds it
[frozen]
start = "build/txeq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The new sinks are the ECO's 78 new flops on existing clock leaves. The removed gates are those of
# the released cones that the patch left driving nothing, as the ECO stage lists them in
# build/txeq_eco1/reports/eco1_removed.txt (flow/eco/eco1.tcl); flow/eco/frozen_except.py
# writes the list below from it.
reason = "ECO 1 adds 78 flops, each a new sink on an existing leaf of its clock (clock_tree), and removes the 278 gates of the released cones of job_error, core_read_data and the AXI decode that the patch left driving nothing (placement)"
except = [
  "u_ctrl.u_lms.lms_hold[*", "u_ctrl.u_lms.rail[*", "u_ctrl.u_axi.request_data[9]*", "u_ctrl.u_axi.request_data[10]*",
  "u_ctrl.u_axi.request_data[11]*", "u_ctrl.u_axi.request_data[12]*", "u_ctrl.u_axi.request_data[13]*", "u_ctrl.u_axi.request_data[14]*",
  "u_ctrl.u_axi.request_data[15]*", "u_ctrl.u_lms.latched_data[9]*", "u_ctrl.u_lms.latched_data[10]*", "u_ctrl.u_lms.latched_data[11]*",
  "u_ctrl.u_lms.latched_data[12]*", "u_ctrl.u_lms.latched_data[13]*", "u_ctrl.u_lms.latched_data[14]*", "u_ctrl.u_lms.latched_data[15]*",
  "_20397_", "_20414_", "_20418_", "_20420_", "_20422_", "_20425_",
  "_20427_", "_20429_", "_20431_", "_20433_", "_20435_", "_20437_",
  "_20439_", "_20441_", "_20443_", "_20445_", "_20447_", "_20449_",
  "_20450_", "_20451_", "_20453_", "_20454_", "_20455_", "_20456_",
  "_20457_", "_20458_", "_20459_", "_20460_", "_20461_", "_20462_",
  "_20463_", "_20464_", "_20465_", "_20506_", "_20524_", "_20689_",
  "_20702_", "_20717_", "_20731_", "_20741_", "_20752_", "_20764_",
  "_20771_", "_20778_", "_20785_", "_20792_", "_20799_", "_20806_",
  "_20813_", "_28222_", "_28224_", "_28226_", "_28228_", "_28230_",
  "_28232_", "_28234_", "_28236_", "_28238_", "_28240_", "_28242_",
  "_28244_", "_28246_", "_28248_", "_28250_", "_28252_", "_28254_",
  "_28256_", "_28258_", "_28260_", "_28262_", "_28264_", "_28266_",
  "_28268_", "_28270_", "_28272_", "_28274_", "_28276_", "_28278_",
  "_28280_", "_28282_", "_28284_", "_28286_", "_28289_", "_28291_",
  "_28293_", "_28295_", "_28297_", "_28300_", "_28302_", "_28304_",
  "_28306_", "_28309_", "_28311_", "_28313_", "_28315_", "_28317_",
  "_28319_", "_28321_", "_28323_", "_28326_", "_28328_", "_28331_",
  "_28333_", "_28335_", "_28337_", "_28340_", "_28342_", "_28344_",
  "_28345_", "_28347_", "_28350_", "_28351_", "_28352_", "_28518_",
  "_28572_", "rebuffer17741", "rebuffer18100", "rebuffer18102", "rebuffer18106", "rebuffer18107",
  "rebuffer18109", "rebuffer18112", "hold28196", "hold29084", "hold30215", "load_slew32766",
  "_20406_", "_20411_", "_20452_", "_20500_", "_20523_", "_20686_",
  "_20688_", "_20700_", "_20701_", "_20714_", "_20730_", "_20740_",
  "_20751_", "_20763_", "_20770_", "_20777_", "_20784_", "_20791_",
  "_20798_", "_20805_", "_20812_", "_20867_", "_28221_", "_28223_",
  "_28225_", "_28227_", "_28229_", "_28231_", "_28233_", "_28235_",
  "_28237_", "_28239_", "_28241_", "_28243_", "_28245_", "_28247_",
  "_28249_", "_28251_", "_28253_", "_28255_", "_28257_", "_28259_",
  "_28261_", "_28263_", "_28265_", "_28267_", "_28269_", "_28271_",
  "_28273_", "_28275_", "_28277_", "_28279_", "_28281_", "_28283_",
  "_28285_", "_28288_", "_28290_", "_28292_", "_28294_", "_28296_",
  "_28299_", "_28301_", "_28303_", "_28305_", "_28308_", "_28310_",
  "_28312_", "_28314_", "_28316_", "_28318_", "_28320_", "_28322_",
  "_28325_", "_28327_", "_28330_", "_28332_", "_28334_", "_28336_",
  "_28339_", "_28341_", "_28343_", "_28346_", "_28349_", "_28517_",
  "_28569_", "rebuffer17930", "rebuffer17931", "rebuffer17941", "rebuffer18068", "rebuffer18101",
  "_20398_", "_20402_", "_20405_", "_20448_", "_20522_", "_20529_",
  "_20534_", "_20685_", "_20687_", "_20699_", "_20713_", "_20729_",
  "_20739_", "_20750_", "_20762_", "_20769_", "_20776_", "_20783_",
  "_20790_", "_20797_", "_20804_", "_20811_", "_28348_", "load_slew32771",
  "load_slew32775", "load_slew33506", "rebuffer13551", "rebuffer17917", "rebuffer17927", "rebuffer17973",
  "rebuffer17976", "rebuffer19319", "rebuffer20837", "rebuffer22782", "rebuffer22818", "remap26944",
  "_20396_", "_20410_", "_20412_", "_20490_", "_20514_", "_20520_",
  "_20721_", "_20723_", "_20725_", "_20727_", "load_slew35668", "load_slew36164",
  "max_length34074", "rebuffer17914", "rebuffer17937", "remap26943", "_20409_", "_20498_",
  "load_slew35667", "max_length34073", "rebuffer19482", "_20497_", "rebuffer19945", "rebuffer22858",
  "_20495_", "_20496_",
]

# Goals on the frozen figures, from the estimate written before the first ECO run (runs/eco1_1.rst)
# with half as much again as margin
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Views of the ECO'd top for the level above and for test, as make handoff packages them
[[rebuilt]]
committed = "views/eco1/txeq.lef"
built = "build/handoff_eco1/txeq_eco1/txeq.lef"

[[rebuilt]]
committed = "views/eco1/txeq.scan.txt"
built = "build/handoff_eco1/txeq_eco1/txeq.scan.txt"
