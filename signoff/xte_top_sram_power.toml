# Seward-XTE top with more SRAM power
# The requirement assumes 1.5 mW for each SRAM, where the SRAM's typical Liberty gives 3.16 to 3.20 mW on the
# workload. Sign-off can add power to a macro but not take it away, so this configuration adds 1.67 mW to each
# SRAM, and scripts/ir_sram_power.py reads the static drop at 1.5 mW off the line through this run and the
# sign-off of xte_top. It is run with --only power,ir.
include = "signoff/xte_top.toml"
name = "xte_top-sram-power"

[power]
macro_mw.fakeram_256x64 = 1.67
