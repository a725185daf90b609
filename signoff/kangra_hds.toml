# ============================================================================
# kangra_hds.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/kangra_hds.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/kangra_hds.v"
def   = "build/flow/final/kangra_hds.def"
gds   = "build/flow/final/kangra_hds.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kangra_hds_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kangra_hds_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports carry no budget of their own. In func they are held to a fifth
# of their clock's period, and in shift every port keeps at least 250 ps.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1418]
output_ns = [0.0, 0.1418]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins into reset synchronizers: core_rst_n into one on core_clk and one on host_clk (which clears hlink_ready), host_rst_n into one on host_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.write_gray", "u_host_link.read_gray", "u_host_link.link_open", "u_host_link.link_clear"]
reason = "host link FIFO pointers in Gray code, and the core side's open and clear levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.fifo_entry"]
reason = "FIFO words are read on core_clk only below the synchronized write pointer, which moves after the word is written"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]"]
reason = "bursts start on 64-byte lines, and a burst starts at the page offset (at most 448 bytes) or at the start of a page"

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[40]", "axi_awaddr[41]", "axi_awaddr[42]", "axi_awaddr[43]", "axi_awaddr[44]", "axi_awaddr[45]", "axi_awaddr[46]", "axi_awaddr[47]", "axi_awaddr[48]", "axi_awaddr[49]", "axi_awaddr[50]", "axi_awaddr[51]", "axi_awaddr[52]", "axi_awaddr[53]", "axi_awaddr[54]", "axi_awaddr[55]", "axi_awaddr[56]", "axi_awaddr[57]", "axi_awaddr[58]", "axi_awaddr[59]", "axi_awaddr[60]", "axi_awaddr[61]", "axi_awaddr[62]", "axi_awaddr[63]"]
reason = "the address is a 28-bit page ID and a 12-bit offset, zero-extended to the port's 64 bits"

[[allow]]
what   = "constant_output"
names  = ["axi_awsize", "axi_awburst", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is incrementing with 64-byte beats and ends in its 4 KiB page, so it is at most 64 beats"

[[allow]]
what   = "unread_input"
names  = ["hlink_data[28]", "hlink_data[29]", "hlink_data[30]", "hlink_data[31]", "hlink_data[32]", "hlink_data[33]", "hlink_data[34]", "hlink_data[35]", "hlink_data[36]", "hlink_data[37]", "hlink_data[38]", "hlink_data[39]", "hlink_data[40]", "hlink_data[41]", "hlink_data[42]", "hlink_data[43]", "hlink_data[44]", "hlink_data[45]", "hlink_data[46]", "hlink_data[47]", "hlink_data[48]", "hlink_data[49]", "hlink_data[50]", "hlink_data[51]", "hlink_data[52]", "hlink_data[53]", "hlink_data[54]", "hlink_data[55]", "hlink_data[59]", "hlink_data[60]", "hlink_data[61]"]
reason = "bits that no host link word kind defines are ignored"

[[allow]]
what   = "unread_input"
names  = ["mac_rx_tkeep[0]"]
reason = "tkeep is contiguous from byte 0 and every beat holds a byte, so its bit 0 carries nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power grid feed points
# ----------------------------------------------------------------------------
# The lines below stand for the chip's bumps. After a change of the grid,
# make power-sources writes them anew, and they replace these.
# Generated by flow/power_sources.tcl from the layout's M9 straps:
# 11 VDD straps, 270 points; 12 VSS straps, 300 points.
[power]
sources.VDD = [
    ["M9", 23.440, 11.592],
    ["M9", 23.440, 14.793],
    ["M9", 23.440, 17.992],
    ["M9", 23.440, 21.192],
    ["M9", 23.440, 24.392],
    ["M9", 23.440, 43.276],
    ["M9", 23.440, 46.475],
    ["M9", 23.440, 49.675],
    ["M9", 23.440, 52.876],
    ["M9", 23.440, 56.075],
    ["M9", 23.440, 74.958],
    ["M9", 23.440, 78.158],
    ["M9", 23.440, 81.358],
    ["M9", 23.440, 84.558],
    ["M9", 23.440, 87.758],
    ["M9", 23.440, 106.641],
    ["M9", 23.440, 109.841],
    ["M9", 23.440, 113.041],
    ["M9", 23.440, 116.241],
    ["M9", 23.440, 119.441],
    ["M9", 23.440, 138.325],
    ["M9", 23.440, 141.525],
    ["M9", 23.440, 144.725],
    ["M9", 23.440, 147.924],
    ["M9", 23.440, 151.125],
    ["M9", 23.440, 170.007],
    ["M9", 23.440, 173.208],
    ["M9", 23.440, 176.407],
    ["M9", 23.440, 179.607],
    ["M9", 23.440, 182.808],
    ["M9", 58.000, 11.592],
    ["M9", 58.000, 14.793],
    ["M9", 58.000, 17.992],
    ["M9", 58.000, 21.192],
    ["M9", 58.000, 24.392],
    ["M9", 58.000, 43.276],
    ["M9", 58.000, 46.475],
    ["M9", 58.000, 49.675],
    ["M9", 58.000, 52.876],
    ["M9", 58.000, 56.075],
    ["M9", 58.000, 74.958],
    ["M9", 58.000, 78.158],
    ["M9", 58.000, 81.358],
    ["M9", 58.000, 84.558],
    ["M9", 58.000, 87.758],
    ["M9", 58.000, 106.641],
    ["M9", 58.000, 109.841],
    ["M9", 58.000, 113.041],
    ["M9", 58.000, 116.241],
    ["M9", 58.000, 119.441],
    ["M9", 58.000, 138.325],
    ["M9", 58.000, 141.525],
    ["M9", 58.000, 144.725],
    ["M9", 58.000, 147.924],
    ["M9", 58.000, 151.125],
    ["M9", 58.000, 170.007],
    ["M9", 58.000, 173.208],
    ["M9", 58.000, 176.407],
    ["M9", 58.000, 179.607],
    ["M9", 58.000, 182.808],
    ["M9", 92.560, 11.592],
    ["M9", 92.560, 14.793],
    ["M9", 92.560, 17.992],
    ["M9", 92.560, 21.192],
    ["M9", 92.560, 24.392],
    ["M9", 92.560, 43.276],
    ["M9", 92.560, 46.475],
    ["M9", 92.560, 49.675],
    ["M9", 92.560, 52.876],
    ["M9", 92.560, 56.075],
    ["M9", 92.560, 74.958],
    ["M9", 92.560, 78.158],
    ["M9", 92.560, 81.358],
    ["M9", 92.560, 84.558],
    ["M9", 92.560, 87.758],
    ["M9", 92.560, 106.641],
    ["M9", 92.560, 109.841],
    ["M9", 92.560, 113.041],
    ["M9", 92.560, 116.241],
    ["M9", 92.560, 119.441],
    ["M9", 92.560, 138.325],
    ["M9", 92.560, 141.525],
    ["M9", 92.560, 144.725],
    ["M9", 92.560, 147.924],
    ["M9", 92.560, 151.125],
    ["M9", 92.560, 170.007],
    ["M9", 92.560, 173.208],
    ["M9", 92.560, 176.407],
    ["M9", 92.560, 179.607],
    ["M9", 92.560, 182.808],
    ["M9", 127.120, 11.592],
    ["M9", 127.120, 14.793],
    ["M9", 127.120, 17.992],
    ["M9", 127.120, 21.192],
    ["M9", 127.120, 24.392],
    ["M9", 127.120, 43.276],
    ["M9", 127.120, 46.475],
    ["M9", 127.120, 49.675],
    ["M9", 127.120, 52.876],
    ["M9", 127.120, 56.075],
    ["M9", 127.120, 74.958],
    ["M9", 127.120, 78.158],
    ["M9", 127.120, 81.358],
    ["M9", 127.120, 84.558],
    ["M9", 127.120, 87.758],
    ["M9", 127.120, 106.641],
    ["M9", 127.120, 109.841],
    ["M9", 127.120, 113.041],
    ["M9", 127.120, 116.241],
    ["M9", 127.120, 119.441],
    ["M9", 127.120, 138.325],
    ["M9", 127.120, 141.525],
    ["M9", 127.120, 144.725],
    ["M9", 127.120, 147.924],
    ["M9", 127.120, 151.125],
    ["M9", 127.120, 170.007],
    ["M9", 127.120, 173.208],
    ["M9", 127.120, 176.407],
    ["M9", 127.120, 179.607],
    ["M9", 127.120, 182.808],
    ["M9", 161.680, 11.592],
    ["M9", 161.680, 14.793],
    ["M9", 161.680, 17.992],
    ["M9", 161.680, 21.192],
    ["M9", 161.680, 24.392],
    ["M9", 161.680, 43.276],
    ["M9", 161.680, 46.475],
    ["M9", 161.680, 49.675],
    ["M9", 161.680, 52.876],
    ["M9", 161.680, 56.075],
    ["M9", 161.680, 74.958],
    ["M9", 161.680, 78.158],
    ["M9", 161.680, 81.358],
    ["M9", 161.680, 84.558],
    ["M9", 161.680, 87.758],
    ["M9", 161.680, 106.641],
    ["M9", 161.680, 109.841],
    ["M9", 161.680, 113.041],
    ["M9", 161.680, 116.241],
    ["M9", 161.680, 119.441],
    ["M9", 161.680, 138.325],
    ["M9", 161.680, 141.525],
    ["M9", 161.680, 144.725],
    ["M9", 161.680, 147.924],
    ["M9", 161.680, 151.125],
    ["M9", 161.680, 170.007],
    ["M9", 161.680, 173.208],
    ["M9", 161.680, 176.407],
    ["M9", 161.680, 179.607],
    ["M9", 161.680, 182.808],
    ["M9", 196.240, 11.592],
    ["M9", 196.240, 14.793],
    ["M9", 196.240, 17.992],
    ["M9", 196.240, 21.192],
    ["M9", 196.240, 24.392],
    ["M9", 196.240, 43.276],
    ["M9", 196.240, 46.475],
    ["M9", 196.240, 49.675],
    ["M9", 196.240, 52.876],
    ["M9", 196.240, 56.075],
    ["M9", 196.240, 74.958],
    ["M9", 196.240, 78.158],
    ["M9", 196.240, 81.358],
    ["M9", 196.240, 84.558],
    ["M9", 196.240, 87.758],
    ["M9", 196.240, 106.641],
    ["M9", 196.240, 109.841],
    ["M9", 196.240, 113.041],
    ["M9", 196.240, 116.241],
    ["M9", 196.240, 119.441],
    ["M9", 196.240, 138.325],
    ["M9", 196.240, 141.525],
    ["M9", 196.240, 144.725],
    ["M9", 196.240, 147.924],
    ["M9", 196.240, 151.125],
    ["M9", 196.240, 170.007],
    ["M9", 196.240, 173.208],
    ["M9", 196.240, 176.407],
    ["M9", 196.240, 179.607],
    ["M9", 196.240, 182.808],
    ["M9", 230.800, 11.592],
    ["M9", 230.800, 14.793],
    ["M9", 230.800, 17.992],
    ["M9", 230.800, 21.192],
    ["M9", 230.800, 24.392],
    ["M9", 230.800, 43.276],
    ["M9", 230.800, 46.475],
    ["M9", 230.800, 49.675],
    ["M9", 230.800, 52.876],
    ["M9", 230.800, 56.075],
    ["M9", 230.800, 74.958],
    ["M9", 230.800, 78.158],
    ["M9", 230.800, 81.358],
    ["M9", 230.800, 84.558],
    ["M9", 230.800, 87.758],
    ["M9", 230.800, 106.641],
    ["M9", 230.800, 109.841],
    ["M9", 230.800, 113.041],
    ["M9", 230.800, 116.241],
    ["M9", 230.800, 119.441],
    ["M9", 230.800, 138.325],
    ["M9", 230.800, 141.525],
    ["M9", 230.800, 144.725],
    ["M9", 230.800, 147.924],
    ["M9", 230.800, 151.125],
    ["M9", 230.800, 170.007],
    ["M9", 230.800, 173.208],
    ["M9", 230.800, 176.407],
    ["M9", 230.800, 179.607],
    ["M9", 230.800, 182.808],
    ["M9", 265.360, 13.226],
    ["M9", 265.360, 16.426],
    ["M9", 265.360, 19.626],
    ["M9", 265.360, 22.826],
    ["M9", 265.360, 26.026],
    ["M9", 265.360, 48.175],
    ["M9", 265.360, 51.375],
    ["M9", 265.360, 54.575],
    ["M9", 265.360, 57.775],
    ["M9", 265.360, 60.975],
    ["M9", 265.360, 83.125],
    ["M9", 265.360, 86.325],
    ["M9", 265.360, 89.525],
    ["M9", 265.360, 92.725],
    ["M9", 265.360, 95.925],
    ["M9", 299.920, 13.226],
    ["M9", 299.920, 16.426],
    ["M9", 299.920, 19.626],
    ["M9", 299.920, 22.826],
    ["M9", 299.920, 26.026],
    ["M9", 299.920, 48.175],
    ["M9", 299.920, 51.375],
    ["M9", 299.920, 54.575],
    ["M9", 299.920, 57.775],
    ["M9", 299.920, 60.975],
    ["M9", 299.920, 83.125],
    ["M9", 299.920, 86.325],
    ["M9", 299.920, 89.525],
    ["M9", 299.920, 92.725],
    ["M9", 299.920, 95.925],
    ["M9", 334.480, 13.226],
    ["M9", 334.480, 16.426],
    ["M9", 334.480, 19.626],
    ["M9", 334.480, 22.826],
    ["M9", 334.480, 26.026],
    ["M9", 334.480, 48.175],
    ["M9", 334.480, 51.375],
    ["M9", 334.480, 54.575],
    ["M9", 334.480, 57.775],
    ["M9", 334.480, 60.975],
    ["M9", 334.480, 83.125],
    ["M9", 334.480, 86.325],
    ["M9", 334.480, 89.525],
    ["M9", 334.480, 92.725],
    ["M9", 334.480, 95.925],
    ["M9", 369.040, 13.226],
    ["M9", 369.040, 16.426],
    ["M9", 369.040, 19.626],
    ["M9", 369.040, 22.826],
    ["M9", 369.040, 26.026],
    ["M9", 369.040, 48.175],
    ["M9", 369.040, 51.375],
    ["M9", 369.040, 54.575],
    ["M9", 369.040, 57.775],
    ["M9", 369.040, 60.975],
    ["M9", 369.040, 83.125],
    ["M9", 369.040, 86.325],
    ["M9", 369.040, 89.525],
    ["M9", 369.040, 92.725],
    ["M9", 369.040, 95.925],
]
sources.VSS = [
    ["M9", 6.160, 11.592],
    ["M9", 6.160, 14.793],
    ["M9", 6.160, 17.992],
    ["M9", 6.160, 21.192],
    ["M9", 6.160, 24.392],
    ["M9", 6.160, 43.276],
    ["M9", 6.160, 46.475],
    ["M9", 6.160, 49.675],
    ["M9", 6.160, 52.876],
    ["M9", 6.160, 56.075],
    ["M9", 6.160, 74.958],
    ["M9", 6.160, 78.158],
    ["M9", 6.160, 81.358],
    ["M9", 6.160, 84.558],
    ["M9", 6.160, 87.758],
    ["M9", 6.160, 106.641],
    ["M9", 6.160, 109.841],
    ["M9", 6.160, 113.041],
    ["M9", 6.160, 116.241],
    ["M9", 6.160, 119.441],
    ["M9", 6.160, 138.325],
    ["M9", 6.160, 141.525],
    ["M9", 6.160, 144.725],
    ["M9", 6.160, 147.924],
    ["M9", 6.160, 151.125],
    ["M9", 6.160, 170.007],
    ["M9", 6.160, 173.208],
    ["M9", 6.160, 176.407],
    ["M9", 6.160, 179.607],
    ["M9", 6.160, 182.808],
    ["M9", 40.720, 11.592],
    ["M9", 40.720, 14.793],
    ["M9", 40.720, 17.992],
    ["M9", 40.720, 21.192],
    ["M9", 40.720, 24.392],
    ["M9", 40.720, 43.276],
    ["M9", 40.720, 46.475],
    ["M9", 40.720, 49.675],
    ["M9", 40.720, 52.876],
    ["M9", 40.720, 56.075],
    ["M9", 40.720, 74.958],
    ["M9", 40.720, 78.158],
    ["M9", 40.720, 81.358],
    ["M9", 40.720, 84.558],
    ["M9", 40.720, 87.758],
    ["M9", 40.720, 106.641],
    ["M9", 40.720, 109.841],
    ["M9", 40.720, 113.041],
    ["M9", 40.720, 116.241],
    ["M9", 40.720, 119.441],
    ["M9", 40.720, 138.325],
    ["M9", 40.720, 141.525],
    ["M9", 40.720, 144.725],
    ["M9", 40.720, 147.924],
    ["M9", 40.720, 151.125],
    ["M9", 40.720, 170.007],
    ["M9", 40.720, 173.208],
    ["M9", 40.720, 176.407],
    ["M9", 40.720, 179.607],
    ["M9", 40.720, 182.808],
    ["M9", 75.280, 11.592],
    ["M9", 75.280, 14.793],
    ["M9", 75.280, 17.992],
    ["M9", 75.280, 21.192],
    ["M9", 75.280, 24.392],
    ["M9", 75.280, 43.276],
    ["M9", 75.280, 46.475],
    ["M9", 75.280, 49.675],
    ["M9", 75.280, 52.876],
    ["M9", 75.280, 56.075],
    ["M9", 75.280, 74.958],
    ["M9", 75.280, 78.158],
    ["M9", 75.280, 81.358],
    ["M9", 75.280, 84.558],
    ["M9", 75.280, 87.758],
    ["M9", 75.280, 106.641],
    ["M9", 75.280, 109.841],
    ["M9", 75.280, 113.041],
    ["M9", 75.280, 116.241],
    ["M9", 75.280, 119.441],
    ["M9", 75.280, 138.325],
    ["M9", 75.280, 141.525],
    ["M9", 75.280, 144.725],
    ["M9", 75.280, 147.924],
    ["M9", 75.280, 151.125],
    ["M9", 75.280, 170.007],
    ["M9", 75.280, 173.208],
    ["M9", 75.280, 176.407],
    ["M9", 75.280, 179.607],
    ["M9", 75.280, 182.808],
    ["M9", 109.840, 11.592],
    ["M9", 109.840, 14.793],
    ["M9", 109.840, 17.992],
    ["M9", 109.840, 21.192],
    ["M9", 109.840, 24.392],
    ["M9", 109.840, 43.276],
    ["M9", 109.840, 46.475],
    ["M9", 109.840, 49.675],
    ["M9", 109.840, 52.876],
    ["M9", 109.840, 56.075],
    ["M9", 109.840, 74.958],
    ["M9", 109.840, 78.158],
    ["M9", 109.840, 81.358],
    ["M9", 109.840, 84.558],
    ["M9", 109.840, 87.758],
    ["M9", 109.840, 106.641],
    ["M9", 109.840, 109.841],
    ["M9", 109.840, 113.041],
    ["M9", 109.840, 116.241],
    ["M9", 109.840, 119.441],
    ["M9", 109.840, 138.325],
    ["M9", 109.840, 141.525],
    ["M9", 109.840, 144.725],
    ["M9", 109.840, 147.924],
    ["M9", 109.840, 151.125],
    ["M9", 109.840, 170.007],
    ["M9", 109.840, 173.208],
    ["M9", 109.840, 176.407],
    ["M9", 109.840, 179.607],
    ["M9", 109.840, 182.808],
    ["M9", 144.400, 11.592],
    ["M9", 144.400, 14.793],
    ["M9", 144.400, 17.992],
    ["M9", 144.400, 21.192],
    ["M9", 144.400, 24.392],
    ["M9", 144.400, 43.276],
    ["M9", 144.400, 46.475],
    ["M9", 144.400, 49.675],
    ["M9", 144.400, 52.876],
    ["M9", 144.400, 56.075],
    ["M9", 144.400, 74.958],
    ["M9", 144.400, 78.158],
    ["M9", 144.400, 81.358],
    ["M9", 144.400, 84.558],
    ["M9", 144.400, 87.758],
    ["M9", 144.400, 106.641],
    ["M9", 144.400, 109.841],
    ["M9", 144.400, 113.041],
    ["M9", 144.400, 116.241],
    ["M9", 144.400, 119.441],
    ["M9", 144.400, 138.325],
    ["M9", 144.400, 141.525],
    ["M9", 144.400, 144.725],
    ["M9", 144.400, 147.924],
    ["M9", 144.400, 151.125],
    ["M9", 144.400, 170.007],
    ["M9", 144.400, 173.208],
    ["M9", 144.400, 176.407],
    ["M9", 144.400, 179.607],
    ["M9", 144.400, 182.808],
    ["M9", 178.960, 11.592],
    ["M9", 178.960, 14.793],
    ["M9", 178.960, 17.992],
    ["M9", 178.960, 21.192],
    ["M9", 178.960, 24.392],
    ["M9", 178.960, 43.276],
    ["M9", 178.960, 46.475],
    ["M9", 178.960, 49.675],
    ["M9", 178.960, 52.876],
    ["M9", 178.960, 56.075],
    ["M9", 178.960, 74.958],
    ["M9", 178.960, 78.158],
    ["M9", 178.960, 81.358],
    ["M9", 178.960, 84.558],
    ["M9", 178.960, 87.758],
    ["M9", 178.960, 106.641],
    ["M9", 178.960, 109.841],
    ["M9", 178.960, 113.041],
    ["M9", 178.960, 116.241],
    ["M9", 178.960, 119.441],
    ["M9", 178.960, 138.325],
    ["M9", 178.960, 141.525],
    ["M9", 178.960, 144.725],
    ["M9", 178.960, 147.924],
    ["M9", 178.960, 151.125],
    ["M9", 178.960, 170.007],
    ["M9", 178.960, 173.208],
    ["M9", 178.960, 176.407],
    ["M9", 178.960, 179.607],
    ["M9", 178.960, 182.808],
    ["M9", 213.520, 11.592],
    ["M9", 213.520, 14.793],
    ["M9", 213.520, 17.992],
    ["M9", 213.520, 21.192],
    ["M9", 213.520, 24.392],
    ["M9", 213.520, 43.276],
    ["M9", 213.520, 46.475],
    ["M9", 213.520, 49.675],
    ["M9", 213.520, 52.876],
    ["M9", 213.520, 56.075],
    ["M9", 213.520, 74.958],
    ["M9", 213.520, 78.158],
    ["M9", 213.520, 81.358],
    ["M9", 213.520, 84.558],
    ["M9", 213.520, 87.758],
    ["M9", 213.520, 106.641],
    ["M9", 213.520, 109.841],
    ["M9", 213.520, 113.041],
    ["M9", 213.520, 116.241],
    ["M9", 213.520, 119.441],
    ["M9", 213.520, 138.325],
    ["M9", 213.520, 141.525],
    ["M9", 213.520, 144.725],
    ["M9", 213.520, 147.924],
    ["M9", 213.520, 151.125],
    ["M9", 213.520, 170.007],
    ["M9", 213.520, 173.208],
    ["M9", 213.520, 176.407],
    ["M9", 213.520, 179.607],
    ["M9", 213.520, 182.808],
    ["M9", 248.080, 11.592],
    ["M9", 248.080, 14.793],
    ["M9", 248.080, 17.992],
    ["M9", 248.080, 21.192],
    ["M9", 248.080, 24.392],
    ["M9", 248.080, 43.276],
    ["M9", 248.080, 46.475],
    ["M9", 248.080, 49.675],
    ["M9", 248.080, 52.876],
    ["M9", 248.080, 56.075],
    ["M9", 248.080, 74.958],
    ["M9", 248.080, 78.158],
    ["M9", 248.080, 81.358],
    ["M9", 248.080, 84.558],
    ["M9", 248.080, 87.758],
    ["M9", 248.080, 106.641],
    ["M9", 248.080, 109.841],
    ["M9", 248.080, 113.041],
    ["M9", 248.080, 116.241],
    ["M9", 248.080, 119.441],
    ["M9", 248.080, 138.325],
    ["M9", 248.080, 141.525],
    ["M9", 248.080, 144.725],
    ["M9", 248.080, 147.924],
    ["M9", 248.080, 151.125],
    ["M9", 248.080, 170.007],
    ["M9", 248.080, 173.208],
    ["M9", 248.080, 176.407],
    ["M9", 248.080, 179.607],
    ["M9", 248.080, 182.808],
    ["M9", 282.640, 13.226],
    ["M9", 282.640, 16.426],
    ["M9", 282.640, 19.626],
    ["M9", 282.640, 22.826],
    ["M9", 282.640, 26.026],
    ["M9", 282.640, 48.175],
    ["M9", 282.640, 51.375],
    ["M9", 282.640, 54.575],
    ["M9", 282.640, 57.775],
    ["M9", 282.640, 60.975],
    ["M9", 282.640, 83.125],
    ["M9", 282.640, 86.325],
    ["M9", 282.640, 89.525],
    ["M9", 282.640, 92.725],
    ["M9", 282.640, 95.925],
    ["M9", 317.200, 13.226],
    ["M9", 317.200, 16.426],
    ["M9", 317.200, 19.626],
    ["M9", 317.200, 22.826],
    ["M9", 317.200, 26.026],
    ["M9", 317.200, 48.175],
    ["M9", 317.200, 51.375],
    ["M9", 317.200, 54.575],
    ["M9", 317.200, 57.775],
    ["M9", 317.200, 60.975],
    ["M9", 317.200, 83.125],
    ["M9", 317.200, 86.325],
    ["M9", 317.200, 89.525],
    ["M9", 317.200, 92.725],
    ["M9", 317.200, 95.925],
    ["M9", 351.760, 13.226],
    ["M9", 351.760, 16.426],
    ["M9", 351.760, 19.626],
    ["M9", 351.760, 22.826],
    ["M9", 351.760, 26.026],
    ["M9", 351.760, 48.175],
    ["M9", 351.760, 51.375],
    ["M9", 351.760, 54.575],
    ["M9", 351.760, 57.775],
    ["M9", 351.760, 60.975],
    ["M9", 351.760, 83.125],
    ["M9", 351.760, 86.325],
    ["M9", 351.760, 89.525],
    ["M9", 351.760, 92.725],
    ["M9", 351.760, 95.925],
    ["M9", 386.320, 13.226],
    ["M9", 386.320, 16.426],
    ["M9", 386.320, 19.626],
    ["M9", 386.320, 22.826],
    ["M9", 386.320, 26.026],
    ["M9", 386.320, 48.175],
    ["M9", 386.320, 51.375],
    ["M9", 386.320, 54.575],
    ["M9", 386.320, 57.775],
    ["M9", 386.320, 60.975],
    ["M9", 386.320, 83.125],
    ["M9", 386.320, 86.325],
    ["M9", 386.320, 89.525],
    ["M9", 386.320, 92.725],
    ["M9", 386.320, 95.925],
]
