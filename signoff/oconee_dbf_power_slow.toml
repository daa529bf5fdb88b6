# Power, drop and grid currents of the same layout at another corner:
# signoff run signoff/oconee_dbf_power_slow.toml --only power,ir
include = "signoff/oconee_dbf.toml"
name = "oconee_dbf-power_slow"

[power]
corner = "slow_1p08V_125C"
