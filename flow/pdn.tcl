# ──────────────────────────────────────────────────────────────────────
#  pdn.tcl · srde taps and power grid
# ──────────────────────────────────────────────────────────────────────

read_db build/srde/stages/2_1_floorplan.odb

# ── Taps ─────────────────────────────────────────────────────────────

# The 2 um halo matches the memory halos in the floorplan. Rows cut
# short by a memory get an end cap, which also serves as their tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# ── Supplies ─────────────────────────────────────────────────────────

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ── Core grid ────────────────────────────────────────────────────────

# M6 and M7 get no straps, because the clock trunks and the register
# file selects need them. M5 reaches M8 through via stacks only.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset sets where each M2-M5 stack's M3 pad (90 x 34 nm) lies
# against the M3 tracks (36 nm apart): its centre 12 nm (VSS) and 24 nm
# (VDD) past a track, so that no track's 18 nm wire runs 18 to 25 nm from
# the pad's 34 nm end. The rule for a gap at an edge of 36 nm or less is
# 25 nm (M3.S.2), and the router keeps only the 18 nm of M3's spacing.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.309
# M8 at half the M9 pitch: signoff-1 read 6.24% of static drop at the
# header memories, which lay between two M8 pairs 21.6 um apart and were
# fed over 10 um of 0.12 um M5. M8 carries no signals, so the denser
# straps cost only the via stacks through M6 and M7.
add_pdn_stripe -grid core -layer M8 -width 1.0   -spacing 1.0   -pitch 10.8 -offset 5.4  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.0   -spacing 1.0   -pitch 21.6 -offset 5.4  -extend_to_boundary

# Cut pitches keep the stacked V6 and V7 arrays and the V8 arrays at
# the deck's spacing, which pdngen's defaults break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# At most seven cuts a column keep the stack's M6 pad at 0.52 um, under
# the deck's 640 nm maximum M6 width; thirteen cuts across the 1 um M8
# strap gave 0.99 um pads and 154 M6.W.2 markers in signoff-1.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7 -max_columns 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ── Memory grids ─────────────────────────────────────────────────────

# The core M5 straps run across the memories and drop onto their M4
# supply pins.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x28} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ── Header memory straps ─────────────────────────────────────────────

# Each header memory draws about 3.2 mW over thin M4 rows, which the
# core straps alone left at 3.05% of static drop (signoff-2).
source flow/header_straps.tcl
header_straps [ord::get_db_block]

# ── Checks ───────────────────────────────────────────────────────────

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/srde/stages/2_2_pdn.odb
