# Power, drop and grid currents of the same layout at another corner:
# signoff run signoff/oconee_dbf_power_fast.toml --only power,ir
include = "signoff/oconee_dbf.toml"
name = "oconee_dbf-power_fast"

[power]
corner = "fast_1p32V_m40C"
