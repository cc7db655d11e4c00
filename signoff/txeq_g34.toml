# txeq, 34 Gbps grade at 882 ps: release 1.2's function (rtl/, models/ and tb/ with the patches of
# eco/, as make writes them under build/txeq_g34/source), synthesized and laid out whole on the
# grade's tile. Port settings are those of signoff/txeq_eco1.toml.
include = "signoff/txeq_g34.limits.toml"
design = "designs/txeq_g34.json"
# The top is several times the tile, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/txeq_g34/synth.v"
def = "build/txeq_g34/final.def"
gds = "build/txeq_g34/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_g34.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_g34.shift.sdc"]

# History SRAMs and the accumulator register file, with the patched models (the SRAM's read follows
# the platform's model)
[[macro]]
name = "fakeram_256x128"
model = ["build/txeq_g34/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/txeq_g34/source/models/fakeregfile_128x64.sv"]

# The grade's tile, placed eight times. Its power in the drop analysis is its own run's, which is
# under the grade's name, since the tile keeps its module name in both grades.
[[macro]]
name = "txeq_tile"
report = "build/signoff/txeq_tile_g34/report.json"
lef = "build/txeq_tile_g34/views/txeq_tile.lef"
gds = "build/txeq_tile_g34/final.gds"
lib = { slow = "build/txeq_tile_g34/views/txeq_tile_SS.lib", typical = "build/txeq_tile_g34/views/txeq_tile_TT.lib", fast = "build/txeq_tile_g34/views/txeq_tile_FF.lib" }

# Port budgets that the limits leave open, as constrained in constraints/txeq_g34.func.sdc and
# constraints/txeq_g34.shift.sdc. Every input comes from a register through a small buffer.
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

# The flow swaps every flop for a scan flop and stitches the chains to these ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the placed design"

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
build = "make LEVEL=txeq_g34 eco-source"
fails = "bench"

# New in the grade: the outline, the ports, the pins and their order are release 1.2's top's, as make
# builds it from the same checkout
[frozen]
start = "build/txeq_eco1/eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is release 1.2's top at a shorter period: its outline and pins are those of the base grade, so that a chip can take either grade in the same place"

# Views for the level above and for test, as make handoff packages them
[[rebuilt]]
committed = "views/g34/txeq.lef"
built = "build/handoff_g34/txeq_g34/txeq.lef"

[[rebuilt]]
committed = "views/g34/txeq.scan.txt"
built = "build/handoff_g34/txeq_g34/txeq.scan.txt"
