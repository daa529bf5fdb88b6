# Power, drop and grid currents of release 2.0 at another corner:
# signoff run signoff/oconee_dbf_lp_power_fast.toml --only power,ir
include = "signoff/oconee_dbf_lp.toml"
name = "oconee_dbf_lp-power_fast"

[power]
corner = "fast_1p32V_m40C"
