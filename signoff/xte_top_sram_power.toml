# Seward-XTE top at the requirement's SRAM power
# The requirement assumes 1.5 mW for each SRAM, where the SRAM's typical Liberty gives 3.16 to 3.20 mW on the
# workload. This configuration adds -1.67 mW to each SRAM, so that power and the static drop are also read at
# the requirement's figure. It is run with --only power,ir beside the sign-off of xte_top.
include = "signoff/xte_top.toml"
name = "xte_top-sram-power"

[power]
macro_mw.fakeram_256x64 = -1.67
