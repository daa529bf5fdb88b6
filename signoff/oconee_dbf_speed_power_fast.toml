# Power, drop and grid currents of release 3.0 at another corner:
# signoff run signoff/oconee_dbf_speed_power_fast.toml --only power,ir
include = "signoff/oconee_dbf_speed.toml"
name = "oconee_dbf_speed-power_fast"

[power]
corner = "fast_1p32V_m40C"
