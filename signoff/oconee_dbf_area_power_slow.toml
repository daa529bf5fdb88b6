# Power, drop and grid currents of release 4.0 at another corner:
# signoff run signoff/oconee_dbf_area_power_slow.toml --only power,ir
include = "signoff/oconee_dbf_area.toml"
name = "oconee_dbf_area-power_slow"

[power]
corner = "slow_1p08V_125C"
