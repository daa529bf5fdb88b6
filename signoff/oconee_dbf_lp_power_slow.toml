# Power, drop and grid currents of release 2.0 at another corner:
# signoff run signoff/oconee_dbf_lp_power_slow.toml --only power,ir
include = "signoff/oconee_dbf_lp.toml"
name = "oconee_dbf_lp-power_slow"

[power]
corner = "slow_1p08V_125C"
