# Power, drop and grid currents of release 1.2 at the worst-current corner:
# signoff run signoff/oconee_dbf_eco2_power_fast.toml --only power,ir
include = "signoff/oconee_dbf_eco2.toml"
name = "oconee_dbf_eco2-power_fast"

[power]
corner = "fast_1p32V_m40C"
