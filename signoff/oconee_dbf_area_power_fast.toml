# Power, drop and grid currents of release 4.0 at another corner:
# signoff run signoff/oconee_dbf_area_power_fast.toml --only power,ir
include = "signoff/oconee_dbf_area.toml"
name = "oconee_dbf_area-power_fast"

[power]
corner = "fast_1p32V_m40C"
