# Power, drop and grid currents of release 3.0 at another corner:
# signoff run signoff/oconee_dbf_speed_power_slow.toml --only power,ir
include = "signoff/oconee_dbf_speed.toml"
name = "oconee_dbf_speed-power_slow"

[power]
corner = "slow_1p08V_125C"
