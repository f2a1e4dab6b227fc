# ──────────────────────────────────────────────────────────────────────
#  srde_queue_peak.toml · sign-off configuration of the QUEUE_PEAK ECO
# ──────────────────────────────────────────────────────────────────────

include        = ["signoff/srde.limits.toml", "signoff/srde_common.toml", "signoff/srde_queue_peak_frozen.toml"]
design         = "build/queue_peak/design.json"
patience       = 4
related_clocks = [["core_clk", "axi_clk"]]

# ── Views ────────────────────────────────────────────────────────────

# The ECO's netlist and layout, built by make from the patched copy of
# the frozen design and the final database of release 1.1.
[vars]
stages = "build/queue_peak/stages"

[files]
synth = "build/queue_peak/synth/results/asap7/srde/base/1_2_yosys.v"
odb   = "$stages/7_final.odb"
gds   = "$stages/7_final.gds"

# ── Frozen layout ────────────────────────────────────────────────────

# The frozen table lists the ECO's own cells and nets, so it is written
# from the ECO's lists into signoff/srde_queue_peak_frozen.toml.

# ── Targets ──────────────────────────────────────────────────────────

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
