# ──────────────────────────────────────────────────────────────────────
#  srde.toml · sign-off configuration of srde
# ──────────────────────────────────────────────────────────────────────

include        = ["signoff/srde.limits.toml", "signoff/srde_common.toml"]
design         = "design.json"
patience       = 4
related_clocks = [["core_clk", "axi_clk"]]

# ── Views ────────────────────────────────────────────────────────────

# The stage folder can be pointed at another build with -D stages=PATH.
[vars]
stages = "build/srde/stages"

[files]
synth = "build/srde/results/asap7/srde/base/1_2_yosys.v"
odb   = "$stages/6_final.odb"
gds   = "$stages/6_final.gds"
