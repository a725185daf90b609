# ============================================================================
# kangra_hds_common.toml : sign-off settings shared by both revisions
# ============================================================================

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
# 36 VDD straps, 64 bumps, 616 points; 36 VSS straps, 63 bumps, 570 points.
[power]
sources.VDD = [
    ["M9", 11.560, 3.851],
    ["M9", 11.560, 7.051],
    ["M9", 11.560, 10.251],
    ["M9", 11.560, 13.451],
    ["M9", 11.560, 16.651],
    ["M9", 22.360, 3.851],
    ["M9", 22.360, 7.051],
    ["M9", 22.360, 10.251],
    ["M9", 22.360, 13.451],
    ["M9", 22.360, 16.651],
    ["M9", 11.560, 36.251],
    ["M9", 11.560, 39.451],
    ["M9", 11.560, 42.651],
    ["M9", 11.560, 45.851],
    ["M9", 11.560, 49.051],
    ["M9", 22.360, 36.251],
    ["M9", 22.360, 39.451],
    ["M9", 22.360, 42.651],
    ["M9", 22.360, 45.851],
    ["M9", 22.360, 49.051],
    ["M9", 11.560, 68.651],
    ["M9", 11.560, 71.851],
    ["M9", 11.560, 75.051],
    ["M9", 11.560, 78.251],
    ["M9", 11.560, 81.451],
    ["M9", 22.360, 68.651],
    ["M9", 22.360, 71.851],
    ["M9", 22.360, 75.051],
    ["M9", 22.360, 78.251],
    ["M9", 22.360, 81.451],
    ["M9", 11.560, 101.051],
    ["M9", 11.560, 104.251],
    ["M9", 11.560, 107.451],
    ["M9", 11.560, 110.651],
    ["M9", 11.560, 113.851],
    ["M9", 22.360, 101.051],
    ["M9", 22.360, 104.251],
    ["M9", 22.360, 107.451],
    ["M9", 22.360, 110.651],
    ["M9", 22.360, 113.851],
    ["M9", 11.560, 133.451],
    ["M9", 11.560, 136.651],
    ["M9", 11.560, 139.851],
    ["M9", 11.560, 143.051],
    ["M9", 11.560, 146.251],
    ["M9", 22.360, 133.451],
    ["M9", 22.360, 136.651],
    ["M9", 22.360, 139.851],
    ["M9", 22.360, 143.051],
    ["M9", 22.360, 146.251],
    ["M9", 11.560, 165.851],
    ["M9", 11.560, 169.051],
    ["M9", 11.560, 172.251],
    ["M9", 11.560, 175.451],
    ["M9", 11.560, 178.651],
    ["M9", 22.360, 165.851],
    ["M9", 22.360, 169.051],
    ["M9", 22.360, 172.251],
    ["M9", 22.360, 175.451],
    ["M9", 22.360, 178.651],
    ["M9", 43.960, 3.851],
    ["M9", 43.960, 7.051],
    ["M9", 43.960, 10.251],
    ["M9", 43.960, 13.451],
    ["M9", 43.960, 16.651],
    ["M9", 54.760, 3.851],
    ["M9", 54.760, 7.051],
    ["M9", 54.760, 10.251],
    ["M9", 54.760, 13.451],
    ["M9", 54.760, 16.651],
    ["M9", 43.960, 36.251],
    ["M9", 43.960, 39.451],
    ["M9", 43.960, 42.651],
    ["M9", 43.960, 45.851],
    ["M9", 43.960, 49.051],
    ["M9", 54.760, 36.251],
    ["M9", 54.760, 39.451],
    ["M9", 54.760, 42.651],
    ["M9", 54.760, 45.851],
    ["M9", 54.760, 49.051],
    ["M9", 43.960, 68.651],
    ["M9", 43.960, 71.851],
    ["M9", 43.960, 75.051],
    ["M9", 43.960, 78.251],
    ["M9", 43.960, 81.451],
    ["M9", 54.760, 68.651],
    ["M9", 54.760, 71.851],
    ["M9", 54.760, 75.051],
    ["M9", 54.760, 78.251],
    ["M9", 54.760, 81.451],
    ["M9", 43.960, 101.051],
    ["M9", 43.960, 104.251],
    ["M9", 43.960, 107.451],
    ["M9", 43.960, 110.651],
    ["M9", 43.960, 113.851],
    ["M9", 54.760, 101.051],
    ["M9", 54.760, 104.251],
    ["M9", 54.760, 107.451],
    ["M9", 54.760, 110.651],
    ["M9", 54.760, 113.851],
    ["M9", 43.960, 133.451],
    ["M9", 43.960, 136.651],
    ["M9", 43.960, 139.851],
    ["M9", 43.960, 143.051],
    ["M9", 43.960, 146.251],
    ["M9", 54.760, 133.451],
    ["M9", 54.760, 136.651],
    ["M9", 54.760, 139.851],
    ["M9", 54.760, 143.051],
    ["M9", 54.760, 146.251],
    ["M9", 43.960, 165.851],
    ["M9", 43.960, 169.051],
    ["M9", 43.960, 172.251],
    ["M9", 43.960, 175.451],
    ["M9", 43.960, 178.651],
    ["M9", 54.760, 165.851],
    ["M9", 54.760, 169.051],
    ["M9", 54.760, 172.251],
    ["M9", 54.760, 175.451],
    ["M9", 54.760, 178.651],
    ["M9", 76.360, 3.851],
    ["M9", 76.360, 7.051],
    ["M9", 76.360, 10.251],
    ["M9", 76.360, 13.451],
    ["M9", 76.360, 16.651],
    ["M9", 87.160, 3.851],
    ["M9", 87.160, 7.051],
    ["M9", 87.160, 10.251],
    ["M9", 87.160, 13.451],
    ["M9", 87.160, 16.651],
    ["M9", 76.360, 36.251],
    ["M9", 76.360, 39.451],
    ["M9", 76.360, 42.651],
    ["M9", 76.360, 45.851],
    ["M9", 76.360, 49.051],
    ["M9", 87.160, 36.251],
    ["M9", 87.160, 39.451],
    ["M9", 87.160, 42.651],
    ["M9", 87.160, 45.851],
    ["M9", 87.160, 49.051],
    ["M9", 76.360, 68.651],
    ["M9", 76.360, 71.851],
    ["M9", 76.360, 75.051],
    ["M9", 76.360, 78.251],
    ["M9", 76.360, 81.451],
    ["M9", 87.160, 68.651],
    ["M9", 87.160, 71.851],
    ["M9", 87.160, 75.051],
    ["M9", 87.160, 78.251],
    ["M9", 87.160, 81.451],
    ["M9", 76.360, 101.051],
    ["M9", 76.360, 104.251],
    ["M9", 76.360, 107.451],
    ["M9", 76.360, 110.651],
    ["M9", 76.360, 113.851],
    ["M9", 87.160, 101.051],
    ["M9", 87.160, 104.251],
    ["M9", 87.160, 107.451],
    ["M9", 87.160, 110.651],
    ["M9", 87.160, 113.851],
    ["M9", 76.360, 133.451],
    ["M9", 76.360, 136.651],
    ["M9", 76.360, 139.851],
    ["M9", 76.360, 143.051],
    ["M9", 76.360, 146.251],
    ["M9", 87.160, 133.451],
    ["M9", 87.160, 136.651],
    ["M9", 87.160, 139.851],
    ["M9", 87.160, 143.051],
    ["M9", 87.160, 146.251],
    ["M9", 76.360, 165.851],
    ["M9", 76.360, 169.051],
    ["M9", 76.360, 172.251],
    ["M9", 76.360, 175.451],
    ["M9", 76.360, 178.651],
    ["M9", 87.160, 165.851],
    ["M9", 87.160, 169.051],
    ["M9", 87.160, 172.251],
    ["M9", 87.160, 175.451],
    ["M9", 87.160, 178.651],
    ["M9", 108.760, 3.851],
    ["M9", 108.760, 7.051],
    ["M9", 108.760, 10.251],
    ["M9", 108.760, 13.451],
    ["M9", 108.760, 16.651],
    ["M9", 119.560, 3.851],
    ["M9", 119.560, 7.051],
    ["M9", 119.560, 10.251],
    ["M9", 119.560, 13.451],
    ["M9", 119.560, 16.651],
    ["M9", 108.760, 36.251],
    ["M9", 108.760, 39.451],
    ["M9", 108.760, 42.651],
    ["M9", 108.760, 45.851],
    ["M9", 108.760, 49.051],
    ["M9", 119.560, 36.251],
    ["M9", 119.560, 39.451],
    ["M9", 119.560, 42.651],
    ["M9", 119.560, 45.851],
    ["M9", 119.560, 49.051],
    ["M9", 108.760, 68.651],
    ["M9", 108.760, 71.851],
    ["M9", 108.760, 75.051],
    ["M9", 108.760, 78.251],
    ["M9", 108.760, 81.451],
    ["M9", 119.560, 68.651],
    ["M9", 119.560, 71.851],
    ["M9", 119.560, 75.051],
    ["M9", 119.560, 78.251],
    ["M9", 119.560, 81.451],
    ["M9", 108.760, 101.051],
    ["M9", 108.760, 104.251],
    ["M9", 108.760, 107.451],
    ["M9", 108.760, 110.651],
    ["M9", 108.760, 113.851],
    ["M9", 119.560, 101.051],
    ["M9", 119.560, 104.251],
    ["M9", 119.560, 107.451],
    ["M9", 119.560, 110.651],
    ["M9", 119.560, 113.851],
    ["M9", 108.760, 133.451],
    ["M9", 108.760, 136.651],
    ["M9", 108.760, 139.851],
    ["M9", 108.760, 143.051],
    ["M9", 108.760, 146.251],
    ["M9", 119.560, 133.451],
    ["M9", 119.560, 136.651],
    ["M9", 119.560, 139.851],
    ["M9", 119.560, 143.051],
    ["M9", 119.560, 146.251],
    ["M9", 108.760, 165.851],
    ["M9", 108.760, 169.051],
    ["M9", 108.760, 172.251],
    ["M9", 108.760, 175.451],
    ["M9", 108.760, 178.651],
    ["M9", 119.560, 165.851],
    ["M9", 119.560, 169.051],
    ["M9", 119.560, 172.251],
    ["M9", 119.560, 175.451],
    ["M9", 119.560, 178.651],
    ["M9", 141.160, 3.851],
    ["M9", 141.160, 7.051],
    ["M9", 141.160, 10.251],
    ["M9", 141.160, 13.451],
    ["M9", 141.160, 16.651],
    ["M9", 151.960, 3.851],
    ["M9", 151.960, 7.051],
    ["M9", 151.960, 10.251],
    ["M9", 151.960, 13.451],
    ["M9", 151.960, 16.651],
    ["M9", 141.160, 36.251],
    ["M9", 141.160, 39.451],
    ["M9", 141.160, 42.651],
    ["M9", 141.160, 45.851],
    ["M9", 141.160, 49.051],
    ["M9", 151.960, 36.251],
    ["M9", 151.960, 39.451],
    ["M9", 151.960, 42.651],
    ["M9", 151.960, 45.851],
    ["M9", 151.960, 49.051],
    ["M9", 141.160, 68.651],
    ["M9", 141.160, 71.851],
    ["M9", 141.160, 75.051],
    ["M9", 141.160, 78.251],
    ["M9", 141.160, 81.451],
    ["M9", 151.960, 68.651],
    ["M9", 151.960, 71.851],
    ["M9", 151.960, 75.051],
    ["M9", 151.960, 78.251],
    ["M9", 151.960, 81.451],
    ["M9", 141.160, 101.051],
    ["M9", 141.160, 104.251],
    ["M9", 141.160, 107.451],
    ["M9", 141.160, 110.651],
    ["M9", 141.160, 113.851],
    ["M9", 151.960, 101.051],
    ["M9", 151.960, 104.251],
    ["M9", 151.960, 107.451],
    ["M9", 151.960, 110.651],
    ["M9", 151.960, 113.851],
    ["M9", 141.160, 133.451],
    ["M9", 141.160, 136.651],
    ["M9", 141.160, 139.851],
    ["M9", 141.160, 143.051],
    ["M9", 141.160, 146.251],
    ["M9", 151.960, 133.451],
    ["M9", 151.960, 136.651],
    ["M9", 151.960, 139.851],
    ["M9", 151.960, 143.051],
    ["M9", 151.960, 146.251],
    ["M9", 141.160, 165.851],
    ["M9", 141.160, 169.051],
    ["M9", 141.160, 172.251],
    ["M9", 141.160, 175.451],
    ["M9", 141.160, 178.651],
    ["M9", 151.960, 165.851],
    ["M9", 151.960, 169.051],
    ["M9", 151.960, 172.251],
    ["M9", 151.960, 175.451],
    ["M9", 151.960, 178.651],
    ["M9", 173.560, 3.851],
    ["M9", 173.560, 7.051],
    ["M9", 173.560, 10.251],
    ["M9", 173.560, 13.451],
    ["M9", 173.560, 16.651],
    ["M9", 184.360, 3.851],
    ["M9", 184.360, 7.051],
    ["M9", 184.360, 10.251],
    ["M9", 184.360, 13.451],
    ["M9", 184.360, 16.651],
    ["M9", 173.560, 36.251],
    ["M9", 173.560, 39.451],
    ["M9", 173.560, 42.651],
    ["M9", 173.560, 45.851],
    ["M9", 173.560, 49.051],
    ["M9", 184.360, 36.251],
    ["M9", 184.360, 39.451],
    ["M9", 184.360, 42.651],
    ["M9", 184.360, 45.851],
    ["M9", 184.360, 49.051],
    ["M9", 173.560, 68.651],
    ["M9", 173.560, 71.851],
    ["M9", 173.560, 75.051],
    ["M9", 173.560, 78.251],
    ["M9", 173.560, 81.451],
    ["M9", 184.360, 68.651],
    ["M9", 184.360, 71.851],
    ["M9", 184.360, 75.051],
    ["M9", 184.360, 78.251],
    ["M9", 184.360, 81.451],
    ["M9", 173.560, 101.051],
    ["M9", 173.560, 104.251],
    ["M9", 173.560, 107.451],
    ["M9", 173.560, 110.651],
    ["M9", 173.560, 113.851],
    ["M9", 184.360, 101.051],
    ["M9", 184.360, 104.251],
    ["M9", 184.360, 107.451],
    ["M9", 184.360, 110.651],
    ["M9", 184.360, 113.851],
    ["M9", 173.560, 133.451],
    ["M9", 173.560, 136.651],
    ["M9", 173.560, 139.851],
    ["M9", 173.560, 143.051],
    ["M9", 173.560, 146.251],
    ["M9", 184.360, 133.451],
    ["M9", 184.360, 136.651],
    ["M9", 184.360, 139.851],
    ["M9", 184.360, 143.051],
    ["M9", 184.360, 146.251],
    ["M9", 173.560, 165.851],
    ["M9", 173.560, 169.051],
    ["M9", 173.560, 172.251],
    ["M9", 173.560, 175.451],
    ["M9", 173.560, 178.651],
    ["M9", 184.360, 165.851],
    ["M9", 184.360, 169.051],
    ["M9", 184.360, 172.251],
    ["M9", 184.360, 175.451],
    ["M9", 184.360, 178.651],
    ["M9", 205.960, 3.851],
    ["M9", 205.960, 7.051],
    ["M9", 205.960, 10.251],
    ["M9", 205.960, 13.451],
    ["M9", 205.960, 16.651],
    ["M9", 216.760, 3.851],
    ["M9", 216.760, 7.051],
    ["M9", 216.760, 10.251],
    ["M9", 216.760, 13.451],
    ["M9", 216.760, 16.651],
    ["M9", 205.960, 36.251],
    ["M9", 205.960, 39.451],
    ["M9", 205.960, 42.651],
    ["M9", 205.960, 45.851],
    ["M9", 205.960, 49.051],
    ["M9", 216.760, 36.251],
    ["M9", 216.760, 39.451],
    ["M9", 216.760, 42.651],
    ["M9", 216.760, 45.851],
    ["M9", 216.760, 49.051],
    ["M9", 205.960, 68.651],
    ["M9", 205.960, 71.851],
    ["M9", 205.960, 75.051],
    ["M9", 205.960, 78.251],
    ["M9", 205.960, 81.451],
    ["M9", 216.760, 68.651],
    ["M9", 216.760, 71.851],
    ["M9", 216.760, 75.051],
    ["M9", 216.760, 78.251],
    ["M9", 216.760, 81.451],
    ["M9", 205.960, 101.051],
    ["M9", 205.960, 104.251],
    ["M9", 205.960, 107.451],
    ["M9", 205.960, 110.651],
    ["M9", 205.960, 113.851],
    ["M9", 216.760, 101.051],
    ["M9", 216.760, 104.251],
    ["M9", 216.760, 107.451],
    ["M9", 216.760, 110.651],
    ["M9", 216.760, 113.851],
    ["M9", 205.960, 133.451],
    ["M9", 205.960, 136.651],
    ["M9", 205.960, 139.851],
    ["M9", 205.960, 143.051],
    ["M9", 205.960, 146.251],
    ["M9", 216.760, 133.451],
    ["M9", 216.760, 136.651],
    ["M9", 216.760, 139.851],
    ["M9", 216.760, 143.051],
    ["M9", 216.760, 146.251],
    ["M9", 205.960, 165.851],
    ["M9", 205.960, 169.051],
    ["M9", 205.960, 172.251],
    ["M9", 205.960, 175.451],
    ["M9", 205.960, 178.651],
    ["M9", 216.760, 165.851],
    ["M9", 216.760, 169.051],
    ["M9", 216.760, 172.251],
    ["M9", 216.760, 175.451],
    ["M9", 216.760, 178.651],
    ["M9", 238.360, 3.851],
    ["M9", 238.360, 7.051],
    ["M9", 238.360, 10.251],
    ["M9", 238.360, 13.451],
    ["M9", 238.360, 16.651],
    ["M9", 249.160, 3.851],
    ["M9", 249.160, 7.051],
    ["M9", 249.160, 10.251],
    ["M9", 249.160, 13.451],
    ["M9", 249.160, 16.651],
    ["M9", 238.360, 36.251],
    ["M9", 238.360, 39.451],
    ["M9", 238.360, 42.651],
    ["M9", 238.360, 45.851],
    ["M9", 238.360, 49.051],
    ["M9", 249.160, 36.251],
    ["M9", 249.160, 39.451],
    ["M9", 249.160, 42.651],
    ["M9", 249.160, 45.851],
    ["M9", 249.160, 49.051],
    ["M9", 238.360, 68.651],
    ["M9", 238.360, 71.851],
    ["M9", 238.360, 75.051],
    ["M9", 238.360, 78.251],
    ["M9", 238.360, 81.451],
    ["M9", 249.160, 68.651],
    ["M9", 249.160, 71.851],
    ["M9", 249.160, 75.051],
    ["M9", 249.160, 78.251],
    ["M9", 249.160, 81.451],
    ["M9", 238.360, 101.051],
    ["M9", 238.360, 104.251],
    ["M9", 238.360, 107.451],
    ["M9", 238.360, 110.651],
    ["M9", 238.360, 113.851],
    ["M9", 249.160, 101.051],
    ["M9", 249.160, 104.251],
    ["M9", 249.160, 107.451],
    ["M9", 249.160, 110.651],
    ["M9", 249.160, 113.851],
    ["M9", 238.360, 133.451],
    ["M9", 238.360, 136.651],
    ["M9", 238.360, 139.851],
    ["M9", 238.360, 143.051],
    ["M9", 238.360, 146.251],
    ["M9", 249.160, 133.451],
    ["M9", 249.160, 136.651],
    ["M9", 249.160, 139.851],
    ["M9", 249.160, 143.051],
    ["M9", 249.160, 146.251],
    ["M9", 238.360, 165.851],
    ["M9", 238.360, 169.051],
    ["M9", 238.360, 172.251],
    ["M9", 238.360, 175.451],
    ["M9", 238.360, 178.651],
    ["M9", 249.160, 165.851],
    ["M9", 249.160, 169.051],
    ["M9", 249.160, 172.251],
    ["M9", 249.160, 175.451],
    ["M9", 249.160, 178.651],
    ["M9", 270.760, 3.851],
    ["M9", 270.760, 7.051],
    ["M9", 270.760, 10.251],
    ["M9", 270.760, 13.451],
    ["M9", 270.760, 16.651],
    ["M9", 281.560, 3.851],
    ["M9", 281.560, 7.051],
    ["M9", 281.560, 10.251],
    ["M9", 281.560, 13.451],
    ["M9", 281.560, 16.651],
    ["M9", 270.760, 36.251],
    ["M9", 270.760, 39.451],
    ["M9", 270.760, 42.651],
    ["M9", 270.760, 45.851],
    ["M9", 270.760, 49.051],
    ["M9", 281.560, 36.251],
    ["M9", 281.560, 39.451],
    ["M9", 281.560, 42.651],
    ["M9", 281.560, 45.851],
    ["M9", 281.560, 49.051],
    ["M9", 270.760, 68.651],
    ["M9", 270.760, 71.851],
    ["M9", 270.760, 75.051],
    ["M9", 270.760, 78.251],
    ["M9", 270.760, 81.451],
    ["M9", 281.560, 68.651],
    ["M9", 281.560, 71.851],
    ["M9", 281.560, 75.051],
    ["M9", 281.560, 78.251],
    ["M9", 281.560, 81.451],
    ["M9", 270.760, 101.051],
    ["M9", 270.760, 104.251],
    ["M9", 281.560, 101.051],
    ["M9", 281.560, 104.251],
    ["M9", 303.160, 3.851],
    ["M9", 303.160, 7.051],
    ["M9", 303.160, 10.251],
    ["M9", 303.160, 13.451],
    ["M9", 303.160, 16.651],
    ["M9", 313.960, 3.851],
    ["M9", 313.960, 7.051],
    ["M9", 313.960, 10.251],
    ["M9", 313.960, 13.451],
    ["M9", 313.960, 16.651],
    ["M9", 303.160, 36.251],
    ["M9", 303.160, 39.451],
    ["M9", 303.160, 42.651],
    ["M9", 303.160, 45.851],
    ["M9", 303.160, 49.051],
    ["M9", 313.960, 36.251],
    ["M9", 313.960, 39.451],
    ["M9", 313.960, 42.651],
    ["M9", 313.960, 45.851],
    ["M9", 313.960, 49.051],
    ["M9", 303.160, 68.651],
    ["M9", 303.160, 71.851],
    ["M9", 303.160, 75.051],
    ["M9", 303.160, 78.251],
    ["M9", 303.160, 81.451],
    ["M9", 313.960, 68.651],
    ["M9", 313.960, 71.851],
    ["M9", 313.960, 75.051],
    ["M9", 313.960, 78.251],
    ["M9", 313.960, 81.451],
    ["M9", 303.160, 101.051],
    ["M9", 303.160, 104.251],
    ["M9", 313.960, 101.051],
    ["M9", 313.960, 104.251],
    ["M9", 335.560, 3.851],
    ["M9", 335.560, 7.051],
    ["M9", 335.560, 10.251],
    ["M9", 335.560, 13.451],
    ["M9", 335.560, 16.651],
    ["M9", 346.360, 3.851],
    ["M9", 346.360, 7.051],
    ["M9", 346.360, 10.251],
    ["M9", 346.360, 13.451],
    ["M9", 346.360, 16.651],
    ["M9", 335.560, 36.251],
    ["M9", 335.560, 39.451],
    ["M9", 335.560, 42.651],
    ["M9", 335.560, 45.851],
    ["M9", 335.560, 49.051],
    ["M9", 346.360, 36.251],
    ["M9", 346.360, 39.451],
    ["M9", 346.360, 42.651],
    ["M9", 346.360, 45.851],
    ["M9", 346.360, 49.051],
    ["M9", 335.560, 68.651],
    ["M9", 335.560, 71.851],
    ["M9", 335.560, 75.051],
    ["M9", 335.560, 78.251],
    ["M9", 335.560, 81.451],
    ["M9", 346.360, 68.651],
    ["M9", 346.360, 71.851],
    ["M9", 346.360, 75.051],
    ["M9", 346.360, 78.251],
    ["M9", 346.360, 81.451],
    ["M9", 335.560, 101.051],
    ["M9", 335.560, 104.251],
    ["M9", 346.360, 101.051],
    ["M9", 346.360, 104.251],
    ["M9", 367.960, 3.851],
    ["M9", 367.960, 7.051],
    ["M9", 367.960, 10.251],
    ["M9", 367.960, 13.451],
    ["M9", 367.960, 16.651],
    ["M9", 378.760, 3.851],
    ["M9", 378.760, 7.051],
    ["M9", 378.760, 10.251],
    ["M9", 378.760, 13.451],
    ["M9", 378.760, 16.651],
    ["M9", 367.960, 36.251],
    ["M9", 367.960, 39.451],
    ["M9", 367.960, 42.651],
    ["M9", 367.960, 45.851],
    ["M9", 367.960, 49.051],
    ["M9", 378.760, 36.251],
    ["M9", 378.760, 39.451],
    ["M9", 378.760, 42.651],
    ["M9", 378.760, 45.851],
    ["M9", 378.760, 49.051],
    ["M9", 367.960, 68.651],
    ["M9", 367.960, 71.851],
    ["M9", 367.960, 75.051],
    ["M9", 367.960, 78.251],
    ["M9", 367.960, 81.451],
    ["M9", 378.760, 68.651],
    ["M9", 378.760, 71.851],
    ["M9", 378.760, 75.051],
    ["M9", 378.760, 78.251],
    ["M9", 378.760, 81.451],
    ["M9", 367.960, 101.051],
    ["M9", 367.960, 104.251],
    ["M9", 378.760, 101.051],
    ["M9", 378.760, 104.251],
]
sources.VSS = [
    ["M9", 6.160, 20.051],
    ["M9", 6.160, 23.251],
    ["M9", 6.160, 26.451],
    ["M9", 6.160, 29.651],
    ["M9", 6.160, 32.851],
    ["M9", 6.160, 52.451],
    ["M9", 6.160, 55.651],
    ["M9", 6.160, 58.851],
    ["M9", 6.160, 62.051],
    ["M9", 6.160, 65.251],
    ["M9", 6.160, 84.851],
    ["M9", 6.160, 88.051],
    ["M9", 6.160, 91.251],
    ["M9", 6.160, 94.451],
    ["M9", 6.160, 97.651],
    ["M9", 6.160, 117.251],
    ["M9", 6.160, 120.451],
    ["M9", 6.160, 123.651],
    ["M9", 6.160, 126.851],
    ["M9", 6.160, 130.051],
    ["M9", 6.160, 149.651],
    ["M9", 6.160, 152.851],
    ["M9", 6.160, 156.051],
    ["M9", 6.160, 159.251],
    ["M9", 6.160, 162.451],
    ["M9", 6.160, 182.051],
    ["M9", 6.160, 185.251],
    ["M9", 6.160, 188.451],
    ["M9", 6.160, 191.651],
    ["M9", 27.760, 20.051],
    ["M9", 27.760, 23.251],
    ["M9", 27.760, 26.451],
    ["M9", 27.760, 29.651],
    ["M9", 27.760, 32.851],
    ["M9", 38.560, 20.051],
    ["M9", 38.560, 23.251],
    ["M9", 38.560, 26.451],
    ["M9", 38.560, 29.651],
    ["M9", 38.560, 32.851],
    ["M9", 27.760, 52.451],
    ["M9", 27.760, 55.651],
    ["M9", 27.760, 58.851],
    ["M9", 27.760, 62.051],
    ["M9", 27.760, 65.251],
    ["M9", 38.560, 52.451],
    ["M9", 38.560, 55.651],
    ["M9", 38.560, 58.851],
    ["M9", 38.560, 62.051],
    ["M9", 38.560, 65.251],
    ["M9", 27.760, 84.851],
    ["M9", 27.760, 88.051],
    ["M9", 27.760, 91.251],
    ["M9", 27.760, 94.451],
    ["M9", 27.760, 97.651],
    ["M9", 38.560, 84.851],
    ["M9", 38.560, 88.051],
    ["M9", 38.560, 91.251],
    ["M9", 38.560, 94.451],
    ["M9", 38.560, 97.651],
    ["M9", 27.760, 117.251],
    ["M9", 27.760, 120.451],
    ["M9", 27.760, 123.651],
    ["M9", 27.760, 126.851],
    ["M9", 27.760, 130.051],
    ["M9", 38.560, 117.251],
    ["M9", 38.560, 120.451],
    ["M9", 38.560, 123.651],
    ["M9", 38.560, 126.851],
    ["M9", 38.560, 130.051],
    ["M9", 27.760, 149.651],
    ["M9", 27.760, 152.851],
    ["M9", 27.760, 156.051],
    ["M9", 27.760, 159.251],
    ["M9", 27.760, 162.451],
    ["M9", 38.560, 149.651],
    ["M9", 38.560, 152.851],
    ["M9", 38.560, 156.051],
    ["M9", 38.560, 159.251],
    ["M9", 38.560, 162.451],
    ["M9", 27.760, 182.051],
    ["M9", 27.760, 185.251],
    ["M9", 27.760, 188.451],
    ["M9", 27.760, 191.651],
    ["M9", 38.560, 182.051],
    ["M9", 38.560, 185.251],
    ["M9", 38.560, 188.451],
    ["M9", 38.560, 191.651],
    ["M9", 60.160, 20.051],
    ["M9", 60.160, 23.251],
    ["M9", 60.160, 26.451],
    ["M9", 60.160, 29.651],
    ["M9", 60.160, 32.851],
    ["M9", 70.960, 20.051],
    ["M9", 70.960, 23.251],
    ["M9", 70.960, 26.451],
    ["M9", 70.960, 29.651],
    ["M9", 70.960, 32.851],
    ["M9", 60.160, 52.451],
    ["M9", 60.160, 55.651],
    ["M9", 60.160, 58.851],
    ["M9", 60.160, 62.051],
    ["M9", 60.160, 65.251],
    ["M9", 70.960, 52.451],
    ["M9", 70.960, 55.651],
    ["M9", 70.960, 58.851],
    ["M9", 70.960, 62.051],
    ["M9", 70.960, 65.251],
    ["M9", 60.160, 84.851],
    ["M9", 60.160, 88.051],
    ["M9", 60.160, 91.251],
    ["M9", 60.160, 94.451],
    ["M9", 60.160, 97.651],
    ["M9", 70.960, 84.851],
    ["M9", 70.960, 88.051],
    ["M9", 70.960, 91.251],
    ["M9", 70.960, 94.451],
    ["M9", 70.960, 97.651],
    ["M9", 60.160, 117.251],
    ["M9", 60.160, 120.451],
    ["M9", 60.160, 123.651],
    ["M9", 60.160, 126.851],
    ["M9", 60.160, 130.051],
    ["M9", 70.960, 117.251],
    ["M9", 70.960, 120.451],
    ["M9", 70.960, 123.651],
    ["M9", 70.960, 126.851],
    ["M9", 70.960, 130.051],
    ["M9", 60.160, 149.651],
    ["M9", 60.160, 152.851],
    ["M9", 60.160, 156.051],
    ["M9", 60.160, 159.251],
    ["M9", 60.160, 162.451],
    ["M9", 70.960, 149.651],
    ["M9", 70.960, 152.851],
    ["M9", 70.960, 156.051],
    ["M9", 70.960, 159.251],
    ["M9", 70.960, 162.451],
    ["M9", 60.160, 182.051],
    ["M9", 60.160, 185.251],
    ["M9", 60.160, 188.451],
    ["M9", 60.160, 191.651],
    ["M9", 70.960, 182.051],
    ["M9", 70.960, 185.251],
    ["M9", 70.960, 188.451],
    ["M9", 70.960, 191.651],
    ["M9", 92.560, 20.051],
    ["M9", 92.560, 23.251],
    ["M9", 92.560, 26.451],
    ["M9", 92.560, 29.651],
    ["M9", 92.560, 32.851],
    ["M9", 103.360, 20.051],
    ["M9", 103.360, 23.251],
    ["M9", 103.360, 26.451],
    ["M9", 103.360, 29.651],
    ["M9", 103.360, 32.851],
    ["M9", 92.560, 52.451],
    ["M9", 92.560, 55.651],
    ["M9", 92.560, 58.851],
    ["M9", 92.560, 62.051],
    ["M9", 92.560, 65.251],
    ["M9", 103.360, 52.451],
    ["M9", 103.360, 55.651],
    ["M9", 103.360, 58.851],
    ["M9", 103.360, 62.051],
    ["M9", 103.360, 65.251],
    ["M9", 92.560, 84.851],
    ["M9", 92.560, 88.051],
    ["M9", 92.560, 91.251],
    ["M9", 92.560, 94.451],
    ["M9", 92.560, 97.651],
    ["M9", 103.360, 84.851],
    ["M9", 103.360, 88.051],
    ["M9", 103.360, 91.251],
    ["M9", 103.360, 94.451],
    ["M9", 103.360, 97.651],
    ["M9", 92.560, 117.251],
    ["M9", 92.560, 120.451],
    ["M9", 92.560, 123.651],
    ["M9", 92.560, 126.851],
    ["M9", 92.560, 130.051],
    ["M9", 103.360, 117.251],
    ["M9", 103.360, 120.451],
    ["M9", 103.360, 123.651],
    ["M9", 103.360, 126.851],
    ["M9", 103.360, 130.051],
    ["M9", 92.560, 149.651],
    ["M9", 92.560, 152.851],
    ["M9", 92.560, 156.051],
    ["M9", 92.560, 159.251],
    ["M9", 92.560, 162.451],
    ["M9", 103.360, 149.651],
    ["M9", 103.360, 152.851],
    ["M9", 103.360, 156.051],
    ["M9", 103.360, 159.251],
    ["M9", 103.360, 162.451],
    ["M9", 92.560, 182.051],
    ["M9", 92.560, 185.251],
    ["M9", 92.560, 188.451],
    ["M9", 92.560, 191.651],
    ["M9", 103.360, 182.051],
    ["M9", 103.360, 185.251],
    ["M9", 103.360, 188.451],
    ["M9", 103.360, 191.651],
    ["M9", 124.960, 20.051],
    ["M9", 124.960, 23.251],
    ["M9", 124.960, 26.451],
    ["M9", 124.960, 29.651],
    ["M9", 124.960, 32.851],
    ["M9", 135.760, 20.051],
    ["M9", 135.760, 23.251],
    ["M9", 135.760, 26.451],
    ["M9", 135.760, 29.651],
    ["M9", 135.760, 32.851],
    ["M9", 124.960, 52.451],
    ["M9", 124.960, 55.651],
    ["M9", 124.960, 58.851],
    ["M9", 124.960, 62.051],
    ["M9", 124.960, 65.251],
    ["M9", 135.760, 52.451],
    ["M9", 135.760, 55.651],
    ["M9", 135.760, 58.851],
    ["M9", 135.760, 62.051],
    ["M9", 135.760, 65.251],
    ["M9", 124.960, 84.851],
    ["M9", 124.960, 88.051],
    ["M9", 124.960, 91.251],
    ["M9", 124.960, 94.451],
    ["M9", 124.960, 97.651],
    ["M9", 135.760, 84.851],
    ["M9", 135.760, 88.051],
    ["M9", 135.760, 91.251],
    ["M9", 135.760, 94.451],
    ["M9", 135.760, 97.651],
    ["M9", 124.960, 117.251],
    ["M9", 124.960, 120.451],
    ["M9", 124.960, 123.651],
    ["M9", 124.960, 126.851],
    ["M9", 124.960, 130.051],
    ["M9", 135.760, 117.251],
    ["M9", 135.760, 120.451],
    ["M9", 135.760, 123.651],
    ["M9", 135.760, 126.851],
    ["M9", 135.760, 130.051],
    ["M9", 124.960, 149.651],
    ["M9", 124.960, 152.851],
    ["M9", 124.960, 156.051],
    ["M9", 124.960, 159.251],
    ["M9", 124.960, 162.451],
    ["M9", 135.760, 149.651],
    ["M9", 135.760, 152.851],
    ["M9", 135.760, 156.051],
    ["M9", 135.760, 159.251],
    ["M9", 135.760, 162.451],
    ["M9", 124.960, 182.051],
    ["M9", 124.960, 185.251],
    ["M9", 124.960, 188.451],
    ["M9", 124.960, 191.651],
    ["M9", 135.760, 182.051],
    ["M9", 135.760, 185.251],
    ["M9", 135.760, 188.451],
    ["M9", 135.760, 191.651],
    ["M9", 157.360, 20.051],
    ["M9", 157.360, 23.251],
    ["M9", 157.360, 26.451],
    ["M9", 157.360, 29.651],
    ["M9", 157.360, 32.851],
    ["M9", 168.160, 20.051],
    ["M9", 168.160, 23.251],
    ["M9", 168.160, 26.451],
    ["M9", 168.160, 29.651],
    ["M9", 168.160, 32.851],
    ["M9", 157.360, 52.451],
    ["M9", 157.360, 55.651],
    ["M9", 157.360, 58.851],
    ["M9", 157.360, 62.051],
    ["M9", 157.360, 65.251],
    ["M9", 168.160, 52.451],
    ["M9", 168.160, 55.651],
    ["M9", 168.160, 58.851],
    ["M9", 168.160, 62.051],
    ["M9", 168.160, 65.251],
    ["M9", 157.360, 84.851],
    ["M9", 157.360, 88.051],
    ["M9", 157.360, 91.251],
    ["M9", 157.360, 94.451],
    ["M9", 157.360, 97.651],
    ["M9", 168.160, 84.851],
    ["M9", 168.160, 88.051],
    ["M9", 168.160, 91.251],
    ["M9", 168.160, 94.451],
    ["M9", 168.160, 97.651],
    ["M9", 157.360, 117.251],
    ["M9", 157.360, 120.451],
    ["M9", 157.360, 123.651],
    ["M9", 157.360, 126.851],
    ["M9", 157.360, 130.051],
    ["M9", 168.160, 117.251],
    ["M9", 168.160, 120.451],
    ["M9", 168.160, 123.651],
    ["M9", 168.160, 126.851],
    ["M9", 168.160, 130.051],
    ["M9", 157.360, 149.651],
    ["M9", 157.360, 152.851],
    ["M9", 157.360, 156.051],
    ["M9", 157.360, 159.251],
    ["M9", 157.360, 162.451],
    ["M9", 168.160, 149.651],
    ["M9", 168.160, 152.851],
    ["M9", 168.160, 156.051],
    ["M9", 168.160, 159.251],
    ["M9", 168.160, 162.451],
    ["M9", 157.360, 182.051],
    ["M9", 157.360, 185.251],
    ["M9", 157.360, 188.451],
    ["M9", 157.360, 191.651],
    ["M9", 168.160, 182.051],
    ["M9", 168.160, 185.251],
    ["M9", 168.160, 188.451],
    ["M9", 168.160, 191.651],
    ["M9", 189.760, 20.051],
    ["M9", 189.760, 23.251],
    ["M9", 189.760, 26.451],
    ["M9", 189.760, 29.651],
    ["M9", 189.760, 32.851],
    ["M9", 200.560, 20.051],
    ["M9", 200.560, 23.251],
    ["M9", 200.560, 26.451],
    ["M9", 200.560, 29.651],
    ["M9", 200.560, 32.851],
    ["M9", 189.760, 52.451],
    ["M9", 189.760, 55.651],
    ["M9", 189.760, 58.851],
    ["M9", 189.760, 62.051],
    ["M9", 189.760, 65.251],
    ["M9", 200.560, 52.451],
    ["M9", 200.560, 55.651],
    ["M9", 200.560, 58.851],
    ["M9", 200.560, 62.051],
    ["M9", 200.560, 65.251],
    ["M9", 189.760, 84.851],
    ["M9", 189.760, 88.051],
    ["M9", 189.760, 91.251],
    ["M9", 189.760, 94.451],
    ["M9", 189.760, 97.651],
    ["M9", 200.560, 84.851],
    ["M9", 200.560, 88.051],
    ["M9", 200.560, 91.251],
    ["M9", 200.560, 94.451],
    ["M9", 200.560, 97.651],
    ["M9", 189.760, 117.251],
    ["M9", 189.760, 120.451],
    ["M9", 189.760, 123.651],
    ["M9", 189.760, 126.851],
    ["M9", 189.760, 130.051],
    ["M9", 200.560, 117.251],
    ["M9", 200.560, 120.451],
    ["M9", 200.560, 123.651],
    ["M9", 200.560, 126.851],
    ["M9", 200.560, 130.051],
    ["M9", 189.760, 149.651],
    ["M9", 189.760, 152.851],
    ["M9", 189.760, 156.051],
    ["M9", 189.760, 159.251],
    ["M9", 189.760, 162.451],
    ["M9", 200.560, 149.651],
    ["M9", 200.560, 152.851],
    ["M9", 200.560, 156.051],
    ["M9", 200.560, 159.251],
    ["M9", 200.560, 162.451],
    ["M9", 189.760, 182.051],
    ["M9", 189.760, 185.251],
    ["M9", 189.760, 188.451],
    ["M9", 189.760, 191.651],
    ["M9", 200.560, 182.051],
    ["M9", 200.560, 185.251],
    ["M9", 200.560, 188.451],
    ["M9", 200.560, 191.651],
    ["M9", 222.160, 20.051],
    ["M9", 222.160, 23.251],
    ["M9", 222.160, 26.451],
    ["M9", 222.160, 29.651],
    ["M9", 222.160, 32.851],
    ["M9", 232.960, 20.051],
    ["M9", 232.960, 23.251],
    ["M9", 232.960, 26.451],
    ["M9", 232.960, 29.651],
    ["M9", 232.960, 32.851],
    ["M9", 222.160, 52.451],
    ["M9", 222.160, 55.651],
    ["M9", 222.160, 58.851],
    ["M9", 222.160, 62.051],
    ["M9", 222.160, 65.251],
    ["M9", 232.960, 52.451],
    ["M9", 232.960, 55.651],
    ["M9", 232.960, 58.851],
    ["M9", 232.960, 62.051],
    ["M9", 232.960, 65.251],
    ["M9", 222.160, 84.851],
    ["M9", 222.160, 88.051],
    ["M9", 222.160, 91.251],
    ["M9", 222.160, 94.451],
    ["M9", 222.160, 97.651],
    ["M9", 232.960, 84.851],
    ["M9", 232.960, 88.051],
    ["M9", 232.960, 91.251],
    ["M9", 232.960, 94.451],
    ["M9", 232.960, 97.651],
    ["M9", 222.160, 117.251],
    ["M9", 222.160, 120.451],
    ["M9", 222.160, 123.651],
    ["M9", 222.160, 126.851],
    ["M9", 222.160, 130.051],
    ["M9", 232.960, 117.251],
    ["M9", 232.960, 120.451],
    ["M9", 232.960, 123.651],
    ["M9", 232.960, 126.851],
    ["M9", 232.960, 130.051],
    ["M9", 222.160, 149.651],
    ["M9", 222.160, 152.851],
    ["M9", 222.160, 156.051],
    ["M9", 222.160, 159.251],
    ["M9", 222.160, 162.451],
    ["M9", 232.960, 149.651],
    ["M9", 232.960, 152.851],
    ["M9", 232.960, 156.051],
    ["M9", 232.960, 159.251],
    ["M9", 232.960, 162.451],
    ["M9", 222.160, 182.051],
    ["M9", 222.160, 185.251],
    ["M9", 222.160, 188.451],
    ["M9", 222.160, 191.651],
    ["M9", 232.960, 182.051],
    ["M9", 232.960, 185.251],
    ["M9", 232.960, 188.451],
    ["M9", 232.960, 191.651],
    ["M9", 254.560, 20.051],
    ["M9", 254.560, 23.251],
    ["M9", 254.560, 26.451],
    ["M9", 254.560, 29.651],
    ["M9", 254.560, 32.851],
    ["M9", 265.360, 20.051],
    ["M9", 265.360, 23.251],
    ["M9", 265.360, 26.451],
    ["M9", 265.360, 29.651],
    ["M9", 265.360, 32.851],
    ["M9", 254.560, 52.451],
    ["M9", 254.560, 55.651],
    ["M9", 254.560, 58.851],
    ["M9", 254.560, 62.051],
    ["M9", 254.560, 65.251],
    ["M9", 265.360, 52.451],
    ["M9", 265.360, 55.651],
    ["M9", 265.360, 58.851],
    ["M9", 265.360, 62.051],
    ["M9", 265.360, 65.251],
    ["M9", 254.560, 84.851],
    ["M9", 254.560, 88.051],
    ["M9", 254.560, 91.251],
    ["M9", 254.560, 94.451],
    ["M9", 254.560, 97.651],
    ["M9", 265.360, 84.851],
    ["M9", 265.360, 88.051],
    ["M9", 265.360, 91.251],
    ["M9", 265.360, 94.451],
    ["M9", 265.360, 97.651],
    ["M9", 286.960, 20.051],
    ["M9", 286.960, 23.251],
    ["M9", 286.960, 26.451],
    ["M9", 286.960, 29.651],
    ["M9", 286.960, 32.851],
    ["M9", 297.760, 20.051],
    ["M9", 297.760, 23.251],
    ["M9", 297.760, 26.451],
    ["M9", 297.760, 29.651],
    ["M9", 297.760, 32.851],
    ["M9", 286.960, 52.451],
    ["M9", 286.960, 55.651],
    ["M9", 286.960, 58.851],
    ["M9", 286.960, 62.051],
    ["M9", 286.960, 65.251],
    ["M9", 297.760, 52.451],
    ["M9", 297.760, 55.651],
    ["M9", 297.760, 58.851],
    ["M9", 297.760, 62.051],
    ["M9", 297.760, 65.251],
    ["M9", 286.960, 84.851],
    ["M9", 286.960, 88.051],
    ["M9", 286.960, 91.251],
    ["M9", 286.960, 94.451],
    ["M9", 286.960, 97.651],
    ["M9", 297.760, 84.851],
    ["M9", 297.760, 88.051],
    ["M9", 297.760, 91.251],
    ["M9", 297.760, 94.451],
    ["M9", 297.760, 97.651],
    ["M9", 319.360, 20.051],
    ["M9", 319.360, 23.251],
    ["M9", 319.360, 26.451],
    ["M9", 319.360, 29.651],
    ["M9", 319.360, 32.851],
    ["M9", 330.160, 20.051],
    ["M9", 330.160, 23.251],
    ["M9", 330.160, 26.451],
    ["M9", 330.160, 29.651],
    ["M9", 330.160, 32.851],
    ["M9", 319.360, 52.451],
    ["M9", 319.360, 55.651],
    ["M9", 319.360, 58.851],
    ["M9", 319.360, 62.051],
    ["M9", 319.360, 65.251],
    ["M9", 330.160, 52.451],
    ["M9", 330.160, 55.651],
    ["M9", 330.160, 58.851],
    ["M9", 330.160, 62.051],
    ["M9", 330.160, 65.251],
    ["M9", 319.360, 84.851],
    ["M9", 319.360, 88.051],
    ["M9", 319.360, 91.251],
    ["M9", 319.360, 94.451],
    ["M9", 319.360, 97.651],
    ["M9", 330.160, 84.851],
    ["M9", 330.160, 88.051],
    ["M9", 330.160, 91.251],
    ["M9", 330.160, 94.451],
    ["M9", 330.160, 97.651],
    ["M9", 351.760, 20.051],
    ["M9", 351.760, 23.251],
    ["M9", 351.760, 26.451],
    ["M9", 351.760, 29.651],
    ["M9", 351.760, 32.851],
    ["M9", 362.560, 20.051],
    ["M9", 362.560, 23.251],
    ["M9", 362.560, 26.451],
    ["M9", 362.560, 29.651],
    ["M9", 362.560, 32.851],
    ["M9", 351.760, 52.451],
    ["M9", 351.760, 55.651],
    ["M9", 351.760, 58.851],
    ["M9", 351.760, 62.051],
    ["M9", 351.760, 65.251],
    ["M9", 362.560, 52.451],
    ["M9", 362.560, 55.651],
    ["M9", 362.560, 58.851],
    ["M9", 362.560, 62.051],
    ["M9", 362.560, 65.251],
    ["M9", 351.760, 84.851],
    ["M9", 351.760, 88.051],
    ["M9", 351.760, 91.251],
    ["M9", 351.760, 94.451],
    ["M9", 351.760, 97.651],
    ["M9", 362.560, 84.851],
    ["M9", 362.560, 88.051],
    ["M9", 362.560, 91.251],
    ["M9", 362.560, 94.451],
    ["M9", 362.560, 97.651],
    ["M9", 384.160, 20.051],
    ["M9", 384.160, 23.251],
    ["M9", 384.160, 26.451],
    ["M9", 384.160, 29.651],
    ["M9", 384.160, 32.851],
    ["M9", 384.160, 52.451],
    ["M9", 384.160, 55.651],
    ["M9", 384.160, 58.851],
    ["M9", 384.160, 62.051],
    ["M9", 384.160, 65.251],
    ["M9", 384.160, 84.851],
    ["M9", 384.160, 88.051],
    ["M9", 384.160, 91.251],
    ["M9", 384.160, 94.451],
    ["M9", 384.160, 97.651],
]
