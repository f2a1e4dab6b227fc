# ──────────────────────────────────────────────────────────────────────
#  srde_queue_peak.toml · sign-off configuration of the QUEUE_PEAK ECO
# ──────────────────────────────────────────────────────────────────────

include        = ["signoff/srde.limits.toml", "signoff/srde_common.toml", "build/queue_peak/frozen.toml"]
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

# The frozen table lists the ECO's own cells and nets, so make writes it
# from the lists of each ECO build into build/queue_peak/frozen.toml. Old
# nets that the router laid again are listed only where every wire that
# they gained or lost lies within 2 um of the change's own wiring.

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

# Bounds on the size of the change, since the frozen table takes its
# names from the build: 295 cells were added and 599 and 602 nets routed
# again on two builds of 1.1 (qp-4 and signoff-15), and these bounds
# leave about a tenth more.
[[goal]]
figure = "cells_added"
max    = 325

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
max    = 660
