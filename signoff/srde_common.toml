# ──────────────────────────────────────────────────────────────────────
#  srde_common.toml · sign-off settings shared by srde's configurations
# ──────────────────────────────────────────────────────────────────────

# ── Macros ───────────────────────────────────────────────────────────

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ── Modes ────────────────────────────────────────────────────────────

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ── Clocks ───────────────────────────────────────────────────────────

[[timing.offset]]
name   = ["ingress/pin_valid*", "ingress/pin_beat*", "ingress/port_ready_n*"]
reason = "the snapshot port is timed from the clock pin, so its registers sit on an early branch of the core_clk tree, ahead of the mean arrival, to leave snap_ready its 376 ps inside the block"

# ── Scan ─────────────────────────────────────────────────────────────

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added in layout, and functional operation holds test_mode and scan_en low"

# ── Structure ────────────────────────────────────────────────────────

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access completes with OKAY, including writes and reads of unlisted addresses"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are 16 bits wide on word addresses, so the byte offset, the upper half of the write data and its strobes are ignored"

# ── Resets ───────────────────────────────────────────────────────────

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset port enters its own synchronizer, of three stages for rst_n and two for aresetn, which asserts and releases on the clock"
