# ──────────────────────────────────────────────────────────────────────
#  synth_names.tcl · RTL register names kept through synthesis
# ──────────────────────────────────────────────────────────────────────

# ORFS sources this as SYNTH_CANONICALIZE_TCL, right after the RTL is read.
# The sign-off comparison with the RTL pairs flip-flops by these names.

# Arrays as registers
# Unpacked arrays are mapped here, one register per element as the RTL
# names it. The memory pass of synth would first widen them to four
# elements a row and number the flip-flops by row. A case table that the
# reader turned into a ROM becomes logic too, so no register is moved
# behind the table.
memory_collect
memory_map

# State machines
# Each keeps its RTL encoding, so no one-hot bit takes the name of a
# binary state bit.
setattr -set fsm_encoding {"none"} w:*

# Duplicate registers
# Registers with equal inputs are not merged. The RTL copies some on
# purpose for fanout (the register file's load selects), and a merge
# leaves the copy's name without a flip-flop.
setattr -set keep 1 t:*dff*
